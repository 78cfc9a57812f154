# ---------------------------------------------------------------------------
# sites.tcl : macro index and column from the site map
# ---------------------------------------------------------------------------

# Index of a macro along its tier, west to east, and its eye (eye 0 is the north tier)
proc macro_slot {name} {
    set plain [string map {\\ ""} $name]
    foreach {buffer map} [list u_line_buffer $::line_buffer_index u_inset_buffer $::inset_index] {
        if {![string match *$buffer* $plain] || ![regexp {g_eye[^0-9]*(\d+)} $plain -> eye]} continue
        set index [lindex $map 0]
        foreach {level weight} [lrange $map 1 end] {
            if {![regexp "${level}\\\[(\\d+)\\\]" $plain -> number]} {
                error "macro $name has no $level index"
            }
            incr index [expr {$weight * $number}]
        }
        return [list $eye $index]
    }
    error "macro $name is neither a line-buffer nor an inset macro"
}

# Column of the trunk that serves a macro
proc macro_column {name} {
    set index [lindex [macro_slot $name] 1]
    dict for {column range} $::macro_columns {
        lassign $range first last
        if {$index >= $first && $index <= $last} {
            return $column
        }
    }
    error "macro $name (index $index) belongs to no column"
}
