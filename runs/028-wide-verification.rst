.. ---------------------------------------------------------------------------
.. 028-wide-verification.rst : function checks of the wide-memory derivative
.. ---------------------------------------------------------------------------

=================================================
028 Function checks of the wide-memory derivative
=================================================

The derivative ``foyer_ftu_w256`` (*FOYER-FTU specification*, section 14) was
checked against the locked testbench, sign-off's coverage and mutant draws
from its own file list, hand-made mutants for design review finding W2, two
directed tests, and an independent review of its RTL (*FOYER-FTU design
review*, section 6). The mission configuration's files were not changed, and
its bench was run again unchanged.

1 Bench
=======

The locked bench runs on the derivative with ``tb/fakeram7_256x256.sv`` as the
macro model (``make -f tb/bench.mk bench DESIGN_JSON=designs/foyer_ftu_w256.json
MACRO_MODEL=tb/fakeram7_256x256.sv``). The results are given in the following
table.

===================================================  ==================================
Run                                                  Result
===================================================  ==================================
Derivative, 12 runs, Verilator (commit 94789c7)      12 of 12 pass, 36 to 39 s together,
                                                     ``FIGURE pixels_per_cycle 3.8494``
Derivative, 12 runs, four-state simulator            12 of 12 pass
Mission configuration, 12 runs, unchanged            12 of 12 pass, ``FIGURE 3.8494``
Sign-off, lock, design and bench (commit 4f79d76)    lock 3/3, design 14/14, bench 18/18
                                                     passed, 73 s
``make w256-directed`` (lp24, late48)                both pass
===================================================  ==================================

The derivative's top checks every line-buffer read of all four lanes against
the depths of section 14.5, each lane's reads of a row, the apron and
read-register cycles, the macro pins, and a header 24 cycles after every
decided row. Each of these checks was seen to fail once on a scratch copy of
the RTL with one change (a lane's read dropped, its apron load dropped, a row
not sent, an extra header, a read address or capture moved, and others).

2 Coverage and mutants
======================

``signoff run signoff/foyer_ftu_w256.toml --only mutants,coverage -j 3`` at
commit ``af70f17`` took 13 min. Lines 99.55% and branches 98.99% are covered.
The mutants are drawn from the derivative's file list: 29 of 30 (all) and 19
of 20 (control) are caught, and 12 were set aside by sign-off's rule (idle RAM
pins, unused reads, word order or scan mode) and drawn again. The survivors
are 5 (``ftu_packer``, ``term_valid`` reset lost) and 91 (``rtl/w256``
``ftu_inset_buffer``, eye 0 lane A ``groups_left`` never falls). The argument
that no legal port sequence tells either apart from the design is given in the
design review, section 6. Both were run side by side with the design in a
scratch bench, on the twelve runs and on directed sweeps, and differed at the
ports only for a one-cycle core reset, which the interface forbids.

3 Lane-slot mutants (W2)
========================

Each change below moves one lane's line-buffer read, made by hand in a scratch
copy and run on the twelve locked runs. The results are given in the following
table.

=============  ==========================================  ========  ======================================
Configuration  Change                                      Failing   First failure
=============  ==========================================  ========  ======================================
mission        lane 0 read one cycle late                  12 of 12  depth assertion, apron word
mission        lane 1 read one cycle late                  12 of 12  pixel mismatch, lane 1
mission        lane 3 read one cycle late                  12 of 12  pixel mismatch, lane 3
derivative     lane 0 read one cycle late                  12 of 12  two lanes on one macro (assertion)
derivative     lane 1 read one cycle late                  12 of 12  same assertion, eye 0
derivative     lane 3 read one cycle late                  12 of 12  same assertion, eye 1
derivative     lane 1 steady read at 16m+2, capture moved  12 of 12  lane B depth check; pixels correct
derivative     lane 3, the same change                     12 of 12  lane B depth check; pixels correct
=============  ==========================================  ========  ======================================

The last two give correct pixels at a depth of 18 cycles, which only the
derivative's lane B depth checks catch. No lane 2 mutant was made.

4 Not checked
=============

- One value of LANE_PIXELS that is not a multiple of 16 (24) is tried.
- No locked run lands a write on an inset bank while it is read.
- The locked bench's panel sink fails a legal three-cycle core reset that
  takes effect on a header edge (seen in the scratch sweep of mutant 5); the
  locked runs hold every reset for at least five cycles.
