# ---------------------------------------------------------------------------
# pins.tcl : port placement by interface and edge
# ---------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
        lappend names {*}$found
    }
    return $names
}

# Spread ports evenly over one stretch of an edge, alternating between two layers
proc spread_pins {names edge from to layers} {
    set count [llength $names]
    set step  [expr {($to - $from) / double($count)}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $::core_width $along] }
            south { set location [list $along 0] }
            north { set location [list $along $::core_height] }
        }
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    return $count
}

# Ingress, west
set west [spread_pins [port_names {ing_valid ing_ready ing_last ing_data[*]}] \
    west 0 $core_height $pin_layers_west_east]

# Egress, east
set east [spread_pins [port_names {egr_valid egr_sop egr_eop egr_row_strobe egr_frame_start egr_data[*]}] \
    east 0 $core_height $pin_layers_west_east]

# Descriptor and register ports, north, over the middle of the north tier
set middle [expr {$core_width / 2}]
set north [spread_pins [port_names {desc_clk desc_rst_n desc_valid desc_ready desc_data[*]
                                    reg_clk reg_rst_n reg_req reg_write reg_ack reg_irq
                                    reg_addr[*] reg_wdata[*] reg_rdata[*]}] \
    north [expr {$middle - $north_pin_span / 2}] [expr {$middle + $north_pin_span / 2}] $pin_layers_north]

# Core clock, reset and scan, south
# core_clk takes the middle of the edge on M7, where the trunk rises to the core centre.
place_pin -pin_name core_clk -layer M7 -location [list $middle 0] -force_to_die_boundary
set half_span [expr {$south_pin_span / 2}]
set south [expr {1 + [spread_pins [port_names {core_rst_n scan_clk scan_mode scan_en scan_in[*]}] \
    south [expr {$middle - $half_span}] [expr {$middle - 1}] $pin_layers_south]}]
incr south [spread_pins [port_names {scan_out[*]}] \
    south [expr {$middle + 1}] [expr {$middle + $half_span}] $pin_layers_south]

puts "pins west $west, east $east, north $north, south $south"
set unplaced [lmap term [$block getBTerms] { expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]} }]
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}
