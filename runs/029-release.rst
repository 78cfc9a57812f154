.. ---------------------------------------------------------------------------
.. 029-release.rst : clean rebuild of both configurations, release 1.4
.. ---------------------------------------------------------------------------

==============================================
029 Release 1.4 from a clean checkout
==============================================

Release 1.4 is commit ``d37039c``. A fresh clone, with build/ linked to an
empty folder and the release 1.4 lock beside it, was made at ``6166168`` and
fast-forwarded to ``d37039c`` before sign-off. The commits between them add
the derivative's views and its rows of runs/signoff.csv, run records and
documents, none of which a build step reads.

1 Build
=======

Both configurations were built at eight threads: ``make finish gds
clock-report handoff``, ``own-checks`` and ``equivalence``, with
``CONFIG=foyer_ftu`` (cores 12 to 14) and ``CONFIG=foyer_ftu_w256`` (cores 0
to 7). Every own check and both equivalence proofs of each configuration
passed, and the hand-off models and abstracts equal the committed ones in
``views/`` and ``views/w256/``. The digests are given below, the GDS with its
write dates cleared (``make digests``).

::

  cfc7f09b15f29945cd3e1a0dfac4e7d458b8c12547c1cd3caa03e8f59bbdb8f8  build/backend/final.def
  58b5b5361e07cb92727f819b9f9014b3eef063cbc9b6898333bf86615c426448  build/backend/foyer_ftu.gds
  9f92eb6d673c9697d88b5bc689b9cb2e5318c765be32c8d903ff598125a06ef8  build/w256/backend/final.def
  eec921978de7d61bd782b2a818f0f52f19645a2488a23fbcb717a3195794ea92  build/w256/backend/foyer_ftu.gds

The mission configuration's digests are release 1.3's, and the derivative's
equal those of run 027d.

2 Sign-off
==========

``make signoff-full CONFIG=foyer_ftu_w256 SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=8`` ran ``signoff run signoff/foyer_ftu_w256.toml --release -j
8`` and ended SIGNOFF PASS, 30 checks passed, nothing open (frozen, antenna,
levels and faults not applicable), in 57 min. Its figures equal the record of
run 027d: setup +28.5 ps, hold +10.86 ps, power 241.5 mW, cell area 20,087
um2, throughput 3.85. A first attempt was stopped 15 minutes in by a command
of the session that ended CI processes by a name pattern, which also matched
this run; it was started again unchanged.

The mission configuration was not signed off again. None of the files that
its sign-off reads changed since release 1.3 (``git diff 13e05d0 d37039c`` on
``rtl/*.sv``, ``design.json``, the bench files that it names, ``tb/bench.mk``,
``tb/fakeram_256x128.sv``, ``constraints/func.sdc``, ``constraints/shift.sdc``,
``signoff/foyer_ftu.toml``, ``signoff/foyer_ftu_1500.toml``,
``signoff/foyer_ftu.layout.toml``, both limits files and the mission views is
empty), and its database is release 1.3's, so the SIGNOFF PASS of run 026
stands at both grades. ``doc/interface.rst`` and ``model/ftu_model.py``, which
``design.json`` names, gained the derivative's sections; sign-off checks only
that they exist.

3 CI
====

``.ci/run`` ran end to end with an empty HOME on a fresh clone of ``a9f445c``,
whose later commits change documents only, on an otherwise idle machine. It
passed in 1,320 s (22 min), against the aim of 30 minutes: the model test,
both configurations' flows through finish at six threads side by side (flow
gate, floorplan and bump checks and both equivalence proofs of each), the
function checks of both configurations one after the other on cores 12 to 14
(lock, design, bench, mutants, coverage), the derivative's directed tests and
the back-end check tests. Two earlier attempts failed and led to fixes: the
floorplan check's test ran before any placement existed (``6fe01ea``), and the
derivative's flow inherited the mission's exported build folder (``320aea2``).
A third attempt, started beside the release sign-off, was stopped by a memory
watch when less than 5 GB were left.
