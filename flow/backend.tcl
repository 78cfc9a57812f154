# ---------------------------------------------------------------------------
# backend.tcl : corners and stage loading for back-end steps
# ---------------------------------------------------------------------------

source flow/settings.tcl

set platform $::env(PLATFORM_DIR)
set build    $::env(BUILD_DIR)
set backend  $::env(BACKEND_DIR)
set top      $::env(TOP)

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Libraries at both corners
# ---------------------------------------------------------------------------

# slow is SS 0.63 V 100 C, fast is FF 0.77 V 25 C. The SRAM has one view only, and it
# serves both corners with the derate of the SDC.
proc read_corners {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef

    define_corners slow fast
    set libdir $platform/lib/NLDM
    foreach {corner tag} {slow SS fast FF} {
        foreach vt {LVT RVT SLVT} {
            foreach group {SEQ INVBUF SIMPLE AO OA} {
                # FF has two SIMPLE releases: take the older, as at SS
                set file [lindex [lsort [glob $libdir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
                read_liberty -corner $corner $file
            }
        }
        read_liberty -corner $corner $libdir/fakeram_256x128.lib
    }
}

# ---------------------------------------------------------------------------
# Wire values
# ---------------------------------------------------------------------------

# The platform's clock estimate (51 ohm/um) is far above what the trunk and the tree
# route on, so clock wires are estimated as M5, the tree's main layer.
proc set_wire_values {} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

# ---------------------------------------------------------------------------
# Stage database
# ---------------------------------------------------------------------------

# mode is func or shift. Behind the tree the SDC counts port budgets from the
# registers' mean clock arrival, so the flag is set before it is read.
proc read_backend_stage {path {mode func} {tree 0}} {
    read_corners
    read_db $path
    set ::clock_tree_built $tree
    read_sdc constraints/$mode.sdc
    set_wire_values
}

proc stage_report {name} {
    return $::backend/reports/$name
}

file mkdir $backend/reports

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

proc is_buffer {master} {
    regexp {^(BUF|HB)} [$master getName]
}

# Register clock pins (flops and macros) below a net, through buffers, inverters and
# clock gates, as odb ITerms.
proc clock_sinks {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach it [$net getITerms] {
            if {[$it isOutputSignal]} continue
            set inst [$it getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                lappend found $it
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            }
        }
    }
    return $found
}

# Latency of the rising edge at a clock pin, midway between early and late, in ps
proc clock_arrival {iterm corner clock} {
    set pin [sta::db_to_sta_pin $iterm]
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at [get_full_name $pin] in the $corner corner"
    }
    expr {($early + $late) / 2}
}

# ---------------------------------------------------------------------------
# Stage figures
# ---------------------------------------------------------------------------

# One line a corner: worst setup slack, total negative setup slack and worst hold slack, in ps
proc timing_summary {path} {
    set file [open $path a]
    foreach scene [sta::scenes] {
        set line [format "timing %-5s setup_wns %8.1f tns %10.1f hold_wns %8.1f" [$scene name] \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
        puts $file $line
        puts $line
    }
    close $file
}
