.. ---------------------------------------------------------------------------
.. 030-ingress-crossing-repair.rst : ingress and crossing repair, new layouts
.. ---------------------------------------------------------------------------

===============================================
030 Ingress and crossing repair, new layouts
===============================================

Two faults were repaired in the RTL of both configurations (commit
``acdbd6a``), and both configurations were laid out again from the new RTL
rather than patched by ECO. The record runs of sign-off renewed
``runs/signoff.csv`` for the three sign-off configurations.

1 Faults
========

An inset packet that was still being written when the strobe of its row came
held the ingress for the whole row. The ingress held each inset write while
``inset_busy`` was high and the claimed bank was not the write bank, and after
the swap at the strobe that meant the read window (ticks 10 to LP+16). The
packets behind it waited too, so one late inset packet or one early strobe
cost the following rows. The ingress now discards the rest of such a packet
once ``row_late`` shows that the strobe of its row has moved the row count on,
which happens in the cycle of the bank swap. The row underruns as before, and
nothing waits. Before the first active row the banks also swap at strobes
that send no row, with the row count held at 0, so the row-0 packet keeps
writing there. A first version keyed the discard on the bank alone and failed
the locked bench's workload run on exactly that case (row 0 sent with eye 1's
inset underrun). The hold-back could no longer be reached and was removed with
its register in the row control.

A core reset cleared ``read_acknowledge`` while the register side's read
request was still up, so ``read_hold`` loaded again under a register side that
could already take it. The read and configuration acknowledges now follow
their synchronized requests alone and keep their value through a core reset.
``status_hold`` had the same fault from the requesting side, since the core
reset cleared it while a cut request could still be sampled. It now has no
reset, and no status request starts while the core settles, as for the frame
handshake. The descriptor crossing needed no change.

2 Function checks
=================

The directed tests of ``tests/directed/`` (``make directed``, 16 runs,
``tests/README.rst``) were written from the interface document and this
repair's rules, and were run on the RTL of ``333a35b`` and on ``acdbd6a``. The
results are given in the following table.

==========================  =========  ===============================================  ========
Test                        Runs       333a35b                                          acdbd6a
==========================  =========  ===============================================  ========
``inset_pause``             2 x 3      fail: ``ing_ready`` low over 64 cycles with a    pass
                                       strobed packet's beat offered (edge 22048 to
                                       22062), rows 8 to 10 underrun
``early_strobe``            2 x 3      fail: the same stop, 1,927 to 1,928 cycles,      pass
                                       row Y0+2 underruns in both eyes
``read_reset``              2 x 1      fail: ``read_hold`` changed from 0000168e to 0   pass
                                       while the register side could take it
``handshake_reset``         2 x 1      fail: ``status_hold`` changed from 2 to 0 while  pass
                                       the register side could take it
==========================  =========  ===============================================  ========

Sign-off's function checks passed on both configurations at ``acdbd6a``:
lock 3/3, design 14/14, bench 18/18, coverage (mission 99.54% of lines and
98.92% of branches, derivative 99.40% and 98.82%), mutants (mission 29 of 30
and 18 of 20, survivors 4, 91 and 102; derivative 29 of 30 and 19 of 20,
survivors 5 and 91). The lines that the locked bench leaves uncovered include
the new discard (``ftu_ingress.sv``, the ``dropped`` branch), which only the
directed tests reach. The four-state reset simulation of both RTL
configurations passed.

3 Layouts
=========

Both configurations were built from scratch at eight threads, the mission on
cores 0 to 7 and the derivative on cores 8 to 14 (``make finish gds
clock-report handoff``, then ``own-checks`` and ``equivalence``). The
derivative was built three times (runs 030b, c and e in ``runs/runs.csv``), for
the reasons of sections 3.1 and 3.4. The flow's figures are given in the
following table, against the last database of each. The derivative's column
is run 030e.

=====================================  =================  ==============  ==================  ==============
Figure                                 Mission, 1.3       Mission, 030    Derivative, 027d    Derivative, 030
=====================================  =================  ==============  ==================  ==============
Flow setup, SS func (ps)               +11.5 at 667 ps    +14.4 at 667    +28.0               +16.7
Flow hold, worst scene (ps)            +13.1              +13.0           +11.3               +14.1
Router violations                      0                  0               0                   1, then 0
Insertion delay, SS (ps)               354.0 to 372.4     331.1 to 355.9  315.2 to 335.6      357.6 to 376.6
Insertion delay, FF (ps)                                  220.7 to 266.6  209.5 to 239.3      233.5 to 273.8
Skew, SS / FF (ps)                     18.4 / 50.6        24.8 / 45.9     20.4 / 29.8         19.0 / 40.3
Flops behind a gate                    93.7%              93.7%           93.4%               93.4%
Standard-cell area (um2)               17,620.2           17,363.8        20,087.1            19,951.0
Cells routed                           103,571            103,755         122,661             122,698
Hold cells                             2,048              2,098           2,260               2,623
SLVT share                             13.5%              14.3%           13.0%               11.2%
=====================================  =================  ==============  ==================  ==============

Every own check passed on both databases (floorplan, bumps, clock report,
scan shift through all 16 chains of each, cell counts, four-state reset
simulation of the netlist, Liberty figures), and the final netlists were proven
equal to the RTL. The hand-off abstracts are unchanged, and the timing models
follow the new netlists.

3.1 Router violation in the derivative
--------------------------------------

The derivative's first layout kept one violation through both detailed
routes: a cut-spacing pair of VIA56 on a lane 3 scan net at y 0.08 and 0.14
um, where its global route ran along the south edge of the die. The ECO stage
now routes the nets of any violation that the router keeps once more, after
taking off their wires and asking the incremental global route for a new path
(``flow/eco.tcl``). A trial on the database took 15 s and left no violation,
and so did the flow. The pass does nothing in the mission configuration.

3.2 Scan chain through a clock inverter
---------------------------------------

In the derivative's netlist, timing repair drives ``scan_out[7]`` through a
CKINVDCx20 cell. The shift simulation shifted every bit of chain 7 through,
but the chain tracer of ``flow/cell_counts.py`` passed only BUF, INV and HB
cells and reported the chain as ending without a scan output. The tracer now
passes clock inverters too, with a new test case.

3.3 The derivative's clock tree and hold cells
----------------------------------------------

The derivative's tree came out about 40 ps later at SS than in run 027d. Two
lane spine taps carry large leaf trees (lane 2 taps 4 to 6 at 396 to 398 ps
with 1,053 to 1,317 sinks, lane 0 tap 3 at 386 ps with 2,250 sinks), and the
tree step balances every other tap to the slowest, which set its target to
398.0 ps against 360.6 ps in run 027b. Every limit is met, insertion included
(376.6 ps against 380), but the sink split of those taps was not looked into.
Run 030c's ECO stage took 8,715 hold cells (8,374 ends short of the allowances
once the estimated cells were taken out), run 030e on the same tree 2,623. The
difference between the two repairs was not looked into either.

3.4 Hold into the reg_clk synchronizers of the derivative
---------------------------------------------------------

The record run on run 030c read +2.87 ps of hold in shift at SS (+3.06 TT,
+3.97 FF) from ``u_registers.status_request`` to the first stage of its
reg_clk synchronizer, where the flow read +16.9, +16.7 and +16.8 ps on the same
path. In shift the capture clock comes from scan_clk through the reg_clk mux,
whose long input net (125.5 ps through the AO22 at SS) sign-off's extraction
puts 12.8 to 14.0 ps later than the flow's. The limit was met, the +10 ps aim
was not. The ECO stage can now give the reg_clk and desc_clk flops an
allowance group of their own, and the derivative sets 14.0 ps for reg_clk
(run 030e). The mission configuration sets none, and its database rebuilt
from the trunk at ``2c7c95c`` with the same DEF and GDS digests.
