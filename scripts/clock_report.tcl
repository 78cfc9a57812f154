# ---------------------------------------------------------------------------
# clock_report.tcl : core_clk latency, gating and enable figures
# ---------------------------------------------------------------------------

source flow/backend.tcl

set database $backend/final.odb
set parasitics $backend/final.spef
foreach path [list $database $parasitics] {
    if {![file exists $path]} {
        error "clock report: $path is missing"
    }
}
read_backend_stage $database func 1
read_spef $parasitics
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set gates {
    ingress u_gate_ingress
    lane0   g_lane?0?.u_gate
    lane1   g_lane?1?.u_gate
    lane2   g_lane?2?.u_gate
    lane3   g_lane?3?.u_gate
    inset   u_gate_inset
    packer  u_gate_packer
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

# Every core_clk register that is no macro, sorted by the gate that it stands behind
set flops {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    dict set flops [plain_name [$iterm getInst]] $iterm
}

set region_of {}
set icg_of {}
foreach {region prefix} $gates {
    set icg ""
    foreach inst [$block getInsts] {
        if {[string match ${prefix}?u_icg [plain_name $inst]]} {
            set icg $inst
        }
    }
    if {$icg eq ""} {
        error "clock report: no ICG for gate $region"
    }
    dict set icg_of $region $icg
    foreach it [clock_sinks [[$icg findITerm GCLK] getNet]] {
        set name [plain_name [$it getInst]]
        if {[dict exists $flops $name]} {
            dict set region_of $name $region
        }
    }
}

# One file a speed grade: the period moves the gating setup checks alone
set figures [dict get {1500 clock_figures.txt 1410 clock_figures_1410.txt} $::env(SPEED_GRADE)]
set file [open $backend/$figures w]
set gated [dict size $region_of]
puts $file "share gated $gated of [dict size $flops]"

# ---------------------------------------------------------------------------
# Insertion delay per region and corner
# ---------------------------------------------------------------------------

# Early and late arrival of the rising edge at a clock pin, in ps, with the derates of
# the SDC
proc arrival_range {iterm corner} {
    set pin [sta::db_to_sta_pin $iterm]
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock report: no arrival of core_clk at [get_full_name $pin] in the $corner corner"
    }
    list $early $late
}

# The mean of early and late is the nominal latency that the targets hold to. The latest
# late arrival, with the 5% late derate, is given beside it for the chip's own timing.
foreach corner {slow fast} {
    set times {}
    set lates {}
    dict for {name iterm} $flops {
        lassign [arrival_range $iterm $corner] early late
        set time [expr {($early + $late) / 2}]
        set region [expr {[dict exists $region_of $name] ? [dict get $region_of $name] : "ungated"}]
        dict lappend times $region $time
        dict lappend times domain $time
        dict lappend lates $region $late
        dict lappend lates domain $late
    }
    foreach region [concat [dict keys $icg_of] ungated domain] {
        if {![dict exists $times $region]} {
            error "clock report: no registers in region $region"
        }
        set values [dict get $times $region]
        puts $file [format "latency %s %s sinks %d min %.1f max %.1f mean %.1f late %.1f" $corner $region [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::max {*}[dict get $lates $region]]]
    }
}

# ---------------------------------------------------------------------------
# Enable registers
# ---------------------------------------------------------------------------

proc check_slack {pin side corner} {
    with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -to $pin -format end]
    if {![regexp -line {^\S+\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $text -> required actual slack]} {
        error "clock report: no $side check at [get_full_name $pin] in the $corner corner"
    }
    return $slack
}

foreach {region prefix} $gates {
    set icg [dict get $icg_of $region]
    set enables [lmap inst [$block getInsts] {
        if {![string match ${prefix}?enable_q* [plain_name $inst]]} continue
        set inst
    }]
    if {[llength $enables] != 1} {
        error "clock report: gate $region has [llength $enables] enable registers"
    }
    lassign [center $icg] gx gy
    lassign [center [lindex $enables 0]] ex ey
    puts $file [format "enable %s distance %.2f" $region [expr {hypot($gx - $ex, $gy - $ey)}]]
    set pin [sta::db_to_sta_pin [$icg findITerm ENA]]
    foreach corner {slow fast} {
        puts $file [format "gating %s %s setup %s hold %s" $region $corner \
            [check_slack $pin max $corner] [check_slack $pin min $corner]]
    }
}
close $file
puts "clock figures written to $backend/$figures"
