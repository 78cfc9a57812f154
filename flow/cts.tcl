# ---------------------------------------------------------------------------
# cts.tcl : trees below the taps, balancing and repair
# ---------------------------------------------------------------------------

source flow/backend.tcl
read_backend_stage $backend/trunk.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set tree_buffers  {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set root_buffer   BUFx16f_ASAP7_75t_SL
set balance_round 6
set hold_margin   8.0

# ---------------------------------------------------------------------------
# Nets for the tree builder
# ---------------------------------------------------------------------------

# Below the trunk and the spines: every spine tap and every ungated register tap. The
# enable taps drive one pin each and keep their own buffer.
set clock_nets {}
foreach net [$block getNets] {
    if {[regexp {^clk_tap_(spine|free)_.*_net$} [plain_name $net]]} {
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
if {![info exists scan_clock_direct]} {
    insert_buffer -net scan_clk -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name clk_scan_buf -net_name clk_scan_net
} else {
    source flow/scan_clock.tcl
}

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

clock_tree_synthesis -clk_nets $clock_nets -buf_list $tree_buffers -root_buf $root_buffer \
    -sink_clustering_size 32 -sink_clustering_max_diameter 50
set ::clock_tree_built 1
read_modes

# A macro behind a buffer of its own keeps it; any other gets one beside its pin.
foreach {pin net} $macro_pins {
    $pin connect $net
    if {![string match clk_leaf_*_net [plain_name $net]]} {
        lassign [$pin getAvgXY] ok x y
        set name [string map {. _ [ _ ] _ / _} [plain_name [$pin getInst]]]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins [list [sta::db_to_sta_pin $pin]] \
            -location [list [expr {$x / double($dbu) - 2.0}] [expr {$y / double($dbu)}]] \
            -buffer_name clk_leaf_$name -net_name clk_leaf_${name}_net
    }
}

# ---------------------------------------------------------------------------
# Scan order by leaf
# ---------------------------------------------------------------------------

# Neighbours on a chain that hang on different leaves of one tap took most of the
# remaining hold cells. Each chain keeps its flops, its first and its last flop, and
# its region order, but the flops of one leaf now follow each other, leaves in the
# order in which the chain first reaches them.
proc scan_successor {net} {
    foreach it [$net getITerms] {
        set inst [$it getInst]
        if {![$it isOutputSignal] && [[$it getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
            return [list $inst 0]
        }
    }
    foreach it [$net getITerms] {
        set inst [$it getInst]
        if {[$it isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        lassign [scan_successor [[$inst findITerm Y] getNet]] next inversions
        if {$next ne ""} {
            return [list $next [expr {$inversions + [string match INV* [[$inst getMaster] getName]]}]]
        }
    }
    return {}
}

proc scan_chain {index} {
    set flops {}
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    while {1} {
        lassign [scan_successor $net] inst inversions
        if {$inst eq ""} break
        if {$inversions % 2} {
            error "scan chain $index inverts between flops at [$inst getName]"
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    return $flops
}

proc leaf_of {inst} {
    [[$inst findITerm CLK] getNet] getName
}

set chain_count [llength [lsearch -all [lmap term [$block getBTerms] { $term getName }] scan_in*]]
set hops_before 0
set hops_after 0
set moved 0
for {set index 0} {$index < $chain_count} {incr index} {
    set flops [scan_chain $index]
    set last [lindex $flops end]
    set groups {}
    foreach inst [lrange $flops 0 end-1] {
        dict lappend groups [leaf_of $inst] $inst
    }
    set order [concat {*}[dict values $groups] [list $last]]
    for {set k 1} {$k < [llength $flops]} {incr k} {
        incr hops_before [expr {[leaf_of [lindex $flops $k]] ne [leaf_of [lindex $flops $k-1]]}]
        incr hops_after [expr {[leaf_of [lindex $order $k]] ne [leaf_of [lindex $order $k-1]]}]
    }
    if {$order eq $flops} continue

    set first_net [[[lindex $flops 0] findITerm SI] getNet]
    foreach inst $order {
        [$inst findITerm SI] disconnect
    }
    [[lindex $order 0] findITerm SI] connect $first_net
    for {set k 1} {$k < [llength $order]} {incr k} {
        [[lindex $order $k] findITerm SI] connect [[[lindex $order $k-1] findITerm QN] getNet]
        incr moved [expr {[lindex $order $k] ne [lindex $flops $k]}]
    }
}

# Buffers that only fed scan inputs drive nothing now
set freed 0
while {1} {
    set idle {}
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && ![llength [$out getBTerms]])} {
            lappend idle $inst
        }
    }
    if {![llength $idle]} break
    foreach inst $idle {
        set out [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
            odb::dbNet_destroy $out
        }
        incr freed
    }
}
puts "scan order by leaf: $moved flops moved, $freed buffers freed, leaf changes along the chains $hops_before before, $hops_after after"

detailed_placement
estimate_parasitics -placement
write_db $backend/cts_tree.odb

# ---------------------------------------------------------------------------
# Balance at the taps
# ---------------------------------------------------------------------------

# Latencies come from global routes, which the extracted clock follows closer than the
# placement estimate. The target is taken once, from the first measurement, and later
# rounds mend what the buffers' own wires changed.
set_route_layers
global_route -allow_congestion
estimate_parasitics -global_routing

set inserted 0
set target ""
for {set round 0} {$round < $balance_round} {incr round} {
    set figures [tap_figures]
    if {$target eq ""} {
        print_tap_figures $figures
        set target [balance_target $figures]
    }
    lassign [balance_taps $figures $target] added removed
    puts [format "balance round %d: target %.1f ps, %d delay buffers added, %d removed" $round $target $added $removed]
    incr inserted [expr {$added - $removed}]
    if {!$added && !$removed} break
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
}
print_tap_figures [tap_figures]

# Shift balance of the desc_clk and reg_clk trees
for {set round 0} {$round < 3} {incr round} {
    lassign [balance_shift] added removed
    puts [format "shift balance round %d: %d delay buffers added, %d removed" $round $added $removed]
    if {!$added && !$removed} break
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
}
hold_clock_structure 1

# ---------------------------------------------------------------------------
# Repair behind the tree
# ---------------------------------------------------------------------------

# Port budgets now count from the registers' mean arrival, so the SDC is read again.
read_modes

# Repair works on the global routes, which foretell the trunk and the spines better
# than the placement does. Hold is repaired in both modes at every corner.
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
set report [stage_report cts.txt]
file delete $report
timing_summary $report
report_clock_skew -clock core_clk -digits 1 >> $report
report_ends $report
puts "clock tree: $inserted delay buffers"

write_db $backend/cts.odb
