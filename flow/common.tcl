# ---------------------------------------------------------------------------
# common.tcl : libraries and database loading for layout steps
# ---------------------------------------------------------------------------

source flow/settings.tcl

set platform $::env(PLATFORM_DIR)
set build    $::env(BUILD_DIR)
set top      $::env(TOP)

proc read_libraries {corner} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/$::macro_lef

    set libdir $platform/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            foreach file [glob $libdir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
                read_liberty $file
            }
        }
    }
    read_liberty $platform/$::macro_liberty
    set_dont_use $::dont_use
}

# Wire values of the kit, and of M8 and M9, which it leaves without resistance
proc set_wire_values {} {
    source $::platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc read_stage {name} {
    global build
    read_libraries SS
    read_db $build/$name.odb
    read_sdc $::func_sdc
    set_wire_values
}
