.. ---------------------------------------------------------------------------
.. 021-hold-recovery.rst : scan chains by region and hold repair after the trim
.. ---------------------------------------------------------------------------

======================================================
021 Scan chains by region and hold repair on the trim
======================================================

Release 1.0 carries 9,686 hold cells (run 019), 6,012 of them on scan inputs,
where chains stitched by location cross from one clock region to another at
2,377 neighbour pairs. The tree and route stages lay most of the rest on
global-route latencies that the ECO's trim moves later. This run changes the
scan stitch, the ECO's hold repair and the SRAM taps, and judges each change
on the routed database and its ECO before sign-off. RTL, testbench and
constraints did not change. Each trial was built from the placement to GDS
with eight threads (six for trials B, C and E, which ran beside it), in the
order given below.

1 Trials
========

The following table gives the trials and what each added. Hold cells are
cells with HB masters in the final netlist, counted by ``flow/cell_counts.py``.
Setup and hold are the flow's own figures after the ECO at SS in func and at
FF (hold, worst scene), on its extraction.

=====  ========================================================  ==========  =======  ==========  ========  =======
Trial  Change                                                    Hold cells  Cells    Area (um2)  Setup SS  Hold
=====  ========================================================  ==========  =======  ==========  ========  =======
1.0    release 1.0, run 018                                      9,686       110,619  18,136.6    19.7 ps   13.0 ps
A      chains by clock region; every hold cell of the tree and   2,751       103,504  17,345.6    18.8 ps   13.0 ps
       route stages taken out after the trim and padded again
B      A, and the SRAM taps 30 ps ahead of the registers         2,493       103,579  17,483.7    24.5 ps   13.0 ps
C      B, and the router's power recovery after the ECO repair   2,493       103,579  17,483.7    24.5 ps   13.0 ps
D      B, and each chain regrouped by leaf buffer after the      1,271       102,005  17,262.9    20.8 ps   13.0 ps
       tree
E      D without the SRAM lead                                   1,533       102,667  17,542.9    19.2 ps   13.0 ps
F      D with the ECO's hold margin raised from 13 to 20 ps      n/a         n/a      n/a         19.0 ps   20.0 ps
G      D with 7 ps more hold uncertainty at the flops of the     1,846       102,588  17,301.0    19.0 ps   13.0 ps
       ingress and packer gates in the ECO's repair
=====  ========================================================  ==========  =======  ==========  ========  =======

Trial G is the database of release 1.1. Trial F was stopped after its ECO,
whose hold repair laid 14,463 cells.

2 Scan chains by region
=======================

The stitch now orders each clock region by location on its own and passes the
regions of core_clk in one fixed order, latest mean arrival at FF first
(*FOYER-FTU specification*, section 8.1), before the domain is cut into its 14
chains of 1,721 flops. The chains cross a region boundary seven times, the
least that the region counts allow, and keep their count and lengths.
The stitch step reports::

    scan chains 16, 10 synchronizer first stages kept off the chain ends, 7 region crossings, over core_clk 24088, desc_clk 57, reg_clk 142

In trial A the tree stage found 1,832 hold ends and laid 4,215 cells, against
3,650 and 8,157 in release 1.0. Of the 2,493 hold cells of trial B, 1,426 still
padded scan inputs. Traced to the clock pins of the two flops of each padded
scan path, 1,333 of them lay between flops on the same tap but on different
leaf buffers, 46 between taps and 46 between flops on one leaf. Trial D
therefore regroups each chain once the tree is built, so that the flops of one
leaf follow each other, leaves in the order in which the chain first reaches
them. The leaf changes along the chains fell from 15,951 to 1,436, and the
scan inputs kept 185 hold cells::

    scan order by leaf: 23793 flops moved, 63 buffers freed, leaf changes along the chains 15951 before, 1436 after

The scan shift simulation shifts every chain of trial D's routed netlist
(``PASS scan shift: 16 chains, 24287 flops, every bit out as shifted in``).

3 Hold repair after the trim
============================

The tree and route stages keep their hold repair, since without it the route
stage's setup gate failed in run 007. The ECO now takes out every hold cell
that those stages laid, after the two trim rounds, and keeps only those that
stand as the one buffer ahead of an input port. The routed repair then pads
again on the extracted, trimmed tree with its margin of 13 ps, as run 014 did
for the core_clk inputs alone. The following table gives the hold cells by
stage, from the repair logs.

=============================  ==============  =========  =========  =========
Stage                          Release 1.0     Trial A    Trial D    Trial G
=============================  ==============  =========  =========  =========
Tree stage, laid               8,270           4,215      3,149      3,149
Route stage, laid              682             267        325        325
ECO, taken out after the trim  491             4,192      3,080      3,080
ECO, laid on extraction        1,121           2,368      953        1,536
Hold cells in the final        9,686           2,751      1,271      1,846
=============================  ==============  =========  =========  =========

The final counts also hold port buffers that a repair resized to HB masters,
and lack the hold cells that later repairs took out again.

In trial D the ECO reads hold at -40.0 ps (shift, FF) once the cells are out,
and the repair ends at +13.0 ps. Setup at SS went from -5.3 ps routed to
+20.8 ps after the repair.

4 SRAM clock taps
=================

The six SRAM taps now aim 30 ps under the balance target. The write paths had
at least 80 ps of setup at SS in run 018, and the read paths at least 157 ps
of hold. Counted by the ends that their fanout reaches through at most 12
cells, the hold cells before a macro input numbered 1,282 in release 1.0, 181
in trial B and 176 in trial D, against 359 in trial E, which is trial D without
the lead. The lead also took 262 hold cells and 280 um2 of cells off trial E. The
macro figures rest on the typical-only SRAM model, whose 50 ps hold is used at
every corner, and are estimates.

5 Power
=======

Sign-off's power check of trial A (``--only power``) gave 285.7 mW at TT, 77.0
mW of it outside the macros, against 287.0 and 78.3 mW in release 1.0. Read by
kind from its per-instance report, the flops take 40.3 mW, the clock tree and
gates 21.0 mW, the hold cells 0.2 mW and the other cells 15.5 mW. The flops'
power is the internal power of their clock pins, which the RTL's flop count
and gating set. Trial C gave the router's power recovery (``repair_timing
-recover_power 100`` with the setup margin of 18 ps) all slack beyond the
margin: it changed no cell, so it is not kept. Sizing the 1,464 upsized flops
of trial A back to x1 would save their difference in internal power, about
0.1 uW a flop or 0.15 mW in all, and threshold swaps act on leakage alone,
which is 0.2 mW at TT for all standard cells. Neither was taken.

The tree stage built 1,497 tree buffers in trial A on the same tap nets where
release 1.0 had 1,192, with 1,241 leaves against 960, so the clock tree takes
0.5 mW more. The tree builder was run on its own on both placements with the
same script: the leaves follow the placement (1,241 and 960), and 76 of them
follow the scan connections, since 1,165 remain with every scan input
disconnected. This was not pursued further.

6 Hold at the trunk ends
========================

Sign-off's slack, electrical and power checks of trial D (``--only
slack,clocks,electrical,power``, stopped before the clocks check ended) passed
with setup at SS in func of +26.5 ps, but the worst hold, at FF in both modes,
was +5.75 ps, under the 10 ps that release 1.0 kept. The eight ends under 10 ps
lie behind the ingress gate (seven, five of them launched from the ungated
row control) and the packer gate (one)::

    min  hold  0.005750  u_ingress.write_address_a[1]$_DFF_P_/D   u_row_control.ingress_words[1]$_DFFE_PP_/QN
    min  hold  0.007674  u_ingress.write_address_b[0]$_DFF_P_/D   u_row_control.ingress_words[0]$_DFFE_PP_/QN
    min  hold  0.009900  g_lane[0].u_stitch.upscaled_q[20]$_DFF_P_/D  g_lane[0].u_lane.pixel_out[20]$_DFF_P_/QN

With every hold cell now laid on the ECO's extraction, the padded ends sit at
its 13 ps margin, and what sign-off reads on top shows directly. Sign-off's
clock arrivals at FF reach 272.3 ps behind the ingress gate and 255.0 ps
behind the packer gate, against 266.1 and 251.6 ps in the clock report on the
flow's extraction: the two gates sit at the ends of the trunk. Trial F raised
the ECO's hold margin to 20 ps for every end, and its repair laid 14,463 hold
cells, so it was stopped. Trial G repairs hold at the 2,010 flops of the two
end gates with 15 ps of uncertainty in place of the constraints' 8 ps, in the
ECO alone. Its repair laid 1,536 cells against 953, and the hold cells of the
final netlist number 1,846.

7 Sign-off of trial G
=====================

The record run of trial G (``signoff run --record --only
placement,routing,power,slack,constrained,exceptions,clocks,electrical``)
renewed ``runs/signoff.csv``. Its slack check gave +26.7 ps of setup at SS in
func and +10.2 ps of hold at worst, at FF on the write data of an inset macro,
a path through the typical-only SRAM model. The ends behind the ingress gate
now read 12.6 ps or more. Its power check gave 285.2 mW at TT, 76.4 mW of it
outside the macros. The routing check found no router violation in
1,322,642 um of wire, and the clocks check passed with a ``clock_skew_ns`` of
83.7 ps, the spread over every clock in shift at FF that run 020 explains.
Cell area, wire length, power, setup and hold in ``runs/signoff.csv`` moved by
more than 2% or were renewed with the rest:

=================  ===========  ===========
Figure             Release 1.0  Trial G
=================  ===========  ===========
cell_area_um2      18,158.4     17,301.0
wire_length_um     1,401,890    1,322,640
power_mw           287.088      285.172
setup_slack_ns     0.013796     0.026690
hold_slack_ns      0.010757     0.010227
=================  ===========  ===========

The record run took 80 min at ``-j 8``, most of it in the routing check.

8 Not checked
=============

Trial C's database was not signed off. The hold cells before the macros are
counted on the netlist, not on timed paths, so a cell that pads both a macro
input and a register counts as a macro one.
