.. ---------------------------------------------------------------------------
.. integration.rst : FOYER-FTU notes for chip integration
.. ---------------------------------------------------------------------------

=====================
FOYER-FTU integration
=====================

1 Placement
===========

FOYER-FTU sits between the link controller on its west side and the panel PHY
adapter on its east side, with the adapter at the die edge. Descriptor and
register pins are on the north edge, and core_clk, core_rst_n and the scan pins
on the south edge. The outline is 427.14 x 213.57 um, fixed at RTL freeze.
Pins, layers and the outline are derived in the *FOYER-FTU specification*,
section 10.

2 Clocks
========

2.1 core_clk tree
-----------------

core_clk comes from the chip PLL on the same tree as the link controller and
the PHY adapter, and enters the block at the middle of its south edge. From that
pin the insertion delay to every flop in the block is at most 380 ps at SS, to
match the two neighbours, with at most 60 ps skew, gated or not. The port
budgets (*FOYER-FTU specification*, section 12) count from the mean clock
arrival at the block's registers, so they hold at chip level only when the
neighbours' registers see the same edge at the same time. The chip tree must
balance the three blocks at their registers. The block's insertion delay for
this is given per region in the clock report of the hand-off, and the Liberty
views include it in their arcs.

desc_clk and reg_clk are asynchronous to core_clk and to each other, and every
crossing between them is inside the block. scan_clk is used in shift mode only.
No clock leaves the block.

2.2 Port timing models
----------------------

The Liberty views are written from the routed database with its extracted
parasitics, one view for each corner (SS, TT and FF), each in a timing session
with that corner alone. Their arcs start at the core_clk pin and include the
block's insertion delay, so the chip must not add it again. They are written
from the func constraints without their driving cell on the inputs, so the
chip's own drivers, the clock driver among them, are counted once, at chip
level.

3 Host packet order
===================

The host GPU, through the link controller, must send every frame's packets in
the order of *FOYER-FTU interface*, section 4.3. Every packet carries the low
four bits of the frame number that shows it (the frame tag). The frame number
counts frame starts from 0 after each core reset, and ``ROW_STATE`` shows its
current tag. A packet tagged one to seven frames ahead is held with
``ing_ready`` low, so it stops the link until its frame starts, and a packet of
an earlier frame is discarded as late.

Prefill starts at the strobe of row FA-PF, so the first active row must lie at
least PF rows after the frame start (FA >= PF), and PF must be 3 or more at full
size. During each output row the host sends that row's group, which takes at
most 1,650 of the 2,000 cycles of the minimum strobe spacing. A packet that
comes after every row that needs it has been strobed is discarded and counted,
so one late packet does not delay the rows after it.

4 Descriptor timing
===================

A descriptor transferred on desc_clk is committed once it has crossed into
core_clk. A set committed at least 64 core cycles (45.4 ns) before
an accepted row strobe is active for that whole row, and a later one waits for
the next strobe. The sensor hub should therefore send a descriptor 64 core
cycles plus the crossing latency ahead of the strobe of the row that should use
it. ``COMMIT_TIME_0``, ``COMMIT_TIME_1`` and ``STROBE_TIME`` let software
measure that margin on the running chip.

One descriptor per eye is committed every 64 core cycles at most. A second one
for the same eye waits in the crossing with ``desc_ready`` low, and holds the
other eye's descriptor behind it.

5 Reset sequencing
==================

Each reset is taken into its domain by a synchronizer on that domain's own
clock, two to three cycles after the pin changes. The clock must therefore run
while its reset is asserted, and the reset should be held for at least three
cycles of it. At power-up all three resets are asserted with their clocks
running and may be released in any order. The register file sends its
configuration to the core once core_clk and reg_clk are both out of reset.
Software then writes the frame geometry and ``CONTROL.ENABLE``, which take
effect at the next frame start.

A reset of one domain alone has the effects given in the following table. The
full rules are in *FOYER-FTU interface*, section 9.

+--------------+------------------------------------------------------------------------------+
| Reset        | What the chip sees and must do                                               |
+==============+==============================================================================+
| core_rst_n   | ing_ready falls first, then the core resets. A row packet in progress stops  |
|              | without its CRC beat, so the PHY adapter must drop a packet that has no      |
|              | egr_eop. No row is sent before the next frame start. The frame number        |
|              | restarts at 0, so the host restarts its frame tags at 0, and the link        |
|              | controller restarts at a packet boundary. Both eyes' region sets are         |
|              | disabled, and the sensor hub must send them again.                           |
+--------------+------------------------------------------------------------------------------+
| desc_rst_n   | desc_ready falls first. A descriptor not yet committed is discarded, and     |
|              | region sets already in the core are kept.                                    |
+--------------+------------------------------------------------------------------------------+
| reg_rst_n    | The register file returns to its reset values and the current frame runs on. |
|              | The reset values (CONTROL.ENABLE = 0) are applied at the next frame start,   |
|              | unless the configuration is written again before it.                         |
+--------------+------------------------------------------------------------------------------+

In shift mode the reset synchronizers are held deasserted, so the functional
resets have no effect during scan.

6 Scan
======

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, on
the south edge, shifted by scan_clk at 100 MHz. ``scan_mode`` is held at 1
throughout test. It selects scan_clk in every domain through the test clock
muxes, holds every regional gate open and holds the reset synchronizers
deasserted. ``scan_en`` at 1 shifts the chains. The scan ports have 40% of the
10 ns period outside the block.

The scan flops are SDFH cells, which have only a QN output, so each chain
inverts at every stage. A chain with an odd number of flops delivers its input
inverted at ``scan_out``, and the pattern generator must follow each chain's
length. The chains are stitched by location, each within one functional clock
domain, and their order and length can be read from the hand-off netlist. Only
shift is timed at sign-off, so capture has no block-level timing constraints
and its clocking is left to chip test.

7 Power
=======

The block has one supply, VDD at 0.7 V typical, and ground VSS, and draws about
200 mW at TT (an estimate, with 98 mW of it in the 28 macros). The lane sections
reach about 8 W/mm2 locally. VDD and VSS are brought out on the block's M9 straps
and are fed from bump sites directly over the block, on a 40 um pitch for each
rail.

The static drop is at most 3% (21 mV) on each rail, from the bump to every cell.
The block is implemented flat, so the whole 3% belongs to this level. Drops of
levels add, so a parent level that feeds the block through a grid of its own
instead of bumps over it must take its share from the same 3%, and the block's
limit must then be tightened to what remains.

8 Hand-off views
================

``make handoff`` writes the hand-off views from the routed database, as the
following table gives.

+--------------+--------------------------------+----------------------------------------------------------+
| View         | File under build/handoff/      | Contents                                                 |
+==============+================================+==========================================================+
| GDS          | foyer_ftu.gds                  | layout with the standard cells merged. The               |
|              |                                | fakeram_256x128 macros have no layout in the kit and     |
|              |                                | stay as empty cells of their own name.                   |
+--------------+--------------------------------+----------------------------------------------------------+
| LEF          | foyer_ftu.lef                  | abstract with pins, obstructions and the VDD and VSS     |
|              |                                | straps on M9                                             |
+--------------+--------------------------------+----------------------------------------------------------+
| Liberty      | foyer_ftu_ss.lib,              | port timing models, func mode                            |
|              | foyer_ftu_tt.lib,              |                                                          |
|              | foyer_ftu_ff.lib               |                                                          |
+--------------+--------------------------------+----------------------------------------------------------+
| Netlist      | foyer_ftu.v                    | final netlist with scan chains and clock tree            |
+--------------+--------------------------------+----------------------------------------------------------+
| SPEF         | foyer_ftu_ss.spef,             | extracted parasitics, one file from each corner's        |
|              | foyer_ftu_tt.spef,             | session. ASAP7 has one RC set, so all three come from    |
|              | foyer_ftu_ff.spef              | the same rules.                                          |
+--------------+--------------------------------+----------------------------------------------------------+
| SDC          | foyer_ftu_func.sdc,            | constraints of both modes                                |
|              | foyer_ftu_shift.sdc            |                                                          |
+--------------+--------------------------------+----------------------------------------------------------+
| Database     | foyer_ftu.odb,                 | routed database of the layout tool, and the same layout  |
|              | foyer_ftu.def                  | as DEF, which OpenROAD reads                             |
+--------------+--------------------------------+----------------------------------------------------------+
| Clock report | foyer_ftu_clock.rpt            | insertion delay and skew per region at SS and FF         |
+--------------+--------------------------------+----------------------------------------------------------+
