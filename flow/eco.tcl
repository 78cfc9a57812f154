# ---------------------------------------------------------------------------
# eco.tcl : clock trim and timing repair on the routed database
# ---------------------------------------------------------------------------

source flow/backend.tcl
read_backend_stage $backend/route.odb func 1
set_route_layers

set block [ord::get_db_block]
set hold_margin 8.0
set rules       $platform/rcx_patterns.rules

# The timer takes extracted values through a SPEF file only
proc extract {} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::backend/eco.spef
    read_spef $::backend/eco.spef
}

# Standing cells are locked around legalization, so that only new cells move
proc legalize {} {
    set held {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

extract
set report [stage_report eco.txt]
file delete $report
set file [open $report w]
puts $file "routed"
close $file
timing_summary $report

# ---------------------------------------------------------------------------
# Clock trim
# ---------------------------------------------------------------------------

# The taps were balanced on global routes, whose estimate put the latest tap 70 ps
# later than extraction does. Extracted latencies now set each chain anew.
set figures [tap_figures]
print_tap_figures $figures
set target [balance_target $figures]

hold_clock_structure 0
global_route -start_incremental
lassign [balance_taps $figures $target] added removed
lassign [balance_shift] shift_added shift_removed
legalize
global_route -end_incremental
hold_clock_structure 1
puts [format "clock trim: target %.1f ps, %d delay buffers added, %d removed" $target $added $removed]
puts [format "shift trim: %d delay buffers added, %d removed" $shift_added $shift_removed]

detailed_route -output_drc [stage_report eco_trim_drc.rpt] -droute_end_iter 64 -verbose 1
extract
print_tap_figures [tap_figures]
set file [open $report a]
puts $file [format "trimmed to %.1f ps, %d delay buffers added, %d removed" $target $added $removed]
puts $file [format "shift trim: %d delay buffers added, %d removed" $shift_added $shift_removed]
close $file
timing_summary $report

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# Each round repairs on extracted values, routes and extracts again, and is taken back
# if it lost.
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
    -route_args [list -droute_end_iter 64 -verbose 1]
check_antennas -report_file [stage_report antenna_eco.rpt]

# Extraction drops the router's patches, so a last pass puts them back before the
# database is written.
set violations [stage_report eco_drc.rpt]
detailed_route -output_drc $violations -droute_end_iter 64 -verbose 1
set markers 0
if {[file exists $violations]} {
    set file [open $violations]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}

write_db $backend/eco.odb
extract
set file [open $report a]
puts $file "repaired"
puts $file "drc $markers"
close $file
timing_summary $report
puts "router violations: $markers"
