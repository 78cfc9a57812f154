.. ---------------------------------------------------------------------------
.. 009-current-rtl.rst : whole flow on the committed RTL
.. ---------------------------------------------------------------------------

===============================
009 Whole flow on committed RTL
===============================

Runs 005 to 007 used the RTL as it stood in the work tree between commits
eb98a57 and 0317fb6. This run repeats the flow of run 007 unchanged on commit
2cbbdf4, from synthesis (``make place BUILD_DIR=build/flow_be2``, then ``make
finish``, ``make clock-report``, ``make handoff`` and ``make scan-sim`` with
``BACKEND_DIR=build/backend4``). Synthesis gave 91,201 cells in the same
outline, and placement met setup.

The following table gives the stage figures (setup and hold in ps, worst of SS
and FF for hold; the tree and route stages on global routes, the ECO and finish
stages extracted).

=========  ========  ========  ========  ==========  ===============  =========
Stage      setup SS  TNS       hold      DRC         time (s)         notes
=========  ========  ========  ========  ==========  ===============  =========
trunk                                                2.1              28 spine taps
cts        12.9      0.0       4.9                   36.4             target 441.3 ps
route      5.7       0.0       8.1       0           39.7
eco        21.4      0.0       9.3       0           31.6             trim to 353.6 ps
finish     21.4      0.0       9.3                   11.1
=========  ========  ========  ========  ==========  ===============  =========

Before the trim the extracted database read -32.7 ps of setup and -33.2 ps of
hold (FF): the chains set on global routes were again too long, and the trim
took 124 delay buffers out. Global routing left no edge over its tracks (217
tracks over the adjusted capacity), and neither detailed route left a
violation.

The following table gives the clock report of the finished database.

=====================  ==========  ==========  ==========
Figure (ps)            SS          FF          limit
=====================  ==========  ==========  ==========
earliest flop          331.9       204.6
latest flop            363.5       238.7       380 (SS)
skew                   31.6        34.1        60
=====================  ==========  ==========  ==========

93.7% of the 24,085 core_clk flops are behind a gate, every enable register
stands within 1.6 um of its gate, and the gating checks keep at least 165 ps of
setup and 140 ps of hold. With an SLVT test clock mux the latest flop would be
at 343.6 ps on the same wires (20 ps less).

The final netlist has 110,796 standard cells (10.1% SLVT; 1,467 cells of the
trunk stage and the tree) and a design area of 57,601 um2 with the macros. Hold
repair added 10,196 buffers over the three stages, 7,779 of them after the tree,
where the estimate still puts the spines' far taps late. That count is left
open. The scan shift simulation passed every chain. Sign-off was not run on this
database.
