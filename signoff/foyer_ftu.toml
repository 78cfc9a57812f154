# ---------------------------------------------------------------------------
# foyer_ftu.toml : sign-off configuration of the FOYER-FTU block
# ---------------------------------------------------------------------------

include = "signoff/foyer_ftu.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

[[macro]]
name = "fakeram_256x128"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0, scan_mode = 0 }
stage  = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after synthesis"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Bump sites on the M9 straps, 40 um apart on each rail, as flow/pdn.tcl writes them
# for the frozen outline
[power]
sources.VDD = [
    ["M9", 15.000, 30.000], ["M9", 15.000, 70.000], ["M9", 15.000, 110.000], ["M9", 15.000, 150.000],
    ["M9", 15.000, 190.000], ["M9", 55.000, 30.000], ["M9", 55.000, 70.000], ["M9", 55.000, 110.000],
    ["M9", 55.000, 150.000], ["M9", 55.000, 190.000], ["M9", 95.000, 30.000], ["M9", 95.000, 70.000],
    ["M9", 95.000, 110.000], ["M9", 95.000, 150.000], ["M9", 95.000, 190.000], ["M9", 135.000, 30.000],
    ["M9", 135.000, 70.000], ["M9", 135.000, 110.000], ["M9", 135.000, 150.000], ["M9", 135.000, 190.000],
    ["M9", 175.000, 30.000], ["M9", 175.000, 70.000], ["M9", 175.000, 110.000], ["M9", 175.000, 150.000],
    ["M9", 175.000, 190.000], ["M9", 215.000, 30.000], ["M9", 215.000, 70.000], ["M9", 215.000, 110.000],
    ["M9", 215.000, 150.000], ["M9", 215.000, 190.000], ["M9", 255.000, 30.000], ["M9", 255.000, 70.000],
    ["M9", 255.000, 110.000], ["M9", 255.000, 150.000], ["M9", 255.000, 190.000], ["M9", 295.000, 30.000],
    ["M9", 295.000, 70.000], ["M9", 295.000, 110.000], ["M9", 295.000, 150.000], ["M9", 295.000, 190.000],
    ["M9", 335.000, 30.000], ["M9", 335.000, 70.000], ["M9", 335.000, 110.000], ["M9", 335.000, 150.000],
    ["M9", 335.000, 190.000], ["M9", 375.000, 30.000], ["M9", 375.000, 70.000], ["M9", 375.000, 110.000],
    ["M9", 375.000, 150.000], ["M9", 375.000, 190.000],
]
sources.VSS = [
    ["M9", 5.000, 10.000], ["M9", 5.000, 50.000], ["M9", 5.000, 90.000], ["M9", 5.000, 130.000],
    ["M9", 5.000, 170.000], ["M9", 45.000, 10.000], ["M9", 45.000, 50.000], ["M9", 45.000, 90.000],
    ["M9", 45.000, 130.000], ["M9", 45.000, 170.000], ["M9", 85.000, 10.000], ["M9", 85.000, 50.000],
    ["M9", 85.000, 90.000], ["M9", 85.000, 130.000], ["M9", 85.000, 170.000], ["M9", 125.000, 10.000],
    ["M9", 125.000, 50.000], ["M9", 125.000, 90.000], ["M9", 125.000, 130.000], ["M9", 125.000, 170.000],
    ["M9", 165.000, 10.000], ["M9", 165.000, 50.000], ["M9", 165.000, 90.000], ["M9", 165.000, 130.000],
    ["M9", 165.000, 170.000], ["M9", 205.000, 10.000], ["M9", 205.000, 50.000], ["M9", 205.000, 90.000],
    ["M9", 205.000, 130.000], ["M9", 205.000, 170.000], ["M9", 245.000, 10.000], ["M9", 245.000, 50.000],
    ["M9", 245.000, 90.000], ["M9", 245.000, 130.000], ["M9", 245.000, 170.000], ["M9", 285.000, 10.000],
    ["M9", 285.000, 50.000], ["M9", 285.000, 90.000], ["M9", 285.000, 130.000], ["M9", 285.000, 170.000],
    ["M9", 325.000, 10.000], ["M9", 325.000, 50.000], ["M9", 325.000, 90.000], ["M9", 325.000, 130.000],
    ["M9", 325.000, 170.000], ["M9", 365.000, 10.000], ["M9", 365.000, 50.000], ["M9", 365.000, 90.000],
    ["M9", 365.000, 130.000], ["M9", 365.000, 170.000], ["M9", 405.000, 10.000], ["M9", 405.000, 50.000],
    ["M9", 405.000, 90.000], ["M9", 405.000, 130.000], ["M9", 405.000, 170.000],
]
