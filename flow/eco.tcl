# ---------------------------------------------------------------------------
# eco.tcl : clock trim and timing repair on the routed database
# ---------------------------------------------------------------------------

source flow/backend.tcl
read_backend_stage $backend/route.odb func 1
set_route_layers

set block [ord::get_db_block]
set setup_margin $eco_setup_margin
set hold_margin  $eco_hold_margin
set rules       $platform/rcx_patterns.rules

# The timer takes extracted values through a SPEF file only
proc extract {} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::backend/eco.spef
    read_spef $::backend/eco.spef
}

# Cells that stood before an edit are locked around legalization, so that only the new
# ones move
proc standing {} {
    set ids {}
    foreach inst [$::block getInsts] {
        dict set ids [$inst getId] 1
    }
    return $ids
}

proc legalize {before} {
    set held {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getId]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# The port budgets' reference registers are chosen again on extracted latencies
extract
read_modes
set report [stage_report eco.txt]
file delete $report
set file [open $report w]
puts $file "routed"
close $file
timing_summary $report

# ---------------------------------------------------------------------------
# Clock trim
# ---------------------------------------------------------------------------

# The taps were balanced on global routes, whose estimate put the latest tap some 60 ps
# later than extraction does. Extracted latencies now set each chain anew, and the shift
# chains follow the core_clk latencies that result.
set figures [tap_figures]
print_tap_figures $figures
set target [balance_target $figures]

# A tap whose chain is taken out loads its spine with its own larger input and comes
# later than its latency less its chain foretold. A second round therefore raises the
# target to the latest tap that has no chain left, so that the others meet it.
for {set round 0} {$round < 2} {incr round} {
    hold_clock_structure 0
    global_route -start_incremental
    set before [standing]
    lassign [balance_taps $figures $target] added removed
    lassign [balance_shift] shift_added shift_removed
    legalize $before
    global_route -end_incremental
    hold_clock_structure 1
    set line [format "clock trim round %d: target %.1f ps, %d delay buffers added, %d removed; shift %d added, %d removed" \
        $round $target $added $removed $shift_added $shift_removed]
    puts $line

    detailed_route -output_drc [stage_report eco_trim_drc.rpt] -droute_end_iter 64 -verbose 1
    extract
    set figures [tap_figures]
    print_tap_figures $figures
    set file [open $report a]
    puts $file $line
    close $file
    timing_summary $report

    set bare {}
    dict for {name values} $figures {
        if {[regexp {^clk_tap_(spine|free)_} $name] && [lindex $values 4] == 0.0} {
            lappend bare [lindex $values 0]
        }
    }
    if {![llength $bare] || [tcl::mathfunc::max {*}$bare] < $target + $balance_step / 2} break
    set target [tcl::mathfunc::max {*}$bare]
}
read_modes

# ---------------------------------------------------------------------------
# Hold cells laid on estimates
# ---------------------------------------------------------------------------

# The tree and route stages padded hold against tap latencies of global routes, which
# the trim has moved since. Their hold cells are taken out here, and the repair below
# pads again on the extracted, trimmed tree. Run 015 found 1,324 of them that the final
# extraction did not need, and run 013 kept three on an ingress input, 3 ps of setup
# at SS. Every input port keeps a buffer ahead of its logic.
proc estimated_hold_cells {} {
    set at_ports {}
    foreach term [$::block getBTerms] {
        if {[$term getIoType] ne "INPUT" || [$term getNet] eq "NULL"} continue
        foreach inst [hold_cells_below [$term getNet] 1] {
            dict set at_ports [$inst getId] 1
        }
    }
    set found {}
    foreach inst [$::block getInsts] {
        if {![string match HB* [[$inst getMaster] getName]] || ![string match hold* [$inst getName]]} continue
        set input [[$inst findITerm A] getNet]
        if {[llength [$input getBTerms]] && ![dict exists $at_ports [$inst getId]]} continue
        lappend found $inst
    }
    return $found
}

# A hold cell on a port's own net goes only where plain buffers alone take its loads
proc hold_cells_below {net at_port} {
    set found {}
    foreach it [$net getITerms] {
        set inst [$it getInst]
        if {[$it isOutputSignal] || ![is_buffer [$inst getMaster]]} continue
        set out [[$inst findITerm Y] getNet]
        if {![string match HB* [[$inst getMaster] getName]]} {
            lappend found {*}[hold_cells_below $out 0]
            continue
        }
        set plain_loads 1
        foreach load [$out getITerms] {
            if {![$load isOutputSignal] && ![regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
                set plain_loads 0
            }
        }
        if {$at_port && !$plain_loads} {
            lappend found {*}[hold_cells_below $out 0]
            continue
        }
        lappend found $inst
        lappend found {*}[hold_cells_below $out $at_port]
    }
    return $found
}

set padding [estimated_hold_cells]
puts "estimated hold cells taken out: [llength $padding]"
if {[llength $padding]} {
    global_route -start_incremental
    remove_buffers {*}[lmap inst $padding { plain_name $inst }]
    global_route -end_incremental
    detailed_route -output_drc [stage_report eco_unpad_drc.rpt] -droute_end_iter 64 -verbose 1
    extract
    read_modes
    set file [open $report a]
    puts $file "estimated hold cells taken out: [llength $padding]"
    close $file
    timing_summary $report
}

# ---------------------------------------------------------------------------
# Hold allowance at the trunk ends
# ---------------------------------------------------------------------------

# Sign-off's extraction puts some clock pins later at FF than the flow's does, so hold
# at those pins is repaired with an allowance over the constraints' uncertainty. The
# configuration gives it per gate and for the line-buffer and inset macros.
proc gate_region {name} {
    if {[regexp {u_gate_([a-z]+).u_icg$} $name -> region]} { return $region }
    if {[regexp {g_lane\[(\d+)\].u_gate.u_icg$} $name -> lane]} { return lane$lane }
    return ""
}

set allowance_groups {}
set inset_count 0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set region [gate_region $name]
    if {[dict exists $hold_allowance $region]} {
        foreach iterm [clock_sinks [[$inst findITerm GCLK] getNet]] {
            dict lappend allowance_groups $region [sta::db_to_sta_pin $iterm]
        }
    }
    if {[[$inst getMaster] getName] eq $macro_master} {
        set group [expr {[string match *u_inset_buffer* $name] ? "inset_macros" : "line_macros"}]
        incr inset_count [expr {$group eq "inset_macros"}]
        if {[dict exists $hold_allowance $group]} {
            dict lappend allowance_groups $group [sta::db_to_sta_pin [$inst findITerm clk]]
        }
    }
}
# The free-running core_clk flops form a group of their own where the configuration
# gives one
if {[dict exists $hold_allowance ungated]} {
    set grouped {}
    dict for {group pins} $allowance_groups {
        foreach pin $pins { dict set grouped [get_full_name $pin] 1 }
    }
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        if {![dict exists $grouped [get_full_name $pin]]} {
            dict lappend allowance_groups ungated $pin
        }
    }
}

# The register and descriptor domains' flops form a group each where the configuration
# gives one. In shift, their clocks come from scan_clk through their own muxes, whose
# long input nets sign-off's extraction puts later than the flow's.
foreach domain {reg_clk desc_clk} {
    if {[dict exists $hold_allowance $domain]} {
        foreach pin [all_registers -clock $domain -edge_triggered -clock_pins] {
            dict lappend allowance_groups $domain $pin
        }
    }
}

set allowance_count [tcl::mathop::+ 0 {*}[lmap {group pins} $allowance_groups { llength $pins }]]
if {[dict size $allowance_groups] != [dict size $hold_allowance] || $allowance_count < $allowance_pins ||
    ([dict exists $hold_allowance inset_macros] && $inset_count != $inset_macros)} {
    error "hold allowance: groups [dict keys $allowance_groups] of [dict keys $hold_allowance],\
        $allowance_count clock pins, $inset_count inset macros"
}
foreach mode {shift func} {
    set_mode $mode
    dict for {group pins} $allowance_groups {
        set_clock_uncertainty -hold [expr {$hold_uncertainty + [dict get $hold_allowance $group]}] $pins
    }
}
puts "hold allowance at the trunk ends: $allowance_count clock pins"
dict for {group pins} $allowance_groups {
    puts [format "hold allowance %-12s %5d clock pins, %.1f ps" $group [llength $pins] [dict get $hold_allowance $group]]
}

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# Each round repairs on extracted values, routes and extracts again, and is taken back
# if it lost. The margins come from the configuration. Hold repair pads only the ends
# under its margin: with the other ends padded too, one round took 5,809 buffers where
# 452 serve.
repair_on_extraction $setup_margin $hold_margin $rules

# ---------------------------------------------------------------------------
# Ends that the repair left
# ---------------------------------------------------------------------------

# The repair leaves a hold end under its margin where padding a net that the end
# shares would cost setup on another path. A delay cell in front of the end's own pin
# mends it when that end has setup to spare (a lane register at 9.3 ps, run 025).
# Ends fed by an input port are left to the repair: their setup room read here was
# not that of the port budget, and three such cells broke setup by 32 ps (run 025).
set mend_cell       HB2xp67_ASAP7_75t_R
set mend_setup_room 60.0
extract
set mends {}
foreach mode {func shift} {
    set_mode $mode
    set prefix [expr {$mode eq "func" ? "" : "shift_"}]
    set paths [find_timing_paths -path_delay min -scenes ${prefix}fast -slack_max $hold_margin \
        -group_path_count 50 -endpoint_path_count 1]
    foreach path $paths {
        if {[llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]} {
            continue
        }
        set pin [get_property $path endpoint]
        set setup [lindex [find_timing_paths -path_delay max -scenes ${prefix}slow -to $pin] 0]
        if {$setup ne "" && [get_property $setup slack] > $mend_setup_room} {
            dict set mends [get_full_name $pin] [get_property $path slack]
        }
    }
}
set_mode func
global_route -start_incremental
set before [standing]
set count 0
dict for {name slack} $mends {
    insert_buffer -buffer_cell $mend_cell -load_pins [get_pins $name] \
        -buffer_name hold_mend_$count -net_name hold_mend_net_$count
    puts [format "hold mend: %s at %.1f ps" $name $slack]
    incr count
}
legalize $before
global_route -end_incremental
set file [open $report a]
puts $file "hold ends mended: $count"
close $file
puts "hold ends mended: $count"

check_antennas -report_file [stage_report antenna_eco.rpt]

proc violation_report {path} {
    if {![file exists $path]} {
        return ""
    }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Extraction drops the router's patches, so a last pass puts them back before the
# database is written.
set violations [stage_report eco_drc.rpt]
detailed_route -output_drc $violations -droute_end_iter 64 -verbose 1
set markers [regexp -all -line {^\s*violation type} [violation_report $violations]]

# A violation that the router keeps through its iterations lies on the path of its
# global route, as a cut-spacing pair at the die edge did. Its nets lose their wires
# and get a new global route, which one pin taken off and put back asks for, and the
# router tries again, at most three times.
set rounds 0
while {$markers > 0 && $rounds < 3} {
    set names [lsort -unique [regexp -all -inline {net:\S+} [violation_report $violations]]]
    if {![llength $names]} {
        break
    }
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet [string range $name 4 end]]
        if {$net eq "NULL"} {
            error "router violation on $name, which the database does not hold"
        }
        puts "routing $name again"
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        set iterm [lindex [$net getITerms] end]
        $iterm disconnect
        $iterm connect $net
    }
    global_route -end_incremental
    detailed_route -output_drc $violations -droute_end_iter 64 -verbose 1
    set markers [regexp -all -line {^\s*violation type} [violation_report $violations]]
    incr rounds
}

write_db $backend/eco.odb
extract
set file [open $report a]
puts $file "repaired"
puts $file "drc $markers"
close $file
timing_summary $report
puts "router violations: $markers"
