# ---------------------------------------------------------------------------
# handoff.tcl : timing view, parasitics and abstract of one corner
# ---------------------------------------------------------------------------

source flow/backend.tcl

set corner  $::env(HANDOFF_CORNER)
set tag     [dict get {slow ss typical tt fast ff} $corner]
set handoff $::env(HANDOFF_DIR)
set work    $::env(HANDOFF_WORK)

# One corner a session: with several loaded, a view takes the slow corner's clock to
# output. The constraints come without set_driving_cell, which would count the clock
# port's driver into every arc that the chip times again.
read_corners [list $corner]
read_db $backend/final.odb
set ::clock_tree_built 1
read_sdc $work/handoff_func.sdc
set_wire_values
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/${top}_$tag.spef
read_spef $handoff/${top}_$tag.spef

# Model and abstract go to the work folder; make gives them their header
write_timing_model -library_name ${top}_$tag -cell_name $top $work/${top}_$tag.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $work/$top.lef
}
