.. ---------------------------------------------------------------------------
.. 012-slvt-clock-cells.rst : SLVT clock mux and gates, whole sign-off
.. ---------------------------------------------------------------------------

============================
012 SLVT clock mux and gates
============================

Run 011 left the core_clk insertion delay at 413.6 ps at SS against the
specification's 380 ps. Its latest flops hang on the ingress spine's far taps.
The trunk, spines and taps were SLVT already, but the test clock mux (AO22x2,
INVx2) and the seven ICGs were the RVT cells that the RTL wrappers name. Run
004 had put the saving of SLVT cells there at about 24 ps.

1 Change
========

The trunk stage swaps the core_clk mux's AO22x2 and the seven ICGx2 for their
SLVT twins (``swapMaster``), which have the same function and pins, and stops
if any of the eight has no twin. The RTL is unchanged. The flow is that of
commit 7042761, which also holds the ECO changes of run 011.

2 Results
=========

The flow ran from synthesis on commit 7042761 (``make gds THREADS=8
CPUS=0-7``; an earlier try of the same scripts with 7 threads, before they
were committed, gave the same final DEF byte for byte). Synthesis gave 91,266
cells and placement met setup at SS. The following table gives the stage
figures (setup at SS in func, hold the worst of the six scenes, in ps; the tree
and route stages on global routes, the ECO and finish stages extracted).

=========  ========  ========  ========  ======  ========  ======================
Stage      setup SS  TNS       hold      DRC     time (s)  notes
=========  ========  ========  ========  ======  ========  ======================
place      0.0       0.0                           22
trunk                                            7         32 spine taps
cts        1.3       0.0       8.1               138       target 400.6 ps
route      -12.5     -12.5     8.1       0       86        127 tracks over
eco        4.9       0.0       12.0      0       124       trims to 345.7, 360.7
finish     4.9       0.0       12.0                        59
=========  ========  ========  ========  ======  ========  ======================

At its first extraction the ECO stage read -20.9 ps of setup and -12.6 ps of
hold. The first trim round took 123 delay buffers out, the second put 26 back
to bring the taps up to the latest one left without a chain (360.7 ps), and the
routed repair then met both margins.

The following table gives the clock report of the finished database
(``make clock-report``), against run 011.

=====================  ==============  ==============  ==========
Figure                 run 011         run 012         limit
=====================  ==============  ==============  ==========
latest flop, SS        413.6 ps        364.3 ps        380 ps
earliest flop, SS      389.6 ps        334.1 ps
skew, SS               24.0 ps         30.2 ps         60 ps
skew, FF               39.1 ps         44.0 ps         60 ps
gated share            93.7%           93.7%           85%
=====================  ==============  ==============  ==========

The gain of about 50 ps is twice the estimate of run 004. The tree stage's
balance target fell from 452.9 ps to 400.6 ps, so every chain below the taps
came out shorter as well.

The final netlist has 110,633 standard cells (70,818 logic, 24,287 flops,
15,297 buffers, 7 clock gates), of which 9.6% are SLVT, 29.8% LVT and 60.6%
RVT. Scan shift simulation passed through all 16 chains (24,287 flops, 160 s),
the four-state reset simulation found every control output known, and the
floorplan check passed all eleven items. The equivalence proof of the final
netlist against the RTL ended EQUIVALENT in 23 s.

3 Sign-off
==========

The whole sign-off of this database (``signoff run signoff/foyer_ftu.toml
--record -j 6``, about 60 min) ended SIGNOFF FAIL with 27 checks passed and one
failed::

    fail ir: drop/VSS 5.49% at the top edge, drop/VDD 2.92%

Every other check passed: slack in both modes at SS and FF (setup in func at
SS +3.2 ps, worst hold +10.3 ps at FF), clocks, electrical, routing, drc, lvs,
gatesim (24 of 24), rtl (with the re-encoded registers listed under
[[retimed]]), equivalence, crossings, power (287.1 mW at TT, of which 208.8 mW
in the macros, an estimate on the typical-only SRAM model), sdc, constrained
and exceptions.

The bump table in signoff/foyer_ftu.toml dated from an earlier outline. It
lacked the VSS row at y = 210 um and the VDD column at x = 415 um, so the top
edge and the east edge were fed from 20 to 40 um further away than the grid
provides. The power grid step now writes the table (build/flow/power_sources.toml)
and ``make check-bumps`` fails when the two differ. It failed on the old table
and passed on the new one. With the table corrected, ``--only ir`` still failed
on VSS with 4.47% (31.3 mV) at a cell 7.7 um from a VSS bump, at (282.3, 2.7)
um, while VDD passed. Run 013 takes that up.

4 RTL freeze
============

The RTL is frozen as of this run. rtl/ and design.json have not changed since
commit ebdc435 (design.json gave scan_clk its period in d3e4067). A later RTL
change needs a reason from a report, a review or a failing test, and a run
record that gives it. The outline, 427.14 x 213.57 um, is fixed with it.
