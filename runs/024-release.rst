.. ---------------------------------------------------------------------------
.. 024-release.rst : clean rebuild and release sign-off of 1.2
.. ---------------------------------------------------------------------------

==========================
024 Release 1.2 sign-off
==========================

Release 1.2 is commit ``6c4bbff``. It holds release 1.1's rtl/ and tb/, the
frame-start interrupt as eco/frame_irq.patch, the cell patch and layout stage
of run 023, the views of the ECO database under views/, and the figures of run
023's record run in runs/signoff.csv. This run built it from a clean checkout
and signed it off under the release bars, with the configuration's frozen
section comparing the ECO database with the release 1.1 base.

1 Build
=======

A fresh clone, with build/ linked to an empty folder and ../shared/lock beside
it, ran at eight threads on cores 0 to 7. The steps ran at three commits as
the work landed, and no later commit changed an input of a step already run.
The following table gives them.

==========  ===============================================  ============  ===============================================
Commit      Step                                             Time          Result
==========  ===============================================  ============  ===============================================
d2ae03c     ``make base``: release 1.1 from synthesis to     about 20 min  final DEF sha256 1af9f0c1...703b, equal to
            the finished database, and ``base-check``                      release 1.1
ac09a59     ``make eco-own-checks eco-equivalence``: the     about 25 min  ECO DEF equal to the working one; own checks
            release 1.2 sources, their synthesis, the ECO                  pass; equivalence of the ECO netlist with the
            stage, GDS, hand-off, own checks, proofs                       release 1.2 RTL: EQUIVALENT, packer EQUIVALENT
6c4bbff     ``make signoff-full SIGNOFF_FLAGS=--release      about 93 min  SIGNOFF PASS, 31 checks passed, nothing open
            SIGNOFF_JOBS=6``
==========  ===============================================  ============  ===============================================

Between ac09a59 and 6c4bbff the patch changed tb/README.rst alone, and
``make eco-sources`` applied it again before sign-off without a stage running
again. The views built in the clone equal the committed ones.

==============================  ==================================================================
File                            SHA-256
==============================  ==================================================================
base final.def (release 1.1)    ``1af9f0c1dc4d76cf8ccc696d2214eedf5225702f09f58d618f96163f3017703b``
final.def                       ``96023898b58aecc0ef7d93e94c2d08d0b4144f290cbabfc1236f3ae3fc08cf81``
foyer_ftu.gds, dates cleared    ``80b34a599a7cc3ddf9863334146ed5e82ad3d8778ae4e65d10c226686cf1cdad``
==============================  ==================================================================

``make eco-digests`` prints the last two for a rebuild.

2 Sign-off
==========

The release sign-off ran about 93 min (5,523 s to the last check) and passed
every check under the release bars, with nothing open::

    PASS  frozen       4 of 4 items passed, 910 s
    PASS  rtl          7 of 7 items passed, 2074 s
    PASS  slack        36 of 36 items passed, 3180 s
    PASS  mutants      2 of 2 items passed, 3717 s
    PASS  routing      6 of 6 items passed, 5523 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS foyer_ftu: 31 passed; not applicable: antenna, levels, faults

The frozen check compared the ECO database with the release 1.1 base: 34
cells added, none removed, resized or moved, 74 nets rerouted. Setup at SS in
func was +26.8 ps and the worst hold +10.2 ps (at FF), as in run 023. The
static drop was 2.02% on VDD and 1.86% on VSS (estimates, typical-only SRAM
model), and the record check found every main figure within 2% of run 023's
record run.
