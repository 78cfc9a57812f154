# ---------------------------------------------------------------------------
# layout_picture.tcl : picture of the routed block
# ---------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set backend  $::env(BACKEND_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $backend/final.def

# Cells and wires, without the power grid, which would hide them
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::fit
save_image -width 1000 doc/layout.png
