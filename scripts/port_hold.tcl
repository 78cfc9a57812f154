# ---------------------------------------------------------------------------
# port_hold.tcl : hold padding on the paths from input ports
# ---------------------------------------------------------------------------

source flow/backend.tcl

# The routed database with the flow's extraction, both modes at every corner
read_backend_stage $backend/final.odb func 1
read_spef $backend/final.spef
read_modes

set report $backend/reports/port_hold.txt
set file [open $report w]

# Hold cells on the worst path of a scene into an end, and their delay in ps
proc hold_cells {path} {
    set cells 0
    set delay 0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set cell ""
        catch {set cell [get_property [get_property $pin instance] ref_name]}
        if {[string match HB* $cell] && [get_property $pin direction] eq "output" && $previous ne ""} {
            incr cells
            set delay [expr {$delay + ($arrival - $previous)}]
        }
        set previous $arrival
    }
    list $cells $delay
}

# Every end of a functional input port, with its hold slack in each mode at FF and SS,
# its setup slack in func at SS, and the hold cells on the worst hold path at FF
set inputs [get_ports {ing_* egr_row_strobe egr_frame_start desc_valid desc_data* reg_req reg_write reg_addr* reg_wdata*}]
set ends {}
set_mode func
foreach path [find_timing_paths -path_delay min -from $inputs -scenes fast -group_path_count 100000 -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $path endpoint]] 1
}
puts $file [format "%-52s %9s %9s %9s %9s %9s %6s %8s" end func_ff shift_ff func_ss shift_ss setup_ss cells delay_ff]
set padded 0
foreach name [lsort [dict keys $ends]] {
    set pin [get_pins $name]
    set line [format "%-52s" $name]
    set worst ""
    foreach mode {func shift} {
        set_mode $mode
        set prefix [expr {$mode eq "func" ? "" : "shift_"}]
        foreach corner {fast slow} {
            set path [lindex [find_timing_paths -path_delay min -from $inputs -to $pin -scenes $prefix$corner] 0]
            set slack [expr {$path eq "" ? "-" : [format %.1f [expr {[get_property $path slack]}]]}]
            dict set slacks $mode$corner $slack
            if {$corner eq "fast" && $path ne "" && ($worst eq "" || [get_property $path slack] < [get_property $worst slack])} {
                set worst $path
            }
        }
    }
    set_mode func
    set setup [lindex [find_timing_paths -path_delay max -from $inputs -to $pin -scenes slow] 0]
    set setup_slack [expr {$setup eq "" ? "-" : [format %.1f [expr {[get_property $setup slack]}]]}]
    lassign [hold_cells $worst] cells delay
    if {$cells} { incr padded }
    append line [format " %9s %9s %9s %9s %9s %6d %8.1f" [dict get $slacks funcfast] [dict get $slacks shiftfast] \
        [dict get $slacks funcslow] [dict get $slacks shiftslow] $setup_slack $cells $delay]
    puts $file $line
}
close $file
puts "port hold: [dict size $ends] ends of input ports, $padded with hold cells on their worst path, in $report"
