# ---------------------------------------------------------------------------
# synth.tcl : synthesis of foyer_ftu at the slow corner
# ---------------------------------------------------------------------------

set platform $env(PLATFORM_DIR)
set build    $env(BUILD_DIR)
set libdir   $platform/lib/NLDM

set_thread_count $env(THREADS)

# Libraries, LVT first so that flops and clock cells come out LVT
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libraries {*}[glob $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
lappend libraries $env(MACRO_LIBERTY)
read_liberty $libraries

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $env(MACRO_LEF)

# Cells kept out of the netlist
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN, which swaps to SDFH.
# FAx1 chains gave ripple adders that missed the clock by about 110 ps.
# Sequential cells are LVT only, and scan flops and clock gates come only from the
# layout's scan step and the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7_75t_* DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
              DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL D?Lx*_ASAP7_75t_R D?Lx*_ASAP7_75t_SL}

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $env(TOP) {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(FUNC_SDC)

# Margins for layout
# The port budgets count from the mean clock arrival at the registers, so ports are timed
# here without a clock tree latency. With one, the ingress ready output looked late and
# the whole clock was eased. Late delays count 5% above the layout's derate, as room for
# the placed wires.
set_clock_latency 0 [get_clocks {core_clk desc_clk reg_clk}]
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

synthesize -effort medium

report_results
report_cell_usage > $build/synth_cells.txt
report_checks -path_count 5 > $build/synth_paths.txt
write_netlist $build/synth.v
