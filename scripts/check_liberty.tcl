# ---------------------------------------------------------------------------
# check_liberty.tcl : port timing of the routed block for one corner
# ---------------------------------------------------------------------------

source flow/backend.tcl

set corner  $::env(HANDOFF_CORNER)
set tag     [dict get {slow ss typical tt fast ff} $corner]
set handoff $::env(HANDOFF_DIR)
set work    $::env(HANDOFF_WORK)
set figures $work/liberty_figures_$tag.txt

foreach path [list $handoff/$top.odb $handoff/${top}_$tag.spef $work/handoff_func.sdc] {
    if {![file exists $path]} {
        error "liberty check: $path is missing"
    }
}

# ---------------------------------------------------------------------------
# Session of the view
# ---------------------------------------------------------------------------

# The same corner alone, database, parasitics and constraints as the view. The SDC is
# read before the tree flag is set, so that every port delay counts from the clock
# port, as the model's arcs do, and not from a reference register.
read_corners [list $corner]
read_db $handoff/$top.odb
set ::clock_tree_built 0
read_sdc $work/handoff_func.sdc
set_propagated_clock [all_clocks]
read_spef $handoff/${top}_$tag.spef

# The chip applies its own uncertainty to the model's arcs
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold  0.0 [all_clocks]

# ---------------------------------------------------------------------------
# Port clocks
# ---------------------------------------------------------------------------

# Chains 14 and 15 hold desc_clk and reg_clk flops, the other chains core_clk flops
proc port_clock {name} {
    switch -regexp -- $name {
        {^(core|desc|reg|scan)_clk$}  { return "" }
        {^scan_(mode|en)$}            { return "" }
        {^scan_(in|out)\[14\]$}       { return desc_clk }
        {^scan_(in|out)\[15\]$}       { return reg_clk }
        {^(ing_|egr_|core_|scan_)}    { return core_clk }
        {^desc_}                      { return desc_clk }
        {^reg_}                       { return reg_clk }
    }
    return ""
}

set file [open $figures w]
puts $file "corner $corner"

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# Every data input counts from its clock's edge with no delay. The reset ports lose
# their one-period bound: the model times them as a setup check at the synchronizer,
# and the chip times that check again.
set inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    set clock [port_clock $name]
    if {$clock eq ""} continue
    set_input_delay -clock $clock 0.0 $port
    if {[string match *_rst_n $name]} {
        unset_path_exceptions -setup -from $port
    }
    set ends {}
    foreach pin [get_fanout -from $port -endpoints_only] {
        if {![get_property $pin is_port]} {
            lappend ends $pin
        }
    }
    if {[llength $ends]} {
        dict set inputs $name [list $clock $port $ends]
    }
}

# Ports whose endpoints are apart share a batch. The batch's ports arrive 50 ns late
# and 50 ns early, so that at each of its endpoints the worst path starts at the one
# port of the batch that reaches it, and -from, which never ends on this design, is
# not needed.
proc overlaps {pins taken} {
    foreach pin $pins {
        if {[dict exists $taken [get_full_name $pin]]} {
            return 1
        }
    }
    return 0
}

set batches {}
foreach {name entry} $inputs {
    set ends [lindex $entry 2]
    set k 0
    while {$k < [llength $batches] && [overlaps $ends [lindex $batches $k 1]]} {
        incr k
    }
    if {$k == [llength $batches]} {
        lappend batches [list {} {}]
    }
    lassign [lindex $batches $k] names taken
    foreach pin $ends {
        dict set taken [get_full_name $pin] 1
    }
    lset batches $k [list [linsert $names end $name] $taken]
}
puts "liberty check: [dict size $inputs] inputs in [llength $batches] batches"

set offset 50000.0

proc set_offset {names edge delay} {
    foreach name $names {
        lassign [dict get $::inputs $name] clock port
        set_input_delay -$edge -max -clock $clock $delay $port
        set_input_delay -$edge -min -clock $clock [expr {-$delay}] $port
    }
}

# Setup is the data delay less the capture clock's latency plus the flop's setup time,
# and hold the latency less the data delay plus the hold time, the worst over the
# port's endpoints: the model's definition, OCV derates included.
proc port_margins {name side} {
    set ends [lindex [dict get $::inputs $name] 2]
    set margins {}
    foreach end [find_timing_paths -to $ends -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {[get_full_name [$end startpoint]] ne $name || [$end is_output_delay]} continue
        set start [expr {$side eq "max" ? $::offset : -$::offset}]
        set data [expr {[$end data_arrival_time] * 1e12 - $start}]
        set clock [expr {([$end data_required_time] - [$end target_clk_time]) * 1e12}]
        lappend margins [expr {$side eq "max" ? $data - $clock : $clock - $data}]
    }
    return $margins
}

foreach batch $batches {
    set names [lindex $batch 0]
    foreach edge {rise fall} {
        set_offset $names $edge $offset
        foreach name $names {
            set clock [lindex [dict get $inputs $name] 0]
            foreach {side check} {max setup min hold} {
                set margins [port_margins $name $side]
                if {[llength $margins]} {
                    puts $file [format "input %s %s %s %s %.3f" $name $clock $check $edge [tcl::mathfunc::max {*}$margins]]
                }
            }
        }
        set_offset $names $edge 0.0
    }
}

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

# Clock to output without the derates: the chip derates the model's delay arcs with
# its own. Each output is taken without load and with the port load of the
# constraints, from the clock port's edge.
unset_timing_derate
foreach load {0.0 4.0} {
    set_load $load [all_outputs]
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach {side kind} {max late min early} {
            foreach edge {rise fall} {
                set ends [find_timing_paths -to $port -path_delay ${side}_$edge -group_path_count 1 -endpoint_path_count 1]
                foreach end $ends {
                    if {[get_property [$end startpoint] is_port]} continue
                    set clock [$end startpoint_clock]
                    set delay [expr {([$end data_arrival_time] - [lindex [$clock waveform] 0]) * 1e12}]
                    puts $file [format "output %s %s %s %s %.2f %.3f" $name [get_name $clock] $kind $edge $load $delay]
                }
            }
        }
    }
}

puts $file "end"
close $file
puts "liberty check: figures in $figures"
