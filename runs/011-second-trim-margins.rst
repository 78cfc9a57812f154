.. ---------------------------------------------------------------------------
.. 011-second-trim-margins.rst : second clock trim, ECO margins, current RTL
.. ---------------------------------------------------------------------------

=====================================
011 Second clock trim and ECO margins
=====================================

Run 010 passed sign-off with 2.2 ps of setup and 4.9 ps of hold to spare, and
its clock report failed on the skew at FF (66.7 ps). This run takes up both in
the ECO stage and then repeats the flow on the RTL of commit 72c02e3.

1 Changes
=========

The trim on extracted values took out the chain of ``clk_tap_spine_ingress_4``
and expected the tap at 392.8 ps. It came to 419.1 ps: without its chain the
tap's own input, larger than that of a delay buffer, loads the spine. The trim
now runs a second round, whose target is the latest tap that has no chain
left, so that the others are brought up to it.

The first try of that round added 60 delay buffers and left 574 router markers
(shorts on M1): legalization locked every placed cell, the new buffers too,
which stood on top of their taps. Only cells that stood before the trim are
locked now.

The ECO repair aims at 5 ps of setup and 12 ps of hold, for what sign-off's
extraction reads on top (9 ps more latency behind the long scan_clk wires to
the reg_clk mux in run 010). With the default padding of every end near the
margin, its first round added 5,809 hold buffers. Padding only the ends under
the margin (``-hold_missed_only``) added 452, and the worst hold slack stayed
at 6.3 ps (shift, FF), at the two strobe capture flops, whose setup in func
leaves no room for more. Both tries ran on the route database of one run.

The route, ECO and finish stages read the SDC again once their parasitics are
in, so that the port budgets' reference register is chosen on those latencies,
as sign-off chooses it.

2 Results
=========

The flow ran from synthesis on commit 72c02e3 (``BUILD_DIR=build/flow_be4
BACKEND_DIR=build/backend7``) with these changes, which commit 7042761 holds
together with the SLVT swap of run 012.
Synthesis gave 91,266 cells. The following table gives the stage figures
(setup at SS in func, hold the worst of the six scenes, in ps).

=========  ========  ========  ========  ======  ========  ======================
Stage      setup SS  TNS       hold      DRC     time (s)  notes
=========  ========  ========  ========  ======  ========  ======================
place      0.0                                   26
trunk                                            6         32 spine taps
cts        14.8      0.0       2.5               195       target 452.9 ps
route      -20.2     -32.5     8.3       0       123       132 tracks over
eco        7.7       0.0       12.0      0       184       trims to 396.0, 411.4
finish     7.7       0.0       12.0                        70
=========  ========  ========  ========  ======  ========  ======================

The ECO stage read -21.2 ps of setup on its first extraction, 1.0 ps below the
route stage's global-route figure, and repaired it. Its second trim round
added 31 delay buffers.

The final netlist has 111,012 standard cells (10.0% SLVT), 9,992 hold buffers
over the three stages and 660 delay buffers in the clock, and a design area of
57,881 um2 with the macros (run 009: 110,796 cells, 10,196 hold buffers,
57,601 um2).

The following table gives the clock report of the finished database.

=====================  ==========  ==========  ==========
Figure (ps)            SS          FF          limit
=====================  ==========  ==========  ==========
earliest flop          389.6       250.0
latest flop            413.6       289.1       380 (SS)
skew                   24.0        39.1        60
=====================  ==========  ==========  ==========

3 Open
======

The insertion delay stays over its limit by 34 ps. The latest flops are those
of the ingress spine's far taps, which the clock reaches from the trunk centre
by way of the ingress gate at the west end (x = 21 um) and then back east along
the spine. In run 010 the trunk took 43 ps from its west driver to that gate,
and the spine 68 ps from its buffer to tap 4, 200 um east of the gate. Moving
the ingress gate to the middle of its flops' span took 45 to 50 ps off in run
005's estimate, and SLVT cells for the test clock mux and the gates about 24 ps
in run 004. Both change the plan or the RTL wrappers and were not tried here.

Scan shift simulation, the hand-off views, the equivalence proof and a whole
sign-off were not run on this database.
