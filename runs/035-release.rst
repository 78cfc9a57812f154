.. ---------------------------------------------------------------------------
.. 035-release.rst : release 1.6 sign-off of the derivative
.. ---------------------------------------------------------------------------

============================
035 Release 1.6 sign-off
============================

Release 1.6 is commit ``09f04b5``. Its derivative database is that of run
034, built at eight threads in a checkout of ``f0f939b`` with an empty build
folder. The record run had been committed at ``09f04b5`` before the release
run started. The mission configuration keeps release 1.5's database and
sign-off (run 031).

1 Results
=========

``make CONFIG=foyer_ftu_w256 signoff-grade-foyer_ftu_w256
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`` ran at ``09f04b5`` in 52 min, beside
the clean rebuild of section 2. The main lines of its report are the
following.

::

  PASS  slack        36 of 36 items passed, 1524 s
  PASS  mutants      2 of 2 items passed, 2319 s
  PASS  drc          3 of 3 items passed, 2343 s
  PASS  ir           2 of 2 items passed, 2624 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS foyer_ftu_w256: 30 passed; not applicable: frozen, antenna, levels, faults

It read setup +36.5 ps, hold +10.32 ps at FF in both modes
(``u_row_control.pixel_x[8]`` to lane 2's ``window[1][0][2][27]``), drop
1.68% on VDD and 241.4 mW (estimates), lines 99.40% and branches 98.82%, and
29 of 30 and 19 of 20 mutants caught, as in release 1.5.

2 Clean rebuild
===============

A clean checkout of ``09f04b5``, with ``build/`` linked to an empty folder,
ran ``make finish gds CONFIG=foyer_ftu_w256 THREADS=8 CPUS=7-14`` and ``make
digests CONFIG=foyer_ftu_w256``. The final DEF
(``22b5918a52dc01001c166b695d3dcae45c257bce1e1a16bfdf38139a3830f0b9``) and the
GDS with its write dates cleared
(``7657da39a8aa889227a62a0a3f84613179dbb682e756694715bb44fdbdbc4b9d``) equal
those of the signed-off database.

3 CI
====

``.ci/run`` ran end to end with an empty HOME on a fresh clone of
``2cb4a6c`` after the release run had ended, on an otherwise idle machine. It
passed in 1,330 s (22 min), early sign-off of the three grades included.

4 Not checked
=============

The mission configuration was not signed off again. Between ``f8e2a2d`` and
``09f04b5`` the files that its sign-off reads changed only in
``doc/interface.rst``, which sign-off checks for existence, and in the
derivative's rows of ``runs/signoff.csv``.
