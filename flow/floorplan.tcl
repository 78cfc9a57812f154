# ---------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins and scan flops
# ---------------------------------------------------------------------------

source flow/common.tcl
source $build/outline.tcl

read_libraries SS
read_verilog $build/synth.v
link_design $top
read_sdc $func_sdc

# Outline
# The die equals the core, so that the macros stand flush with the die edge.
initialize_floorplan -site $site \
    -die_area  [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]
source $platform/openRoad/make_tracks.tcl
puts [format "outline %.3f x %.3f um, %d rows" $core_width $core_height [llength [[ord::get_db_block] getRows]]]

source flow/macros.tcl
source flow/pins.tcl
source flow/scan_swap.tcl

write_db $build/floorplan.odb
