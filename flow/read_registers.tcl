# ---------------------------------------------------------------------------
# read_registers.tcl : line-buffer read registers beside the read pins
# ---------------------------------------------------------------------------

# The read registers of a tier stand in the channels that the configuration names, each
# bit at the height of the macros' read data pin of that bit. Every macro of a tier has
# its read pins at the same heights, so each bit runs as one horizontal bus along the
# tier. The bits of a half word are dealt out over the channels in turn, so that each
# channel's registers spread over the whole height of the read pins, and bit b and bit
# b plus a half word share a channel, since the upper half moves down into the lower
# one. Both lanes and all four rows of one bit stand together.

set block [ord::get_db_block]

proc read_pin_heights {macro} {
    set heights {}
    foreach iterm [$macro getITerms] {
        if {![regexp {^rd_out\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
        set box [$iterm getBBox]
        dict set heights $bit [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return $heights
}

# Macros of each tier, west to east, with their read pin heights
set tiers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    lassign [macro_slot [$inst getName]] eye index
    dict set tiers $eye $index $inst
}
set read_heights {}
dict for {eye macros} $tiers {
    dict set read_heights $eye [read_pin_heights [dict get $macros 0]]
}

# Cells already placed (taps, end caps, fixed flops), by the bottom of their row
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Free spans of a row between x1 and x2
proc free_spans {row x1 x2} {
    set box [$row getBBox]
    set spans [list [list [expr {max([$box xMin], $x1)}] [expr {min([$box xMax], $x2)}]]]
    if {![dict exists $::taken [$box yMin]]} {
        return $spans
    }
    foreach cell [dict get $::taken [$box yMin]] {
        lassign $cell left right
        set next {}
        foreach span $spans {
            lassign $span from to
            if {$right <= $from || $left >= $to} {
                lappend next $span
                continue
            }
            if {$left > $from} { lappend next [list $from $left] }
            if {$right < $to} { lappend next [list $right $to] }
        }
        set spans $next
    }
    return $spans
}

# Rows of a channel within the height of its tier, each with its free spans
proc channel_rows {eye channel} {
    set macros [dict get $::tiers $eye]
    set west [[dict get $macros [expr {$channel * $::site_macros + $::site_macros - 1}]] getBBox]
    set east [[dict get $macros [expr {($channel + 1) * $::site_macros}]] getBBox]
    set x1 [$west xMax]
    set x2 [$east xMin]
    set rows {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $x1 || [$box xMin] >= $x2} continue
        if {[$box yMin] < [$west yMin] || [$box yMax] > [$west yMax]} continue
        set spans [lsearch -all -inline -not -exact [lmap span [free_spans $row $x1 $x2] {
            expr {[lindex $span 1] > [lindex $span 0] ? $span : ""}
        }] ""]
        lappend rows [list [$box yMin] [$box yMax] $row $spans]
    }
    lsort -integer -index 0 $rows
}

# Registers by eye, channel and bit
set wanted {}
set count 0
foreach inst [$block getInsts] {
    if {![regexp $read_register_pattern [string map {\\ ""} [$inst getName]] -> eye half word bit]} continue
    set share [expr {($bit % $read_register_half) % [llength $read_register_channels]}]
    set channel [lindex $read_register_channels $share]
    dict lappend wanted $eye,$channel [list $bit $inst]
    incr count
}
if {!$count} {
    error "no line-buffer read registers match $read_register_pattern"
}

# Each register takes the first free place in the row of its bit's pin, or else in the
# nearest row that has one. A row is filled to read_register_fill of its free width at
# most, which leaves room for the read multiplexers among the registers.
set placed 0
dict for {key registers} $wanted {
    lassign [split $key ,] eye channel
    set rows [channel_rows $eye $channel]
    set heights [dict get $read_heights $eye]
    set room {}
    foreach row $rows {
        set free [tcl::mathop::+ 0 {*}[lmap span [lindex $row 3] { expr {[lindex $span 1] - [lindex $span 0]} }]]
        dict set room [lindex $row 2] [expr {$free * $read_register_fill}]
    }
    foreach entry [lsort -integer -index 0 $registers] {
        lassign $entry bit inst
        set y [dict get $heights $bit]
        set width [[$inst getMaster] getWidth]
        set nearest [lsort -real -index 0 [lmap row $rows {
            list [expr {abs(([lindex $row 0] + [lindex $row 1]) / 2.0 - $y)}] [lindex $row 2]
        }]]
        set done 0
        foreach candidate $nearest {
            set at [lsearch -exact -index 2 $rows [lindex $candidate 1]]
            lassign [lindex $rows $at] low high row spans
            if {[dict get $room $row] < $width} continue
            set site [$row getSpacing]
            set origin [[$row getBBox] xMin]
            for {set k 0} {$k < [llength $spans]} {incr k} {
                lassign [lindex $spans $k] from to
                set x [expr {$origin + (($from - $origin + $site - 1) / $site) * $site}]
                if {$x + $width > $to} continue
                $inst setOrient [$row getOrient]
                $inst setLocation $x $low
                $inst setPlacementStatus FIRM
                lset spans $k [list [expr {$x + $width}] $to]
                lset rows $at 3 $spans
                dict set room $row [expr {[dict get $room $row] - $width}]
                set done 1
                break
            }
            if {$done} break
        }
        if {!$done} {
            error "no room for [$inst getName] in channel $channel of eye $eye"
        }
        incr placed
    }
}
puts "read registers: $placed placed beside the read pins of [dict size $tiers] tiers"
