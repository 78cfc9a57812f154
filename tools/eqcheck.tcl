# ---------------------------------------------------------------------------
# eqcheck.tcl : synthesis with inner stages for the equivalence check
# ---------------------------------------------------------------------------

# The flow's own script runs unchanged, and every synthesize call also writes the
# stages. They only guide the checker and leave the netlist as it is.
rename synthesize synthesize_plain
proc synthesize {args} {
    synthesize_plain {*}$args -stages $::env(STAGES_DIR)
}

source tools/synth.tcl
