# ---------------------------------------------------------------------------
# backend.tcl : corners and stage loading for back-end steps
# ---------------------------------------------------------------------------

source flow/settings.tcl
source tools/layout.tcl

set platform $::env(PLATFORM_DIR)
set build    $::env(BUILD_DIR)
set backend  $::env(BACKEND_DIR)
set top      $::env(TOP)

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Libraries at three corners
# ---------------------------------------------------------------------------

# slow is SS 0.63 V 100 C, typical TT 0.7 V 25 C and fast FF 0.77 V 25 C. The SRAM has
# one view only, and it serves every corner with the derate of the SDC.
set corners {slow typical fast}

proc read_corners {{names ""}} {
    global platform corners corner_libraries
    if {[llength $names]} {
        set corners $names
    }
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/$::macro_lef

    define_corners {*}$corners
    set libdir $platform/lib/NLDM
    set corner_libraries {}
    foreach corner $corners {
        set tag [dict get {slow SS typical TT fast FF} $corner]
        set files {}
        foreach vt {LVT RVT SLVT} {
            foreach group {SEQ INVBUF SIMPLE AO OA} {
                # FF has two SIMPLE releases: take the older, as at SS
                lappend files [lindex [lsort [glob $libdir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
            }
        }
        lappend files $platform/$::macro_liberty
        foreach file $files {
            read_liberty -corner $corner $file
        }
        dict set corner_libraries $corner $files
    }
}

# ---------------------------------------------------------------------------
# Wire values
# ---------------------------------------------------------------------------

# The platform's clock estimate (51 ohm/um) is far above what the trunk and the tree
# route on. With the extraction rules read after it, estimates follow the rules that
# extraction and sign-off use, wire widths of the trunk's rule included.
proc set_wire_values {} {
    source $::platform/setRC.tcl
    use_extraction_rules $::platform/rcx_patterns.rules
}

# ---------------------------------------------------------------------------
# Stage database
# ---------------------------------------------------------------------------

# Both modes are timed in every session, each at every corner: func in the scenes named
# after the corners, shift in scenes shift_CORNER, so that repairs see what sign-off
# sees in each mode. Behind the tree the SDC counts port budgets from the registers'
# mean clock arrival, so the flag is set before it is read, and the SDC is read again
# once the tree stands. Commands afterwards time the mode given.
proc read_modes {{mode func}} {
    set_mode func
    read_sdc $::func_sdc
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_mode shift
    if {![llength [get_scenes -modes shift]]} {
        foreach corner $::corners {
            define_scene shift_$corner -mode shift -liberty [dict get $::corner_libraries $corner]
        }
    }
    read_sdc $::shift_sdc
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_mode $mode
}

proc read_backend_stage {path {mode func} {tree 0}} {
    read_corners
    read_db $path
    set ::clock_tree_built $tree
    read_modes $mode
    set_wire_values
}

proc stage_report {name} {
    return $::backend/reports/$name
}

file mkdir $backend/reports

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

proc is_buffer {master} {
    regexp {^(BUF|HB)} [$master getName]
}

# Register clock pins (flops and macros) below a net, through buffers, inverters and
# clock gates, as odb ITerms.
proc clock_sinks {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach it [$net getITerms] {
            if {[$it isOutputSignal]} continue
            set inst [$it getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                lappend found $it
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            }
        }
    }
    return $found
}

# Latency of the rising edge at a clock pin, midway between early and late, in ps
proc clock_arrival {iterm corner clock} {
    set pin [sta::db_to_sta_pin $iterm]
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at [get_full_name $pin] in the $corner corner"
    }
    expr {($early + $late) / 2}
}

# ---------------------------------------------------------------------------
# Stage figures
# ---------------------------------------------------------------------------

# One line a scene: worst setup slack, total negative setup slack and worst hold slack,
# in ps
proc timing_summary {path} {
    set file [open $path a]
    foreach scene [get_scenes] {
        set line [format "timing %-13s setup_wns %8.1f tns %10.1f hold_wns %8.1f" [get_full_name $scene] \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
        puts $file $line
        puts $line
    }
    close $file
}

# The five worst setup and hold ends of each scene, in both modes
proc report_ends {path} {
    foreach mode {func shift} {
        set_mode $mode
        foreach scene [get_scenes -modes $mode] {
            set name [get_full_name $scene]
            report_checks -path_delay max -scenes $name -group_path_count 5 -format end >> $path
            report_checks -path_delay min -scenes $name -group_path_count 5 -format end >> $path
        }
    }
    set_mode func
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

# Signals stay on M2 to M7 (M1 holds the cell pins). Clock nets that reach no register
# pin, the stem, the trunk and the spines among them, are held to M6 and M7.
proc set_route_layers {} {
    set_routing_layers -signal $::route_bottom-$::route_top -clock M6-$::route_top
    set_global_routing_layer_adjustment $::route_bottom-$::route_top 0.25
    if {[info exists ::route_adjustments]} {
        dict for {layer adjustment} $::route_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
    }
}

# ---------------------------------------------------------------------------
# Tap balance
# ---------------------------------------------------------------------------

set delay_buffer BUFx2_ASAP7_75t_SL
set balance_step 15.0
set balance_limit 24

# Clock structure of the trunk stage: the stem, the trunk, the spines and their cells.
# Repairs leave it as it is.
proc clock_structure {} {
    set nets {}
    set insts {}
    foreach net [$::block getNets] {
        if {[regexp {^clk_(trunk|spine)_} [plain_name $net]]} { lappend nets $net }
    }
    foreach inst [$::block getInsts] {
        if {[regexp {^clk_(trunk|spine|tap)_} [plain_name $inst]]} { lappend insts $inst }
    }
    list $nets $insts
}

proc hold_clock_structure {hold} {
    lassign [clock_structure] nets insts
    foreach object [concat $nets $insts] {
        $object setDoNotTouch $hold
    }
}

# Delay buffers in front of a tap, from the trunk or spine toward the tap
proc delay_chain {tap} {
    set chain {}
    set pin [$tap findITerm A]
    while {1} {
        set driver [[$pin getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match clk_delay_* [plain_name $inst]]} break
        set chain [linsert $chain 0 $inst]
        set pin [$inst findITerm A]
    }
    return $chain
}

# For each tap: mean, least and greatest slow-corner latency of its registers, their
# count, and the delay of its chain, in ps
proc tap_figures {} {
    set figures {}
    foreach inst [$::block getInsts] {
        set name [plain_name $inst]
        if {![regexp {^clk_tap_(spine|enable|free|sram)_} $name]} continue
        set sinks [clock_sinks [[$inst findITerm Y] getNet]]
        if {![llength $sinks]} continue
        set times [lmap it $sinks { clock_arrival $it slow core_clk }]
        set chain [delay_chain $inst]
        set delay 0.0
        if {[llength $chain]} {
            set delay [expr {[clock_arrival [$inst findITerm A] slow core_clk] -
                             [clock_arrival [[lindex $chain 0] findITerm A] slow core_clk]}]
        }
        dict set figures $name [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times] $delay]
    }
    return $figures
}

proc print_tap_figures {figures} {
    dict for {name values} $figures {
        puts [format "tap %-28s mean %6.1f min %6.1f max %6.1f ps, %5d sinks, chain %6.1f ps" $name {*}$values]
    }
}

# The latest spine or ungated tap without its chain, which every tap is brought up to
proc balance_target {figures} {
    tcl::mathfunc::max {*}[lmap {name values} $figures {
        if {![regexp {^clk_tap_(spine|free)_} $name]} continue
        expr {[lindex $values 0] - [lindex $values 4]}
    }]
}

# Taps near the centre reach their registers sooner than the trunk ends, so each tap
# gets the delay buffers that bring its registers' mean latency within one step under
# the target; a chain that is too long loses the buffers next to its tap. Enable
# registers and SRAMs follow the target and never set it, the SRAMs sram_lead ahead of
# it. Returns buffers added and removed.
proc balance_taps {figures target} {
    set added 0
    set removed {}
    dict for {name values} $figures {
        lassign $values mean low high count delay
        set tap [$::block findInst $name]
        set chain [delay_chain $tap]
        set have [llength $chain]
        set step [expr {$have ? $delay / $have : $::balance_step}]
        set goal [expr {[string match clk_tap_sram_* $name] ? $target - $::sram_lead : $target}]
        set want [expr {$have + int(floor(($goal - $mean) / $step))}]
        set want [expr {min($::balance_limit, max(0, $want))}]
        if {$want < $have} {
            lappend removed {*}[lrange $chain $want end]
            continue
        }
        lassign [$tap getLocation] x y
        for {set k $have} {$k < $want} {incr k} {
            insert_buffer -buffer_cell $::delay_buffer -load_pins [list [sta::db_to_sta_pin [$tap findITerm A]]] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name [string map {clk_tap_ clk_delay_} $name] -net_name [string map {clk_tap_ clk_delay_} $name]_net
            incr added
        }
    }
    if {[llength $removed]} {
        remove_buffers {*}[lmap inst $removed { plain_name $inst }]
    }
    list $added [llength $removed]
}

# ---------------------------------------------------------------------------
# Shift balance
# ---------------------------------------------------------------------------

# In shift every domain runs on scan_clk through its own test clock mux, and the trees
# of desc_clk and reg_clk are far shorter than the trunk, the gates and the trees of
# core_clk. Paths between the domains, false for hold in func, then hold on one clock
# with up to 230 ps between launch and capture. Each short tree therefore gets delay
# buffers between its mux and its root, so that its registers' mean shift latency at
# the slow corner comes within one step under that of the core_clk registers.
set shift_domains {desc_clk reg_clk}

# Register clock pins of a func clock, as odb ITerms; called in the func mode
proc domain_pins {clock} {
    lmap pin [all_registers -clock $clock -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set iterm
    }
}

# Root net of a domain's tree, behind its mux, found back from a register through buffers
proc domain_root {clock} {
    set net [[lindex [domain_pins $clock] 0] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Delay buffers from the mux toward the tree, and the pins that the last one drives
proc root_chain {clock} {
    set chain {}
    set net [domain_root $clock]
    while {1} {
        set loads [lmap it [$net getITerms] { expr {[$it isOutputSignal] ? [continue] : $it} }]
        set inst [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || ![string match clk_delay_shift_* [plain_name $inst]]} break
        lappend chain $inst
        set net [[$inst findITerm Y] getNet]
    }
    list $chain $loads
}

proc mean_shift_latency {pins corner} {
    set sum 0.0
    foreach it $pins {
        set sum [expr {$sum + [clock_arrival $it shift_$corner scan_clk]}]
    }
    expr {$sum / [llength $pins]}
}

# Sets each chain anew from the latencies of the moment, and leaves the func mode the mode
# of commands. Returns buffers added and removed.
proc balance_shift {} {
    set_mode func
    set core_pins [domain_pins core_clk]
    set pins {}
    set chains {}
    foreach clock $::shift_domains {
        dict set pins $clock [domain_pins $clock]
        dict set chains $clock [root_chain $clock]
    }
    set_mode shift
    set target [mean_shift_latency $core_pins slow]
    set added 0
    set removed {}
    foreach clock $::shift_domains {
        set mean [mean_shift_latency [dict get $pins $clock] slow]
        lassign [dict get $chains $clock] chain loads
        set have [llength $chain]
        set step $::balance_step
        if {$have} {
            set step [expr {([clock_arrival [[lindex $chain end] findITerm Y] shift_slow scan_clk] -
                             [clock_arrival [[lindex $chain 0] findITerm A] shift_slow scan_clk]) / $have}]
        }
        set want [expr {max(0, $have + int(floor(($target - $mean) / $step)))}]
        puts [format "shift balance %-8s mean %6.1f ps against %6.1f ps, %d delay buffers, %d wanted" \
            $clock $mean $target $have $want]
        if {$want < $have} {
            lappend removed {*}[lrange $chain $want end]
            continue
        }
        lassign [[[lindex $loads 0] getInst] getLocation] x y
        for {set k $have} {$k < $want} {incr k} {
            insert_buffer -buffer_cell $::delay_buffer -load_pins [lmap it $loads { sta::db_to_sta_pin $it }] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clk_delay_shift_$clock -net_name clk_delay_shift_${clock}_net
            incr added
        }
    }
    set_mode func
    if {[llength $removed]} {
        remove_buffers {*}[lmap inst $removed { plain_name $inst }]
    }
    list $added [llength $removed]
}
