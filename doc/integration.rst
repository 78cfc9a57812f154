.. ---------------------------------------------------------------------------
.. integration.rst : FOYER-FTU notes for chip integration
.. ---------------------------------------------------------------------------

=====================
FOYER-FTU integration
=====================

1 Placement
===========

FOYER-FTU sits between the link controller on its west side and the panel PHY
adapter on its east side, with the adapter at the die edge. The outline is
427.14 x 213.57 um (91,224 um2), fixed at RTL freeze, with the core equal to
the die. Pins are grouped by interface, one edge each, as the following table
gives. The order along an edge is that of the port names, and the LEF abstract
gives every pin's place.

===========================  =====  ========================================  ========
Interface                    Pins   Edge                                      Layers
===========================  =====  ========================================  ========
Ingress (``ing_*``)          259    west, spread over the whole edge          M4, M6
Egress (``egr_*``)           133    east, spread over the whole edge          M4, M6
Descriptor (``desc_*``)      68     north, 120 um about the middle            M5, M7
Register (``reg_*``)         82     north, with the descriptor pins           M5, M7
core_clk                     1      south, middle                             M7
core_rst_n and scan          36     south, 20 um each side of core_clk        M5, M7
===========================  =====  ========================================  ========

Signals are routed on M2 to M7, and the block takes every track of those layers
inside its outline. M8 and M9 carry only the VDD and VSS straps, on a 20 um
pitch, which the abstract shows. The chip must not route signals over the
block. The 28 SRAM macros
stand along the north and south edges, flush with the core boundary (*FOYER-FTU
specification*, section 10), and the abstract holds their obstructions.

2 Clocks
========

2.1 core_clk tree
-----------------

core_clk comes from the chip PLL on the same tree as the link controller and
the PHY adapter, and enters the block at the middle of its south edge on M7.
From that pin a test clock mux, a stem, the trunk, seven regional gates and
their spines carry it to the taps, whose subtrees reach every flop. The
following table gives the insertion delay per region from the clock report of
release 1.3 (run 025), in ps. The nominal figures are the mean of early and late
arrival, and late is the latest arrival with the 5% late derate. Late lies 7 to
8% above nominal, more than the derate, because the timer loads the late path
with the high end of each pin's capacitance range (*FOYER-FTU specification*,
section 7.3). The tree is the same at both grades.

==========  ======  ================  ========  ================  ========
Region      Flops   SS min to max     SS late   FF min to max     FF late
==========  ======  ================  ========  ================  ========
ingress     913     354.0 to 372.4    399.8     251.5 to 282.5    302.9
lane0       4844    356.8 to 368.5    396.9     244.0 to 252.7    271.1
lane1       4844    356.7 to 367.2    394.9     242.6 to 253.1    271.2
lane2       4844    360.7 to 371.4    400.3     251.1 to 258.2    277.5
lane3       4844    358.5 to 371.9    400.0     241.8 to 251.0    268.8
inset       1194    355.6 to 369.9    398.2     249.1 to 260.6    280.1
packer      1097    356.9 to 370.5    398.2     249.4 to 260.9    279.9
ungated     1512    355.3 to 371.5    397.4     231.9 to 255.5    274.3
all         24092   354.0 to 372.4    400.3     231.9 to 282.5    302.9
==========  ======  ================  ========  ================  ========

Sign-off's ``clock_skew_ns`` (82.7 ps in run 018, 83.7 ps in run 022, 101.4 ps
in run 025) is
not the core_clk domain skew of the last row (18.4 ps at SS, 50.6 ps at FF in
release 1.3, run 025), which the specification's
60 ps limit applies to. It is the widest spread of register clock arrivals over
both modes, every corner and every clock, without the SRAM clock pins, and it
comes from shift mode at FF, where scan_clk reaches the desc_clk and reg_clk
registers up to 36 ps ahead of the core_clk flops, which themselves span
46.2 ps there on sign-off's parasitics (run 020).

The mean nominal arrival over every flop is 364.7 ps at SS and 250.1 ps at FF
(run 025).
The target of 380 ps is the nominal latency at SS, and the chip tree balances the three blocks on nominal latencies
at their registers. The branch to this block's core_clk pin must therefore
reach it 364.7 ps (SS) before the link
controller's and the PHY adapter's registers see the same edge, so that the
block's mean arrival meets theirs, which the port budgets assume (section 2.3).
The late figures are for the
chip's own OCV timing and are not balanced. The 28 SRAM clock pins are balanced
30 ps ahead of the registers at SS, so that their 50 ps input hold (typical-only
model) needs fewer hold cells.

desc_clk and reg_clk are asynchronous to core_clk and to each other, and every
crossing between them is inside the block. Each enters on the north edge through
its own test clock mux. scan_clk is used in shift mode only. No clock leaves the
block.

2.2 Port timing models
----------------------

The Liberty views are written from the routed database with its extracted
parasitics, one view for each corner (SS, TT and FF), each in a timing session
with that corner alone. Their arcs start at the clock pins and include the
block's insertion delay, so the chip must not add it again. They are written
from the func constraints without their driving cell on the inputs, so the
chip's own drivers, the clock driver among them, are counted once, at chip
level. Section 8 describes the views and their check.

2.3 Port budgets
----------------

Each port has a share of the period outside the block, counted from the mean
clock arrival at the block's registers of its clock (the mean-arrival
convention of the *FOYER-FTU specification*, section 12). A neighbour that
launches or captures at that same arrival has the budget below for its own
flop and wire, and the block keeps the rest. The minimum delay is 0 on every
port, so a neighbour must not capture an output or launch an input earlier than
that mean arrival.

===========================  =========  =================================  ===============
Ports                        Clock      Input and output delay outside     Minimum delay
===========================  =========  =================================  ===============
``ing_*``                    core_clk   320 ps                             0
``egr_*``                    core_clk   390 ps (adapter at the die edge)   0
``desc_*``                   desc_clk   1.6 ns (40% of 4.0 ns)             0
``reg_*``                    reg_clk    4.0 ns (40% of 10.0 ns)            0
``scan_*``                   scan_clk   4.0 ns (40% of 10.0 ns), shift     0
===========================  =========  =================================  ===============

These budgets hold at both speed grades. The ingress and egress budgets are
fixed in ps, so the fast grade's shorter period is taken inside the block, and
the descriptor and register budgets are 40% of periods that the grade does not
change. The time left inside the block at each grade is given in the
*FOYER-FTU specification*, section 12.

The descriptor and register ports are valid/ready and request/acknowledge
interfaces on their own clocks, and their budgets leave them more than 1.6 ns of
setup slack inside the block at SS. The resets are asynchronous inputs, bounded to one
period of their clock and taken in by synchronizers (section 5).

2.4 Speed grades and constraints
--------------------------------

The block has two speed grades: the mission grade, with core_clk at 1.41 GHz
(709 ps), and the fast grade, at 1.5 GHz (667 ps). One netlist and one layout
serve both, and parts are sorted by speed at test. The functional constraints
of the two grades differ only in the period of core_clk and its setup
uncertainty, 3% of the period. They are therefore handed off per grade and
mode, as the following table gives. Each file is written by ``make handoff``
from ``constraints/func.sdc`` or ``constraints/shift.sdc`` as the timer reads
it on the routed database at that grade, with the SPEF files of SS, TT and FF
loaded, so it holds plain SDC commands and sources nothing. Shift runs on
scan_clk alone, so the two shift files differ only in their names.

The mean-arrival reference of section 2.3 is carried by a register clock pin.
Each input and output delay names, with ``-reference_pin``, the register of its
clock whose clock arrival lies nearest that clock's mean register arrival at
the three corners together. The header of each file gives the pin and its
distance from the mean at each corner, at most 0.3 ps on the release 1.3
database, so the pin stands for the mean at every corner. The chip's timer
must time the block's netlist with its SPEF and propagated clocks for the
reference to hold. Against the Liberty models no reference pin is needed,
since the models' arcs start at the block's clock pins. Sign-off picks its
reference pin one corner at a time, so it may name another register, within
the same fraction of a picosecond of the mean. ``make handoff`` reads each
written file again in a session of its own and requires the worst setup and
hold slack of the source constraints.

===========================  =======  =====  ==========================================
File under build/handoff/    Grade    Mode   core_clk
===========================  =======  =====  ==========================================
foyer_ftu_func_1410.sdc      mission  func   709 ps, 21 ps setup uncertainty
foyer_ftu_shift_1410.sdc     mission  shift  not timed, scan_clk at 10 ns in its place
foyer_ftu_func_1500.sdc      fast     func   667 ps, 20 ps setup uncertainty
foyer_ftu_shift_1500.sdc     fast     shift  not timed, scan_clk at 10 ns in its place
===========================  =======  =====  ==========================================

The netlist, the LEF abstract, the Liberty models (SS, TT and FF) and the SPEF
files are one set that serves both grades. The models hold delays from the clock
pins and setup and hold times at the ports, which the period does not change,
and no clock uncertainty. The chip applies the period and uncertainty of the
grade that it times.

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
core_clk. The crossing takes at most 4 core_clk cycles from the desc_clk edge
that transfers the descriptor, with the eye's staging register free. A set
committed at least 64 core cycles (45.4 ns at the mission grade, 42.7 ns at the
fast grade) before an accepted row strobe is active for that whole row, and a
later one waits for the next strobe. The sensor hub should therefore transfer a
descriptor at least 68 core cycles (48.2 ns at the mission grade, 45.4 ns at
the fast grade) ahead of the strobe of the row that should use it.
``COMMIT_TIME_0``, ``COMMIT_TIME_1`` and ``STROBE_TIME`` let software measure
that margin on the running chip.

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

The configuration reaches the core only after the core has settled from its
reset. The first frame start after a core reset must therefore come at least
72 core_clk cycles and 4 reg_clk cycles after core_rst_n rises (129 core_clk
cycles at the mission grade, 132 at the fast grade, with reg_clk at 10 ns). An
earlier frame start can apply the reset values (CONTROL.ENABLE = 0), and its
frame then sends no rows, although FRAME is set.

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
muxes and holds the reset synchronizers deasserted. ``scan_en`` at 1 shifts the
chains and holds every regional gate open. At 0, in capture, each gate follows
its enable flop, an ungated core_clk flop on chain 13 that the shift has
loaded, so a region whose enable bit was shifted in as 0 keeps its state. The
scan ports have 40% of the 10 ns period outside the block.

The scan flops are SDFH cells, which have only a QN output, so each chain
inverts at every stage. A chain with an odd number of flops delivers its input
inverted at ``scan_out``, and the pattern generator must follow each chain's
length. Each chain stays within one functional clock domain. Within core_clk
the chains pass the clock regions in a fixed order and cross from one region to
the next seven times in all, and within a region the flops of one leaf clock
buffer follow each other (*FOYER-FTU specification*, section 8.1). The order
of the flops can be read from the hand-off netlist. The chains of release 1.3
(run 025) are given in the following table, with the flops of each region in the order
in which the chain passes them.

=====  ==========  ======  ==========================================
Chain  Domain      Flops   Regions, scan_in to scan_out
=====  ==========  ======  ==========================================
0      core_clk    1,721   ingress 913, lane 2 808
1      core_clk    1,721   lane 2
2      core_clk    1,721   lane 2
3      core_clk    1,721   lane 2 594, packer 1,097, inset 30
4      core_clk    1,721   inset 1,164, lane 0 557
5      core_clk    1,721   lane 0
6      core_clk    1,721   lane 0
7      core_clk    1,721   lane 0 845, lane 1 876
8      core_clk    1,721   lane 1
9      core_clk    1,721   lane 1
10     core_clk    1,721   lane 1 526, lane 3 1,195
11     core_clk    1,721   lane 3
12     core_clk    1,721   lane 3
13     core_clk    1,719   lane 3 207, ungated 1,512
14     desc_clk    57      desc_clk
15     reg_clk     147     reg_clk
=====  ==========  ======  ==========================================

Every chain of release 1.3 has an odd length and inverts. The chains are
stitched again in each build by the same plan, and release 1.3 splits the
regions between the chains exactly as release 1.2 did. The flops within each
region follow the new placement and clock tree, so patterns are generated again
from the release 1.3 netlist.

The 24,296 flops shift in at most 1,721 cycles, 17.2 us at 100 MHz. In shift the
trees of desc_clk and reg_clk carry delay buffers behind their test clock muxes,
so that at SS their registers see scan_clk within one balance step of the
core_clk registers. At FF they see it about 50 ps earlier on the mean (run
020), and hold between the domains in shift is met at every corner in
sign-off. The scan shift simulation of the routed netlist shifts a pattern
through all 16 chains and 24,296 flops (run 025). Only shift is timed at sign-off, so capture has
no block-level timing constraints and its clocking is left to chip test.

7 Power
=======

The block has one supply, VDD at 0.7 V typical, and ground VSS. VDD and VSS are
brought out on the block's M9 straps and are fed from bump sites directly over
the block, on a 40 um pitch for each rail, with VSS offset from VDD by 20 um
along the straps and 10 um across them. Each bump lands on a 16 um pad over one
M9 strap of its rail, and the static drop was computed with five feed points
4 um apart along that strap under each pad. The bump table stands in
``signoff/foyer_ftu.toml`` under ``[power]``, as the power grid step writes it.

The specification's estimate is about 200 mW at TT, with 3.5 mW in each of the 28
macros. Sign-off adds that macro power to the 3.96 mW per macro that the SRAM
model gives. The workload's activity is counted per cycle, so the fast grade's
sign-off counts 3.72 mW per macro (3.5 mW x 709/667), and the logic's dynamic
power rises with the clock by about the same ratio. The grid is closed for the
fast grade's current, and the mission grade draws less. The following table
gives sign-off's figures on the release 1.3 database at TT on the workload run
(runs 025 and 026), against the limit of 3% (21 mV) from the bump to every
cell.

=====================  ===============  ===============  ===============
Figure                 Release 1.2      Mission, 709 ps  Fast, 667 ps
=====================  ===============  ===============  ===============
Power, total           285.2 mW         287.1 mW         304.8 mW
Power in the macros    208.8 mW         208.8 mW         221.7 mW
Clock tree             20.9 mW          21.0 mW          22.3 mW
Static drop, worst     2.02%            2.00%            2.12%
=====================  ===============  ===============  ===============

Every power and drop figure rests on the typical-only SRAM model and is an
estimate. The lane sections reach about 8 W/mm2 locally.

The block is implemented flat, so the whole 3% belongs to this level. Drops of
levels add, so a parent level that feeds the block through a grid of its own
instead of bumps over it must take its share from the same 3%, and the block's
limit must then be tightened to what remains.

8 Hand-off views
================

8.1 Views
---------

``make handoff`` writes the hand-off views from the routed database into
build/handoff/, as the following table gives. The step is the make target that
wrote the file.

+--------------+--------------------------------+--------------------+-------------------------------------------------+
| View         | File under build/handoff/      | Step               | Contents                                        |
+==============+================================+====================+=================================================+
| GDS          | foyer_ftu.gds                  | make gds           | layout with the standard cells merged. The      |
|              |                                |                    | fakeram_256x128 macros have no layout in the    |
|              |                                |                    | kit and stay as empty cells of their own name.  |
+--------------+--------------------------------+--------------------+-------------------------------------------------+
| LEF          | foyer_ftu.lef                  | make handoff (SS)  | abstract with pins, obstructions and the VDD    |
|              |                                |                    | and VSS straps on M9                            |
+--------------+--------------------------------+--------------------+-------------------------------------------------+
| Liberty      | foyer_ftu_ss.lib,              | make handoff       | port timing models, func mode, both grades      |
|              | foyer_ftu_tt.lib,              |                    |                                                 |
|              | foyer_ftu_ff.lib               |                    |                                                 |
+--------------+--------------------------------+--------------------+-------------------------------------------------+
| SPEF         | foyer_ftu_ss.spef,             | make handoff       | extracted parasitics, one file from each        |
|              | foyer_ftu_tt.spef,             |                    | corner's session. ASAP7 has one RC set, so all  |
|              | foyer_ftu_ff.spef              |                    | three come from the same rules.                 |
+--------------+--------------------------------+--------------------+-------------------------------------------------+
| Netlist      | foyer_ftu.v                    | make finish        | final netlist with scan chains and clock tree   |
+--------------+--------------------------------+--------------------+-------------------------------------------------+
| Database     | foyer_ftu.odb,                 | make finish        | routed database, and the same layout as DEF     |
|              | foyer_ftu.def                  |                    |                                                 |
+--------------+--------------------------------+--------------------+-------------------------------------------------+
| SDC          | foyer_ftu_func_1410.sdc,       | make handoff       | constraints of both modes at each grade, as     |
|              | foyer_ftu_shift_1410.sdc,      |                    | read on the routed block (section 2.4)          |
|              | foyer_ftu_func_1500.sdc,       |                    |                                                 |
|              | foyer_ftu_shift_1500.sdc       |                    |                                                 |
+--------------+--------------------------------+--------------------+-------------------------------------------------+
| Clock report | foyer_ftu_clock.rpt            | make clock-report  | insertion delay and skew per region at SS and   |
|              |                                |                    | FF                                              |
+--------------+--------------------------------+--------------------+-------------------------------------------------+
| Manifest     | MANIFEST.txt                   | make handoff       | every file above with its step, corner, mode    |
|              |                                |                    | and SHA-256 digest, and the commit it was made  |
|              |                                |                    | from, marked dirty when the checkout had        |
|              |                                |                    | changes                                         |
+--------------+--------------------------------+--------------------+-------------------------------------------------+

The Liberty models, the SPEF files and the LEF abstract are written by
``flow/handoff.tcl`` in three layout sessions, one for each corner, each with
the libraries of that corner alone. With several corners loaded, the fast model
would take the slow corner's clock-to-output delays. Each session reads the
routed database and the func constraints without their ``set_driving_cell``
lines, extracts the parasitics, writes the SPEF, reads it back and writes the
model. The SS session also writes the abstract. Without the driving cell, the
arcs count no driver at the clock or data ports, and the chip's own drivers are
counted once, at chip level (section 2.2).

Make replaces the layout tool's first comment in each model and in the abstract
with a fixed header that says make handoff generated the file. The header holds
no date or build, so a rebuild from the same database gives the same bytes. The
logs, the constraints without driving cells and the figures of the check in
section 8.4 are kept in build/handoff/work/, which is not part of the hand-off.

8.2 Model arcs
--------------

Each model has one cell, foyer_ftu, whose arcs are related to the clock ports
and include the block's insertion delay, as the following table gives.

+------------------------+------------------------------------+----------------------------------------------+
| Arc                    | Ports                              | Meaning                                      |
+========================+====================================+==============================================+
| setup_rising,          | data inputs and scan_in            | the worst over the port's registers of the   |
| hold_rising            |                                    | data delay against the propagated clock      |
|                        |                                    | latency, with the flop's setup or hold time  |
|                        |                                    | and the block's 5% OCV derates               |
+------------------------+------------------------------------+----------------------------------------------+
| setup_rising           | core_rst_n, desc_rst_n, reg_rst_n  | setup at the first stage of the port's reset |
|                        |                                    | synchronizer. The one-period bound of the    |
|                        |                                    | block's constraints is not in the model, and |
|                        |                                    | there is no hold arc.                        |
+------------------------+------------------------------------+----------------------------------------------+
| rising_edge            | outputs and scan_out               | clock to output without derates, because the |
|                        |                                    | chip derates the model's delay arcs with its |
|                        |                                    | own. The group with an ``sdf_cond`` holds    |
|                        |                                    | the early delays.                            |
+------------------------+------------------------------------+----------------------------------------------+
| min_clock_tree_path,   | core_clk, desc_clk, reg_clk        | early and late insertion delay               |
| max_clock_tree_path    |                                    |                                              |
+------------------------+------------------------------------+----------------------------------------------+

The models hold no clock uncertainty, which the chip applies. The inputs that
the block does not read (reserved descriptor bits, pad bits of the pixel words,
the register byte offset and register bits above the widest field) have no arcs,
and neither have scan_mode, scan_en and scan_clk, which are constant or unused
in func mode.

8.3 Committed views
-------------------

The three Liberty models and the LEF abstract are committed under views/, so
that the chip can integrate against them from a checkout alone. ``make views``
copies them from the last hand-off, and sign-off holds every committed copy
equal to the one in build/handoff/ (Liberty figures within 1% or 0.5 ps), so a
view that was not copied again after a layout change fails sign-off. The
committed timing models are those of release 1.3, written by ``make handoff``
from its database (run 025) with the fast grade's constraints and committed at
``f0b2acd``. They serve both grades. The LEF abstract is unchanged since release
1.0, because outline and pins are. Netlists, databases, DEF,
GDS and SPEF are never committed. They are made again by ``make handoff`` from the checkout and
the installed tools.

8.4 Liberty check
-----------------

``make check-liberty`` holds the SS and FF models to the block's own timing. One
layout session for each corner reads the hand-off database, the SPEF of that
corner and the constraints without driving cells, with that corner's libraries
alone. Port delays count from the clock port's edge, and the clock uncertainty
is set to zero. For every data input, the setup and hold time are measured
as in section 8.2, separately for a rising and a falling input, and for every
output the late and early clock-to-output delay of a rising and a falling output,
with no load and with the constraints' 4 fF. Every figure must agree with the
model's arc within 2 ps or 1%, whichever is larger. Every arc of the model must
have a figure, and every figure an arc, so a missing or extra arc fails too. The
figures and the summary are kept in build/handoff/work/. The check also runs ``tests/test_check_liberty.py``, in which a model with one arc
moved by a few picoseconds, a missing arc and the wrong corner's model must
fail.

Paths from the input ports are found by endpoint, because a search from a port
does not end on this design. The ports whose endpoints are apart are timed
together, with their input delays moved by 50 ns, so that at each of those
endpoints the worst path starts at that port.

The following table gives the largest difference of model less block on the
database of release 1.3 (run 025), in ps, for each interface, corner and kind
of arc. In run 022 each corner took 2.5 to 7 minutes on one core.

+-------------+---------+--------------+--------------+-------------------+
| Interface   | Corner  | Setup        | Hold         | Clock to output   |
+=============+=========+==============+==============+===================+
| Ingress     | SS      | +0.01        | -0.01        | +0.52             |
|             +---------+--------------+--------------+-------------------+
|             | FF      | -0.01        | +0.01        | +0.47             |
+-------------+---------+--------------+--------------+-------------------+
| Egress      | SS      | -0.01        | -0.01        | +0.65             |
|             +---------+--------------+--------------+-------------------+
|             | FF      | +0.01        | +0.00        | +0.46             |
+-------------+---------+--------------+--------------+-------------------+
| Descriptor  | SS      | -0.01        | -0.01        | +0.13             |
|             +---------+--------------+--------------+-------------------+
|             | FF      | +0.01        | +0.01        | +0.10             |
+-------------+---------+--------------+--------------+-------------------+
| Register    | SS      | +0.53        | +0.01        | +0.52             |
|             +---------+--------------+--------------+-------------------+
|             | FF      | +0.31        | +0.01        | +0.27             |
+-------------+---------+--------------+--------------+-------------------+
| Scan        | SS      | +0.01        | -0.01        | +0.75             |
|             +---------+--------------+--------------+-------------------+
|             | FF      | +0.01        | +0.01        | +0.52             |
+-------------+---------+--------------+--------------+-------------------+
| Resets      | SS      | -0.00        | none         | none              |
|             +---------+--------------+--------------+-------------------+
|             | FF      | -0.01        | none         | none              |
+-------------+---------+--------------+--------------+-------------------+

The largest differences are in the late clock-to-output without load, under
0.8 ps. The setup of the register address inputs is up to 0.5 ps larger in the
SS model than in the block (reg_addr[11] in run 025). On the database of
release 1.0 this was traced to paths that share a NOR2 with reg_write, for
which the model gives the block's figures with reg_write at its largest
transition (317 ps) instead of 0, so the model errs on the safe side (run 020).

9 Known weaknesses and estimates
================================

The following points are open, estimated or outside what sign-off judges. Each
names the run that gives it.

- The SRAM model has a typical view only, so the macro timing at SS and FF, the
  hold cells at the macro inputs, the power and the static drop are estimates.
- Sign-off's DRC deck runs on a sample of the die's windows and leaves out the
  rules that the kit's stock blocks also break. The kit has no LVS deck, so LVS
  traces the GDS's metal and vias to the cells' pins and extracts no device.
- Three mutants of the RTL survive the testbench (4, 92 and 103). No legal
  port sequence tells them apart from the design, as the testbench document
  argues (run 017).
- The equivalence proof holds scan_en and scan_mode at 0. Sign-off's own RTL
  check leaves 42 next-state points of the packer's CRC and term registers to
  random cycles, and ``make equivalence`` proves them register by register
  (run 016). Glitches on clocks and resets and the crossings are outside the
  proofs.
- Hold is repaired on the flow's extraction, which puts the flops at both ends
  of the trunk earlier at FF than sign-off's does, by 6.3 ps behind the ingress
  gate and 3.3 ps behind the packer gate, and the clock pins of the inset
  macros by up to 4.2 ps (release 1.3, run 025). The ECO therefore repairs hold
  at those ends with 7 ps more uncertainty (introduced in run 021). The
  allowance is fixed, not derived from sign-off's extraction in each build.
- 2,048 hold cells remain in release 1.3 (run 025), against 1,846 in releases
  1.1 and 1.2. Those at the macro inputs rest on the typical-only SRAM model
  and are an estimate. Their split by the kind of input that they pad was not
  counted on the release 1.3 database. On release 1.1 (run 022) 693 padded scan
  inputs, 176 macro inputs, 850 other register inputs and 127 output ports.

10 Changes in release 1.1
=========================

Release 1.1 changes the layout of release 1.0 and nothing of its RTL, ports,
outline, pins or constraints. What changed for the chip is given in the
following table.

==========================  ====================================================
Item                        Change
==========================  ====================================================
Scan chains                 Same count, lengths and domains. The core_clk
                            chains hold other flops in another order (section
                            6), so patterns must be generated again.
Timing models               Written again from the new layout and checked as in
                            section 8.4. The arcs of single ports moved by tens
                            of picoseconds where hold cells at the inputs were
                            laid again (ing_data[105] at SS: setup -59.9 to
                            -135.7 ps, hold 190.1 to 233.4 ps at the first
                            table point), so the chip must be timed again.
core_clk insertion delay    Mean nominal arrival 346.2 ps at SS and 238.2 ps at
                            FF, 4.7 and 3.2 ps earlier (section 2.1).
LEF abstract                Unchanged.
==========================  ====================================================

11 Changes in release 1.2
=========================

Release 1.2 adds the frame-start interrupt, STATUS bit 4 (FRAME) and IRQ_ENABLE
bit 4, as a functional ECO on the release 1.1 layout (*FOYER-FTU interface*,
section 8.4). Ports, pins, outline and placement of release 1.1 are kept, and
34 cells are added. What changed for the chip is given in the following table.

==========================  ====================================================
Item                        Change
==========================  ====================================================
Register map                STATUS bit 4 FRAME (W1C), set at each applied frame
                            start. IRQ_ENABLE is 5 bits wide. Bits 0 to 3 are
                            unchanged.
reg_irq                     Also 1 while FRAME and IRQ_ENABLE bit 4 are 1. It
                            rises on the third or fourth reg_clk edge after the
                            frame request, some 20 to 40 ns after the strobe.
Scan chains                 Chain 13 has 1,719 flops and chain 15 has 147
                            (section 6), so patterns must be generated again.
                            The longest chain stays at 1,721 flops.
Timing models               Written again from the ECO database and checked as
                            in section 8.4. The inputs that now reach FRAME,
                            its enable and reg_irq through the new logic moved
                            most: reg_wdata[4] by up to 98.3 ps at SS and 45.4
                            ps at FF, reg_addr[2] and reg_wdata[0] to [3] by up
                            to 40.9 ps at SS, reg_req by 3.9 ps. No other arc
                            moved by more than 2.3 ps. The register port has
                            4 ns of its 10 ns period outside the block, so the
                            chip is timed again but keeps its budget.
core_clk insertion delay    Unchanged in every region to within 0.1 ps (clock
                            report of the ECO database).
LEF abstract                Unchanged.
==========================  ====================================================

12 Changes in release 1.3
=========================

Release 1.3 builds the release 1.2 RTL again from synthesis to GDS and closes
the layout at the fast grade. It is no longer an ECO on an earlier layout.
Ports, pins, outline and function are those of release 1.2. What
changed for the chip is given in the following table.

==========================  ====================================================
Item                        Change
==========================  ====================================================
Speed grades                Mission grade at 709 ps and fast grade at 667 ps,
                            from one layout (section 2.4).
Constraints                 One func and one shift file for each grade
                            (section 2.4).
Netlist and layout          Built again, so cell names, hold cells and the
                            clock tree below the taps are new.
Scan chains                 Stitched again by the plan of section 6, so
                            patterns must be generated again.
Timing models               Written again from the new database and checked as
                            in section 8.4. They serve both grades, so the chip
                            is timed again at the grade that it uses.
core_clk insertion delay    Mean nominal arrival 364.7 ps at SS and 250.1 ps at
                            FF, 18.5 and 11.9 ps later than in release 1.2
                            (section 2.1). The chip tree is balanced again.
LEF abstract                Unchanged.
==========================  ====================================================

13 Wide-memory derivative
=========================

The derivative ``foyer_ftu_w256`` is a second configuration of the block, built
with 14 ``fakeram7_256x256`` macros in place of the 28 ``fakeram_256x128``
(*FOYER-FTU specification*, section 14). It has the same top module, ports,
pins and their edges, outline, register map and cycle counts at the ports, so
it takes the place of the mission configuration between the same neighbours.
It is closed and signed off at the mission grade only (709 ps), by
``signoff/foyer_ftu_w256.toml``. What differs for the chip is given in the
following table, from the derivative's database of run 027d.

==========================  ====================================================
Item                        Derivative
==========================  ====================================================
Build                       ``make ... CONFIG=foyer_ftu_w256``. Its hand-off is
                            written to ``build/w256/handoff`` and its committed
                            models and abstract are in ``views/w256``.
Constraints                 One func and one shift file, at the mission grade
                            (``foyer_ftu_func_1410.sdc``,
                            ``foyer_ftu_shift_1410.sdc``), written as in
                            section 2.4 from ``constraints/w256/``. These
                            differ from the mission configuration's only in the
                            macro named by the 10% derate.
Port budgets                As in section 2.3. The reference pins are
                            ``u_ingress.write_data[143]`` (core_clk, and
                            scan_clk in shift),
                            ``u_descriptor.hold_data[28]`` (desc_clk) and
                            ``u_registers.u_sync_frame_request.stage``
                            (reg_clk), each within 0.41 ps of its clock's mean
                            arrival at SS, TT and FF.
core_clk insertion delay    Mean nominal arrival 327.0 ps at SS and 226.6 ps at
                            FF, 315.2 to 335.6 ps and 209.5 to 239.3 ps over
                            the flops, skew 20.4 and 29.8 ps. The chip tree is
                            balanced to the derivative's own figures.
Macro clock pins            14 on the free-running tree, in place of 28.
Scan chains                 16 chains by clock region: chains 0 to 12 of 1,943
                            flops, chain 13 of 1,931, chain 14 (desc_clk) of 57
                            and chain 15 (reg_clk) of 143, 27,390 flops in all
                            with 7 region crossings. Patterns are generated for
                            the derivative's own netlist.
Power                       241.5 mW at TT on the workload (estimate), with the
                            specification's 7.0 mW for each macro. Static drop
                            1.84% on the worst rail (estimate), on the same
                            bump sites as the mission configuration.
Timing models               Written and checked as in sections 8.2 to 8.4, for
                            the derivative's database.
==========================  ====================================================

The derivative's netlist has 122,661 standard cells against 103,571 in the
mission configuration, mostly the 240-bit read and write registers of the
wide words, so its utilization is 65.3% of the same outline. Lane B's
read-to-port depth is 17 cycles in steady state and lane A's 16 (section 14.5
of the specification), both within the specification's limit of 18 cycles.
