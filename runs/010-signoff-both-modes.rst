.. ---------------------------------------------------------------------------
.. 010-signoff-both-modes.rst : port buffers, both modes, default-width trunk
.. ---------------------------------------------------------------------------

==============================================
010 Port buffers, both modes, plain trunk wire
==============================================

Sign-off of the database of run 009 (``--only timing,layout,decks,structure,
crossings``) failed three items::

    fail port_buffers: 38 ports meet logic with no buffer or pad between
    fail hold/func/FF: -0.036542 ns, u_row_control.event_accept -> g_eye[1].u_line_buffer.slot_valid[0]
    fail hold/shift/SS: -0.093731 ns, u_descriptor.request -> u_descriptor.u_sync_request.stage
    fail port_skew/func/FF/core_clk: 0.039237 ns (at most 0.03545), u_ingress.fill_count[0]

Routing and the router's DRC passed. Power and IR drop did not run, since the
workload bench failed on that netlist.

1 Causes
========

Placement buffered no port, so every input that meets a gate and every output
that is also read inside failed the port check.

The flow's extraction and sign-off's disagreed on the trunk. The extraction
rules hold one width a layer (0.032 um on M6 and M7). Sign-off's extraction
times a wire of the trunk's 0.16 um rule as one of that width, and the flow's
took it at a fifth of the resistance. The ingress spine read 1,766 ohm and
73 fF in the flow and 5,034 ohm and 43 fF at sign-off. On the database of run
009, with the same constraints and one corner loaded, the flow's own timing
gave +9.6 ps of hold at FF with its parasitics and -36.8 ps with sign-off's.
Its clock report on sign-off's parasitics read a latest flop of 432.0 ps at SS
and a skew of 80.9 ps (SS) and 93.3 ps (FF), against 363.5 ps and 34.1 ps on
its own. The far taps of the ingress spine came 107 ps after its near taps
there, so the balance, the hold repair and the port registers (among them
``u_ingress.fill_count[0]``) were all set on latencies that sign-off does not
see.

The flow timed the slow and fast corners of the func mode alone. Shift paths
into the scan inputs were covered by freeing ``scan_en``, but in shift the
three domains run on scan_clk through their own trees: desc_clk and reg_clk
reached their registers after 146 and 153 ps at SS, core_clk after 372 ps, so
the crossings, false for hold in func, held on one clock with some 225 ps of
skew.

2 Fixes
=======

* Placement runs ``buffer_ports`` after the scan chains are stitched, and gives
  ``scan_mode`` and ``scan_en``, which it passes over under case analysis, one
  buffer each by ``insert_buffer``.
* The trunk rule keeps twice the default spacing on M6 and M7 but the default
  width, so that the flow and sign-off extract the same wire.
* Every back-end session loads both modes at SS, TT and FF (scenes ``slow``,
  ``typical``, ``fast`` and ``shift_*``), with ``scan_en`` held as each mode's
  SDC holds it. Repairs and reports see all six scenes.
* After the tap balance the tree stage puts delay buffers between the desc_clk
  and reg_clk test clock muxes and their trees, until the mean shift latency of
  their registers at SS is within one step under that of the core_clk
  registers (13 and 11 buffers here). The ECO stage sets them again on
  extracted values.

3 Results
=========

The flow ran from synthesis on the RTL of commit 5d459c0, which equals that of
run 009 (``BUILD_DIR=build/flow_be3 BACKEND_DIR=build/backend5``), with the
scripts that commit b4990fe holds. The following table gives the stage figures
(setup at SS in func, hold the worst of the six scenes, in ps).

=========  ========  ========  ========  ======  ========  ======================
Stage      setup SS  TNS       hold      DRC     time (s)  notes
=========  ========  ========  ========  ======  ========  ======================
place      0.0                                   27        440 port buffers
trunk                                            9         28 spine taps
cts        11.2      0.0       -4.3              177       target 456.4 ps
route      2.7       0.0       -6.2      1       104       209 tracks over
eco        0.5       0.0       10.3      0       86        trim to 392.8 ps
finish     -0.1      -0.1      10.3                        24
=========  ========  ========  ========  ======  ========  ======================

The worst hold after the tree and after global routing was in shift at FF.
The ECO stage read -24.7 ps in shift at SS after its trim and repaired it.

Sign-off (``--only slack,electrical,clocks``, 29 min) passed all three items.
The following table compares it with the sign-off of run 009.

=============================  ==================  ==================
Item                           run 009             run 010
=============================  ==================  ==================
port buffers                   38 ports fail       pass
hold func SS / TT / FF         +22.1 / -10.6 /     +25.4 / +14.8 /
                               -36.5               +10.1
hold shift SS / TT / FF        -93.7 / -87.4 /     +4.9 / +10.5 /
                               -88.3               +8.5
output hold shift TT / FF      -25.9 / -40.9       pass
setup func SS                  +8.3                +2.2
port skew core_clk SS/TT/FF    30.2 / 35.8 / 39.2  12.1 / 17.6 / 24.8
=============================  ==================  ==================

Against sign-off the flow's extracted figures now agree within 0.2 ps of hold
in func. In shift at SS the flow read 17.9 ps where sign-off read 4.9 ps: the
registers clocked through the long scan_clk wires to the reg_clk mux are later
in sign-off's extraction (``u_registers.reg_rdata[14]`` at 613.2 ps against
604.3 ps). Setup at SS read -0.1 ps in the flow and +2.2 ps at sign-off. With
the SDC read again after the parasitics, so that the port budgets' reference
register is chosen on extracted latencies as at sign-off, the flow read
+1.1 ps on the same database.

The clock report of this database fails: its latest flop is at 420.3 ps at SS
(limit 380) and its skew at FF is 66.7 ps (limit 60). The first was already so
at sign-off on run 009 (432.0 ps), where the wide trunk only hid it from the
flow. The second comes from the ingress spine's far tap (``clk_tap_spine_
ingress_4``), which the trim expected at 392.8 ps without its chain and which
came to 419.1 ps once the chain was out. Run 011 takes that up.
