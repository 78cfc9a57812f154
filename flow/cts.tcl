# ---------------------------------------------------------------------------
# cts.tcl : trees below the taps, balancing and repair
# ---------------------------------------------------------------------------

source flow/backend.tcl
read_backend_stage $backend/trunk.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set tree_buffers  {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set delay_buffer  BUFx2_ASAP7_75t_L
set balance_step  22.0
set balance_round 6
set balance_limit 16
set hold_margin   8.0


# ---------------------------------------------------------------------------
# Nets for the tree builder
# ---------------------------------------------------------------------------

# Below the trunk: every gated net and every ungated register tap. The gate taps and
# enable taps drive one pin each and keep their own buffer.
set clock_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lappend clock_nets [plain_name [[$inst findITerm GCLK] getNet]]
}
foreach net [$block getNets] {
    if {[string match clk_tap_free_*_net [plain_name $net]]} {
        lappend clock_nets [plain_name $net]
    }
}

# desc_clk and reg_clk: the net behind their test clock mux
foreach clock {desc_clk reg_clk} {
    set roots {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
        dict set roots [plain_name $net] 1
    }
    if {[dict size $roots] != 1} {
        error "$clock has [dict size $roots] roots: [dict keys $roots]"
    }
    lappend clock_nets {*}[dict keys $roots]
}

# scan_clk reaches only the three test clock muxes, so one buffer is its tree
insert_buffer -net scan_clk -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name clk_scan_buf -net_name clk_scan_net

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree builder
# ---------------------------------------------------------------------------

# The tree builder would put the macros on a tree of their own and clock them far from
# their registers, so their pins wait on their leaf nets until the tree stands.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "macro [plain_name $inst] has no clock"
    }
    lappend macro_pins $pin $net
    $pin disconnect
}

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

clock_tree_synthesis -clk_nets $clock_nets -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_L \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40
set_propagated_clock [all_clocks]

# A macro behind a buffer of its own keeps it; any other gets one beside its pin.
foreach {pin net} $macro_pins {
    $pin connect $net
    if {![string match clk_leaf_*_net [plain_name $net]]} {
        lassign [$pin getAvgXY] ok x y
        set name [string map {. _ [ _ ] _ / _} [plain_name [$pin getInst]]]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [list [sta::db_to_sta_pin $pin]] \
            -location [list [expr {$x / double($dbu) - 2.0}] [expr {$y / double($dbu)}]] \
            -buffer_name clk_leaf_$name -net_name clk_leaf_${name}_net
    }
}

detailed_placement
estimate_parasitics -placement
write_db $backend/cts_tree.odb

# ---------------------------------------------------------------------------
# Balance at the taps
# ---------------------------------------------------------------------------

# Taps near the centre reach their registers sooner than the trunk ends. Delay buffers
# go in front of such a tap until its registers' mean latency at the slow corner is
# within one step of the latest register tap's. Enable registers and SRAMs follow that
# target and never set it.
proc tap_means {} {
    set means {}
    foreach inst [$::block getInsts] {
        set name [plain_name $inst]
        if {![regexp {^clk_tap_(gate|enable|free|sram)_} $name]} continue
        set sinks [clock_sinks [[$inst findITerm Y] getNet]]
        if {![llength $sinks]} continue
        set times [lmap it $sinks { clock_arrival $it slow core_clk }]
        dict set means $name [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
    }
    return $means
}

# The target is taken once, from the first measurement, and each round adds at most
# what the step allows, so that no tap passes it and the latest tap never moves.
set inserted 0
set target ""
for {set round 0} {$round < $balance_round} {incr round} {
    set means [tap_means]
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}[lmap {name figures} $means {
            if {![regexp {^clk_tap_(gate|free)_} $name]} continue
            lindex $figures 0
        }]]
    }
    set added 0
    dict for {name figures} $means {
        set short [expr {$target - [lindex $figures 0]}]
        set count [expr {min($balance_limit, int(floor($short / $balance_step)))}]
        if {$round == 0} {
            puts [format "tap %-28s mean %6.1f min %6.1f max %6.1f ps, %5d sinks" $name {*}[lrange $figures 0 3]]
        }
        set tap [$block findInst $name]
        lassign [$tap getLocation] x y
        for {set k 0} {$k < $count} {incr k} {
            set input [sta::db_to_sta_pin [$tap findITerm A]]
            insert_buffer -buffer_cell $delay_buffer -load_pins [list $input] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name [string map {clk_tap_ clk_delay_} $name] -net_name [string map {clk_tap_ clk_delay_} $name]_net
            incr added
        }
    }
    puts [format "balance round %d: target %.1f ps, %d delay buffers" $round $target $added]
    incr inserted $added
    if {!$added} break
    detailed_placement
    estimate_parasitics -placement
}

set means [tap_means]
dict for {name figures} $means {
    puts [format "tap %-28s mean %6.1f min %6.1f max %6.1f ps, %5d sinks" $name {*}$figures]
}

# ---------------------------------------------------------------------------
# Repair behind the tree
# ---------------------------------------------------------------------------

# Port budgets now count from the registers' mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# scan_en is left free here, so that hold repair also covers the shift paths into SI;
# sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set report [stage_report cts.txt]
file delete $report
timing_summary $report
report_clock_skew -clock core_clk -digits 1 >> $report
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format slack_only >> $report
    report_checks -path_delay min -scenes $corner -format slack_only >> $report
}
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
puts "clock tree: $inserted delay buffers"

write_db $backend/cts.odb
