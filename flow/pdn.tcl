# ---------------------------------------------------------------------------
# pdn.tcl : power grid from M1 rails to M9 straps
# ---------------------------------------------------------------------------

source flow/common.tcl
source $build/outline.tcl
read_stage floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pitch
# The lane sections draw about 8 W/mm2, 11.4 uA/um2 at 0.7 V. A rail pair every 0.54 um
# then carries 6.2 uA/um, and between M5 straps 5.4 um apart its drop is
# i r p^2 / 8 = 6.2e-6 x 27 x 5.4^2 / 8 = 0.6 mV, so most of the 21 mV allowed per rail
# is left to the upper straps and the bumps 40 um apart.

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.544 -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 8.4 -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 8.4 -pitch $m9_pitch -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Via arrays between M6 and M7 and between M8 and M9 are spaced out, because the
# default arrays break the cut spacing of V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# M5 straps cross each macro's M4 supply pins and join the M6 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Bumps
# Each rail is fed at bump sites 40 um apart on its M9 straps, VSS offset by half a pitch.
# A bump lands on a pad that covers its strap for bump_pad um, so the sources are points
# along that length. One point per bump would pass the whole bump current through one
# spot of a thin M9 strap, which no bump does.
set block [ord::get_db_block]
set sources [open $build/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            lappend straps [list $x [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
    set straps [lsort -real -index 0 -unique $straps]
    set points {}
    set bumps 0
    set phase [expr {$net eq "VDD" ? 0 : 1}]
    set next_x -1e9
    foreach strap $straps {
        lassign $strap x bottom top
        if {$x < $next_x} continue
        set next_x [expr {$x + $bump_pitch - 1}]
        for {set y [expr {$bump_pitch / 2 * (1 - $phase) + $bump_pitch / 4}]} {$y < $core_height} {set y [expr {$y + $bump_pitch}]} {
            incr bumps
            for {set point 0} {$point < $bump_pad_points} {incr point} {
                set along [expr {$y - $bump_pad / 2 + $point * $bump_pad / ($bump_pad_points - 1)}]
                if {$along < $bottom || $along > $top} continue
                lappend points [format {["M9", %.3f, %.3f]} $x $along]
            }
        }
    }
    puts $sources "sources.$net = \["
    for {set at 0} {$at < [llength $points]} {incr at 4} {
        puts $sources "    [join [lrange $points $at [expr {$at + 3}]] {, }],"
    }
    puts $sources "\]"
    puts "bumps $net $bumps, [llength $points] feed points on [llength $straps] M9 straps"
}
close $sources

write_db $build/pdn.odb
