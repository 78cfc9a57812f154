# ---------------------------------------------------------------------------
# layout_picture.tcl : picture of the routed block
# ---------------------------------------------------------------------------

source flow/settings.tcl

set platform $::env(PLATFORM_DIR)
set backend  $::env(BACKEND_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/$macro_lef
read_def $backend/final.def

# Cells, macros and the clock wires; signal and supply wires would hide them
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# The area is given, because a window that was never shown has no size to take it from
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -width 600 [file normalize $::env(PICTURE_FILE)]
