# ---------------------------------------------------------------------------
# scan_clock.tcl : scan_clk from its port to the test clock muxes
# ---------------------------------------------------------------------------

# Placement leaves a port buffer and repair chains on scan_clk, some 80 ps at FF ahead
# of the core_clk mux. In shift the port budgets count from a register's clock, early
# at launch and late at capture, and that stretch has no common-path credit, so every
# input-fed end needed about 12 ps more hold in shift than in func (run 027). They are
# taken out here: one buffer beside the port drives the core_clk mux next to it, a
# second the far muxes, and repairs leave both alone.

set block [ord::get_db_block]
set port_net [[$block findBTerm scan_clk] getNet]

# Mux pins behind the port net, through buffers and inverters, with the cells passed
set leaves {}
set passed {}
set pending [list [list $port_net 0]]
while {[llength $pending]} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    foreach it [$net getITerms] {
        if {[$it isOutputSignal]} continue
        set inst [$it getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            lappend passed $inst
            lappend pending [list [[$inst findITerm Y] getNet] [expr {$inversions + [string match INV* $master]}]]
            continue
        }
        if {$inversions % 2} {
            error "scan_clk reaches [plain_name $inst] inverted"
        }
        lappend leaves $it
    }
}
if {[llength $leaves] != 3} {
    error "scan_clk reaches [llength $leaves] pins, not the three test clock muxes"
}

foreach inst $passed {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}

# One buffer for the core_clk mux and one for the others, each on its own net
set buffers {}
foreach it $leaves {
    set kind [expr {[string match u_core_clock_mux* [plain_name [$it getInst]]] ? "core" : "far"}]
    if {![dict exists $buffers $kind]} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] clk_scan_$kind]
        set net [odb::dbNet_create $block clk_scan_${kind}_net]
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
        set box [[$block findBTerm scan_clk] getBBox]
        $buffer setLocation [$box xMin] [expr {[$box yMax] + 540}]
        $buffer setPlacementStatus PLACED
        dict set buffers $kind [list $buffer $net]
    }
    lassign [dict get $buffers $kind] buffer net
    $it disconnect
    $it connect $net
}
dict for {kind entry} $buffers {
    lassign $entry buffer net
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
}
$port_net setDoNotTouch 1
puts "scan clock: [llength $passed] cells taken out, [dict size $buffers] buffers to [llength $leaves] mux pins"
