.. ---------------------------------------------------------------------------
.. 004-clock-cell-flavour.rst : clock cell threshold flavour on the first route
.. ---------------------------------------------------------------------------

=========================================
004 Clock cell flavour on the first route
=========================================

The first routed database (placement of an older RTL, 75,700 cells, 23,531
core_clk flops) missed the insertion delay limit. The clock report read 430.6 ps
at SS against 380 ps, with a skew of 34.0 ps at SS and 25.0 ps at FF. Its worst
clock path ran through LVT cells from the test clock mux to the flop::

    u_core_clock_mux.u_select/Y (AO22x2_ASAP7_75t_R)     65.3
    clk_trunk_stem/Y (BUFx24_ASAP7_75t_L)                 97.6
    clk_trunk_east_0/Y (BUFx24_ASAP7_75t_L)              155.0
    7 x clk_delay_free_laneB (BUFx2_ASAP7_75t_L)         295.1
    clk_tap_free_laneB/Y (BUFx8_ASAP7_75t_L)             325.5
    3 tree levels (BUFx12f, BUFx12f, BUFx8)              460.1

The flavour of the clock cells was tried on the extracted database itself, by
swapping masters in place and timing again with the same SPEF. This is a what-if
on unchanged wires, not a new layout.

The following table gives the core_clk latency over every flop.

==========================================  ==========  ==========  =========  =========
Clock cells                                 SS min      SS max      SS skew    FF skew
==========================================  ==========  ==========  =========  =========
as routed (LVT buffers, RVT mux and ICG)    396.6       430.6       34.0       25.0
1,975 tree, trunk and delay buffers SLVT    351.2       377.1       26.0       24.0
and the mux, its inverter and 7 ICGs SLVT   320.0       353.1       33.1       25.1
==========================================  ==========  ==========  =========  =========

SLVT buffers alone take 53 ps off, which is just under the limit with no margin,
so the flavour is taken for every clock cell that the back end places (stem,
trunk, spines, taps, tree and delay buffers), about 1,500 cells of 110,000 in
run 009. The test clock mux (AO22x2, INVx2) and the ICGs are RVT cells in the RTL
wrappers ``ftu_clock_mux`` and ``ftu_clock_gate``. Their SLVT flavour would take
another 24 ps off at SS. They were left as they are, since the back end does not
change the RTL's cells.

The breakdown also showed that the delay buffers were set on estimated
latencies: the estimate put the ingress gate's branch at 465 ps, which became
the target for every tap, while extraction gave that branch 404 ps. The padded
taps (seven BUFx2 in front of free_laneB) were therefore 20 to 30 ps later than
the branch they were matched to.
