# ---------------------------------------------------------------------------
# foyer_ftu_1500.toml : sign-off configuration, fast grade at 1.5 GHz
# ---------------------------------------------------------------------------

include = ["signoff/foyer_ftu_1500.limits.toml", "signoff/foyer_ftu.layout.toml"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "1500" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The workload runs core_clk at this grade's period
[power]
workload = "test=workload +period_ns=0.667"
