.. ---------------------------------------------------------------------------
.. 006-spines-first-route.rst : first route with spines and SLVT clock cells
.. ---------------------------------------------------------------------------

=====================================
006 First route with spines (failed)
=====================================

The trunk stage got SLVT clock cells, the 0.16 um rule and a spine behind each
gate (29 spine taps, 9 ungated taps on the trunk), and the gates now sit on the
trunk net without a tap buffer of their own. The tree stage balanced the taps on
the placement estimate, read through the extraction rules, to a target of
496.6 ps set by the far end of the ingress spine.

The route stage stopped after global routing, as its gate asks: setup slack
-62.4 ps at SS, below the -57 ps that allows detailed routing. Hold repair on the
global routes had added 2,514 buffers (hold margin 8 ps), and the incremental
route around them lengthened lane 3's paths::

    timing slow  setup_wns    -62.4 tns      -98.6 hold_wns     20.3
    timing fast  setup_wns    136.7 tns        0.0 hold_wns     -6.7

To see the clock as extracted, the repaired global routes were routed and
finished by hand (router violations 0). The following table gives the latency.

==========================  ========  ========  ========  ========  ========
Figure                      SS min    SS max    SS skew   FF min    FF max
==========================  ========  ========  ========  ========  ========
every core_clk flop         358.3     459.5     101.2     225.4     283.6
==========================  ========  ========  ========  ========  ========

Less the delay of their chains, the mean latency of the gated taps' flops was
298 to 358 ps at SS and that of the ungated taps 223 to 272 ps, so the structure
can meet the limit. The
balance did not, for two reasons found in the paths:

* The placement estimate took the wide trunk and spines at the default width. It
  put the gates' clock pins 40 to 70 ps late and the spine taps 50 to 80 ps late,
  against extraction (global routes: 0 to 50 ps late). The target of 496.6 ps
  was therefore about 140 ps above the real latest tap.
* Repair after the tree saw slew misses on the estimated spine and put a slow
  RVT BUFx2 (load_slew14126, 110 ps) into the ingress spine.

The fixes that followed: a single trunk driver a side (the west side had two
drivers in a row, 39 ps), clusters of 32 sinks within 50 um (latest flop 106 ps
behind its tap against 127 ps, with 20% fewer buffers), balance on global
routes, the trunk, spines and taps held as they are through every repair, and a
clock trim on extracted values in the ECO stage.
