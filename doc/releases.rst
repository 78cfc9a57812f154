.. ---------------------------------------------------------------------------
.. releases.rst : FOYER-FTU releases, their digests and figures
.. ---------------------------------------------------------------------------

==================
FOYER-FTU releases
==================

1 Releases
==========

A release of FOYER-FTU is a routed database that a clean checkout of its commit
built and that ``signoff run signoff/foyer_ftu.toml --release`` signed off
(from release 1.3 also ``signoff/foyer_ftu_1500.toml``, the fast grade, and
from release 1.4 ``signoff/foyer_ftu_w256.toml`` for the derivative).
Releases 1.0 and 1.1 were built from the RTL in ``rtl/``. Release 1.2 added a
frame-start interrupt to the database of release 1.1 as a functional ECO. From
release 1.3 on, the head of the repository builds one database from ``rtl/``
again, so each older release must be rebuilt from its own commit.

The releases are listed in the following table.

=======  ===========  ==================================================  ========
Release  Commit       Content                                             Record
=======  ===========  ==================================================  ========
1.0      ``3a1f5ce``  first release                                       run 018
1.1      ``10ea11f``  scan chains by clock region and leaf, hold repair   run 022
                      after the clock trim
1.2      ``6c4bbff``  frame-start interrupt as a functional ECO on the    run 024
                      release 1.1 database
1.3      ``13e05d0``  release 1.2 merged into ``rtl/``, one database      run 026
                      signed off at 709 ps and at 667 ps
1.4      ``d37039c``  wide-memory derivative ``foyer_ftu_w256`` beside    run 029
                      the mission configuration of release 1.3
1.5      ``f8e2a2d``  inset discard at the strobe of its row and held     run 031
                      words kept through a core reset, both
                      configurations laid out again
1.6      ``09f04b5``  hold allowance for the derivative's desc_clk        run 035
                      flops, mission configuration of release 1.5
=======  ===========  ==================================================  ========

To rebuild a release, make ``build/`` a link to an empty scratch folder, run
``git checkout`` on the release's commit and then the build line that section
2.2, 3.2, 4.2, 5.2, 6.2, 7.1 or 8.1 gives for it. The flow is deterministic at a pinned thread
count, so the final DEF and GDS must come out with the digests given there.
Sign-off then compares its figures with ``runs/signoff.csv`` of that commit.

2 Release 1.6
=============

2.1 Change
----------

Release 1.6 gives the derivative's desc_clk flops the hold allowance of 14.0 ps
that its reg_clk flops took in release 1.5, after sign-off read +9.01 ps in
shift from ``u_descriptor.acknowledge`` to its synchronizer (run 034). The
derivative was laid out again from the new setting, and its worst hold is
+10.32 ps. Nothing else changed in the design, its constraints or the flow.
The mission configuration keeps release 1.5's database, digest for digest.

2.2 Release data
----------------

The release is identified by the items in the following table.

===================  ==============================================================================
Item                 Value
===================  ==============================================================================
Commit               ``09f04b5``
Sign-off             ``signoff run signoff/foyer_ftu_w256.toml --release`` at ``09f04b5``, SIGNOFF
                     PASS, 30 checks passed, nothing open (run 035, 52 min).
                     The mission configuration keeps release 1.5's sign-off (run 031). Between
                     ``f8e2a2d`` and ``09f04b5`` the files that its sign-off reads changed only in
                     ``doc/interface.rst``, which it checks for existence, and in the derivative's
                     rows of ``runs/signoff.csv``.
Build (run 034)      ``make finish gds`` and then ``digests clock-report handoff views own-checks
                     equivalence`` for the derivative at eight threads, in a checkout of
                     ``f0f939b`` with an empty build folder
Build (run 035)      a clean checkout of ``09f04b5`` built the derivative with the rebuild line
                     below to the digests below
Rebuild, mission     as release 1.5, section 3.2
Rebuild, derivative  ``git checkout 09f04b5``, then ``make finish gds CONFIG=foyer_ftu_w256
                     THREADS=8 CPUS=0-7`` and ``make digests CONFIG=foyer_ftu_w256``
Derivative DEF       ``22b5918a52dc01001c166b695d3dcae45c257bce1e1a16bfdf38139a3830f0b9``
Derivative GDS       ``7657da39a8aa889227a62a0a3f84613179dbb682e756694715bb44fdbdbc4b9d``
                     (write dates cleared)
Committed views      ``views/`` (mission, unchanged) and ``views/w256/`` (derivative)
===================  ==============================================================================

2.3 Results
-----------

The derivative's figures are given in the README, from its record run (run
034) and its release run (run 035), and against release 1.5 in run 034,
section 3.

3 Release 1.5
=============

3.1 Change
----------

Release 1.5 repairs two faults of the RTL in both configurations. An inset
packet that is still being written when the strobe of its row comes is now
discarded to its last beat, so it costs its own row only and no longer holds
the ingress for the read window. The configuration copy and the core register
reads keep their acknowledges and held words through a core reset, and the
held status set has no reset and waits out the settling time, so no held word
changes while the other side can take it (*FOYER-FTU specification*, sections
5 and 9). Both configurations were laid out again from the new RTL. The
ports, pins, outline, register map and cycle counts are unchanged.

3.2 Release data
----------------

The release is identified by the items in the following table.

===================  ==============================================================================
Item                 Value
===================  ==============================================================================
Commit               ``f8e2a2d``
Sign-off             ``signoff run --release`` of ``signoff/foyer_ftu.toml`` (at ``d941815``),
                     ``signoff/foyer_ftu_1500.toml`` (at ``5a89fe7``) and
                     ``signoff/foyer_ftu_w256.toml`` (at ``f8e2a2d``), each SIGNOFF PASS with 30
                     checks passed and nothing open (run 031). No
                     file that the mission's sign-off reads changed between ``d941815`` and
                     ``f8e2a2d``.
Build (run 030)      ``make finish gds clock-report handoff``, ``own-checks`` and ``equivalence``
                     at eight threads for each configuration, in the working tree; the mission
                     was rebuilt from the trunk at ``08288ef`` to the same digests
Build (run 033)      a clean checkout of ``f8e2a2d`` built both configurations with the rebuild
                     lines below to the digests below
Rebuild, mission     ``git checkout f8e2a2d``, then ``make finish gds THREADS=8 CPUS=0-7`` and
                     ``make digests``
Rebuild, derivative  ``git checkout f8e2a2d``, then ``make finish gds CONFIG=foyer_ftu_w256
                     THREADS=8 CPUS=0-7`` and ``make digests CONFIG=foyer_ftu_w256``
Mission DEF, sha256  ``4c6ed2296be282ecc19fac78ac9f451dddace84b470e366ecba17c5d31ef3933``
Mission GDS, sha256  ``70f52418f69b4f95bdfdacbae5a5b1b80f7233d7a8e6c904dedcda12c89cbabc``
                     (write dates cleared)
Derivative DEF       ``047c0f8a6ada66f5a6c6a3df1466fadfd372223ca45b9b93f54412ed585a0abb``
Derivative GDS       ``abd08c8651d11dd2043e53db57ab098cb08d0dd126de4c2c68bfbce7d0f40329``
                     (write dates cleared)
Committed views      ``views/`` and ``views/w256/``
===================  ==============================================================================

3.3 Results
-----------

The figures against the targets are given in the README, from the record runs
of run 030 and the release runs of run 031.

4 Release 1.4
=============

4.1 Change
----------

Release 1.4 adds the wide-memory derivative ``foyer_ftu_w256``
(*FOYER-FTU specification*, section 14), a second configuration built from
the same commit with 14 ``fakeram7_256x256`` macros in place of the 28
``fakeram_256x128``. It keeps the ports, pins and their edges, the outline,
the register map and every cycle count at the ports, and is closed at the
mission grade. Its units that differ are in ``rtl/w256/``, listed only in
``designs/foyer_ftu_w256.json``. The flow takes each configuration's settings
from ``flow/configs/``, chosen by ``CONFIG``. The mission configuration's
RTL, bench, constraints and sign-off configurations are those of release 1.3,
and its database is release 1.3's, digest for digest. The hand-off
constraints of both configurations are now written from the constraints as
read on the routed database (*FOYER-FTU integration notes*, section 2.4).

4.2 Release data
----------------

The release is identified by the items in the following table.

===================  ==============================================================================
Item                 Value
===================  ==============================================================================
Commit               ``d37039c``
Sign-off             ``signoff run signoff/foyer_ftu_w256.toml --release``, SIGNOFF PASS, 30 checks
                     passed, nothing open (run 029, 57 min). The mission configuration keeps
                     release 1.3's sign-off (run 026), since none of the files that its sign-off
                     reads changed.
Build (run 029)      clean checkout at eight threads: ``make finish gds clock-report handoff``,
                     ``own-checks`` and ``equivalence`` for each configuration, then ``make
                     signoff-full CONFIG=foyer_ftu_w256 SIGNOFF_FLAGS=--release``
Rebuild, mission     ``git checkout d37039c``, then ``make finish gds THREADS=8 CPUS=0-7`` and
                     ``make digests``
Rebuild, derivative  ``git checkout d37039c``, then ``make signoff CONFIG=foyer_ftu_w256
                     THREADS=8 CPUS=0-7 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release``
Mission DEF, sha256  ``cfc7f09b15f29945cd3e1a0dfac4e7d458b8c12547c1cd3caa03e8f59bbdb8f8``
Mission GDS, sha256  ``58b5b5361e07cb92727f819b9f9014b3eef063cbc9b6898333bf86615c426448``
                     (write dates cleared), both equal to release 1.3
Derivative DEF       ``9f92eb6d673c9697d88b5bc689b9cb2e5318c765be32c8d903ff598125a06ef8``
Derivative GDS       ``eec921978de7d61bd782b2a818f0f52f19645a2488a23fbcb717a3195794ea92``
                     (write dates cleared)
Committed views      ``views/`` (mission, unchanged) and ``views/w256/`` (derivative)
===================  ==============================================================================

4.3 Results
-----------

The derivative's figures against the targets and against release 1.3 are
given in the README and in run 027, section 9, from its record run on the
database that the clean checkout reproduced. Its function checks are given in
run 028 and its review in the *FOYER-FTU design review*, section 6.

5 Release 1.3
=============

5.1 Change
----------

Release 1.3 takes the frame-start interrupt of release 1.2 into ``rtl/`` and
``tb/``, so the head builds one database from the RTL again. The flow closes
it at the fast grade (core_clk at 667 ps with 20 ps of setup uncertainty), and
the same routed database is signed off at the mission grade by
``signoff/foyer_ftu.toml`` and at the fast grade by
``signoff/foyer_ftu_1500.toml``. The constraints take the grade from
``SPEED_GRADE`` (1410 or 1500). No RTL file changed for timing. Setup was met
by the router's threshold-voltage swaps (SLVT 8.2% to 13.5%), and hold by the
ECO stage's repair with a 7 ps allowance at the ingress and packer gates and
at the inset macros (run 025). The outline, 427.14 x 213.57 um, and the pins
are those of release 1.2.

5.2 Release data
----------------

The release is identified by the items in the following table.

===================  ==============================================================================
Item                 Value
===================  ==============================================================================
Commit               ``13e05d0``
Sign-off             ``signoff run signoff/foyer_ftu.toml --release`` and ``signoff run
                     signoff/foyer_ftu_1500.toml --release``, SIGNOFF PASS each, 30 checks passed,
                     nothing open (run 026; 113 min for the fast grade, about 3 h for the mission
                     grade beside it)
Build (run 026)      clean checkout at eight threads, the build steps of ``make signoff`` one by
                     one, then ``make signoff-grade-foyer_ftu_1500`` and
                     ``make signoff-grade-foyer_ftu`` with ``SIGNOFF_FLAGS=--release``
Rebuild              ``git checkout 13e05d0``, then ``make signoff THREADS=8 CPUS=0-7
                     SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release``
Final DEF, sha256    ``cfc7f09b15f29945cd3e1a0dfac4e7d458b8c12547c1cd3caa03e8f59bbdb8f8``
Final GDS, sha256    ``58b5b5361e07cb92727f819b9f9014b3eef063cbc9b6898333bf86615c426448``
                     (write dates cleared, ``make digests``)
Committed views      ``views/``: Liberty models at SS, TT and FF and the LEF abstract, one set for
                     both grades
Constraints          one hand-off SDC file a grade and mode (``foyer_ftu_func_1410.sdc``,
                     ``foyer_ftu_func_1500.sdc``, ``foyer_ftu_shift_1410.sdc``,
                     ``foyer_ftu_shift_1500.sdc``)
===================  ==============================================================================

The final DEF and GDS of the clean checkout equal those of the working build
of run 025d. Nothing stood in ``signoff/pending``.

5.3 Results
-----------

The figures of release 1.3 come from the record runs on the database of run
025d and from the project's own checks on it. Figures that involve the SRAMs
rest on the kit's typical-only macro model and are estimates. The following
table compares them with the specification's targets at each grade.

==========================================  ===================  ======================  ======================  ========
Target                                      Limit                Mission grade, 709 ps   Fast grade, 667 ps      By
==========================================  ===================  ======================  ======================  ========
Setup slack, func, SS                       at least 0           +48.4 ps                +7.6 ps                 sign-off
Hold slack, worst scene                     at least 0, aim      +9.98 ps (shift, FF)    +9.98 ps (shift, FF)    sign-off
                                            +10 ps
Static drop, worst rail (estimate)          at most 3%           2.00%                   2.12%                   sign-off
Power at TT, workload (estimate)            reported             287.1 mW                304.8 mW                sign-off
Throughput, ``FIGURE pixels_per_cycle``     at least 3.59        3.8494                  3.8494                  sign-off
Line and branch coverage                    at least 90%         99.54% / 98.93%         same bench              sign-off
Mutants caught, all / control               26 of 30 / 14 of 20  29 of 30 / 18 of 20     same bench              sign-off
core_clk insertion delay, SS, nominal       at most 380 ps       354.0 to 372.4 ps       same tree               own
core_clk skew, SS / FF                      at most 60 ps        18.4 / 50.6 ps          same tree               own
Flops behind a regional gate                at least 85%         93.7%                   93.7%                   own
Enables at their gates, setup / hold        met                  228.8 / 136.1 ps        188.1 / 136.1 ps        own
SLVT share of cells                         at most 25%          13.5%                   13.5%                   own
Cell area, hold cells included              at most 17,826 um2   17,620.2 um2            same                    own
Utilization, macros counted                 reported             62.8%                   same                    own
Cells, synthesized / routed                 reported             91,215 / 103,571        same                    own
==========================================  ===================  ======================  ======================  ========

The hold aim of +10 ps is missed by 0.02 ps in shift at FF, on the pin
registers of ``egr_frame_start`` and ``egr_row_strobe``. The path that limits
the fast grade's setup is given in run 025, section 6.

6 Release 1.2
=============

6.1 Change
----------

Release 1.2 adds STATUS bit 4 (FRAME) and IRQ_ENABLE bit 4 (*FOYER-FTU
interface*, section 8.4). The change was made as a functional ECO on the
signed-off database of release 1.1 and is described in *FOYER-FTU frame-start
interrupt ECO*. At commit ``6c4bbff``, ``rtl/`` and ``tb/`` hold release 1.1
unchanged, and ``eco/frame_irq.patch`` changes three RTL files for the
interrupt alone, which ``make eco-sources`` applies to a copy:

- ``ftu_row_control.sv``, where the frame event leaves the row control
- ``ftu_registers.sv``, with the frame handshake, STATUS and IRQ_ENABLE bit 4,
  ``reg_irq`` and the read data
- ``foyer_ftu.sv``, with the wiring

The same patch adds the testbench's frame-start checks (``tb/ftu_irq_runs.sv``
and the bench's model of the register file). The layout stage
``eco/frame_irq.tcl`` adds the cells listed in ``eco/frame_irq.eco`` to the
base database: 32 cells of the change and 2 hold cells that its timing needed.
No base cell is moved, removed or resized. The outline, 427.14 x 213.57 um, and
the pins are those of release 1.1. The record of the work is run 023.

6.2 Release data
----------------

The release is identified by the items in the following table.

===================  ==============================================================================
Item                 Value
===================  ==============================================================================
Commit               ``6c4bbff``
Sign-off             ``signoff run signoff/foyer_ftu.toml --release`` with the frozen section
                     comparing the ECO database with the base, SIGNOFF PASS, 31 checks passed,
                     nothing open (run 024, about 93 min)
Build (run 024)      clean checkout at eight threads, ``make base`` at ``d2ae03c``, ``make
                     eco-own-checks eco-equivalence`` at ``ac09a59`` and ``make signoff-full
                     SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`` at ``6c4bbff``
Rebuild              ``git checkout 6c4bbff``, then ``make signoff THREADS=8 CPUS=0-7
                     SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release``
Base DEF, sha256     ``1af9f0c1dc4d76cf8ccc696d2214eedf5225702f09f58d618f96163f3017703b``
                     (release 1.1), checked by ``make base-check``
Final DEF, sha256    ``96023898b58aecc0ef7d93e94c2d08d0b4144f290cbabfc1236f3ae3fc08cf81``
Final GDS, sha256    ``80b34a599a7cc3ddf9863334146ed5e82ad3d8778ae4e65d10c226686cf1cdad``
                     (write dates cleared, ``make eco-digests``)
Committed views      ``views/``: Liberty models at SS, TT and FF and the LEF abstract of release
                     1.2 (the LEF equals that of release 1.1)
===================  ==============================================================================

The clean build of run 024 ran its steps at three commits as the work landed,
and no later commit changed an input of a step already run. The rebuild line
builds the base, checks its digest, applies the ECO, runs the project's own
checks and the equivalence proof, and signs off. The ECO's DEF of the clean
checkout equals the working one byte for byte, and its hand-off models equal
the committed views. Nothing stood in ``signoff/pending``.

6.3 Results
-----------

The sign-off figures of release 1.2 come from the record run on the ECO
database (run 023) and the function sign-off of the release 1.2 sources. The
other figures come from the project's own checks on the same database, whose
DEF the clean build of run 024 reproduced. Figures that involve the SRAMs rest
on the kit's typical-only macro model and are estimates. The following table
compares them with the specification's targets. "Sign-off" marks figures of
the sign-off command, "own" those of the project's scripts.

==========================================  ===================  ==========================================  ============
Target                                      Limit                Measured                                    By
==========================================  ===================  ==========================================  ============
Clock period, core_clk                      709 ps               met in both modes at SS, TT and FF          sign-off
Setup slack, func, SS                       at least 0           +26.8 ps                                    sign-off
ECO: cells moved, removed, resized          none                 0, 0, 0 (34 added, 74 nets rerouted)        sign-off
Hold slack, worst scene                     at least 0           +10.2 ps                                    sign-off
core_clk port-register skew, SS / FF        35.45 ps             8.9 / 21.4 ps                               sign-off
Throughput, ``FIGURE pixels_per_cycle``     at least 3.59        3.8494                                      sign-off
Static drop, VDD / VSS (estimate)           at most 3%           2.02% / 1.86%                               sign-off
Power at TT (estimate)                                           285.2 mW, 208.8 mW of it in macros          sign-off
Router violations, DRC, LVS                 none                 0, pass, pass                               sign-off
Line and branch coverage                    at least 90%         99.54% / 98.93%                             sign-off
Mutants caught, all / control               85% / 70%            96.7% / 90.0%                               sign-off
Die area, outline at 2:1                    at most 91,225 um2   91,224.3 um2 (427.14 x 213.57 um)           sign-off
Utilization                                 outline at 62% of    62.1% synthesized, 62.5% routed             own,
                                            the synthesized                                                  sign-off
                                            area
core_clk insertion delay, SS                at most 380 ps       332.6 to 357.7 ps (late with derate         own
                                            nominal              383.2 ps)
core_clk skew, SS / FF                      at most 60 ps        25.1 / 43.5 ps                              own
Flops behind a regional gate                at least 85%         93.7% (22,580 of 24,092)                    own
Enable register to its gate                 within 15 um         1.26 to 1.80 um                             own
SLVT share of cells                         at most 25%          8.2%                                        own
Scan chains shifted                         16                   16, 24,296 flops                            own
Control outputs known after reset           all                  all                                         own
Liberty models against the block, SS, FF    within 1% or 2 ps    within 0.54 ps                              own
Cells as placed                             about 80,000         91,280 synthesized, 102,622 routed          own
==========================================  ===================  ==========================================  ============

The clock report of this database is committed as ``runs/022-clock-report.txt``
and that of release 1.0 as ``runs/018-clock-report.txt``.

6.4 Comparison with release 1.1
-------------------------------

The following table compares release 1.2 with release 1.1. The figures of
release 1.2 come from the record run on the working database (run 023, the
same DEF as the release), those of release 1.1 from run 022.

==============================================================  ======================  ===========================================
Figure                                                          Release 1.1 (run 022)   Release 1.2 (run 023)
==============================================================  ======================  ===========================================
Cells added, removed, resized, moved (sign-off's frozen check)                          34, 0, 0, 0
Nets rerouted (sign-off's frozen check)                                                 74
Standard cells                                                  102,588                 102,622
Hold cells (HB masters)                                         1,846                   1,848
Cell area                                                       17,301.0 um2            17,306.5 um2
Flops                                                           24,287                  24,296
Setup slack, func, SS                                           +26.7 ps                +26.8 ps
Hold slack, worst scene                                         +10.2 ps                +10.2 ps
core_clk insertion delay, SS, nominal                           332.6 to 357.7 ps       332.6 to 357.7 ps
core_clk skew, SS / FF                                          25.1 / 43.5 ps          25.1 / 43.5 ps
Every region of the clock report                                                        equal to release 1.1
Power, total (estimate)                                         285.2 mW                285.2 mW
Wire length                                                     1.323 m                 1.323 m
Scan chains, longest                                            16, 1,721 flops         16, 1,721 flops (chain 13 1,719, chain 15
                                                                                        147)
Line and branch coverage                                        99.54% / 98.92%         99.54% / 98.93%
Mutants caught, all / control                                   96.7% / 90.0%           96.7% / 90.0%
==============================================================  ======================  ===========================================

6.5 Open points of the ECO
--------------------------

The following points of release 1.2 concern its ECO:

- The tables of sections 4.3 and 4.4 quote the record run on the working
  database (run 023). The release run on the same DEF (run 024) gave the same
  setup and hold slack and static drop, and its record check found every main
  figure within 2% of run 023's.
- None of the 30 mutants that sign-off drew from the release 1.2 RTL fell in
  the frame-start logic. Three changes to it made by hand each failed a bench
  run (run 023), which does not make up for a drawn sample.
- The new flops of the frame handshake are covered by the scan shift
  simulation and by sign-off's timing in shift, where the reg_clk to core_clk
  synchronizer input needed two hold cells.

7 Release 1.1
=============

7.1 Release data
----------------

The release is identified by the items in the following table.

===================  ==============================================================================
Item                 Value
===================  ==============================================================================
Commit               ``10ea11f``
Sign-off             ``signoff run signoff/foyer_ftu.toml --release``, SIGNOFF PASS, 30 checks passed
                     (run 022, 94 min)
Build (run 022)      clean checkout, the steps of ``make signoff THREADS=8 CPUS=0-7 SIGNOFF_JOBS=6
                     SIGNOFF_FLAGS=--release``
Rebuild              ``git checkout 10ea11f``, then ``make signoff THREADS=8 CPUS=0-7
                     SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release``
Final DEF, sha256    ``1af9f0c1dc4d76cf8ccc696d2214eedf5225702f09f58d618f96163f3017703b``
Final GDS, sha256    ``452032a7a8c5f68a9bc8a7922cf1bf006b7352c160057413eb3c555ad03efc5d``
                     (write dates cleared, ``make digests``)
Committed views      ``views/``: Liberty models at SS, TT and FF and the LEF abstract of release 1.1
===================  ==============================================================================

7.2 Comparison with release 1.0
-------------------------------

The following table compares release 1.1 with release 1.0. Sign-off figures
come from runs 022 and 018, the others from the project's scripts on the same
databases (runs 019 and 022). Power is at TT on the workload run.

========================================  ======================  ======================
Figure                                    Release 1.0 (run 018)   Release 1.1 (run 022)
========================================  ======================  ======================
Hold cells (HB masters)                   9,686                   1,846
Standard cells                            110,619                 102,588
Cell area                                 18,136.6 um2            17,301.0 um2
Power outside the macros                  78.3 mW                 76.4 mW
Power, total (estimate)                   287.0 mW                285.2 mW
Wire length                               1.401 m                 1.323 m
Setup slack, func, SS                     +13.8 ps                +26.7 ps
Hold slack, worst scene                   +10.8 ps                +10.2 ps
core_clk insertion delay, SS, nominal     334.1 to 364.3 ps       332.6 to 357.7 ps
core_clk skew, SS / FF                    30.2 / 44.0 ps          25.1 / 43.5 ps
Scan region crossings along the chains    2,377                   7
SLVT share                                9.0%                    8.2%
========================================  ======================  ======================

7.3 Breakdown by kind
---------------------

The breakdown by kind of release 1.1 is given in the following table. Cells
and area come from ``flow/cell_counts.py`` on the final netlist, power from
sign-off's per-instance report of run 022.

==========================  =======  ==========  =============================  ==========
Kind                        Cells    Area (um2)  Power (mW)                     Release
                                                                                1.0 cells
==========================  =======  ==========  =============================  ==========
Hold cells                  1,846    124.6       0.22                           9,686
Data buffers and inverters  23,759   1,357.3     7.12                           24,294
Clock tree                  1,841    332.6       20.85                          1,559
Flops                       24,287   8,889.1     39.92                          24,287
Clock gates                 7        1.9         0.05                           7
Logic                       50,624   6,585.7     8.27                           50,562
Tie and physical            224      9.8         0                              224
Standard cells              102,588  17,301.0    76.42                          110,619
Macros (estimate)           28       39,325.4    110.75 in the SRAM model,      28
                                                 208.75 with the
                                                 specification's 3.5 mW each
==========================  =======  ==========  =============================  ==========

7.4 Notes
---------

The clock tree has 1,841 cells against 1,559 in release 1.0, because the tree
builder fills its leaves less on the new placement (run 021). The flops' clock
pins and the tree take 60.8 mW of the 76.4 mW outside the macros, and are set
by the RTL's flop count and gating.

Hold is repaired on the flow's extraction, which puts the flops at the two
ends of the trunk up to 6 ps earlier at FF than sign-off's does. The flow's ECO
stage therefore repairs hold behind the ingress and packer gates with a fixed
allowance of 7 ps (run 021).

8 Release 1.0
=============

8.1 Release data
----------------

The release is identified by the items in the following table.

===================  ==============================================================================
Item                 Value
===================  ==============================================================================
Commit               ``3a1f5ce``
Sign-off             ``signoff run signoff/foyer_ftu.toml --release``, SIGNOFF PASS, 30 checks passed
                     (run 018, 113 min)
Build (run 018)      clean checkout, ``make signoff THREADS=8 CPUS=0-7 SIGNOFF_JOBS=6
                     SIGNOFF_FLAGS=--release``
Rebuild              ``git checkout 3a1f5ce``, then ``make signoff THREADS=8 CPUS=0-7
                     SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release``
Final DEF, sha256    ``7766ca6652f0d3c13e8b9155e89537c5cc7408d3988c11a4e71cd853529c361d``
Final GDS, sha256    ``26743661042083dd2b038b26dd63f9a57c95714146e619853f5ab36289e43958``
                     (write dates cleared, ``make digests``)
Committed views      ``views/``: Liberty models at SS, TT and FF and the LEF abstract, held equal to
                     the rebuilt ones by sign-off
Hand-off             ``make handoff`` writes every view with a manifest into ``build/handoff``
                     (*FOYER-FTU integration*, section 8)
===================  ==============================================================================

In run 018 the release sign-off ran as the same command from ``make
signoff-full``, because the first call also asked for ``--record``, which
sign-off refuses under ``--release``.
