.. ---------------------------------------------------------------------------
.. 033-release-rebuild.rst : clean rebuild of release 1.5
.. ---------------------------------------------------------------------------

================================
033 Clean rebuild of release 1.5
================================

Release 1.5 was built in the working tree (run 030), so a clean checkout of
its commit ``f8e2a2d`` was built again, with ``build/`` linked to an empty
folder. The two configurations ran side by side, the mission on cores 0 to 7
and the derivative on cores 8 to 14, each at eight threads:

- ``make finish gds THREADS=8 CPUS=0-7`` and ``make digests``
- ``make finish gds CONFIG=foyer_ftu_w256 THREADS=8 CPUS=8-14`` and
  ``make digests CONFIG=foyer_ftu_w256``

The digests are given in the following table, with the GDS write dates
cleared.

==========  ========================  ========================  =======
Database    DEF, sha256               GDS, sha256               Release
==========  ========================  ========================  =======
Mission     ``4c6ed229…3933``         ``70f52418…babc``         equal
Derivative  ``047c0f8a…0abb``         ``abd08c86…0329``         equal
==========  ========================  ========================  =======

Both databases equal those that sign-off passed in run 031, so the release
stands as built from its commit. The stage times of the rebuild were 9.6 min
(mission) and 10.5 min (derivative), with place 25 s, clock tree 181 and
162 s, detailed route 123 and 112 s, and ECO 169 and 252 s. Sign-off, the own
checks and the equivalence proofs were not run on the rebuilt databases,
because they are the same files.
