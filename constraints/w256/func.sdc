# ---------------------------------------------------------------------------
# func.sdc : functional-mode constraints of foyer_ftu_w256
# ---------------------------------------------------------------------------

# Speed grade
# One layout serves both grades: 1410 (mission, 1.41 GHz) and 1500 (fast, 1.5 GHz). The
# grade comes from SPEED_GRADE, a Tcl variable in sign-off and an environment variable
# in the flow, and an unknown or missing grade stops the read.
if {[info exists ::SPEED_GRADE]} {
    set speed_grade $::SPEED_GRADE
} else {
    set speed_grade $::env(SPEED_GRADE)
}
set core_period [dict get {1410 709.0 1500 667.0} $speed_grade]
set desc_period 4000.0
set reg_period  10000.0

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name desc_clk -period $desc_period [get_ports desc_clk]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $desc_period}] [get_clocks desc_clk]
set_clock_uncertainty -setup [expr {0.03 * $reg_period}]  [get_clocks reg_clk]
set_clock_uncertainty -hold  8.0 [get_clocks {core_clk desc_clk reg_clk}]

# Test mode off
# Functional operation holds scan_mode and scan_en low, so every test clock mux selects
# its functional clock and every reset synchronizer drives its domain.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so it carries twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# ---------------------------------------------------------------------------
# Port electrical environment
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Ingress (west, core_clk)
# ---------------------------------------------------------------------------

set core_side [at_mean_arrival core_clk]
set ingress_in [get_ports {ing_valid ing_data[*] ing_last}]
set_input_delay  {*}$core_side -max 320.0 $ingress_in
set_input_delay  {*}$core_side -min 0.0   $ingress_in
set_output_delay {*}$core_side -max 320.0 [get_ports ing_ready]
set_output_delay {*}$core_side -min 0.0   [get_ports ing_ready]

# ---------------------------------------------------------------------------
# Egress (east, core_clk)
# ---------------------------------------------------------------------------

set egress_in  [get_ports {egr_row_strobe egr_frame_start}]
set egress_out [get_ports {egr_valid egr_sop egr_eop egr_data[*]}]
set_input_delay  {*}$core_side -max 390.0 $egress_in
set_input_delay  {*}$core_side -min 0.0   $egress_in
set_output_delay {*}$core_side -max 390.0 $egress_out
set_output_delay {*}$core_side -min 0.0   $egress_out

# ---------------------------------------------------------------------------
# Descriptor port (north, desc_clk)
# ---------------------------------------------------------------------------

set desc_side [at_mean_arrival desc_clk]
set desc_in   [get_ports {desc_valid desc_data[*]}]
set_input_delay  {*}$desc_side -max [expr {0.4 * $desc_period}] $desc_in
set_input_delay  {*}$desc_side -min 0.0 $desc_in
set_output_delay {*}$desc_side -max [expr {0.4 * $desc_period}] [get_ports desc_ready]
set_output_delay {*}$desc_side -min 0.0 [get_ports desc_ready]

# ---------------------------------------------------------------------------
# Register port (north, reg_clk)
# ---------------------------------------------------------------------------

set reg_side [at_mean_arrival reg_clk]
set reg_in   [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_out  [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay  {*}$reg_side -max [expr {0.4 * $reg_period}] $reg_in
set_input_delay  {*}$reg_side -min 0.0 $reg_in
set_output_delay {*}$reg_side -max [expr {0.4 * $reg_period}] $reg_out
set_output_delay {*}$reg_side -min 0.0 $reg_out

# ---------------------------------------------------------------------------
# Scan ports (south, idle in this mode)
# ---------------------------------------------------------------------------

# Chains 0 to 13 hold core_clk flops, chain 14 desc_clk flops and chain 15 reg_clk flops,
# so each scan port is timed against the clock of its own chain.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                              scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                              scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay  {*}$core_side -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay  {*}$core_side -min 0.0 $core_scan_in
set_output_delay {*}$core_side -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core_side -min 0.0 $core_scan_out
set_input_delay  {*}$desc_side -max [expr {0.4 * $desc_period}] [get_ports {scan_in[14]}]
set_input_delay  {*}$desc_side -min 0.0 [get_ports {scan_in[14]}]
set_output_delay {*}$desc_side -max [expr {0.4 * $desc_period}] [get_ports {scan_out[14]}]
set_output_delay {*}$desc_side -min 0.0 [get_ports {scan_out[14]}]
set_input_delay  {*}$reg_side -max [expr {0.4 * $reg_period}] [get_ports {scan_in[15]}]
set_input_delay  {*}$reg_side -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_side -max [expr {0.4 * $reg_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$reg_side -min 0.0 [get_ports {scan_out[15]}]

# scan_clk only reaches the deselected inputs of the test clock muxes in this mode
set_input_delay  {*}$core_side -max [expr {0.4 * $core_period}] [get_ports scan_clk]
set_input_delay  {*}$core_side -min 0.0 [get_ports scan_clk]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through its domain's reset
# synchronizer, so the port is bounded to one period of its own clock and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $desc_period -from [get_ports desc_rst_n]
set_false_path -hold -from [get_ports desc_rst_n]
set_max_delay -ignore_clock_latency $reg_period -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

# Descriptor crossing into the core: the held descriptor word and the request toggle
# are sampled through a synchronizer, so the word must settle within one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks desc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks desc_clk] -to [get_clocks core_clk]

# Descriptor acknowledge back to desc_clk: a synchronized toggle, bounded by one
# descriptor period so that it arrives before the next sample.
set_max_delay -ignore_clock_latency $desc_period -from [get_clocks core_clk] -to [get_clocks desc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks desc_clk]

# Configuration into the core: the register copy is stable while its update toggle
# passes the synchronizer, so one core period bounds the skew between the bits.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Status back to reg_clk: synchronized and read by the register port, bounded by one
# register period.
set_max_delay -ignore_clock_latency $reg_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
