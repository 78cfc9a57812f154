.. ---------------------------------------------------------------------------
.. 026-release.rst : clean rebuild and release sign-off of 1.3 at both grades
.. ---------------------------------------------------------------------------

==========================================
026 Release 1.3 sign-off at both grades
==========================================

Release 1.3 is commit ``13e05d0``. It holds the release 1.2 RTL and
bench merged into ``rtl/`` and ``tb/``, the flow closed at 667 ps (run 025),
the views renewed from run 025d and the figures of its record runs in
runs/signoff.csv. This run built it from a clean checkout and signed it off
under the release bars at the mission and at the fast grade.

1 Build
=======

A fresh clone of commit ``f0b2acd``, with build/ linked to an empty folder,
ran the build steps of ``make signoff`` one by one with ``THREADS=8
CPUS=0-7``: ``make clean``, ``finish gds clock-report handoff``,
``own-checks``, ``equivalence`` and ``digests``. The clone was made while the
record runs of run 025 were renewing runs/signoff.csv, and was fast-forwarded
before each grade's sign-off: to ``3013547`` for the fast grade and to
``13e05d0`` for the mission grade. The commits after ``f0b2acd`` change the
Makefile's CI and sign-off targets, the fast grade's power workload in
signoff/foyer_ftu_1500.toml, documents, the layout picture and runs/, none of
which a build step reads. The checkout was clean at each sign-off, with
../shared/lock beside it.

The following table gives the build steps.

==============================  ==========  ==========================================
Step                            Time        Result
==============================  ==========  ==========================================
Synthesis                       31 s        91,215 cells
Floorplan, grid, placement      105 s       16 chains
Trunk, tree                     520 s       7 gates, 29 spine taps, 9 free taps,
                                            6 SRAM taps
Routing                         326 s       0 router violations
ECO                             375 s       3 hold ends mended
Finish, GDS                     about 2 min
Own checks                      about 8 min all passed
Equivalence                     about 3 min EQUIVALENT, both proofs
==============================  ==========  ==========================================

The final DEF and the GDS came out equal to those of the working build of run
025d:

::

  cfc7f09b15f29945cd3e1a0dfac4e7d458b8c12547c1cd3caa03e8f59bbdb8f8  build/backend/final.def
  58b5b5361e07cb92727f819b9f9014b3eef063cbc9b6898333bf86615c426448  build/backend/foyer_ftu.gds

The GDS digest is taken with its write dates cleared (``make digests``).

2 Sign-off
==========

``make signoff-grade-foyer_ftu_1500`` and ``make signoff-grade-foyer_ftu``,
the two runs of ``make signoff-full``, ran ``signoff run
signoff/foyer_ftu_1500.toml --release -j 6`` and ``signoff run
signoff/foyer_ftu.toml --release -j 5`` side by side, started 20 minutes apart.

Both runs ended SIGNOFF PASS with 30 checks passed each and nothing open (frozen, antenna, levels and faults not applicable): foyer_ftu_1500 in 113 min, foyer_ftu in about 3 h beside it. Mission grade: setup +48.4 ps, hold +9.98 ps, static drop 2.00%. Fast grade: setup +7.6 ps, hold +9.98 ps, drop 2.12%.

3 Not checked
=============

- ``make signoff`` as one command was not run: its build steps and its two
  sign-off runs were run one by one as above.
- The hold aim of +10 ps is missed by 0.02 ps in shift at FF (run 025).
