# ---------------------------------------------------------------------------
# route.tcl : global route, repair, antennas and detailed route
# ---------------------------------------------------------------------------

source flow/backend.tcl
read_backend_stage $backend/cts.odb func 1

set block [ord::get_db_block]

# Detailed routing starts only from a global route without overflow and a setup miss
# at the slow corner under 8% of the core period. Detailed routing and extraction have
# given back 20 to 45 ps on this kit, so such a miss is within reach of repair.
set route_setup_limit -57.0
set hold_margin       8.0

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------

set_route_layers

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

set congestion [stage_report congestion.rpt]
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose} message]} {
    write_db $backend/groute_failed.odb
    error "global route overflows, see $congestion: $message"
}
write_db $backend/groute.odb

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------

# Port budgets count from reference registers chosen again on the global routes
estimate_parasitics -global_routing
read_modes
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
set report [stage_report groute.txt]
file delete $report
timing_summary $report
write_db $backend/groute_repaired.odb

set slow_setup [expr {[sta::worst_slack_scene [lindex [get_scenes slow] 0] max] * 1e12}]
if {$slow_setup < $route_setup_limit} {
    error [format "setup slack %.1f ps after global route is below %.1f ps: no detailed route" $slow_setup $route_setup_limit]
}

# ---------------------------------------------------------------------------
# Antennas and detailed route
# ---------------------------------------------------------------------------

repair_antennas
check_antennas -report_file [stage_report antenna_groute.rpt]

set violations [stage_report route_drc.rpt]
detailed_route -output_drc $violations -droute_end_iter 64 -verbose 1
check_antennas -report_file [stage_report antenna.rpt]

write_db $backend/route.odb

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

set report [stage_report route.txt]
file delete $report
set markers 0
if {[file exists $violations]} {
    set file [open $violations]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
set file [open $report a]
puts $file "drc $markers"
close $file
puts "router violations: $markers"
