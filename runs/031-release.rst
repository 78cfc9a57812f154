.. ---------------------------------------------------------------------------
.. 031-release.rst : release 1.5 sign-off of both configurations
.. ---------------------------------------------------------------------------

=====================================
031 Release 1.5 sign-off
=====================================

Release 1.5 is commit ``f8e2a2d``. Its databases are those of runs 030a
(mission) and 030e (derivative), built in the working tree at eight threads.
The mission's database was rebuilt once more from the trunk at ``08288ef``,
after both changes to the ECO stage, with the same final DEF and GDS digests.
Each sign-off configuration ran with ``--release`` after its record run had
been committed. The mission grade started at ``d941815`` and the fast grade
at ``5a89fe7``. The commits from there to ``f8e2a2d`` change the derivative's
flow settings, the ECO stage, the derivative's views and rows of
``runs/signoff.csv``, and documents, none of which the mission's sign-off
reads.

1 Results
=========

The release runs are given in the following table.

==============================  ==========  ============  ==================================  =========
Configuration                   Commit      Jobs          Verdict                             Time
==============================  ==========  ============  ==================================  =========
``signoff/foyer_ftu.toml``      d941815     6             SIGNOFF PASS, 30 passed             62 min
``signoff/foyer_ftu_1500.toml`` 5a89fe7     6             SIGNOFF PASS, 30 passed             57 min
``signoff/foyer_ftu_w256.toml`` f8e2a2d     5             SIGNOFF PASS, 30 passed             68 min
==============================  ==========  ============  ==================================  =========

Frozen, antenna, levels and faults are not applicable in each run. The
mission grade ran beside the derivative's second layout and record run, and
the fast grade beside the derivative's release run; memory fell to 4.5 GB
free at one point with two release runs and the layout pictures running.

The main lines of the mission grade's report are the following.

::

  PASS  slack        36 of 36 items passed
  PASS  ir           drop/VDD 2.0584 % (at most 3), drop/VSS 1.8133 %
  PASS  power        total 286.3 mW on the run test=workload, mode func, corner TT
  PASS  record       16 of 16 items passed
  SIGNOFF PASS foyer_ftu: 30 passed; not applicable: frozen, antenna, levels, faults

The fast grade read setup +11.3 ps (``ing_data[114]`` to ``u_ingress.entry0[114]``),
hold +9.42 ps at FF in both modes (``u_descriptor.g_eye[1].active[11]`` to
``g_eye[1].u_inset_buffer.distance_top[0]``), drop 2.19% on VDD and 304.1 mW.
The derivative read setup +36.5 ps, hold +9.01 ps in shift at FF
(``u_descriptor.acknowledge`` to its desc_clk synchronizer), drop 1.68% on VDD
and 241.4 mW.

2 Not checked
=============

The release databases were not rebuilt from a clean checkout, and CI rebuilds
at six threads, which gives other digests. The derivative's hold aim of +10 ps
is missed by 0.99 ps on the desc_clk synchronizer of ``u_descriptor``, which
has no allowance, and the mission's by 0.58 ps.

3 CI
====

``.ci/run`` ran end to end with an empty HOME on a fresh clone of ``057b99d``
after the release runs had ended, on an otherwise idle machine. It passed in
1,513 s (25 min): the model test, both placements, both flows through finish
with their gates, floorplan and bump checks and equivalence proofs, early
sign-off of the three grades on the placements (SIGNOFF PARTIAL, 5 checks
passed each), the function checks of both configurations, ``make
w256-directed`` and the 16 runs of ``make directed``, and the back-end check
tests.
