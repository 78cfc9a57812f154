# ---------------------------------------------------------------------------
# extraction_gap.tcl : core_clk arrivals at FF from one SPEF
# ---------------------------------------------------------------------------

source flow/backend.tcl

set layout     $::env(GAP_DEF)
set parasitics $::env(GAP_SPEF)
set output     $::env(GAP_ARRIVALS)
foreach path [list $layout $parasitics] {
    if {![file exists $path]} {
        error "extraction gap: $path is missing"
    }
}

# The layout is read from DEF, because the routed database carries a newer schema
# than OpenROAD reads. The SPEF is read ahead of the SDC, since the port budgets
# follow the registers' mean clock arrival at the time the SDC is read. The platform's
# wire values are left unset, because every routed net takes its values from the SPEF.
read_corners fast
read_def $layout
read_spef $parasitics
set clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

set gates {
    ingress u_gate_ingress
    lane0   g_lane?0?.u_gate
    lane1   g_lane?1?.u_gate
    lane2   g_lane?2?.u_gate
    lane3   g_lane?3?.u_gate
    inset   u_gate_inset
    packer  u_gate_packer
}

set flops {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    dict set flops [plain_name [$iterm getInst]] $pin
}

set region_of {}
foreach {region prefix} $gates {
    set icgs [lmap inst [$block getInsts] {
        if {![string match ${prefix}?u_icg [plain_name $inst]]} continue
        set inst
    }]
    if {[llength $icgs] != 1} {
        error "extraction gap: gate $region has [llength $icgs] ICGs"
    }
    foreach iterm [clock_sinks [[[lindex $icgs 0] findITerm GCLK] getNet]] {
        set name [plain_name [$iterm getInst]]
        if {[dict exists $flops $name]} {
            dict set region_of $name $region
        }
    }
}

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

# Early and late arrival of the rising edge, in ps, with the derates of the SDC
set file [open $output w]
puts $file "parasitics $parasitics"
dict for {name pin} $flops {
    with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "extraction gap: no arrival of core_clk at [get_full_name $pin]"
    }
    set region [expr {[dict exists $region_of $name] ? [dict get $region_of $name] : "ungated"}]
    puts $file [format "%-8s %9.3f %9.3f %s" $region $early $late [get_full_name $pin]]
}

# Macro clock pins, as the line-buffer and the inset macros
set macros 0
foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![[$inst getMaster] isBlock]} continue
    set group [expr {[string match *u_inset_buffer* [plain_name $inst]] ? "inset_macros" : "line_macros"}]
    with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "extraction gap: no arrival of core_clk at [get_full_name $pin]"
    }
    puts $file [format "%-12s %9.3f %9.3f %s" $group $early $late [get_full_name $pin]]
    incr macros
}
close $file
puts "extraction gap: [dict size $flops] flop and $macros macro clock pins written to $output"

# ---------------------------------------------------------------------------
# Hold into the trunk ends
# ---------------------------------------------------------------------------

foreach region {ingress packer} {
    set ends {}
    dict for {name pin} $flops {
        if {[dict exists $region_of $name] && [dict get $region_of $name] eq $region} {
            set data [[$pin instance] find_pin D]
            if {$data eq "NULL"} {
                error "extraction gap: $name has no D pin"
            }
            lappend ends $data
        }
    }
    puts "hold into $region: [llength $ends] data pins"
    report_checks -path_delay min -scenes fast -to $ends -group_path_count 5 -format end
    report_checks -path_delay min -scenes fast -to $ends -fields {slew cap} -digits 2
}
