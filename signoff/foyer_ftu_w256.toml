# ---------------------------------------------------------------------------
# foyer_ftu_w256.toml : sign-off configuration, wide-memory derivative
# ---------------------------------------------------------------------------

include = ["signoff/foyer_ftu_w256.limits.toml", "signoff/foyer_ftu_w256.layout.toml"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/w256/func.sdc"]
vars = { SPEED_GRADE = "1410" }

[[mode]]
name = "shift"
sdc  = ["constraints/w256/shift.sdc"]
