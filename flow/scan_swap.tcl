# ---------------------------------------------------------------------------
# scan_swap.tcl : swap flops for their scan twins
# ---------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

# Until the chains are stitched, scan data and scan enable come from one tie cell.
set tie     [odb::dbInst_create $block [$db findMaster $tie_low] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SI] connect $tie_net
    [$scan findITerm SE] connect $tie_net
    incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFFHQN}]]
puts "scan flops $swapped swapped, $left plain DFFHQN left"
if {$left} {
    error "$left flops have no scan twin"
}
