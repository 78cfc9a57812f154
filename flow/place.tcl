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

# Electrical repair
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
check_placement -verbose
puts "placement legal"
report_timing_to $build/place_timing.txt

write_db $build/place.odb
write_def $build/placed.def
