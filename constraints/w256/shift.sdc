# ---------------------------------------------------------------------------
# shift.sdc : scan-shift constraints of foyer_ftu_w256
# ---------------------------------------------------------------------------

set scan_period 10000.0

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0 [get_clocks scan_clk]

# Test mode on
# Shift holds scan_mode and scan_en high: every test clock mux selects scan_clk, the
# reset synchronizers are held released and every regional gate is open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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
# Scan ports (south)
# ---------------------------------------------------------------------------

set scan_side [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_side -max [expr {0.4 * $scan_period}] [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_side -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_side -max [expr {0.4 * $scan_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$scan_side -min 0.0 [get_ports {scan_out[*]}]

# ---------------------------------------------------------------------------
# Functional ports, sampled on scan_clk during shift
# ---------------------------------------------------------------------------

set functional_in [get_ports {ing_valid ing_data[*] ing_last egr_row_strobe egr_frame_start
                              desc_valid desc_data[*] reg_req reg_write reg_addr[*] reg_wdata[*]}]
set functional_out [get_ports {ing_ready egr_valid egr_sop egr_eop egr_data[*] desc_ready
                               reg_ack reg_rdata[*] reg_irq}]
set_input_delay  {*}$scan_side -max [expr {0.4 * $scan_period}] $functional_in
set_input_delay  {*}$scan_side -min 0.0 $functional_in
set_output_delay {*}$scan_side -max [expr {0.4 * $scan_period}] $functional_out
set_output_delay {*}$scan_side -min 0.0 $functional_out

# The functional clocks only reach the deselected inputs of the test clock muxes in shift
set functional_clocks [get_ports {core_clk desc_clk reg_clk}]
set_input_delay  {*}$scan_side -max [expr {0.4 * $scan_period}] $functional_clocks
set_input_delay  {*}$scan_side -min 0.0 $functional_clocks

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# The resets stay asynchronous inputs in shift. Their synchronizers are bypassed, so
# each is bounded to one scan period and has no hold check.
set_max_delay -ignore_clock_latency $scan_period -from [get_ports {core_rst_n desc_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n desc_rst_n reg_rst_n}]
