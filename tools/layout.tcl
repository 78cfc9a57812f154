# ---------------------------------------------------------------------------
# layout.tcl : commands of the layout tool that go beyond OpenROAD's
# ---------------------------------------------------------------------------

# The flow scripts keep to OpenROAD's commands. The two steps below have no OpenROAD
# command of the same reach, so laypnr's own commands serve them, and the flow calls
# them by these procedure names. flow/backend.tcl sources this file.

# Extraction of the routed database from the platform's pattern rules, which also give
# the estimates on global routes their wire values.
proc use_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

# Timing repair on the routed database. Each round repairs on extracted values, routes
# and extracts again, and is taken back if it lost. Hold repair pads only the ends that
# are under the margin (-hold_missed_only).
proc repair_on_extraction {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -hold_args [list -hold_missed_only] \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -droute_end_iter 64 -verbose 1]
}
