.. ---------------------------------------------------------------------------
.. 017-mutant-survivors.rst : surviving mutants 4, 92 and 103 argued
.. ---------------------------------------------------------------------------

===================================
017 Surviving mutants argued
===================================

The sign-off of run 013 passed its mutant check with three survivors, within
the bars (29 of 30 over all modules, 18 of 20 in control logic). The lines of
build/signoff/full/mutants/mutants.csv were::

    4,all,survived,,"rtl/ftu_packer.sv:96: g_eye[0].u_inset_buffer.reset stuck at 0 as the condition of 'term_valid <= 1'b0;', in the logic of u_packer.term_valid"
    92,control,survived,,"rtl/ftu_inset_buffer.sv:309: 'groups_left != 9'd0' stuck at 0, in the logic of g_eye[0].u_inset_buffer.g_lane[0].groups_left"
    103,control,survived,,"rtl/ftu_ingress.sv:449: the value after 'if (!header_periphery) begin' stuck at 1, in the logic of u_ingress.write_half_b"

The sign-off proof of each of the three was stopped at its time limit with no
answer. No bench document said why no run catches them.

1 Cause
=======

None of the three can be told apart at the ports by a legal input sequence.
The full argument for each stands in the *FOYER-FTU testbench* document,
section 3. In short:

- Mutant 4 keeps ``term_valid`` set for one cycle in a core reset that falls
  inside a row packet. The egress registers are in reset in that cycle and the
  next, and the CRC state that it updates is restarted by the next header
  beat. A core reset of one cycle would show it, but the interface requires
  three.
- Mutant 92 lets lane A of eye 0 read two more inset words at ticks LP+15 and
  LP+19 when the inset reaches into lane B. The words leave after the last
  pixel beat, and the ingress holds every write to the read bank away from
  ticks 13 to LP+19, so no write is lost to them.
- Mutant 103 sets ``write_half_b`` only on the edges that clear
  ``write_periphery``, and the line buffer ANDs the two. It is equivalent to
  the design.

2 What was done
===============

The arguments were written in tb/README.rst, which now also describes the
bench, its runs and its checks. No bench case was added, because none can
catch these mutants, and the design is unchanged.

Each argument was checked on a copy of the RTL with the mutant made by hand,
outside the repository, with the bench built in Verilator on cores 8 to 10.
The results are given in the following table.

=======  =====================================================  ====================================
Mutant   Check                                                  Result
=======  =====================================================  ====================================
4        core_rst_n low for 1, 2 and 3 cycles in the middle     1 cycle: a beat with no row due on
         of row 5's packet, egress traced edge by edge          edge r+4 (BENCH FAIL); design
                                                                passes. 2 and 3 cycles: traces
                                                                equal to the design's
92       the 12 runs of the bench                               all BENCH PASS
92       macro reads and writes traced in the 12 runs and in    lane A reads on eye 0: 2,912
         a run with 99% link gaps (underrun on every row)       against 2,880 in workload, 265
                                                                against 183 in inset, 216 against
                                                                192 in the gap run. No write met a
                                                                read. With the inset gate open,
                                                                writes reached the read bank only
                                                                at tick 9 and before
103      the 12 runs of the bench                               all BENCH PASS
=======  =====================================================  ====================================

The one-cycle reset and the run with 99% gaps are outside the interface, so
neither was added to the bench.

3 Results
=========

The mutant, coverage and bench checks were run again (``signoff run
signoff/foyer_ftu.toml --only bench,mutants,coverage --out
build/signoff/h_mutants -j 3``, on cores 8 to 10, 18 min). RTL, bench and
design.json are those of commit d3e4067, unchanged up to fb7011a. The
following table compares the figures with run 013.

============================  ==============  ==============  ===========
Figure                        Run 013         Run 017         Limit
============================  ==============  ==============  ===========
mutants caught, all           29 of 30        29 of 30        85%
mutants caught, control       18 of 20        18 of 20        70%
proved equivalent             0               0
coverage, lines               99.537%         99.537%         90%
coverage, branches            98.916%         98.916%         90%
bench, RTL simulation         29.3 s          31.2 s          40 s
FIGURE pixels_per_cycle       3.8494          3.8494          3.59
============================  ==============  ==============  ===========

The draw and every verdict are the same as in run 013. Only the run that
catches each mutant moved, because the 12 runs were tried in another order.
The three survivors again read::

    4,all,survived,,"rtl/ftu_packer.sv:96: g_eye[0].u_inset_buffer.reset stuck at 0 as the condition of 'term_valid <= 1'b0;', in the logic of u_packer.term_valid"
    92,control,survived,,"rtl/ftu_inset_buffer.sv:309: 'groups_left != 9'd0' stuck at 0, in the logic of g_eye[0].u_inset_buffer.g_lane[0].groups_left"
    103,control,survived,,"rtl/ftu_ingress.sv:449: the value after 'if (!header_periphery) begin' stuck at 1, in the logic of u_ingress.write_half_b"

The bench time of run 017 was measured with other work on the same three
cores.

4 Not checked
=============

The arguments rest on reading the RTL and on simulation traces. No formal
proof was made of any of them. The equivalence of mutant 103 follows from two
flops of one block, and the other two arguments hold only under the
interface's rules (a core reset of at least three cycles, and the row timing
that fixes ticks LP+15 to LP+19). The hand-made mutants of 4 and 92 were
built for the named instance only (eye 0, lane A for mutant 92), as the draw
made them.
