# ---------------------------------------------------------------------------
# trunk.tcl : placed core_clk stem, trunk, regional gates and taps
# ---------------------------------------------------------------------------

source flow/backend.tcl
source flow/sites.tcl
read_backend_stage $build/place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock cells are SLVT: at SS they are a third faster than LVT, and they are few.
set stem_buffer     BUFx24_ASAP7_75t_SL
set trunk_buffer    BUFx24_ASAP7_75t_SL
set spine_buffer    BUFx24_ASAP7_75t_SL
set spine_tap       BUFx12f_ASAP7_75t_SL
set tap_buffer      BUFx12f_ASAP7_75t_SL
set enable_buffer   BUFx2_ASAP7_75t_SL
set macro_buffer    BUFx4f_ASAP7_75t_SL
set repeater_span   250.0
set enable_reach    15.0
set spine_pitch     50.0
set spine_offset    3.0

# Regional gates, west to east, with the side of the trunk that each takes
set gates {
    ingress u_gate_ingress   0
    lane0   g_lane?0?.u_gate 1
    lane2   g_lane?2?.u_gate -1
    lane1   g_lane?1?.u_gate 1
    lane3   g_lane?3?.u_gate -1
    inset   u_gate_inset     1
    packer  u_gate_packer    0
}

proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

proc loads_of {net} {
    lmap it [$net getITerms] {
        if {[$it isOutputSignal]} continue
        set it
    }
}

# Loads of a net through the buffers that placement put on it. The buffers are taken
# out and the loads disconnected, so that the net starts bare.
proc strip_buffers {net} {
    set sinks {}
    set stale {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach it [loads_of $net] {
            set inst [$it getInst]
            if {[is_buffer [$inst getMaster]]} {
                lappend pending [[$inst findITerm Y] getNet]
                lappend stale $inst
                continue
            }
            lappend sinks $it
        }
    }
    foreach it $sinks {
        $it disconnect
    }
    foreach inst $stale {
        set out [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} { odb::dbNet_destroy $out }
    }
    list $sinks [llength $stale]
}

# Cells go on the site grid in the row under y; the legalizer settles them after.
proc put {inst x y {status PLACED}} {
    set site_x [dbu $::site_width]
    set row_y  [dbu $::row_height]
    set ix [expr {round($x * $::dbu / $site_x) * $site_x}]
    set iy [expr {round($y * $::dbu / $row_y) * $row_y}]
    set orient R0
    foreach row [$::block getRows] {
        if {[[$row getBBox] yMin] == $iy} {
            set orient [$row getOrient]
            break
        }
    }
    $inst setOrient $orient
    $inst setLocation $ix $iy
    $inst setPlacementStatus $status
}

proc new_buffer {master name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    put $inst $x $y
    return $inst
}

proc new_net {name} {
    odb::dbNet_create $::block $name
}

# Buffer that drives a new net from an existing one. The net takes the buffer's name with
# _net added, because a Verilog netlist can't give a net and an instance one name.
proc tap {master name x y input} {
    set inst [new_buffer $master $name $x $y]
    set net [new_net ${name}_net]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    return $net
}

# ---------------------------------------------------------------------------
# Floorplan figures
# ---------------------------------------------------------------------------

set core [$block getCoreArea]
set core_x1 [um [$core xMin]]
set core_x2 [um [$core xMax]]
set core_y1 [um [$core yMin]]
set core_y2 [um [$core yMax]]

# Macro columns along the tiers, from the instance names
set columns {}
set south_top $core_y1
set north_bottom $core_y2
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set column [macro_column [plain_name $inst]]
    set box [$inst getBBox]
    dict lappend columns $column [um [$box xMin]] [um [$box xMax]]
    if {[um [$box yMin]] <= $core_y1 + 1.0} {
        set south_top [expr {max($south_top, [um [$box yMax]])}]
    } else {
        set north_bottom [expr {min($north_bottom, [um [$box yMin]])}]
    }
}
set span {}
dict for {column xs} $columns {
    dict set span $column [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
set trunk_y [expr {($south_top + $north_bottom) / 2}]
set trunk_x [expr {($core_x1 + $core_x2) / 2}]
set west_end [expr {($core_x1 + [lindex [dict get $span laneA] 0]) / 2}]
set east_end [expr {([lindex [dict get $span inset] 1] + $core_x2) / 2}]

# x of each zone that taps serve
proc zone_of {x} {
    foreach column {laneA laneB inset} {
        lassign [dict get $::span $column] x1 x2
        if {$x < $x1} { return [expr {$column eq "laneA" ? "ingress" : $column}] }
        if {$x <= $x2} { return $column }
    }
    return packer
}
proc zone_center {zone} {
    switch $zone {
        ingress { return $::west_end }
        packer  { return $::east_end }
        default { lassign [dict get $::span $zone] x1 x2; return [expr {($x1 + $x2) / 2}] }
    }
}

puts [format "trunk at y %.2f um from x %.2f to %.2f um, band %.2f to %.2f um" \
    $trunk_y $west_end $east_end $south_top $north_bottom]

# ---------------------------------------------------------------------------
# Clock root and its sinks
# ---------------------------------------------------------------------------

# The root net is the test clock mux's output. Buffers that placement left between it
# and the sinks are taken out, so that the trunk starts bare.
set ingress_icg [$block findInst [lindex [lmap inst [$block getInsts] {
    if {![string match u_gate_ingress?u_icg [plain_name $inst]]} continue
    plain_name $inst
}] 0]]
if {$ingress_icg eq "NULL"} {
    error "no ICG in u_gate_ingress"
}
set root [[$ingress_icg findITerm CLK] getNet]
while {1} {
    set driver [$root getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} break
    set root [[[$driver getInst] findITerm A] getNet]
}
set mux [$root getFirstOutput]
if {$mux eq "NULL"} {
    error "core clock root [plain_name $root] has no driver"
}
set mux [$mux getInst]

lassign [strip_buffers $root] sinks removed

# Sorting of the sinks
set gate_icg {}
set gate_enable {}
set macros {}
set free {}
foreach it $sinks {
    set inst [$it getInst]
    set name [plain_name $inst]
    set kind ""
    foreach {region prefix side} $gates {
        if {[string match ${prefix}.u_icg $name] || [string match ${prefix}/u_icg $name]} {
            dict set gate_icg $region $it
            set kind gate
        } elseif {[string match ${prefix}?enable_q* $name]} {
            dict lappend gate_enable $region $it
            set kind enable
        }
    }
    if {$kind ne ""} continue
    if {[[$inst getMaster] isBlock]} {
        lappend macros $it
    } else {
        lappend free $it
    }
}
foreach {region prefix side} $gates {
    if {![dict exists $gate_icg $region]} { error "gate $region ($prefix) is not on the core clock root" }
    if {![dict exists $gate_enable $region]} { error "gate $region has no enable register on the core clock root" }
}

# The RTL names RVT cells for the test clock mux and the gates, as every wrapper does. On
# the core_clk path they become their SLVT twins, like the rest of the trunk: at SS the
# two stages took some 24 ps more in RVT, against an insertion limit that the ingress
# spine's far taps came within that of.
proc slvt_twin {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin]} return
    set master [$::db findMaster $twin]
    if {$master eq "NULL"} { error "no SLVT twin $twin for [plain_name $inst]" }
    $inst swapMaster $master
    incr ::slvt_swapped
}
set slvt_swapped 0
slvt_twin $mux
foreach {region prefix side} $gates {
    slvt_twin [[dict get $gate_icg $region] getInst]
}
if {$slvt_swapped != [llength $gates] / 3 + 1} {
    error "clock cells to SLVT: $slvt_swapped of [expr {[llength $gates] / 3 + 1}] swapped"
}

# ---------------------------------------------------------------------------
# Wire rule
# ---------------------------------------------------------------------------

# The stem, the trunk and the spines keep the default width at twice the default spacing.
# The extraction rules hold one width a layer (0.032 um on M6 and M7), and sign-off's
# extraction times a wider wire as one of that width, while the flow's took a 0.16 um
# wire at a fifth of the resistance: the far ingress taps then came up to 70 ps later at
# sign-off than in the flow, and the balance and the hold repair missed that.
create_ndr -name clk_trunk -spacing {M6:M7 0.064}

proc spaced {net} {
    assign_ndr -ndr clk_trunk -net [plain_name $net]
}

# ---------------------------------------------------------------------------
# Stem
# ---------------------------------------------------------------------------

# The mux goes to the south edge beside core_clk, with the stem buffer next to it, so that
# the stem rises from a strong driver to the side drivers at the core centre.
set port [$block findBTerm core_clk]
set port_box [$port getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set mux_x $port_x
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[dbu $mux_x] > [$box xMin] - [dbu 1.0] && [dbu $mux_x] < [$box xMax] + [dbu 1.0] && [$box yMin] <= [$core yMin]} {
        set left  [expr {[um [$box xMin]] - 3.0}]
        set right [expr {[um [$box xMax]] + 3.0}]
        set mux_x [expr {abs($left - $port_x) < abs($right - $port_x) ? $left : $right}]
    }
}
put $mux $mux_x [expr {$core_y1 + 1.0}]

set stem [new_buffer $stem_buffer clk_trunk_stem $mux_x [expr {$core_y1 + 2.0}]]
[$stem findITerm A] connect $root
set stem_net [new_net clk_trunk_stem_net]
[$stem findITerm Y] connect $stem_net
spaced $root
spaced $stem_net

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------

# Each side starts with its own driver at the centre, and a repeater stands at every
# repeater_span toward the end. segments holds {x_from x_to net} per side.
set segments {}
foreach {side end} [list west $west_end east $east_end] {
    set length [expr {abs($end - $trunk_x)}]
    set count [expr {max(1, int(ceil($length / $repeater_span)))}]
    set step [expr {($end - $trunk_x) / $count}]
    set input $stem_net
    for {set k 0} {$k < $count} {incr k} {
        set x [expr {$trunk_x + $k * $step + ($k == 0 ? ($side eq "west" ? -3.0 : 3.0) : 0.0)}]
        set net [tap $trunk_buffer clk_trunk_${side}_$k $x $trunk_y $input]
        spaced $net
        dict lappend segments $side [list [expr {$trunk_x + $k * $step}] [expr {$trunk_x + ($k + 1) * $step}] $net]
        set input $net
    }
}

proc trunk_net {x} {
    set side [expr {$x < $::trunk_x ? "west" : "east"}]
    foreach segment [dict get $::segments $side] {
        lassign $segment from to net
        if {($x - $from) * ($x - $to) <= 0} { return $net }
    }
    return [lindex [dict get $::segments $side] end 2]
}

# ---------------------------------------------------------------------------
# Regional gates
# ---------------------------------------------------------------------------

# A gate stands on the trunk at the centroid of its region's registers, within its zone
# (the configuration's gate_zones may give a region another zone and side of the trunk),
# with its clock pin on the trunk net. Its enable register stands beside it on a tap of
# its own, so that the tree can give the register the latency of the other registers.
proc centroid_x {icg_inst} {
    set net [[$icg_inst findITerm GCLK] getNet]
    set xs {}
    foreach it [loads_of $net] {
        lassign [$it getAvgXY] ok x y
        lappend xs [um $x]
    }
    if {![llength $xs]} { return [um [lindex [$icg_inst getLocation] 0]] }
    expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}
}

# Pins grouped by x into bins of spine_pitch over their span, as {mean_x pins} pairs
proc x_groups {pins} {
    set xs [lmap it $pins { um [lindex [$it getAvgXY] 1] }]
    set low [tcl::mathfunc::min {*}$xs]
    set bins {}
    foreach it $pins x $xs {
        dict lappend bins [expr {int(($x - $low) / $::spine_pitch)}] [list $it $x]
    }
    set groups {}
    foreach bin [lsort -integer [dict keys $bins]] {
        set members [dict get $bins $bin]
        set sum 0.0
        foreach member $members { set sum [expr {$sum + [lindex $member 1]}] }
        lappend groups [expr {$sum / [llength $members]}] [lmap member $members { lindex $member 0 }]
    }
    return $groups
}

# Repeaters along a spine, where the configuration sets spine_repeater_span: one every
# span from the spine's driver toward its farthest tap on each side. Returns, for each
# side, the nets of the driver and its repeaters in order of distance.
proc spine_repeaters {region x y spine centers} {
    set stages [dict create east [list $spine] west [list $spine]]
    if {![info exists ::spine_repeater_span] || ![llength $centers]} {
        return $stages
    }
    foreach side {east west} sign {1 -1} {
        set reach [tcl::mathfunc::max 0.0 {*}[lmap center $centers { expr {$sign * ($center - $x)} }]]
        set count [expr {int(ceil($reach / $::spine_repeater_span)) - 1}]
        set input $spine
        for {set i 1} {$i <= $count} {incr i} {
            set input [tap $::spine_buffer clk_spine_${region}_${side}_$i \
                [expr {$x + $sign * $i * $::spine_repeater_span}] $y $input]
            spaced $input
            dict lappend stages $side $input
        }
    }
    return $stages
}

# Net of the spine stage that serves a tap at center
proc spine_stage {stages x center} {
    set side [expr {$center >= $x ? "east" : "west"}]
    set nets [dict get $stages $side]
    set index [expr {min([llength $nets] - 1, int(abs($center - $x) / ([info exists ::spine_repeater_span] ? $::spine_repeater_span : 1e9)))}]
    lindex $nets $index
}

# The flops behind one gate reach up to 330 um along the band (the ingress gate also
# clocks the line-buffer and inset-buffer write side), which the tree builder crossed
# with up to seven levels of default-width wire. Each gate therefore drives a spine of
# the trunk's rule over the span of its flops, with a tap at the centre of each
# spine_pitch of them, and the tree builder works below those taps.
set spine_taps {}
foreach {region prefix side} $gates {
    set icg [[dict get $gate_icg $region] getInst]
    set zone [dict get {ingress ingress lane0 laneA lane2 laneA lane1 laneB lane3 laneB inset inset packer packer} $region]
    if {[info exists gate_zones] && [dict exists $gate_zones $region]} {
        lassign [dict get $gate_zones $region] zone side
    }
    set x [centroid_x $icg]
    if {$zone eq "core"} {
        set x [expr {min(max($x, $core_x1 + 3.0), $core_x2 - 3.0)}]
    } elseif {$zone eq "ingress"} {
        set x [expr {min($x, [lindex [dict get $span laneA] 0] - 2.0)}]
        set x [expr {max($x, $core_x1 + 3.0)}]
    } elseif {$zone eq "packer"} {
        set x [expr {max($x, [lindex [dict get $span inset] 1] + 2.0)}]
        set x [expr {min($x, $core_x2 - 3.0)}]
    } else {
        lassign [dict get $span $zone] x1 x2
        set x [expr {min(max($x, $x1), $x2)}]
    }
    set y [expr {$trunk_y + $side * 2.0}]

    [dict get $gate_icg $region] connect [trunk_net $x]
    put $icg $x $y

    set enable_net [tap $enable_buffer clk_tap_enable_$region [expr {$x - 4.0}] [expr {$y + ($side >= 0 ? 1.0 : -1.0)}] [trunk_net $x]]
    foreach it [dict get $gate_enable $region] {
        $it connect $enable_net
        put [$it getInst] [expr {$x + 1.0}] [expr {$y + ($side >= 0 ? 1.0 : -1.0)}]
    }

    # Spine
    set gated [[$icg findITerm GCLK] getNet]
    lassign [strip_buffers $gated] pins count
    incr removed $count
    set spine [tap $spine_buffer clk_spine_$region [expr {$x + 2.0}] $y $gated]
    spaced $spine
    set spine_y [expr {$trunk_y + $side * $spine_offset}]
    set groups [x_groups $pins]
    set stages [spine_repeaters $region [expr {$x + 2.0}] $y $spine [dict keys $groups]]
    set k 0
    foreach {center group} $groups {
        set net [tap $spine_tap clk_tap_spine_${region}_$k $center $spine_y [spine_stage $stages [expr {$x + 2.0}] $center]]
        foreach it $group {
            $it connect $net
        }
        lappend spine_taps [plain_name $net]
        incr k
    }
}

# ---------------------------------------------------------------------------
# Ungated taps
# ---------------------------------------------------------------------------

# The ungated registers get taps on the trunk itself, one at the centre of each
# spine_pitch of them.
set free_taps {}
set k 0
foreach {center group} [x_groups $free] {
    set net [tap $tap_buffer clk_tap_free_$k $center [expr {$trunk_y - 1.0}] [trunk_net $center]]
    foreach it $group {
        $it connect $net
    }
    lappend free_taps [plain_name $net]
    incr k
}

# Macro clock pins
# One tap per column and tier, and one buffer beside each macro's clock pin.
set macro_taps {}
foreach it $macros {
    set inst [$it getInst]
    set box [$inst getBBox]
    set tier [expr {[um [$box yMin]] <= $core_y1 + 1.0 ? "south" : "north"}]
    lassign [$it getAvgXY] ok px py
    set column [zone_of [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
    set key ${column}_$tier
    if {![dict exists $macro_taps $key]} {
        set x [zone_center $column]
        set y [expr {$trunk_y + ($tier eq "north" ? 4.0 : -4.0)}]
        dict set macro_taps $key [tap $tap_buffer clk_tap_sram_$key $x $y [trunk_net $x]]
    }
    set pin_x [um $px]
    set x [expr {$pin_x <= [um [$box xMin]] + 0.5 ? $pin_x - 2.0 : $pin_x + 1.0}]
    set y [expr {min(max([um $py], $core_y1 + 0.5), $core_y2 - 1.0)}]
    set name [string map {. _ [ _ ] _ / _} [plain_name $inst]]
    set net [tap $macro_buffer clk_leaf_$name $x $y [dict get $macro_taps $key]]
    $it connect $net
}

# ---------------------------------------------------------------------------
# Legalize and hold
# ---------------------------------------------------------------------------

detailed_placement
set held 0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[string match clk_trunk_* $name] || [string match clk_tap_* $name] || [string match clk_leaf_* $name] ||
        [string match clk_spine_* $name] ||
        $inst eq $mux || [string match *u_icg $name] || [string match *enable_q* $name]} {
        $inst setPlacementStatus FIRM
        incr held
    }
}
check_placement

# Enable registers within reach of their gates
foreach {region prefix side} $gates {
    set icg [[dict get $gate_icg $region] getInst]
    lassign [$icg getLocation] gx gy
    foreach it [dict get $gate_enable $region] {
        lassign [[$it getInst] getLocation] ex ey
        set distance [expr {hypot([um $gx] - [um $ex], [um $gy] - [um $ey])}]
        if {$distance > $enable_reach} {
            error [format "enable register of %s stands %.1f um from its gate" $region $distance]
        }
    }
}

set file [open $backend/trunk_taps.txt w]
puts $file "root [plain_name $root] [plain_name $mux]"
foreach {region prefix side} $gates {
    puts $file "gate $region clk_tap_enable_${region}_net [plain_name [[[[dict get $gate_icg $region] getInst] findITerm GCLK] getNet]] clk_spine_${region}_net"
}
foreach net $spine_taps {
    puts $file "spine $net"
}
foreach net $free_taps {
    puts $file "free $net"
}
dict for {key net} $macro_taps {
    puts $file "sram $key [plain_name $net]"
}
close $file

puts [format "clock cells to SLVT: %d" $slvt_swapped]
puts [format "trunk built: %d buffers taken out, %d gates, %d spine taps, %d free taps, %d SRAM taps, %d cells held" \
    $removed [expr {[llength $gates] / 3}] [llength $spine_taps] [llength $free_taps] [dict size $macro_taps] $held]
write_db $backend/trunk.odb
