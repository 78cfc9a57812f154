.. ---------------------------------------------------------------------------
.. 034-hold-allowances.rst : hold allowances against the +10 ps aim
.. ---------------------------------------------------------------------------

=====================================
034 Hold allowances and the hold aim
=====================================

Release 1.5 met every hold limit but missed the +10 ps aim in both
configurations, by 0.58 ps in the mission configuration (+9.42 ps, func at FF)
and by 0.99 ps in the derivative (+9.01 ps, shift at FF). Both misses were
traced to the difference between the flow's extraction and sign-off's, which
the ECO stage meets with hold allowances by group of clock pins. The
derivative took a new allowance and was laid out and signed off again. The
mission configuration was tried with a full set of allowances, which took
4,686 more hold cells and did not reach the aim, and it was left as released.

1 Where the two extractions differ
==================================

The release databases were rebuilt from a clean checkout (run 033), and the
flow's timer read them with the flow's own parasitics and with sign-off's FF
parasitics of run 031. The flow's extraction gave a byte-identical SPEF with
the via cut resistances set on the technology, so it cannot be brought
closer to sign-off's from the flow's side, and the allowances stay.

The mission's core_clk arrivals at FF, sign-off's minus the flow's
(``scripts/extraction_gap.py``), and the allowance figure of each group are
given in the following table. The allowance is the latest capture difference
less the earliest launch difference (0.21 ps).

============  =====  ========  =========  ========  ==========  ==============
Group         Pins   Min (ps)  Mean (ps)  Max (ps)  Allowance   Release 1.5
============  =====  ========  =========  ========  ==========  ==============
ingress       913    2.31      2.83       4.77      4.82        7.0
lane0         4,844  1.32      1.83       2.47      2.39        none
lane1         4,844  1.31      2.00       3.26      3.25        none
lane2         4,844  1.98      2.61       3.41      3.40        none
lane3         4,844  1.33      2.16       3.81      3.82        none
inset         1,194  3.00      3.33       5.39      5.49        none
packer        1,097  3.17      3.48       5.73      5.83        7.0
ungated       1,511  0.21      1.42       5.63      5.72        none
line_macros   20     -0.21     1.09       2.50      2.43        none
inset_macros  8      2.21      2.85       3.60      3.61        7.0
============  =====  ========  =========  ========  ==========  ==============

The paths at the aim, timed in the flow with each set of parasitics, are
given in the following table.

=============  ===========================================  =====  ========  ========
Database       Path                                         Scene  Flow      Sign-off
                                                                   (ps)      SPEF (ps)
=============  ===========================================  =====  ========  ========
Mission        ``u_descriptor.g_eye[1].active[11]`` to      func   +14.45    +9.45
               eye 1 ``u_inset_buffer.distance_top[0]``     FF
Mission        ``egr_row_strobe`` to                        shift  +14.24    +9.72
               ``u_row_control.strobe_pin``                 FF
Derivative     ``u_descriptor.acknowledge`` to              shift  +22.53    +9.05
               ``u_sync_acknowledge.stage``                 FF
=============  ===========================================  =====  ========  ========

The mission's inset flops have no allowance and lose 5.0 ps. In the
derivative the capture clock comes from scan_clk through the desc_clk mux,
whose long input net is later on sign-off's extraction, as for the reg_clk
flops in run 030. The desc_clk flops had no allowance and lose 13.5 ps.

2 Mission trial
===============

The mission configuration was laid out with the figures of section 1 rounded
up to 0.5 ps for every group that had none (lanes 2.5, 3.5, 3.5 and 4.0,
inset 5.5, ungated 6.0, line macros 2.5), the release 1.5 figures kept, and
sign-off's slack check was run at both grades. The results are given in the
following table.

===============================  ==========================  ==========================
Figure                           Release 1.5                 Trial
===============================  ==========================  ==========================
Setup, SS, 709 / 667 ps          +52.0 / +11.3 ps            +51.6 / +10.9 ps
Hold, worst scene                +9.42 ps (func FF, inset)   +9.47 ps (shift FF,
                                                             ``egr_row_strobe``)
Hold, func FF                    +9.42 ps                    +12.4 ps
Hold cells, cell_counts.py       2,098 (138.6 um2)           6,784 (412.9 um2)
Standard cells, routed           103,755                     108,444
===============================  ==========================  ==========================

The inset paths cleared the aim, but the two egress pin registers
(``strobe_pin`` +9.47 ps, ``frame_start_pin`` +9.8 ps) were not padded. Their
D pins take ``egr_row_strobe`` and ``egr_frame_start`` in both modes, and the
same ends have only 22.5 and 20.6 ps of setup in func at 667 ps, since their
clock comes 44 ps after the mean arrival that the port budgets count from.
The repair keeps 14 ps of setup in hand, so it left them. The same two ends
bound release 1.3's hold (+9.98 ps). The trial was not adopted: it gained
0.05 ps on the worst hold for 3.2 times the hold cells, and the mission
configuration keeps release 1.5's settings and database. The trial's settings
are those given above and were not committed.

3 Derivative
============

The desc_clk flops take the reg_clk group's 14.0 ps (commit ``f0f939b``).
The derivative was laid out again at eight threads, and its own checks, both
equivalence proofs and the hand-off views were run on the new database. The
record run of sign-off renewed the derivative's rows of
``runs/signoff.csv`` (commit ``09f04b5``), with every check passed. The
results are given in the following table. The acknowledge path was timed in
the flow's timer with sign-off's FF parasitics of the record run.

===============================  ==========================  ==========================
Figure                           Release 1.5 (run 030)       Run 034
===============================  ==========================  ==========================
Setup, func SS, 709 ps           +36.5 ps                    +36.5 ps
Hold, worst scene                +9.01 ps (shift FF,         +10.32 ps (func and shift
                                 desc_clk synchronizer)      FF, ``pixel_x[8]`` to lane
                                                             2's ``window``)
Hold, acknowledge to its         +9.05 ps                    +22.1 ps
synchronizer (shift FF)
Hold cells, cell_counts.py       2,623                       2,666
Standard cells, routed           122,698                     122,741
Cell area                        19,951.0 um2                19,953.5 um2
Power at TT (estimate)           241.4 mW                    241.4 mW
Insertion delay, SS              357.6 to 376.6 ps           357.6 to 376.7 ps
Skew, SS / FF                    19.0 / 40.3 ps              19.1 / 40.4 ps
SLVT share                       11.2%                       11.1%
===============================  ==========================  ==========================

The final DEF is ``22b5918a52dc01001c166b695d3dcae45c257bce1e1a16bfdf38139a3830f0b9``
and the GDS, with its write dates cleared,
``7657da39a8aa889227a62a0a3f84613179dbb682e756694715bb44fdbdbc4b9d``.

The clock tree is that of release 1.5, so insertion delay and skew are within
0.1 ps of it. Nothing else of the derivative's flow changed.

4 Not checked
=============

The egress pin registers of the mission configuration were not looked at in
the clock tree step, where moving their tap earlier would trade setup at
667 ps for hold in shift. The lane allowances of the trial were not tried
alone.
