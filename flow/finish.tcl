# ---------------------------------------------------------------------------
# finish.tcl : fill, hand-off views and extracted timing
# ---------------------------------------------------------------------------

source flow/backend.tcl
read_backend_stage $backend/eco.odb func 1

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing to wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# Database and DEF go out before extraction, which drops the router's patches.
write_db $backend/final.odb
write_def $backend/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
    FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $backend/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $backend/final.spef
read_spef $backend/final.spef

# Port budgets count from reference registers that are chosen again on extracted latencies
read_modes

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

set report [stage_report final.txt]
file delete $report
timing_summary $report
report_clock_skew -clock core_clk -digits 1 >> $report
report_clock_latency -clock core_clk -digits 1 >> $report
report_ends $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
