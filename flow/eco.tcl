# ---------------------------------------------------------------------------
# eco.tcl : timing repair round on the routed database
# ---------------------------------------------------------------------------

source flow/backend.tcl
read_backend_stage $backend/route.odb func 1
read_spef $backend/final.spef
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set hold_margin 8.0

set report [stage_report eco.txt]
file delete $report
set file [open $report w]
puts $file "before"
close $file
timing_summary $report

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Standing cells are locked, so that only new and resized cells move when legalized.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

# ---------------------------------------------------------------------------
# Route the changes
# ---------------------------------------------------------------------------

set violations [stage_report eco_drc.rpt]
detailed_route -output_drc $violations -droute_end_iter 64 -verbose 1
check_antennas -report_file [stage_report antenna_eco.rpt]
write_db $backend/eco.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $backend/eco.spef
read_spef $backend/eco.spef
set file [open $report a]
puts $file "after"
close $file
timing_summary $report
