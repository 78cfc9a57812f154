# ---------------------------------------------------------------------------
# foyer_ftu_w256.limits.toml : specification limits of the wide-memory derivative
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 160000                        # ceiling: 1.75 times the 91,266 cells of the mission configuration's first synthesis

[limits]
ir_drop_pct = 3                       # static drop on each rail

[routing]
top_layer        = "M7"               # signals on M1 to M7
top_supply_layer = "M9"               # M8 and M9 carry power

[power]
macro_mw.fakeram7_256x256 = 7.0       # each active SRAM macro: twice the 3.5 mW of a 256x128, twice the bits a read

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "desc_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ---------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ---------------------------------------------------------------------------

[[timing.port]]
name      = "ing_*"
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]
against   = "mean"

[[timing.port]]
name      = "egr_*"
modes     = ["func"]
input_ns  = [0.0, 0.390]
output_ns = [0.0, 0.390]
against   = "mean"

[[timing.port]]
name       = "desc_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = "reg_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = "scan_*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Every port in every mode: drive, load, and 40% of its clock where no entry above binds
[[timing.port]]
name       = "*"
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_pixels_per_cycle"     # FIGURE pixels_per_cycle, workload run
min    = 3.59                         # 5.06 Gpixel/s at 1.41 GHz

[[goal]]
figure = "die_area_um2"               # outline fixed at RTL freeze, 427.14 x 213.57 um
max    = 91225.0                      # 2:1 at 62% utilization
