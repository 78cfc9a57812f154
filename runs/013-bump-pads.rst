.. ---------------------------------------------------------------------------
.. 013-bump-pads.rst : bump pads as feed points, whole sign-off
.. ---------------------------------------------------------------------------

=============================
013 Bump pads as feed points
=============================

Run 012 left one sign-off miss, the static drop on VSS. With the bump table
corrected to the grid, the worst VSS cell was 4.47% (31.3 mV) below the rail,
7.7 um from the bump at (285, 10) um.

1 Cause
=======

The table gave each bump as one point on its M9 strap. M9 is thin (sign-off
takes it at about 0.4 ohm a square), and a strap is 1.6 um wide, so every
micrometre of strap is about 0.25 ohm. At 287 mW the block draws about 410 mA,
or 6 to 8 mA a bump, and all of it entered the strap at one spot. Most of the
drop was spent within a few micrometres of that spot, before the current
reached the M8 straps. A real bump lands on a pad that covers the strap over
its whole width, so it feeds that length of strap at once.

2 Fix
=====

The power grid step writes each bump as five points 4 um apart along the
16 um of strap under its pad (``bump_pad`` and ``bump_pad_points`` in
flow/settings.tcl). A 16 um pad over a strap of one rail stays 1.2 um clear of
the nearest strap of the other rail, and pads of the two rails stay 4 um
apart. The grid, the bump sites and the layout are those of run 012. The
database was built again from synthesis on commit f146e2b (``make gds
THREADS=8 CPUS=0-7``), and every stage figure, the clock report and the layout
picture came out as in run 012.

3 Results
=========

The following table gives the static drop at sign-off (``signoff run --only
ir``, 34 min), at the power of the bench's workload. The figures rest on the
typical-only SRAM model and are estimates.

=====================  ==============  ================  ==============  ========
Rail                   run 012 table   bumps as points   bumps as pads   limit
=====================  ==============  ================  ==============  ========
VDD                    2.92%           pass              1.92%           3%
VSS                    5.49%           4.47%             1.79%           3%
=====================  ==============  ================  ==============  ========

The worst cells now lie on the core's bottom and top edges, between two bump
columns (``rebuffer1416`` at (302.3, 1.4) um on VDD, 13.4 mV, and a clock leaf
buffer at (301.8, 212.8) um on VSS, 12.6 mV).

4 Sign-off
==========

The whole sign-off of this database (``signoff run signoff/foyer_ftu.toml
--record -j 6``, 95 min) passed::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS foyer_ftu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are given in the following table. runs/signoff.csv holds the
figures that the run recorded.

================================  ==================================  ============
Figure                            Sign-off                            Limit
================================  ==================================  ============
setup, func, SS                   +3.2 ps (ing_data[30] to ingress)   0
hold, worst (func and shift, FF)  +10.3 ps (descriptor, scan input)   0
core_clk port skew, SS / FF       13.6 / 24.2 ps                      35.45 ps
clock slew, worst                 35.4 ps                             60 ps
static drop, VDD / VSS            1.92% / 1.79%                       3%
power at TT (estimate)            287.1 mW, 208.8 mW of it macros
die                               427.14 x 213.57 um                  91,224.3 um2
utilization                       63.4%
coverage, lines / branches        99.54% / 98.92%                     90%
mutants, all / control            29 of 30 / 18 of 20                 85% / 70%
FIGURE pixels_per_cycle           3.8494                              3.59
================================  ==================================  ============

The DRC deck ran on 190 of the die's 946 windows, which the sign-off command
draws, and found no marker outside the 14 rules that stock blocks also break
(101,369 such markers). The power and the drop rest on the typical-only SRAM
model, and paths that touch a macro are timed on its typical view at every
corner. Three mutants survive, as in run 012: 4 (``term_valid`` reset in the
packer), 92 (the ``groups_left`` count in the inset buffer) and 103
(``write_half_b`` on inset writes in the ingress). No bench run tells them
apart at the ports, and they remain listed as weaknesses of the bench.
