# ---------------------------------------------------------------------------
# handoff_sdc_check.tcl : hand-off constraints timed on the routed block
# ---------------------------------------------------------------------------

source flow/backend.tcl

set grade   $::env(HANDOFF_GRADE)
set mode    $::env(HANDOFF_MODE)
set handoff $::env(HANDOFF_DIR)

read_corners
read_db $backend/final.odb
foreach {corner tag} {slow ss typical tt fast ff} {
    read_spef -corner $corner $handoff/${top}_$tag.spef
}

# The hand-off file alone, without the sign-off helper
read_sdc $handoff/${top}_${mode}_$grade.sdc

set figures [open $::env(HANDOFF_WORK)/${top}_${mode}_$grade.check.txt w]
puts $figures [format "setup %.3f\nhold %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $figures
