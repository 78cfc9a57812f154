# ---------------------------------------------------------------------------
# macros.tcl : SRAM tiers, keep-outs and channel density limits
# ---------------------------------------------------------------------------

source flow/sites.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {microns} { expr {round($microns * $::dbu)} }
proc on_sites {microns} { expr {ceil($microns / $::site_width - 1e-6) * $::site_width} }

proc add_blockage {x1 y1 x2 y2 density} {
    set blockage [odb::dbBlockage_create $::block [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]]
    $blockage setMaxDensity $density
    return $blockage
}

# Remove the row sites that fall inside a box, keeping the pieces on either side
proc cut_rows_in_box {x1 y1 x2 y2} {
    set box_x1 [to_dbu $x1]
    set box_x2 [to_dbu $x2]
    foreach row [$::block getRows] {
        set bbox [$row getBBox]
        if {[$bbox yMax] <= [to_dbu $y1] || [$bbox yMin] >= [to_dbu $y2]} continue
        if {[$bbox xMax] <= $box_x1 || [$bbox xMin] >= $box_x2} continue
        set site    [$row getSite]
        set width   [$row getSpacing]
        set name    [$row getName]
        set orient  [$row getOrient]
        set y       [$bbox yMin]
        set left    [expr {($box_x1 - [$bbox xMin]) / $width}]
        set right_x [expr {[$bbox xMin] + int(ceil(($box_x2 - [$bbox xMin]) / double($width))) * $width}]
        set right   [expr {([$bbox xMax] - $right_x) / $width}]
        set x_start [$bbox xMin]
        odb::dbRow_destroy $row
        if {$left > 0} {
            odb::dbRow_create $::block ${name}_west $site $x_start $y $orient HORIZONTAL $left $width
        }
        if {$right > 0} {
            odb::dbRow_create $::block ${name}_east $site $right_x $y $orient HORIZONTAL $right $width
        }
    }
}

set macro_width  [ord::dbu_to_microns [[[ord::get_db] findMaster $macro_master] getWidth]]
set macro_height [ord::dbu_to_microns [[[ord::get_db] findMaster $macro_master] getHeight]]
set pin_pitch    [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set site_pitch   [expr {$site_macros * $macro_width + ($site_macros - 1) * $pair_gap + $inner_channel}]

# The north tier sits on the M4 track grid, within one track of the core's top edge.
# Off the grid, none of its pins has an access point for the router.
set north_y      [expr {floor(($core_height - $macro_height) / $pin_pitch + 1e-6) * $pin_pitch}]

# A tier turned upside down (MX or R180) puts its pins at the mirrored heights, so it
# stands just above the bottom edge, where they meet the track grid again.
if {![info exists south_orientations]} {
    set south_orientations $macro_orientations
}
proc upside_down {orientation} {
    expr {$orientation in {MX R180}}
}
proc flipped_south_y {} {
    set master [[ord::get_db] findMaster $::macro_master]
    set pin_y ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
    }
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer M4]]
    set track_y [ord::dbu_to_microns [lindex [$grid getGridY] 0]]
    set offset [expr {fmod($track_y - ($::macro_height - $pin_y), $::pin_pitch)}]
    expr {$offset < 0 ? $offset + $::pin_pitch : $offset}
}
set south_y 0.0

# Macro placement
# A site holds one macro or a back-to-back pair. In a pair the west macro has its pins
# to the west and the east one to the east, and a small gap keeps the two macros' M4
# obstructions apart.
set placed 0
set pairs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    lassign [macro_slot [$inst getName]] eye slot
    set pair [expr {$slot / $site_macros}]
    set x [on_sites [expr {$west_zone + $pair * $site_pitch}]]
    if {$slot % $site_macros} {
        set x [on_sites [expr {$x + $macro_width + $pair_gap}]]
    }
    if {$eye == 0} {
        set orientation [lindex $macro_orientations $slot]
        set y $north_y
    } else {
        set orientation [lindex $south_orientations $slot]
        set y [expr {[upside_down $orientation] ? [flipped_south_y] : 0.0}]
        set south_y [expr {max($south_y, $y)}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    dict lappend pairs $eye,$pair $inst
    incr placed
}
if {$placed != $macro_count} {
    error "found $placed $macro_master instances, expected $macro_count"
}

# Keep-outs
# Rows stop one halo short of every macro, so no cell stands at a pin edge or outer face.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set halo $macro_halo
set extents {}
dict for {key insts} $pairs {
    lassign [split $key ,] eye pair
    set xs {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
    }
    dict set extents $eye $pair [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# Channel density
# Partial blockages hold logic in the inner channels and the band under the density limit
# during global placement. The legalizer counts them as hard, so placement removes them.
set sites [expr {$macro_count / 2 / $site_macros}]
foreach eye {0 1} {
    set y1 [expr {$eye == 0 ? $north_y : 0.0}]
    set y2 [expr {$eye == 0 ? $core_height : $south_y + $macro_height}]
    for {set pair 0} {$pair < $sites - 1} {incr pair} {
        set left  [lindex [dict get $extents $eye $pair] 1]
        set right [lindex [dict get $extents $eye [expr {$pair + 1}]] 0]
        add_blockage [expr {$left + $halo}] $y1 [expr {$right - $halo}] $y2 $channel_density
    }
}
set band_low  [expr {$south_y + $macro_height + $halo}]
set band_high [expr {$north_y - $halo}]
set corridor_low  [expr {$core_height / 2 - $corridor_height / 2}]
set corridor_high [expr {$core_height / 2 + $corridor_height / 2}]
add_blockage 0 $band_low $core_width $corridor_low $channel_density
add_blockage 0 $corridor_high $core_width $band_high $channel_density

# Trunk corridor
# The band's centre line has no rows, so it stays free of cells for the core_clk trunk
# and its buffers, which are placed there later.
cut_rows_in_box $west_zone $corridor_low [expr {$core_width - $east_zone}] $corridor_high

puts [format "macros %d placed, site pitch %.3f um, band %.3f um" $placed $site_pitch [expr {$band_high - $band_low + 2 * $halo}]]
