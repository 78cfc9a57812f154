# ---------------------------------------------------------------------------
# foyer_ftu.toml : sign-off configuration, mission grade at 1.41 GHz
# ---------------------------------------------------------------------------

include = ["signoff/foyer_ftu.limits.toml", "signoff/foyer_ftu.layout.toml"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "1410" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
