.. ---------------------------------------------------------------------------
.. 018-release.rst : clean rebuild and release sign-off of 1.0
.. ---------------------------------------------------------------------------

==========================
018 Release 1.0 sign-off
==========================

Release 1.0 is commit ``3a1f5ce``. It holds the frozen RTL, the updated lock
with its die-area limit, the input hold padding of run 014, the packer proofs
of run 016, the hand-off manifest and Liberty check, and the views of run 014's
database under views/. This run built it from a clean checkout and signed it
off under the release bars.

1 Build
=======

A fresh clone of the commit, with build/ linked to an empty folder, ran::

    make signoff THREADS=8 CPUS=0-7 SIGNOFF_JOBS=6 SIGNOFF_FLAGS="--release --record"

Every stage from synthesis to GDS, the hand-off views, the own checks and the
equivalence proofs ran and passed in 26 min, as the following table gives. The
last step, the sign-off run, stopped at once with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``,
because sign-off takes --release and --record only in separate runs. The same
checkout and build then ran ``signoff run signoff/foyer_ftu.toml --release
--out build/signoff/full -j 6``, the command of ``make signoff-full`` with
``SIGNOFF_FLAGS=--release``, with ../shared/lock beside the clone so that the
lock check compared it.

==============================  ============  ==========================================
Step                            Time          Result
==============================  ============  ==========================================
Synthesis                       15 s          91,266 cells
Floorplan, grid, placement      43 s
Trunk, tree                     281 s         7 gates, 32 spine taps, 8 free taps
Routing                         161 s
ECO                             271 s         491 input hold cells out, 1,121 in
Finish, GDS                     about 2 min   setup 19.7 ps (SS), hold 13.0 ps (FF)
Hand-off views, manifest        about 2 min   views equal to the committed ones
Own checks                      about 8 min   all pass (section 3)
Equivalence                     30 s          EQUIVALENT, packer unit EQUIVALENT
==============================  ============  ==========================================

The final DEF is byte-equal to the one of run 014 (built from run 013's
routed database with the same flow), and so are the three Liberty models and
the LEF abstract. The GDS differs only in its write dates.

==============================  ==================================================================
File                            SHA-256
==============================  ==================================================================
final.def                       ``7766ca6652f0d3c13e8b9155e89537c5cc7408d3988c11a4e71cd853529c361d``
foyer_ftu.gds, dates cleared    ``26743661042083dd2b038b26dd63f9a57c95714146e619853f5ab36289e43958``
foyer_ftu.gds as written        ``c2ac305966f7341b8329cbe951456a979e3f8ca49047c3331a37c66fa99273a2``
==============================  ==================================================================

``make digests`` prints the first two for a rebuild.

2 Sign-off
==========

The release sign-off ran 113 min (6,767 s) and passed every check under the
release bars, with nothing open::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  mutants      2 of 2 items passed, 4087 s
    PASS  slack        36 of 36 items passed, 3212 s
    PASS  clocks       16 of 16 items passed, 5192 s
    PASS  ir           2 of 2 items passed, 5851 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS foyer_ftu: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the run's figures with runs/signoff.csv of run 013,
and every main figure lay within its 2%. The main figures are given in the
following table. Figures that involve the SRAMs are estimates.

==============================  ==========================================
Figure                          Run 018
==============================  ==========================================
Setup at SS, func               +13.8 ps, ing_data[105] to u_ingress.entry0
Worst hold                      +10.8 ps, shift at FF, ing_data[208]
core_clk port skew, SS / FF     13.6 / 24.2 ps (at most 35.45)
Static drop, VDD / VSS          1.92% (13.4 mV) / 1.79% (12.6 mV)
Power at TT                     287.0 mW, 208.8 mW of it in macros
Cell area, utilization          18,137 um2, 63.4%
DRC                             0, on 190 of 946 windows, 101,516 stock markers not judged
LVS                             trace of metal and vias, 0 opens, 0 shorts
Coverage, lines / branches      99.54% / 98.92%
Mutants, all / control          29 of 30, 18 of 20
Pixels per cycle                3.8494
==============================  ==========================================

Sign-off refuses --record under --release, so this run could not renew
runs/signoff.csv. A second run on the same build, ``signoff run
signoff/foyer_ftu.toml --record --only slack,size -j 6`` (27 min), renewed the
setup and hold slack (13.796 and 10.757 ps) and the period and synthesized
cell count. Cell area, wire length and power in the file stay those of run 013
(18,158.4 um2, 1,401,890 um and 287.088 mW), within 0.2% of this run's.

3 Own checks
============

The project's own checks on the same database gave the following results.

==============================  ==================================================================
Check                           Result
==============================  ==================================================================
Clock report                    PASS: 334.1 to 364.3 ps at SS (skew 30.2), 225.0 to 269.0 ps at FF
                                (skew 44.0), late with derate 391.2 and 288.2 ps, 93.7% gated
Scan shift                      PASS: 16 chains, 24,287 flops, 203 s
Four-state reset                PASS: every control output known after reset
Floorplan, bumps                PASS
Cells and Vt shares             110,619 standard cells, SLVT 9.0%, LVT 29.8%, RVT 61.2%
Liberty check                   PASS: worst model less block 0.74 ps (scan_out, SS)
Equivalence                     EQUIVALENT: 167 outputs and 3,892 macro pins, 28.5 s;
                                packer CRC and term next states, 64 points, 1.0 s
==============================  ==================================================================
