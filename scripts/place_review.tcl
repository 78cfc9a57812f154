# ---------------------------------------------------------------------------
# place_review.tcl : read paths, unit spread and global route of a placement
# ---------------------------------------------------------------------------

source flow/common.tcl
read_stage place

set block  [ord::get_db_block]
set report $build/place_review.txt
file delete $report

proc note {text} {
    set file [open $::report a]
    puts $file $text
    close $file
}

# Macro read data into the read registers, and the read registers into each lane
proc read_paths {} {
    set read_pins [get_pins -quiet {*u_macro/rd_out*}]
    set read_registers [get_cells -quiet {g_eye*.u_line_buffer.g_half*}]
    if {![llength $read_pins] || ![llength $read_registers]} {
        error "place review: no macro read pins or read registers"
    }
    report_wns -digits 1 >> $::report
    report_tns -digits 1 >> $::report
    note "macro read pins to read registers"
    report_checks -path_delay max -through $read_pins -to $read_registers -group_path_count 5 -format end >> $::report
    report_checks -path_delay max -through $read_pins -to $read_registers -fields {slew cap fanout} -digits 1 >> $::report
    foreach lane {0 1 2 3} {
        set lane_registers [get_cells -quiet "g_lane?$lane?.u_lane.*"]
        if {![llength $lane_registers]} {
            error "place review: lane $lane has no registers"
        }
        note "read registers to lane $lane"
        report_checks -path_delay max -from $read_registers -to $lane_registers -group_path_count 3 -format end >> $::report
    }
}

# ---------------------------------------------------------------------------
# Placement estimate
# ---------------------------------------------------------------------------

note "placement estimate, slow corner, ideal clocks"
estimate_parasitics -placement
read_paths

# ---------------------------------------------------------------------------
# Unit spread
# ---------------------------------------------------------------------------

# Mean and 10 to 90% range of each unit's registers, in um
set units {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^(g_lane\[\d\]\.u_(lane|stitch)|g_eye\[\d\]\.u_line_buffer\.g_half\[\d\]|g_eye\[\d\]\.u_(line|inset)_buffer|u_ingress|u_packer|u_row_control)\.} $name -> unit]} continue
    lassign [$inst getLocation] x y
    dict lappend units $unit [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
note [format "%-34s %6s %7s %15s %7s %15s" unit flops x "x 10-90%" y "y 10-90%"]
foreach unit [lsort [dict keys $units]] {
    set points [dict get $units $unit]
    set count [llength $points]
    set line [format "%-34s %6d" $unit $count]
    foreach axis {0 1} {
        set values [lsort -real [lmap point $points { lindex $point $axis }]]
        append line [format " %7.1f %7.1f-%7.1f" [expr {[tcl::mathop::+ {*}$values] / $count}] \
            [lindex $values [expr {$count / 10}]] [lindex $values [expr {9 * $count / 10}]]]
    }
    note $line
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# The clock nets have no tree yet, so nets of over 1,000 pins are left out; the flow
# routes the trees on M6 and M7 after the trunk stage.
set_routing_layers -signal $route_bottom-$route_top
set_global_routing_layer_adjustment $route_bottom-$route_top 0.25
if {[info exists route_adjustments]} {
    dict for {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
global_route -congestion_iterations 100 -congestion_report_file $build/place_review_congestion.rpt \
    -skip_large_fanout_nets 1000 -allow_congestion -verbose

note "global route estimate, slow corner, ideal clocks"
estimate_parasitics -global_routing
read_paths
