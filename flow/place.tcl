# ---------------------------------------------------------------------------
# place.tcl : taps, timing-driven placement and placed timing
# ---------------------------------------------------------------------------

source flow/common.tcl
source $build/outline.tcl
read_stage pdn

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

# Strobe capture flops
# The egress strobes arrive 390 ps into the cycle, so the flop that takes each pin is
# fixed in the row of that pin, next to the east end, and the logic behind it gets the
# wire in the cycle after.
set block [ord::get_db_block]

proc fix_beside_pin {port} {
    set bterm [$::block findBTerm $port]
    set box   [[lindex [$bterm getBPins] 0] getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set flops {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            lappend flops [$iterm getInst]
        }
    }
    if {[llength $flops] != 1} {
        error "$port drives [llength $flops] flops, not one"
    }
    set flop [lindex $flops 0]

    set pin_row ""
    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        if {$pin_y < [$row_box yMin] || $pin_y >= [$row_box yMax]} continue
        if {$pin_row eq "" || [$row_box xMax] > [[$pin_row getBBox] xMax]} {
            set pin_row $row
        }
    }
    if {$pin_row eq ""} {
        error "no row at the pin of $port"
    }

    # Taps and end caps are already in the row, so the flop steps west past them.
    set row_box [$pin_row getBBox]
    set taken {}
    foreach inst [$::block getInsts] {
        set box [$inst getBBox]
        if {[$inst isPlaced] && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
            lappend taken [list [$box xMin] [$box xMax]]
        }
    }
    set site  [$pin_row getSpacing]
    set width [[$flop getMaster] getWidth]
    set x     [expr {[$row_box xMin] + (([$row_box xMax] - $width - [$row_box xMin]) / $site) * $site}]
    foreach span [lsort -integer -decreasing -index 0 $taken] {
        lassign $span left right
        if {$left < $x + $width && $right > $x} {
            set x [expr {[$row_box xMin] + (($left - $width - [$row_box xMin]) / $site) * $site}]
        }
    }
    $flop setOrient [$pin_row getOrient]
    $flop setLocation $x [$row_box yMin]
    $flop setPlacementStatus FIRM
    puts [format "capture %s at %.3f %.3f um" [$flop getName] [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns [$row_box yMin]]]
}

fix_beside_pin egr_row_strobe
fix_beside_pin egr_frame_start

# Line-buffer read registers, where the configuration places them
if {[info exists read_register_channels]} {
    source flow/sites.tcl
    source flow/read_registers.tcl
}

# Global placement
set_routing_layers -signal $route_bottom-$route_top
global_placement -timing_driven -density $place_density

# Scan chains, stitched by location
source flow/scan_stitch.tcl

# Timing at global placement, slow corner, func mode
proc report_timing_to {report} {
    estimate_parasitics -placement
    report_wns -digits 1 > $report
    report_tns -digits 1 >> $report
    report_checks -path_delay max -path_group core_clk -group_path_count 10 -format end >> $report
    report_checks -path_delay max -path_group core_clk -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay max -group_path_count 5 -format end >> $report
}
report_timing_to $build/global_place_timing.txt

# Port buffers
# Every port that switches meets one buffer and nothing else. buffer_ports passes over
# the inputs under case analysis (scan_mode and scan_en in this mode), so each of those
# gets its buffer by insert_buffer. Clock ports are left to the trunk and the trees.
buffer_ports
set clock_ports {core_clk desc_clk reg_clk scan_clk}
set port_buffer BUFx4f_ASAP7_75t_L
set added 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "INPUT" || [$term getName] in $clock_ports || $net eq "NULL"} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set name [string map {[ _ ] _} [$term getName]]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer_$name \
        -net_name port_${name}_net
    incr added
}
puts "port buffers: $added inputs under case analysis"

# Electrical repair
# Clock inverters are left to the clock tree. In a data path they also hide a scan chain
# from the chain check, which follows scan data through BUF, INV and HB cells only.
set_dont_use {CKINVDC*}
repair_design

# Detailed placement
# The channel density blockages have done their work, and the legalizer would take them
# for hard ones round the taps.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
detailed_placement
report_timing_to $build/legal_place_timing.txt

# Timing repair
# Wires across the die are buffered and late cells sized on the legal placement, and
# the legalizer then settles what the repair moved. No pins are swapped and no logic is
# rebuilt, so the netlist keeps the synthesized gates for the equivalence proof.
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
puts "placement legal"
report_timing_to $build/place_timing.txt

write_db $build/place.odb
write_def $build/placed.def
