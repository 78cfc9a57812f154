# ---------------------------------------------------------------------------
# handoff_sdc.tcl : hand-off constraints of one grade and mode
# ---------------------------------------------------------------------------

source flow/backend.tcl

set grade   $::env(HANDOFF_GRADE)
set mode    $::env(HANDOFF_MODE)
set sdc     $::env(HANDOFF_SDC)
set handoff $::env(HANDOFF_DIR)

# The routed block at the three corners, each with its own extracted parasitics, so
# that the mean clock arrivals are those of the hand-off's SPEF files
read_corners
read_db $backend/final.odb
foreach {corner tag} {slow ss typical tt fast ff} {
    read_spef -corner $corner $handoff/${top}_$tag.spef
}

# The budgets count from the registers' mean clock arrival. Read behind the tree, the
# constraints name a register clock pin as the reference of each port budget, and
# write_sdc keeps that pin, so the written file stands without the helper it sourced.
set ::clock_tree_built 1
set ::SPEED_GRADE $grade
read_sdc $sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 3 $::env(HANDOFF_WORK)/${top}_${mode}_$grade.written.sdc

# Worst slacks under the source constraints, which the written file must give again
set figures [open $::env(HANDOFF_WORK)/${top}_${mode}_$grade.source.txt w]
puts $figures [format "setup %.3f\nhold %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $figures

# Each clock's reference pin and its distance from the clock's mean arrival at each
# corner in ps, for the integration notes
set references [open $::env(HANDOFF_WORK)/${top}_${mode}_$grade.references.txt w]
foreach clock {core_clk desc_clk reg_clk scan_clk} {
    if {![llength [get_clocks -quiet $clock]]} continue
    set reference [dict get [lrange [at_mean_arrival $clock] 0 end] -reference_pin]
    set line "reference $clock [get_full_name $reference]"
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set mean [::clock_arrival::mean $pins]
        set gap [expr {[dict get $pins $reference] - $mean}]
        append line [format " %s %+.2f" $corner $gap]
    }
    puts $line
    puts $references $line
}
close $references
