# ---------------------------------------------------------------------------
# functional_eco.tcl : functional ECO on a routed base database
# ---------------------------------------------------------------------------

source flow/backend.tcl
set base_backend $::env(ECO_BASE_BACKEND)
set base_flow    $::env(ECO_BASE_FLOW)
read_backend_stage $base_backend/final.odb func 1
set_route_layers

set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules
set patch eco/$::env(ECO_STAGE).eco
set setup_margin 18.0
set hold_margin  13.0
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

proc extract {} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::backend/final.spef
    read_spef $::backend/final.spef
}

# Names in the database escape the brackets of bus bits
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_cell {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "no cell $name in the base database"
    }
    return $inst
}

# Nets of the patch that carry the ECO's prefix are new, and all others must exist in
# the base
set new_prefix $::env(ECO_NET_PREFIX)
proc find_or_create_net {name} {
    set net [$::block findNet [db_name $name]]
    set new [string match ${::new_prefix}* $name]
    if {($new && $net ne "NULL" && ![dict exists $::new_nets $name]) || (!$new && $net eq "NULL")} {
        error "net $name: a new net must be named ${::new_prefix}*, and a base net must exist"
    }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [db_name $name]]
        dict set ::new_nets $name $net
    }
    return $net
}

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

set cells {}
set moves {}
set scans {}
set file [open $patch]
set number 0
while {[gets $file line] >= 0} {
    incr number
    set text [string trim [lindex [split $line "#"] 0]]
    if {$text eq ""} continue
    set words [regexp -all -inline {\S+} $text]
    switch -- [lindex $words 0] {
        cell {
            if {[llength $words] < 4} { error "$patch:$number: unparsed line" }
            lappend cells [lrange $words 1 end]
        }
        pin {
            if {[llength $words] != 3} { error "$patch:$number: unparsed line" }
            lappend moves [lrange $words 1 end]
        }
        scan {
            if {[llength $words] != 4 || [lindex $words 2] ne "after"} { error "$patch:$number: unparsed line" }
            lappend scans [list [lindex $words 1] [lindex $words 3]]
        }
        default { error "$patch:$number: unparsed line" }
    }
}
close $file

# New registers must carry the names that synthesis gives them in the new RTL
set file [open $build/synth.v]
set synthesized [read $file]
close $file
foreach cell $cells {
    lassign $cell name master
    if {[string match SDF* $master] && [string first "\\$name " $synthesized] < 0} {
        error "register $name is not in $build/synth.v"
    }
}

# Base cells and nets as they stand, before any edit
set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getId] 1
}
set touched {}
set new_nets {}

# ---------------------------------------------------------------------------
# Cells and connections
# ---------------------------------------------------------------------------

global_route -start_incremental

set added {}
foreach cell $cells {
    lassign $cell name master
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        error "no master $master"
    }
    if {[$block findInst [db_name $name]] ne "NULL"} {
        error "cell $name exists in the base database"
    }
    set inst [odb::dbInst_create $block $lib_master [db_name $name]]
    foreach connection [lrange $cell 2 end] {
        lassign [split $connection =] pin net_name
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$master has no pin $pin"
        }
        set net [find_or_create_net $net_name]
        $iterm connect $net
        dict set touched [$net getName] $net
    }
    lappend added $inst
}

foreach move $moves {
    lassign $move pin_name net_name
    set slash [string last / $pin_name]
    set inst [find_cell [string range $pin_name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set old [$iterm getNet]
    $iterm disconnect
    set net [find_or_create_net $net_name]
    $iterm connect $net
    dict set touched [$old getName] $old
    dict set touched [$net getName] $net
    puts "moved [plain_name $inst]/[[$iterm getMTerm] getName] from [$old getName] to [$net getName]"
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# The pin that takes a flop's output towards the next scan input, through buffers
# and inverters of the chain
proc chain_successor {net depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    if {$depth >= 8} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && [chain_successor $out [expr {$depth + 1}]] ne ""} {
            return $iterm
        }
    }
    return ""
}

set stitched {}
foreach scan $scans {
    lassign $scan name base_name
    set flop [find_cell $name]
    set base [find_cell $base_name]
    set base_out [[$base findITerm QN] getNet]
    set successor [chain_successor $base_out 0]
    if {$successor eq ""} {
        error "$base_name: no scan successor"
    }
    set flop_out [[$flop findITerm QN] getNet]
    $successor disconnect
    $successor connect $flop_out
    [$flop findITerm SI] connect $base_out
    dict set touched [$base_out getName] $base_out
    dict set touched [$flop_out getName] $flop_out
    lappend stitched [list $name $base_name [plain_name [$successor getInst]]]
    puts "scan: $name after $base_name, before [plain_name [$successor getInst]]"
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Each new cell goes to the mean location of the base cells on its nets, leaving out
# clock, scan enable and reset nets, which span the block. Cells with only new
# neighbours take the mean of those, once those are placed.
proc anchor_points {inst placed} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} continue
            if {[dict exists $::base_cells [$peer getId]] || [dict exists $placed [$peer getId]]} {
                lappend points [$peer getLocation]
            }
        }
    }
    return $points
}

set placed {}
set pending $added
for {set round 0} {$round < 4 && [llength $pending]} {incr round} {
    set left {}
    foreach inst $pending {
        set points [anchor_points $inst $placed]
        if {![llength $points]} {
            lappend left $inst
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getId] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    set pending $left
}
if {[llength $pending]} {
    error "no location for [llength $pending] new cells"
}

# Fill comes out for legalization and goes back once the repair is done. The fill
# cells are named by row and site, so where the gaps stay, the fill does too.
remove_fillers

# Base cells are locked, so only the new ones move
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getId]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

set moved_far 0.0
foreach inst $added {
    lassign [dict get $placed [$inst getId]] x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double([$block getDbUnitsPerMicron])}]
    set moved_far [expr {max($moved_far, $distance)}]
}
puts [format "new cells legalized within %.1f um of their anchors" $moved_far]

global_connect
global_route -end_incremental
detailed_route -output_drc [stage_report $::env(ECO_STAGE)_drc.rpt] -droute_end_iter 64 -verbose 1
extract
read_modes

# ---------------------------------------------------------------------------
# Timing of the ECO's paths
# ---------------------------------------------------------------------------

# Data and scan inputs of the new flops, the two base flops whose input moved, and the
# scan inputs that now follow a new flop
proc eco_endpoints {} {
    set pins {}
    foreach inst $::added {
        if {[[$inst getMaster] isSequential]} {
            foreach pin {D SI} {
                lappend pins [sta::db_to_sta_pin [$inst findITerm $pin]]
            }
        }
    }
    foreach move $::moves {
        set name [lindex $move 0]
        set slash [string last / $name]
        set inst [find_cell [string range $name 0 [expr {$slash - 1}]]]
        lappend pins [sta::db_to_sta_pin [$inst findITerm [string range $name [expr {$slash + 1}] end]]]
    }
    foreach scan $::stitched {
        set inst [find_cell [lindex $scan 2]]
        if {[[$inst getMaster] isSequential]} {
            lappend pins [sta::db_to_sta_pin [$inst findITerm SI]]
        }
    }
    return $pins
}

proc eco_slack {} {
    set worst {setup 1e30 hold 1e30}
    foreach mode {func shift} {
        set_mode $mode
        foreach pin [eco_endpoints] {
            foreach {kind property} {setup slack_max hold slack_min} {
                set slack [get_property $pin $property]
                if {$slack ne "" && $slack ne "INF" && $slack < [dict get $worst $kind]} {
                    dict set worst $kind $slack
                }
            }
        }
    }
    set_mode func
    return $worst
}

set slack [eco_slack]
puts [format "ECO paths: setup %.1f ps, hold %.1f ps" [dict get $slack setup] [dict get $slack hold]]

# Repair pads only the ECO's nets: base cells and every base net that the patch did
# not touch are held, so no base cell is resized and no base path gains a buffer.
set repaired 0
if {[dict get $slack hold] < $hold_margin || [dict get $slack setup] < $setup_margin} {
    foreach inst [$block getInsts] {
        if {[dict exists $base_cells [$inst getId]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $touched [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $base_cells [$inst getId]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    repair_on_extraction $setup_margin $hold_margin $rules
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set new_cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $base_cells [$inst getId]] && [lsearch -exact $added $inst] < 0} {
            lappend new_cells $inst
        }
    }
    set repaired [llength $new_cells]
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    lappend added {*}$new_cells
    extract
    read_modes
    set slack [eco_slack]
    puts [format "ECO paths after %d repair cells: setup %.1f ps, hold %.1f ps" $repaired \
        [dict get $slack setup] [dict get $slack hold]]
}

# ---------------------------------------------------------------------------
# Fill and views
# ---------------------------------------------------------------------------

filler_placement $fillers
global_connect
check_placement

set violations [stage_report $::env(ECO_STAGE)_drc.rpt]
set markers 0
if {[file exists $violations]} {
    set file [open $violations]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}

write_db $backend/final.odb
write_def $backend/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $backend/final.v

# Scan chains of the base with the new flops counted in. Each new flop's chain is
# found by its last flop; a core_clk flop on an ungated tap counts to that region.
proc chain_end {inst} {
    while {1} {
        set next [chain_successor [[$inst findITerm QN] getNet] 0]
        if {$next eq ""} {
            return $inst
        }
        while {[[$next getMTerm] getName] ne "SI"} {
            set next [chain_successor [[[$next getInst] findITerm Y] getNet] 0]
        }
        set inst [$next getInst]
    }
}

set file [open $base_flow/scan_chains.txt]
set lines [split [string trimright [read $file] \n] \n]
close $file
set added_to {}
foreach scan $stitched {
    set name [lindex $scan 0]
    set last [plain_name [chain_end [find_cell $name]]]
    set clock_net [[[find_cell $name] findITerm CLK] getNet]
    dict lappend added_to $last [expr {[string match *tap_free* [$clock_net getName]] ? "ungated" : ""}]
}
set chains_out [open $backend/scan_chains.txt w]
foreach line $lines {
    lassign [regexp -all -inline {\S+} $line] index clock count first last regions
    set key [string map {\\ ""} $last]
    if {[dict exists $added_to $key]} {
        set extra [dict get $added_to $key]
        incr count [llength $extra]
        set region [expr {$clock eq "core_clk" ? [lindex $extra 0] : $clock}]
        if {$region eq ""} {
            error "chain $index: no region for the new flops"
        }
        set parts {}
        foreach part [split $regions ,] {
            lassign [split $part :] label flops
            if {$label eq $region} {
                incr flops [llength $extra]
                dict unset added_to $key
            }
            lappend parts $label:$flops
        }
        set regions [join $parts ,]
        set line [format "%2d %-10s %6d %s %s %s" $index $clock $count $first $last $regions]
    }
    puts $chains_out $line
}
close $chains_out
if {[dict size $added_to]} {
    error "new flops in chains not listed in $base_flow/scan_chains.txt: [dict keys $added_to]"
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

extract
read_modes
set report [stage_report final.txt]
file delete $report
timing_summary $report
report_clock_skew -clock core_clk -digits 1 >> $report
report_clock_latency -clock core_clk -digits 1 >> $report
report_ends $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set file [open [stage_report eco.txt] w]
puts $file "drc $markers"
close $file

set slack [eco_slack]
set file [open [stage_report $::env(ECO_STAGE).txt] w]
puts $file "cells added [llength $added] (patch [llength $cells], repair $repaired)"
puts $file "pins moved [llength $moves]"
puts $file "flops stitched [llength $stitched]"
puts $file [format "legalized within %.1f um" $moved_far]
puts $file [format "eco setup %.1f hold %.1f" [dict get $slack setup] [dict get $slack hold]]
puts $file "drc $markers"
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $file [format "cell %-56s %-22s %8.3f %8.3f" [plain_name $inst] [[$inst getMaster] getName] \
        [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
foreach scan $stitched {
    puts $file "scan [lindex $scan 0] after [lindex $scan 1] before [lindex $scan 2]"
}
close $file
puts "router violations: $markers"
