.. ---------------------------------------------------------------------------
.. 022-release.rst : clean rebuild and release sign-off of 1.1
.. ---------------------------------------------------------------------------

==========================
022 Release 1.1 sign-off
==========================

Release 1.1 is commit ``10ea11f``. It holds the RTL and testbench of release
1.0, the scan chains by clock region and leaf, the hold repair after the clock
trim with its allowance at the trunk ends, the SRAM lead of run 021, the views
of run 021's trial G under views/ and the figures of its record run in
runs/signoff.csv. This run built it from a clean checkout and signed it off
under the release bars.

1 Build
=======

A fresh clone, with build/ linked to an empty folder, ran the steps of ``make
signoff`` one by one with ``THREADS=8 CPUS=0-7``: ``make clean``, ``gds``,
``handoff``, ``own-checks`` and ``equivalence``. The clone was made at commit
``8ed5521``, while the record run of run 021 was still renewing
runs/signoff.csv, and was fast-forwarded to ``10ea11f`` before the last step.
The two commits differ in runs/ alone (the renewed runs/signoff.csv, the
record of run 021 and its rows in runs.csv), which no build step reads. The
checkout was clean when the last step, ``make signoff-full SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--release``, ran ``signoff run signoff/foyer_ftu.toml --release
--out build/signoff/full -j 6``, with ../shared/lock beside the clone so that
the lock check compared it.

==============================  ============  ==========================================
Step                            Time          Result
==============================  ============  ==========================================
Synthesis                       14 s          91,266 cells
Floorplan, grid, placement      34 s          16 chains, 7 region crossings
Trunk, tree                     317 s         7 gates, 31 spine taps, 8 free taps, 6 SRAM
                                              taps; 23,793 scan flops regrouped by leaf
Routing                         213 s
ECO                             332 s         3,080 estimated hold cells out, 1,536 in
Finish, GDS                     about 2 min
Hand-off views, manifest        about 2 min   views equal to the committed ones
Own checks                      about 12 min  all pass (section 3)
Equivalence                     about 1 min   EQUIVALENT, packer unit EQUIVALENT
==============================  ============  ==========================================

The build steps took 31 min. The final DEF and GDS are byte-equal to those of
trial G in run 021, built in the working tree with the same flow, and the views
are byte-equal to the committed ones.

==============================  ==================================================================
File                            SHA-256
==============================  ==================================================================
final.def                       ``1af9f0c1dc4d76cf8ccc696d2214eedf5225702f09f58d618f96163f3017703b``
foyer_ftu.gds, dates cleared    ``452032a7a8c5f68a9bc8a7922cf1bf006b7352c160057413eb3c555ad03efc5d``
==============================  ==================================================================

``make digests`` prints both for a rebuild.

2 Sign-off
==========

The release sign-off ran 94 min (5,624 s) and passed every check under the
release bars, with nothing open::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  slack        36 of 36 items passed, 3224 s
    PASS  mutants      2 of 2 items passed, 3499 s
    PASS  clocks       16 of 16 items passed, 4802 s
    PASS  routing      6 of 6 items passed, 5584 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS foyer_ftu: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the run's figures with the runs/signoff.csv that
run 021's record run renewed, and every main figure lay within its 2%. The
main figures are given in the following table. Figures that involve the SRAMs
are estimates.

==============================  ==================================================
Figure                          Run 022
==============================  ==================================================
Setup at SS, func               +26.7 ps, ing_valid to u_ingress.entry_ready
Worst hold                      +10.2 ps, at FF, into an inset macro's wd_in[8]
core_clk port skew, SS / FF     8.9 / 21.4 ps (at most 35.45)
Static drop, VDD / VSS          2.02% (14.2 mV) / 1.86% (13.0 mV)
Power at TT                     285.2 mW, 208.8 mW of it in macros
Cell area, utilization          17,301 um2, 62.5%
Wire length                     1,322,642 um, no router violation
DRC                             0, on 190 of 946 windows, 101,184 stock markers not judged
LVS                             trace of metal and vias, 0 opens, 0 shorts
Coverage, lines / branches      99.54% / 98.92%
Mutants, all / control          29 of 30, 18 of 20
Pixels per cycle                3.8494
clock_skew_ns                   83.7 ps, over every clock in shift at FF (run 020)
==============================  ==================================================

3 Own checks
============

The project's own checks on the same database gave the following results.

==============================  ==================================================================
Check                           Result
==============================  ==================================================================
Clock report                    PASS: 332.6 to 357.7 ps at SS (skew 25.1), 222.6 to 266.1 ps at FF
                                (skew 43.5), late with derate 383.2 and 284.8 ps, 93.7% gated
Scan shift                      PASS: 16 chains, 24,287 flops, 265 s
Four-state reset                PASS: every control output known after reset
Floorplan, bumps                PASS
Cells and Vt shares             102,588 standard cells, 1,846 hold cells, SLVT 8.2%, LVT 30.3%,
                                RVT 61.5%; 16 chains with 7 region crossings
Liberty check                   PASS: worst model less block 0.75 ps (scan_out, SS)
Equivalence                     EQUIVALENT, and the packer's CRC and term next states
==============================  ==================================================================

The clock report is committed as runs/022-clock-report.txt.

4 Against release 1.0
=====================

The following table gives the targets of the job against release 1.0 (run
018), all on the signed-off databases.

==================================  ===============  ===============  ===================
Figure                              Release 1.0      Release 1.1      Target
==================================  ===============  ===============  ===================
Hold cells (HB masters)             9,686            1,846            at most 4,500
Standard cells                      110,619          102,588          fewer
Cell area                           18,136.6 um2     17,301.0 um2     less
Power at TT outside the macros      78.3 mW          76.4 mW          less
Setup at SS, func                   +13.8 ps         +26.7 ps         at least +13.8 ps
Worst hold                          +10.8 ps         +10.2 ps         at least +10 ps
Insertion delay, SS, nominal        364.3 ps         357.7 ps         at most 380 ps
core_clk skew, SS / FF              30.2 / 44.0 ps   25.1 / 43.5 ps   at most 60 ps
Gated flops                         93.7%            93.7%            at least 85%
Enable setup and hold at the gates  met              met              met
==================================  ===============  ===============  ===================

Every target is met. The worst hold lies on a path into an SRAM, whose timing
is typical-only, and is an estimate.
