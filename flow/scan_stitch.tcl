# ---------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by clock region and location
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set test_ports {scan_clk scan_mode scan_en}

# Clock port behind a net, found through buffers, gates and the test clock muxes.
# Test ports are passed over, so each flop gets its functional clock.
proc clock_source {net} {
    global clock_of test_ports
    if {[info exists clock_of($net)]} {
        return $clock_of($net)
    }
    set clock_of($net) ""
    set found {}
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT" && [$term getName] ni $test_ports} {
            lappend found [$term getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if {[string match ICG* [$master getName]]} {
            set inputs [list [$driver findITerm CLK]]
        } elseif {[$master isSequential]} {
            continue
        } else {
            set inputs [lmap input [$driver getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }]
        }
        foreach input $inputs {
            if {[$input getNet] ne "NULL"} {
                lappend found {*}[clock_source [$input getNet]]
            }
        }
    }
    set clock_of($net) [lsort -unique [lsearch -all -inline -not $found ""]]
    return $clock_of($net)
}

proc flop_output {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_scan_qn]
        [$inst findITerm QN] connect $net
    }
    return $net
}

# Scan flops by domain
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clocks [clock_source [[$inst findITerm CLK] getNet]]
    if {[llength $clocks] != 1} {
        error "scan flop [$inst getName] is clocked from '$clocks'"
    }
    dict lappend domains [lindex $clocks 0] $inst
    set domain_of($inst) [lindex $clocks 0]
}

# Clock regions of core_clk: the flops behind each regional gate, the rest ungated.
# desc_clk and reg_clk are regions of their own.
proc gate_region {inst} {
    set name [$inst getName]
    if {[regexp {u_gate_([a-z]+)} $name -> region]} {
        return $region
    }
    if {[regexp {g_lane\D*(\d+)\D*u_gate} $name -> lane]} {
        return lane$lane
    }
    error "regional gate [$inst getName] has no region name"
}

proc mark_region {net region} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[info exists ::domain_of($inst)]} {
            set ::region_of($inst) $region
        } elseif {[is_clock_buffer $inst]} {
            mark_region [[$inst findITerm Y] getNet] $region
        }
    }
}

proc is_clock_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_icg [$inst getName]]} {
        mark_region [[$inst findITerm GCLK] getNet] [gate_region $inst]
    }
}
foreach inst [array names domain_of] {
    if {![info exists region_of($inst)]} {
        set region_of($inst) [expr {$domain_of($inst) eq "core_clk" ? "ungated" : $domain_of($inst)}]
    }
}

# Synchronizer first stages, whose data comes from a flop of another domain through
# nothing but buffers and inverters
proc launching_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[info exists ::domain_of($driver)]} {
            return $driver
        }
        set inputs [lmap input [$driver getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }]
        if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
            return [launching_flop [[lindex $inputs 0] getNet]]
        }
    }
    return ""
}

foreach inst [array names domain_of] {
    set first_stage($inst) 0
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} continue
    set source [launching_flop $net]
    if {$source ne "" && $domain_of($source) ne $domain_of($inst)} {
        set first_stage($inst) 1
    }
}
set first_stages [llength [lsearch -all [lmap inst [array names first_stage] { set first_stage($inst) }] 1]]

# Chains per domain, as the settings give them
foreach clock [dict keys $domains] {
    if {![dict exists $scan_chains $clock]} {
        error "no scan chains are set for the $clock domain"
    }
}
set sizes [lmap {clock count} $scan_chains { list $clock [llength [dict get $domains $clock]] }]

proc location {inst} {
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# One region in location order: vertical strips west to east, one for each chain that
# takes a piece of it, each walked in 20 um bands
proc region_order {insts pieces} {
    set insts [lsort -real -command {apply {{a b} {
        expr {[lindex [location $a] 0] < [lindex [location $b] 0] ? -1 : 1}
    }}} $insts]
    set ordered {}
    set start 0
    foreach piece $pieces {
        set strip [lrange $insts $start [expr {$start + $piece - 1}]]
        incr start $piece
        set keyed [lmap inst $strip {
            lassign [location $inst] x y
            set band [expr {int($y / 20.0)}]
            list [expr {$band * 1e6 + ($band % 2 ? -$x : $x)}] $inst
        }]
        lappend ordered {*}[lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }]
    }
    return $ordered
}

# The regions of a domain follow each other in the order of the settings, and the
# domain is cut into chains of equal length. A chain that leaves a region therefore
# passes from a region whose clock comes later to one whose clock comes earlier.
set chains {}
foreach entry $sizes {
    set clock [lindex $entry 0]
    set count [dict get $scan_chains $clock]
    set per_chain [expr {int(ceil([lindex $entry 1] / double($count)))}]
    set order [expr {[dict exists $scan_regions $clock] ? [dict get $scan_regions $clock] : [list $clock]}]

    set members {}
    foreach inst [dict get $domains $clock] {
        dict lappend members $region_of($inst) $inst
    }
    foreach region [dict keys $members] {
        if {$region ni $order} {
            error "clock region $region of $clock is not in the scan region order"
        }
    }

    # Pieces of each region along the cut
    set sequence {}
    set position 0
    foreach region $order {
        if {![dict exists $members $region]} {
            error "scan region $region of $clock holds no flops"
        }
        set insts [dict get $members $region]
        set pieces {}
        set left [llength $insts]
        while {$left > 0} {
            set room [expr {$per_chain - $position % $per_chain}]
            set piece [expr {min($room, $left)}]
            lappend pieces $piece
            incr position $piece
            incr left -$piece
        }
        lappend sequence {*}[region_order $insts $pieces]
        dict set region_count $clock $region [llength $insts]
    }

    for {set index 0} {$index < $count} {incr index} {
        set chain [lrange $sequence [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
        set last [lindex [lmap inst $chain { expr {$first_stage($inst) ? [continue] : $inst} }] end]
        if {$last eq ""} {
            error "a chain of $clock holds only synchronizer first stages"
        }
        set chain [concat [lsearch -all -inline -exact -not $chain $last] [list $last]]
        lappend chains [list $clock $chain]
    }
}

# Stitching
proc port_net {name} {
    set term [$::block findBTerm $name]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $term connect $net
    }
    return $net
}

set enable [port_net scan_en]
set total_crossings 0
set record [open $build/scan_chains.txt w]
set index 0
foreach entry $chains {
    lassign $entry clock chain
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $enable
        set previous [flop_output $inst]
    }

    # The scan output leaves the constant that drove it in the RTL
    set term [$block findBTerm "scan_out\[$index\]"]
    set old [$term getNet]
    if {$old ne "NULL"} {
        $term disconnect
        if {[llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    $term connect $previous
    set regions {}
    set crossings 0
    set current ""
    foreach inst $chain {
        if {$region_of($inst) ne $current} {
            if {$current ne ""} {
                incr crossings
            }
            set current $region_of($inst)
            lappend regions $current 0
        }
        lset regions end [expr {[lindex $regions end] + 1}]
    }
    incr total_crossings $crossings
    puts $record [format "%2d %-10s %6d %s %s %s" $index $clock [llength $chain] [[lindex $chain 0] getName] \
        [[lindex $chain end] getName] [join [lmap {region flops} $regions { format %s:%d $region $flops }] ,]]
    incr index
}
close $record

odb::dbInst_destroy [$block findInst scan_tie_low]
odb::dbNet_destroy [$block findNet scan_tie_low]
puts "scan chains $index, $first_stages synchronizer first stages kept off the chain ends, $total_crossings region crossings, over [join [lmap entry $sizes { format {%s %d} {*}$entry }] {, }]"
dict for {clock counts} $region_count {
    puts "scan regions of $clock: [join [lmap {region flops} $counts { format {%s %d} $region $flops }] {, }]"
}
