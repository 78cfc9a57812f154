.. ---------------------------------------------------------------------------
.. specification.rst : FOYER-FTU block specification and budgets
.. ---------------------------------------------------------------------------

=======================
FOYER-FTU specification
=======================

1 Design
========

FOYER-FTU is the foveated display-stream unpacker and panel row packer of the
headset display bridge. The host GPU sends each eye as a periphery at half
linear resolution and a full-resolution inset of up to 1,280 pixels wide at the
gaze point. The link controller delivers these region packets on a 256-bit
valid/ready port on the west edge. Periphery rows are written into line buffers
and inset rows into double-buffered inset buffers. Each lane reads a 4 x 4
window from the line buffers and upscales it 2x with an edge-aware four-tap
filter at 10 bits per channel. A stitch stage blends the inset over the result
with a feathered border, and the packer sends one CRC-protected packet per panel
row on a 128-bit valid port to the panel PHY adapter on the east edge. Region
descriptors from the sensor hub and a request/acknowledge register port enter on
the north edge.

The block is one level, ``foyer_ftu``, implemented flat in ASAP7. It is
planned at about 80,000 cells as placed and contains 28 ``fakeram_256x128``
macros. A derivative with 14 wider macros is given in section 14. Ports,
packets, registers and their timing are given in the *FOYER-FTU interface*
specification, which this document cites by section.

The block has two speed grades, given in the following table. One
layout and one netlist serve both, and parts are sorted by speed at test. The
layout is closed at the fast grade and signed off at both.

=========  ===========================  =======================================
Grade      core_clk                     Sign-off configuration
=========  ===========================  =======================================
mission    1.41 GHz (709 ps)            ``signoff/foyer_ftu.toml``
fast       1.5 GHz (667 ps)             ``signoff/foyer_ftu_1500.toml``
=========  ===========================  =======================================

The grade changes core_clk alone. Every cycle count at the ports is the same in
both grades: D_ROW of 24 cycles, the read-to-port depth of 16 cycles (17 for
the apron word) against the limit of 18 (section 4), and the 64-cycle commit
window of the descriptor swap (section 6). The derivative of section 14 keeps
D_ROW and the commit window, but its depths differ between its two lanes and
are given in section 14.5.

2 Rates
=======

The output is two eyes of 3,840 x 3,840 pixels at 120 Hz with 30-bit pixels,
scanned out in 70% of the frame. A row therefore lasts 0.7 x 8.333 ms / 3,840 =
1.519 us, or 2,142 cycles of core_clk. Each lane makes one pixel per cycle, and
the lanes run in lock step. The row budget at LANES = 4 is given in the
following table.

=====================================  ==========================================
Item                                   Value
=====================================  ==========================================
Lanes                                  4, two per eye, each owning half a row (1,920 pixels)
Pixels per egress beat                 4 (120 of 128 bits)
Beats per row packet                   1,922 (header, 1,920 pixel beats, CRC)
Strobe to header beat (D_ROW)          24 cycles (section 4)
Last beat sampled after its strobe     1,945 cycles
Row period at 120 Hz                   2,142 cycles
Minimum strobe spacing                 2,000 cycles
Required output                        7,680 / 2,142 = 3.59 pixels per cycle (5.06 Gpixel/s)
Sustained output at minimum spacing    7,680 / 2,000 = 3.84 pixels per cycle (5.41 Gpixel/s)
Peak output                            4 pixels per cycle (5.64 Gpixel/s)
=====================================  ==========================================

The minimum spacing leaves 55 cycles between the last beat of a row and the
next accepted strobe, so rows never overlap in the pipeline. A strobe closer
than 2,000 cycles to the last accepted one is early and sends nothing
(*FOYER-FTU interface*, section 3.3).

LANES is the sizing parameter, with 2, 4 and 6 allowed, and 4 is taken. Two
lanes make two pixels per cycle, so a row needs 3,842 beats, which fits only the
4,284-cycle row of 60 Hz. Six lanes would need 180 bits per beat, but the egress
port carries at most four 30-bit pixels in its 128 bits, so two of the six lanes
would idle every cycle and add cells without adding rate.

The workload bench run strobes full-width rows at the minimum spacing and
measures the rate at the egress port from the first to the last beat. It prints
the result as ``FIGURE pixels_per_cycle``, which must be at least 3.59.

The table above is given at the mission grade. At the fast grade a row at 120 Hz
lasts 2,277 cycles, and every rate in pixels per second rises by 709/667 (peak
6.0 Gpixel/s), while the minimum strobe spacing and the goal of 3.59 pixels per
cycle stay.

3 Units
=======

The RTL units, their regional gates and their estimated size at LANES = 4 are
given in the following table. The cell counts are estimates made before the
first synthesis, and placement adds about 5%.

+--------------------------+------------------------+------------+----------------------------------------------+
| Unit                     | Regional gate          | Cells      | Function                                     |
+==========================+========================+============+==============================================+
| ``ftu_ingress``          | ingress                | 4,000      | packet parser, acceptance, write scheduler   |
|                          |                        |            | and write bus                                |
+--------------------------+------------------------+------------+----------------------------------------------+
| ``ftu_line_buffer`` (x2, | none for the macros,   | 2 x 1,500  | 10 macros, slot schedule, read registers at  |
| one per eye)             | lane or ingress for    |            | the macro pins                               |
|                          | the registers          |            |                                              |
+--------------------------+------------------------+------------+----------------------------------------------+
| ``ftu_inset_buffer``     | ingress (write side),  | 2 x 1,800  | 4 macros. Write side: bank select, row tags, |
| (x2, one per eye)        | inset (read side)      |            | write pointer, swap at the strobe. Read      |
|                          |                        |            | side: inset placement, pixel alignment,      |
|                          |                        |            | alpha                                        |
+--------------------------+------------------------+------------+----------------------------------------------+
| ``ftu_lane`` (x4)        | lane n                 | 4 x 13,000 | window assembly, luma, 4 x 4 gradients,      |
|                          |                        |            | direction pick, four-tap interpolation       |
+--------------------------+------------------------+------------+----------------------------------------------+
| ``ftu_stitch`` (x4)      | packer                 | 4 x 1,100  | feather blend of the inset over the upscaled |
|                          |                        |            | pixel                                        |
+--------------------------+------------------------+------------+----------------------------------------------+
| ``ftu_packer``           | packer                 | 4,000      | header, pixel beats, CRC-32, egress          |
|                          |                        |            | registers                                    |
+--------------------------+------------------------+------------+----------------------------------------------+
| ``ftu_row_control``      | none                   | 800        | strobe capture, row counters, frame state,   |
|                          |                        |            | gate enables, row start timing               |
+--------------------------+------------------------+------------+----------------------------------------------+
| ``ftu_descriptor``       | none                   | 1,500      | descriptor crossing, staging, shadow and     |
|                          |                        |            | active sets per eye                          |
+--------------------------+------------------------+------------+----------------------------------------------+
| ``ftu_registers``        | none (reg_clk)         | 3,000      | register file, request and acknowledge,      |
|                          |                        |            | crossings to core_clk                        |
+--------------------------+------------------------+------------+----------------------------------------------+
| Total                    |                        | 76,300     | synthesized, before scan, clock tree and     |
|                          |                        |            | repair                                       |
+--------------------------+------------------------+------------+----------------------------------------------+

Synthesis of the release 1.3 RTL at 667 ps gives 91,215 standard cells, 24,296
of them flops (run 025), so the design lies about 14% above the planned 80,000
cells as placed. The routed layout of the same run holds 103,571 standard cells
after scan, clock tree, repair and hold cells. LANES stays at 4, since the other
values lose rate or add idle lanes.

Every library cell that the RTL names sits behind a wrapper:
``ftu_sram_256x128``, ``ftu_clock_gate``, ``ftu_clock_mux``, ``ftu_sync`` and
``ftu_reset_sync``.

4 Pipeline
==========

Cycle t is the interval after rising edge t. The read-to-port depth of a word is
counted from the cycle in which its read address is presented at the macro to
the cycle in which the egress beat carries the first pixel whose window needs
that word. A lane reads its four row macros in the same cycle, so a window never
waits for a later read. The stages are given in the following table.

==============================================  ======
Stage                                           Cycles
==============================================  ======
Macro read and read register                    2
Window assembly                                 1
Luma and gradients                              3
Direction pick                                  1
Tap select, multiply-add, round and clamp       3
Stitch blend                                    3
Beat assembly, CRC and egress register          3
Total for every word (limit 18)                 16
==============================================  ======

At row start the first pixel needs the apron word and word 0 of each row, which
lie in one macro. They are read in two consecutive cycles, apron word first, so
the apron word's depth is 17. Word w (w >= 1) is read in cycle k+4+8w, in the
lane's fixed slot, and its first user is pixel 8w-4, so its depth is also 16.
The RTL carries an assertion on the depth of every word.

The output pipeline has no back-pressure, so every row leaves the same time
after its strobe, with or without inset, descriptor swap or underrun. A row
whose source rows have not arrived is sent at that time from whatever the
buffers hold, and its header marks the underrun. The row start for a strobe
sampled on edge k is given in the following table.

=============================================  ==============
Event                                          Cycle
=============================================  ==============
Strobe sampled                                 edge k
Acceptance, row counters, swap, slot restart   k to k+6
Apron word read                                k+7
Word 0 read                                    k+8
Pixel 0 enters its lane                        k+10
Pixel 0 enters the stitch stage                k+18
Header beat enters the packer                  k+20
Header beat on the egress port                 k+23
Pixel beat 0 on the egress port                k+24
CRC beat on the egress port (LP = 1,920)       k+1,944
=============================================  ==============

Pixel beat 0 leaves 17 cycles after the apron read, in cycle k+24, and the
header one cycle before it. The adapter samples the header on edge k+24, so

    D_ROW = 7 + 17 = 24 cycles.

The last read of a row (the right apron word) is in cycle k+1,924 and its last
pixel leaves the stitch stage in cycle k+1,940. The next accepted strobe comes
on edge k+2,000 at the earliest, so the slot frame restart and the descriptor
swap that it starts change nothing in the row before.

5 Memories
==========

Each macro is a single-port ``fakeram_256x128`` (256 words of 128 bits) behind
``ftu_sram_256x128``, and a word holds four 30-bit pixels. The 28 macros are
organized as the following table gives.

+----------------+---------+------------------------------------------------------------------------+
| Buffer         | Macros  | Organization                                                           |
+================+=========+========================================================================+
| Line buffers   | 20      | 2 eyes x 5 row slots x 2 macros, one macro per lane. Periphery row b   |
|                |         | of an eye goes to slot b mod 5. A macro holds its lane's 240 words and |
|                |         | one apron word on each side (242 of 256 words). The ingress writes the |
|                |         | words next to the lane boundary into both macros of the slot, so a     |
|                |         | lane never reads the other lane's macro.                               |
+----------------+---------+------------------------------------------------------------------------+
| Inset buffers  | 8       | 2 eyes x 2 banks x 2 macros. A bank holds one inset row of up to 320   |
|                |         | words and a tag with the output row it belongs to. An eye's two banks  |
|                |         | swap at each accepted strobe of an active row, and blanking strobes    |
|                |         | swap nothing.                                                          |
+----------------+---------+------------------------------------------------------------------------+

Every macro runs a fixed slot frame of 8 cycles, restarted at each accepted
strobe because 2,142 is not a multiple of 8. Four periphery pixels cover eight
output pixels, so a lane needs one word per row every 8 cycles. It reads its
four active row macros together in one fixed slot, bringing 4 x 128 bits into
its window. At row start it takes two consecutive slots for the apron word and
word 0, and the ingress is held off in those cycles. The inset banks give each
lane of the eye one word every 4 cycles in fixed slots. The ingress writes in
the remaining slots, so reads have a fixed latency and writes never delay them.
When the target slot or bank is still in use, the ingress holds the link
controller off, as given in *FOYER-FTU interface*, section 4.2. An inset packet
whose bank becomes the read bank at the strobe of its row has lost that row, so
the ingress discards the rest of it and never writes a bank that is being read.

The macro clock pins are on the free-running core_clk tree, because the ingress
and the lanes share every macro. ``ce_in`` is low in every slot without an
access.

6 Descriptor swap
=================

One 64-bit descriptor carries one eye's whole region set. It crosses from
desc_clk to core_clk through a handshake crossing and is committed on the
core_clk edge on which it is written into its eye's staging register. Each eye
holds a staging, a shadow and an active set. After 64 cycles in staging a set
moves to shadow and replaces any older shadow set. At each accepted strobe the
shadow set, if any, becomes active. The active set of a row is therefore the
newest set committed at least 64 cycles before its strobe (*FOYER-FTU
interface*, section 7.2). A descriptor for an eye whose staging register is
occupied waits in the crossing for at most 64 cycles.

The swap takes effect on the first pixel of the row and never within a row,
because the previous row has left the stitch stage before the next strobe can
come (section 4). Early strobes activate nothing.

7 Clocks
========

7.1 Clock list
--------------

The clocks are given in the following table. Setup uncertainty is 3% of each
period and hold uncertainty 8 ps.

==========  =======  ===========  =============================  ===================
Clock       Grade    Period       Source                         Setup / hold
                                                                 uncertainty
==========  =======  ===========  =============================  ===================
core_clk    mission  709 ps       chip PLL, middle of south      21 ps / 8 ps
core_clk    fast     667 ps       chip PLL, middle of south      20 ps / 8 ps
desc_clk    both     4.0 ns       sensor hub, asynchronous       120 ps / 8 ps
reg_clk     both     10.0 ns      system controller,             300 ps / 8 ps
                                  asynchronous
scan_clk    both     10.0 ns      tester, shift mode only        300 ps / 8 ps
==========  =======  ===========  =============================  ===================

The functional constraints take the grade from ``SPEED_GRADE`` (1410 or 1500),
and the shift constraints do not depend on it.

7.2 core_clk trunk and gates
----------------------------

core_clk enters at the middle of the south edge, passes the test clock mux and
rises on M7 to the centre of the core. From there the trunk runs west and east
on M6, with a non-default rule of twice the default spacing, along the band
between the macro tiers. The trunk is a placed, buffered structure, and the
tree builder works only below its taps. Seven regional gates sit on the trunk at their regions, in
data-flow order from west to east, as the following table gives.

+------------------+------------------------------------------+------------------------------------------------------------+
| Gate             | Position on the trunk                    | Flops behind it                                            |
+==================+==========================================+============================================================+
| ingress          | west zone                                | ingress unit, line-buffer write registers, inset-buffer    |
|                  |                                          | write side                                                 |
+------------------+------------------------------------------+------------------------------------------------------------+
| lane 0, lane 2   | in the band at lane A's macros           | lanes 0 and 2 with their read registers                    |
+------------------+------------------------------------------+------------------------------------------------------------+
| lane 1, lane 3   | in the band at lane B's macros           | lanes 1 and 3 with their read registers                    |
+------------------+------------------------------------------+------------------------------------------------------------+
| inset            | in the band at the inset macros          | inset-buffer read side (placement, alignment, alpha)       |
+------------------+------------------------------------------+------------------------------------------------------------+
| packer           | east zone                                | stitch stages, packer                                      |
+------------------+------------------------------------------+------------------------------------------------------------+

Ungated taps serve the row control, the descriptor unit, the register
crossings, the enable registers, the write register at the inset macros and the
macro clock pins. On the release 1.3 database, 1,512 of the 24,092 core_clk
flops are on ungated taps, which puts 93.7% behind a gate against the target of
at least 85% (clock report, run 025), and 204 further flops are clocked by
desc_clk and reg_clk.

Each gate drives a buffered spine through its region, with a tap for every
50 um of flops, and the ungated flops get taps on the trunk in the same way.
The stem, the trunk and the spines keep the default wire width on M6 and M7 at
twice the default spacing (0.064 um). A wider rule was tried first: the
extraction rules hold one width a layer, so sign-off extracts a wider wire as
one of the default width, and the flow then timed the far taps up to 70 ps
earlier than sign-off did. The tree builder clusters up to 32 sinks within
50 um below each tap. All clock buffers, the core_clk test clock mux and the
seven gates are SLVT cells. The RTL wrappers name RVT cells, as every wrapper
does, and the trunk stage swaps the mux and the gates for their SLVT twins,
which have the same function. Taps are balanced on global routes, and the ECO
stage trims the balancing delay chains again from extracted parasitics, in two
rounds. The six SRAM taps are balanced 30 ps ahead of the registers at SS, so
that the macros' 50 ps input hold needs fewer hold cells. The write paths keep
their setup and the read paths their hold at SS and FF (estimates, from the
typical-only SRAM model).

A gate closes in vertical blanking and outside the scan-out window. The ingress
gate opens PF rows before the first active row, so that five periphery rows and
the first inset row can be loaded. The inset-buffer write side is behind the
ingress gate, because the bank written during row n belongs to row n+1. Since
the write side needs nothing from the read side of the row before, the inset
gate is open only on rows that lie in either eye's active inset. Writes reach
the inset macros through one register on the free-running clock, which covers
the 300 um from the ingress and keeps a closing gate from holding a write back.
Each enable is one register on an ungated tap, placed within 15 um of its gate
and loaded from the row counters one stage earlier, with no logic between the
register and the gate. Every gate is held open while core_clk is in reset and in
shift mode.

A signal that leaves a gated region (``ing_ready``, the ingress write strobe and
the inset alpha among them) is qualified on the receiving side by that region's
active flag, which resets to 0. A value frozen by a closed gate is therefore
never acted on.

7.3 Insertion delay and skew
----------------------------

The insertion delay budget at SS with extracted parasitics is given in the
following table.

==============================================  ========
Segment                                         Budget
==============================================  ========
Port, test clock mux and stem (100 um)          90 ps
Trunk to the farthest tap (200 um)              80 ps
Regional gate                                   30 ps
Subtree below a gate or tap                     120 ps
Farthest flop (limit 380 ps)                    320 ps
==============================================  ========

The limit of 380 ps matches the link controller and the PHY adapter, which are
on the same tree. The chip tree is balanced on nominal latencies, and the
neighbours see the same nominal tree, so the limit is the nominal latency at SS,
the mean of early and late arrival. Insertion delay and skew are therefore tree
figures at each corner, without OCV. The 5% OCV is a pessimism between the
launch and the capture of a path, and it is applied where paths are checked: in
setup and hold, at the port budgets and at the gates. Read with the derates,
skew would have to run from the earliest early to the latest late arrival, which
spans 327.1 to 401.3 ps at SS on the release 1.3 tree (timing session below)
and describes no imbalance of the tree. Skew is at most 60 ps over every core_clk flop, gated or
not, so taps near the centre carry added delay to match the trunk ends.

The clock report (``scripts/clock_report.tcl``) takes the early and the late
arrival of every core_clk flop from the timer, with the derates of the func
constraints. It reports the mean as the nominal arrival and, as its late
column, the latest late arrival of each region, for the chip's own timing. On
release 1.3 (run 025) the late column is 400.3 ps at SS, 7.5% above the latest
nominal arrival of 372.4 ps, where the derate alone would give 391.0 ps. The
late figure belongs to a lane 2 flop and the nominal one to an ingress flop. The
part above 5% comes from the library. The ASAP7 Liberty gives each input pin a
capacitance range (1.80 to 2.35 fF on a rising input of the SLVT BUFx24 at SS),
and the timer loads the early path with the low end and the late path with the
high end. The late path therefore sees larger loads and slower slews, and
arrives later even without derates. The arrivals at the flop with the latest
late arrival (``g_lane[2].u_lane.difference[16][10]``) are given in the
following table.

==============================================  =========  =========  =========
Arrival at the latest flop, SS                  Early      Late       Mean
==============================================  =========  =========  =========
Without derates                                 360.6 ps   382.2 ps   371.4 ps
With the 5% early and late derates              342.6 ps   401.3 ps   371.9 ps
==============================================  =========  =========  =========

Of the 29.34 ps from the mean to the late arrival, 18.57 ps are the derate (5%
of 371.4 ps) and 10.77 ps half the spread of 21.55 ps that the capacitance
ranges give. Over every core_clk flop that spread is 14.3 to 22.1 ps, and the
late arrival lies 7.0 to 8.1% above the nominal one. These figures come from an
SS timing session on the routed layout and the flow's extracted parasitics of
run 025, with the fast grade's clock (667 ps) and the case analysis, driving
cell and derates of the func constraints. It gives 372.9 ps as the latest
nominal and 401.3 ps as the latest late arrival, against 372.4 and 400.3 ps in
the clock report.

7.4 Enable timing
-----------------

A regional gate sits on the trunk above its spine, so it sees its clock well
before its flops and its enable register do. The enable that the register
launches must reach the gate before the next edge at the gate. The gating check
takes the late arrival at the register and the early arrival at the gate, and
gives back the part of the clock path that both share (common-path credit). The
figures measured at SS on the release 1.3 tree (run 025) are given in the
following table in ps. The two slacks are those of the clock reports of the two
grades. The other figures come from the timing session of section 7.3, at
667 ps, whose slacks agree with the fast grade's clock report within 0.2 ps.
The slack at 667 ps lies 40.7 ps below the slack at 709 ps at every gate, which
is the 42 ps of period less the 1.3 ps of uncertainty that the fast grade
saves.

=======  =======  ========  ======  ========  ======  =====  ======  ======
Gate     Gate     Register  Common  Clock to  Enable  Gate   Slack   Slack
         clock,   clock,    credit  output    wire    setup  at 709  at 667
         early    late
=======  =======  ========  ======  ========  ======  =====  ======  ======
ingress  143.9    391.0     16.8    55.7      13.5    59.6   328.6   287.8
lane 0   134.3    394.5     16.8    60.8      48.1    59.8   275.6   234.9
lane 1   129.5    384.8     17.2    55.8      34.2    56.0   303.6   262.9
lane 2   142.9    389.0     16.8    60.8      45.8    64.5   287.1   246.4
lane 3   121.3    387.2     17.2    113.7     46.1    50.5   228.8   188.1
inset    144.6    390.0     17.2    60.7      52.7    64.9   281.2   240.4
packer   148.0    396.7     17.2    55.6      15.5    61.9   323.2   282.4
=======  =======  ========  ======  ========  ======  =====  ======  ======

The budget is derived in the following table at both grades, from the largest
figure of each column above. The gate's lead is the late arrival at the
register less the early arrival at the gate and the common credit, so it
includes the OCV of the clock paths that are not in common and the capacitance
ranges of section 7.3.

==================================================  =======  =======
Item                                                Mission  Fast
==================================================  =======  =======
Period                                              709      667
Setup uncertainty                                   -21      -20
Gate clock ahead of the enable register (lane 3)    -249     -249
Enable register clock to output (lane 3)            -114     -114
Gate enable setup (inset)                           -65      -65
Left for the enable wire                            260      219
Longest enable wire (inset)                         53       53
==================================================  =======  =======

Each enable register stands within 15 um of its gate (1.3 to 1.9 um, clock
report, run 025). Every enable wire is one inverter, and the longest is that of
the inset gate. Every enable meets setup and hold at its gate at SS and FF in
both grades, with no exception. The least gating slack in the clock reports of
run 025 is 188.1 ps for setup (lane 3 at SS, fast grade) and 136.1 ps for hold
(packer at FF).

8 Modes and scan
================

The block has two timing modes, given in the following table. Capture is not a
sign-off mode.

======  ==========  ========  ====================================  =========
Mode    scan_mode   scan_en   Clocks                                Gates
======  ==========  ========  ====================================  =========
func    0           0         core_clk, desc_clk, reg_clk           enabled
shift   1           1         scan_clk in every domain              all open
======  ==========  ========  ====================================  =========

In shift, each domain's test clock mux selects scan_clk and the reset
synchronizers are held deasserted. The core_clk mux stands ahead of the trunk,
so in shift every core_clk region keeps the arrival that it has in func. The
flops are swapped to SDFH after the floorplan and stitched into 16 chains after
the first global placement. SDFH has only a QN output, so each chain inverts at
every stage. ``scan_en`` is driven through a buffer tree.

8.1 Scan chains
---------------

Each chain stays within one clock domain: 14 chains take the 24,092 core_clk
flops, one the 57 desc_clk flops and one the 147 reg_clk flops (run 025). The
core_clk chains are of equal length, 1,721 flops (the last one 1,719), which is
the longest chain and sets the shift time.

Inside the core_clk domain a clock region is the set of flops behind one
regional gate, or behind the ungated taps. The domain is laid out as one
sequence that passes the regions in a fixed order, latest clock first, and the
sequence is cut into the 14 chains. A chain that leaves a region therefore
passes from a region whose clock arrives later on average to one whose clock
arrives earlier. The chains are stitched before the tree is built, so the order
follows the mean arrival of each region at FF in the clock report of release
1.0, as the following table gives with the flop counts of release 1.3 (run 025).

=========  ======  ====================
Region     Flops   Mean arrival at FF
=========  ======  ====================
ingress    913     250.3 ps
lane 2     4,844   248.9 ps
packer     1,097   244.6 ps
inset      1,194   243.6 ps
lane 0     4,844   239.5 ps
lane 1     4,844   238.6 ps
lane 3     4,844   237.4 ps
ungated    1,512   235.2 ps
=========  ======  ====================

On the release 1.3 tree the means at FF are 262.7, 254.2, 253.1, 252.6, 249.6,
248.0, 247.0 and 243.9 ps in the same order (run 025), so the order still runs
latest first.

The 14 chains hold at most 14 x 1,721 = 24,094 flops, two more than the domain
has. No proper subset of the regions adds up to within two flops below a
multiple of 1,721, so the regions can't be split into groups that fill their
chains, and the eight regions need at least seven crossings. The order above
gives seven, in six chains. The means differ by 1 to 4 ps between neighbours in
the order, less than the 8 ps hold uncertainty, and the two flops at a crossing
can differ by up to the domain skew either way. The order therefore only keeps
the crossings few and their direction consistent. Hold at a crossing is padded
by hold repair like any other scan path, and no lock-up latch is used, because
all regions are clocked from one trunk and shift runs at 100 MHz.

Within a region the flops are ordered by location: a vertical strip, west to
east, for each chain piece that the region gives, walked in 20 um bands of
alternating direction. Where a chain would end on the first stage of a
synchronizer, its last other flop is moved to the end. Once the clock tree is
built, each chain is regrouped so that the flops of one leaf buffer follow each
other, leaves in the order in which the chain first reaches them. A chain keeps
its flops, its first and last flop and its region order. Neighbours on one leaf
see nearly the same clock, so their scan paths seldom need hold cells. A chain
of odd length delivers its input inverted at its scan output, which in release
1.3 is every one of the 16 chains. The chains of the release database are listed
in *FOYER-FTU integration notes*, section 6.

9 Resets
========

Each domain has its own active-low reset. Its synchronizer asserts and releases
the reset on the domain's own clock, two to three cycles after the port changes.
ASAP7 has no scan flop with an asynchronous reset, so every flop has a
synchronous reset. Each ready output is a register on its port's clock and falls
before the logic behind it enters reset, so no beat is taken into logic in reset
and no ready changes on another clock. Every regional gate is open during reset,
so that the control flops behind it see the reset.

Every multi-bit crossing carries its word in a held register, which is loaded
before the request that announces it and is stable until the other side has
taken it, whichever side is reset. The acknowledges of the configuration copy
and of the core register reads follow their synchronized requests alone and
keep their value through a core reset, so no held word is taken or loaded
again under a handshake that a reset meets. The register side drops a copy or
a read that is under way when it sees the synchronized settling flag, and
starts it again once the core has settled. A core register read that a core
reset meets thus returns either the value loaded before the reset or a value
loaded after the copy that follows it. The status and frame-start handshakes
reset each side with its own reset only. The held status set has no reset, and
the core starts a status or frame-start handshake only after the synchronized
acknowledge has fallen and outside the settling time, so that a handshake cut
by a core reset has drained on the register side first. Configuration held in
the core is reset by ``core_rst_n`` only, reloaded from the register file once
both sides are out of reset, and applied at the next frame start. A reset of
reg_clk alone therefore leaves the current frame running. What each reset does
at the ports is given in *FOYER-FTU interface*, section 9.

10 Floorplan
============

10.1 Outline
------------

The outline is 2:1 (west to east against south to north) at 62% utilization,
with the macros counted. It is derived from the synthesized netlist by
``flow/outline.py``, with every flop counted at the size of its scan twin, as
the following table gives. The hold-cell reserve rests on the typical-only SRAM
model and is an estimate. The outline is fixed at RTL freeze.

==============================================  ==============
Item                                            Area
==============================================  ==============
Standard cells, 91,266 synthesized, scan flops  16,480 um2
Hold-cell reserve at the macro inputs           800 um2
Macros, 28 x 16.72 x 84.0 um                    39,325 um2
Total                                           56,605 um2
Core at 62%                                     91,298 um2
Core at 2:1, on the row and site grid           427.14 x 213.57 um
==============================================  ==============

The plan's estimate before synthesis was 11,500 um2 of cells and an outline of
408 x 204 um. The lanes carry more pipeline flops than it assumed (4,342 each),
and each line buffer needs a five-to-one slot multiplexer on 960 bits.

10.2 Macros, channels and band
------------------------------

Eye 0's 14 macros stand upright along the north edge and eye 1's along the
south edge, flush with the core boundary. From west to east each tier holds
lane A's five line-buffer macros, lane B's five and the eye's four inset
macros. The macros stand in seven back-to-back pairs per tier (R0 and MY), so
each of the six inner channels takes the pin edges of two macros. The width
left beside the macros is divided between the zones and channels in proportion
to their nominal widths (20 um ingress zone, 20 um channels, 30 um stitch and
packer zone). The core width and height are divided as the following tables
give.

==============================================  =========
West to east                                    Width
==============================================  =========
Ingress zone                                    22.5 um
14 macros x 16.72 um                            234.1 um
7 gaps of 0.216 um inside the pairs             1.5 um
6 inner channels x 22.5 um                      135.2 um
Stitch and packer zone                          33.8 um
Core width                                      427.1 um
==============================================  =========

==============================================  =========
South to north                                  Height
==============================================  =========
South tier (eye 1)                              84 um
Band                                            45.6 um
North tier (eye 0)                              84 um
Core height                                     213.6 um
==============================================  =========

The two macros of a pair stand 0.216 um apart, so that their M4 obstructions
keep the spacing rule, and the north tier sits on the M4 track grid, so that the
router finds an access point on every macro pin.

Each lane's logic sits in its own tier's channels and its half of the band,
next to its macros, with the read registers at the macro pins. Data therefore
flows from west to east past the macros that the trunk threads between. Logic
density stays under 70% in every channel and in the band.

10.3 Pins
---------

Pins are grouped by interface, one edge per interface, as the following table
gives. Signals use M1 to M7, and M8 and M9 carry power.

===========================  =====  ========================================  ========
Interface                    Pins   Edge                                      Layers
===========================  =====  ========================================  ========
Ingress                      259    west, spread along the edge               M4, M6
Egress                       133    east, spread along the edge               M4, M6
Descriptor                   68     north, above the middle of the tier       M5, M7
Register                     82     north, above the middle of the tier       M5, M7
core_clk                     1      south, middle                             M7
core_rst_n and scan          36     south, beside core_clk                    M5, M7
===========================  =====  ========================================  ========

11 Power
========

The power corner is TT at 0.7 V. The estimate is given in the following table.

==============================================  ================
Item                                            Power
==============================================  ================
Macros, 28 x 3.5 mW                             98 mW
Logic (estimate)                                about 100 mW
Total                                           about 200 mW
Average density over 83,200 um2                 2.4 W/mm2
Local density in the lane sections              about 8 W/mm2
==============================================  ================

The table is given at the mission grade. The workload's activity is counted per
cycle, so at the fast grade each macro draws 3.72 mW (3.5 mW x 709/667) and the
dynamic power of the logic rises by the same ratio, to about 210 mW in all. The
grid is closed for the fast grade's current, about 300 mA per rail, and the
mission grade, which draws less, follows.

The grid layers are given in the following table.

===========  ===============================================================
Layer        Use
===========  ===============================================================
M1, M2       standard-cell rails
M5           straps over the macros, down to their M4 supply pins
M6, M7       straps, pitch set for the density of the lane sections
M8, M9       wide straps, fed at the bump sites
===========  ===============================================================

The grid is fed at bump sites on a 40 um pitch for each rail, VSS offset from
VDD by 20 um along the straps and 10 um across them. Each bump lands on a 16 um
pad over one M9 strap of its rail, so sign-off takes five points 4 um apart
along that strap as the bump's sources. Pads of the two rails are 22 um apart
between centres and 4 um apart at their nearest edges. The static drop is at
most 3% of 0.7 V (21 mV) on VDD and on VSS, at about 290 mA per rail by this
estimate.

Sign-off adds the 3.5 mW of each macro to the power that the SRAM model itself
gives, which is 3.96 mW per macro on the workload run (106.3 mW internal and
3.6 mW leakage for the 28 macros). Its macro figure is therefore 208.8 mW, or
7.46 mW per macro, against the 98 mW of the table above, and its total of
287.0 mW at TT (run 018) holds both. The static drop is computed at that total,
so it rests on a macro power about twice the one that this section assumes.
Both figures are estimates, because the SRAM model is typical only. The fast
grade's sign-off adds 3.72 mW to each macro in the same way, and its static drop
is held to the same 3%.

Drops of the levels of a hierarchy add, so the 3% is divided between them.
FOYER-FTU is implemented flat as one level and fed straight from the bumps, so
the whole 3% belongs to this level. A parent level that feeds it through a grid
of its own must take its share from the same 3%, which leaves less for the
block.

12 Timing targets
=================

Setup is met at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C), with 5%
OCV derates early and late and extracted parasitics. Clock uncertainties are
given in section 7.1. Every target holds at both grades. Port delays count from
the mean clock arrival at the block's registers. The link controller and the
adapter keep their own delays in ps at the fast grade, so the block absorbs the
whole cut of the period on its core_clk ports. The descriptor and register
ports keep 40% of their own periods. The delays outside the block and the time
left inside it, after the setup uncertainty, are given in the following table.

=========================  =====  ==========================  =========  =========
Interface                  Edge   Outside the block           Inside,    Inside,
                                                              mission    fast
=========================  =====  ==========================  =========  =========
Ingress (``ing_*``)        west   320 ps                      368 ps     327 ps
Egress (``egr_*``)         east   390 ps (adapter at the      298 ps     257 ps
                                  die edge)
Descriptor (``desc_*``)    north  40% of 4.0 ns (1.6 ns)      2.28 ns    2.28 ns
Register (``reg_*``)       north  40% of 10.0 ns (4.0 ns)     5.7 ns     5.7 ns
Scan (``scan_*``)          south  40% of 10.0 ns (4.0 ns),    5.7 ns     5.7 ns
                                  shift mode
=========================  =====  ==========================  =========  =========

The other targets of the block are given in the following table.

==============================================  ==========================
Target                                          Limit
==============================================  ==========================
core_clk insertion delay to every flop          at most 380 ps
core_clk skew, gated or not                     at most 60 ps
core_clk flops behind a regional gate           at least 85%
Enable setup and hold at every gate             met, no exception
Line-buffer read to egress port                 at most 18 cycles
SLVT cells                                      at most 25% of cells
Utilization, macros counted                     62%
Static drop per rail                            at most 3%
Sustained output (workload run)                 at least 3.59 pixels per cycle
==============================================  ==========================

The SRAM model has a typical view only, so its 218 ps clock to output and its
50 ps setup and hold are used at every corner, and sign-off derates it further.
The slack of the macro read stage and the hold cells at the macro inputs are
therefore estimates.

13 Hazards
==========

The hazards of the design and what covers each are given in the following
table.

+------------------------------------------------------+----------------------------------------------------------+
| Hazard                                               | Covered by                                               |
+======================================================+==========================================================+
| Enable path to a gate tapped early on the trunk      | gating slack at SS and FF in sign-off, and the enable    |
|                                                      | placement check (15 um)                                  |
+------------------------------------------------------+----------------------------------------------------------+
| Value frozen in a closed region and acted on         | bench run test=gating, gates closing in mid-traffic      |
+------------------------------------------------------+----------------------------------------------------------+
| Gated control flops that miss their reset            | bench run test=reset_core, reset in mid-traffic with     |
|                                                      | gates closed                                             |
+------------------------------------------------------+----------------------------------------------------------+
| Prefill in blanking before the first active row,     | bench run test=frame, frame start after blanking         |
| inset row 0 included                                 |                                                          |
+------------------------------------------------------+----------------------------------------------------------+
| Read-to-port depth of every word, the apron word at  | RTL assertion on the read-to-beat distance, in every     |
| row start included                                   | bench run                                                |
+------------------------------------------------------+----------------------------------------------------------+
| Constant D_ROW with inset, descriptor swap and       | checked on every row of every bench run                  |
| underrun                                             |                                                          |
+------------------------------------------------------+----------------------------------------------------------+
| Descriptor committed 63, 64 and 65 cycles before a   | bench run test=descriptor                                |
| strobe                                               |                                                          |
+------------------------------------------------------+----------------------------------------------------------+
| Two descriptors for one eye 100 and 50 cycles before | bench run test=descriptor                                |
| a strobe, the other eye's behind them                |                                                          |
+------------------------------------------------------+----------------------------------------------------------+
| Row without inset, and the first inset row after     | bench run test=inset, checked pixel by pixel against the |
| rows without                                         | model                                                    |
+------------------------------------------------------+----------------------------------------------------------+
| Strobe closer than the minimum spacing, early frame  | bench run test=strobe                                    |
| start                                                |                                                          |
+------------------------------------------------------+----------------------------------------------------------+
| Late inset row, late periphery row, packet of an     | bench run test=late                                      |
| earlier or later frame                               |                                                          |
+------------------------------------------------------+----------------------------------------------------------+
| Reset of one domain alone in mid-traffic, and an     | bench runs test=reset_core, test=reset_desc and          |
| access in the first cycle after it                   | test=reset_reg                                           |
+------------------------------------------------------+----------------------------------------------------------+
| Core reset during blanking with ing_valid or         | bench run test=reset_core                                |
| desc_valid held high                                 |                                                          |
+------------------------------------------------------+----------------------------------------------------------+
| 50 ps hold at the macro inputs, typical-only SRAM    | hold slack at SS and FF in sign-off                      |
| model                                                |                                                          |
+------------------------------------------------------+----------------------------------------------------------+
| Lane datapath between the macros (logic density)     | density map of the first placement, floorplan check in   |
|                                                      | CI                                                       |
+------------------------------------------------------+----------------------------------------------------------+
| Sustained throughput                                 | bench run test=workload, FIGURE pixels_per_cycle of at   |
|                                                      | least 3.59                                               |
+------------------------------------------------------+----------------------------------------------------------+
| Scan chains that invert at every stage               | scan shift simulation through every chain                |
+------------------------------------------------------+----------------------------------------------------------+
| Control output unknown after reset                   | four-state simulation after each reset                   |
+------------------------------------------------------+----------------------------------------------------------+
| LANE_PIXELS written as 16k+8 in the derivative       | directed test lp24 (section 14.9)                        |
+------------------------------------------------------+----------------------------------------------------------+
| Late periphery row written under the lane reads of   | directed test late48 (section 14.9)                      |
| its slot in the derivative                           |                                                          |
+------------------------------------------------------+----------------------------------------------------------+
| Line-buffer read that never happens, misplaced       | RTL assertions of the derivative, in every bench run     |
| apron, or decided row that is not sent, in the       | (section 14.5)                                           |
| derivative                                           |                                                          |
+------------------------------------------------------+----------------------------------------------------------+

14 Wide-memory derivative
=========================

14.1 Design
-----------

The derivative ``foyer_ftu_w256`` builds the same block with 14
``fakeram7_256x256`` macros (256 words of 256 bits, no write mask) in place of
the 28 ``fakeram_256x128``. Its top module is ``foyer_ftu``, and its ports,
packets, register map, D_ROW of 24 cycles and 64-cycle commit window are those
of the mission configuration, so it fits the same place between the same two
neighbours. It is closed at the mission grade only and signed off by
``signoff/foyer_ftu_w256.toml``.

The configuration is chosen by the design file, not by a define.
``designs/foyer_ftu_w256.json`` lists the shared units of ``rtl/`` and, in place
of their mission files, the units of ``rtl/w256/``, which keep the module names
given in the following table. The testbench is the locked one, with
``tb/fakeram7_256x256.sv`` as the macro model.

==========================  ==========================================================
Unit in ``rtl/w256/``       Change against the mission unit
==========================  ==========================================================
``ftu_sram_256x256``        wrapper of ``fakeram7_256x256`` with 256-bit ports
``ftu_line_buffer``         one macro per row slot, read by both lanes of the eye,
                            a left-neighbour register per slot, whole-word read
                            registers
``ftu_inset_buffer``        one macro per bank, whole-word reads every 8 cycles
``ftu_row_control``         16-cycle read schedule, LP rounded to a multiple of 16
``ftu_ingress``             one write per beat, 240-bit write bus
``foyer_ftu``               connections of the above, depth, read and row checks
                            on all four lanes
==========================  ==========================================================

14.2 Memories
-------------

A 256-bit word holds eight pixels, as one ingress beat does, in bits [239:0].
Bits [255:240] are written as 0 and never read. The 14 macros are organized as
the following table gives.

+----------------+---------+------------------------------------------------------------------------+
| Buffer         | Macros  | Organization                                                           |
+================+=========+========================================================================+
| Line buffers   | 10      | 2 eyes x 5 row slots x 1 macro. Periphery row b of an eye goes to slot |
|                |         | b mod 5, and both lanes of the eye read the same macro. A register of  |
|                |         | 30 bits beside each slot holds lane B's left neighbour.                |
+----------------+---------+------------------------------------------------------------------------+
| Inset buffers  | 4       | 2 eyes x 2 banks x 1 macro. A bank holds one inset row of up to 160    |
|                |         | words, with the row tag and swap of the mission configuration.         |
+----------------+---------+------------------------------------------------------------------------+

The words of a row slot are given in the following table, for LP periphery
pixels per row (LP a multiple of 16).

==========================  ======================================================
Location                    Contents
==========================  ======================================================
Words 0 to LP/8-1           periphery pixels 8w to 8w+7, as received in beat w
Word LP/8                   right apron, eight copies of pixel LP-1
Left-neighbour register     pixel LP/2-1, the last pixel of lane A's half row
==========================  ======================================================

At full size a slot uses 241 of its 256 words. Lane A's half row starts at word
0, and its left apron is a copy of pixel 0 formed from word 0. Lane B's half
row starts at word q = LP/16. Inset word k (four pixels) lies in half k mod 2 of
bank word k/2, rounded down.

14.3 Slot frame
---------------

The slot frame of the line buffers is 16 cycles, restarted at each accepted
strobe. Eight periphery pixels cover 16 output pixels, so a lane needs one word
of each of its four rows every 16 cycles. At full width both lanes of an eye
need their words by the same beat, so they read in adjacent cycles, lane B
first. Each lane keeps its word in its own read register and shows the lane one
half at a time, so the lane datapath (``ftu_lane``) sees the same 128-bit words
at the same cycles as in the mission configuration. Cycles are counted from the
strobe as in section 4, and a register that loads in a cycle holds the new
value from the next one. The frame of word m is given in the following table.

===========  ===========  ===============================================================
Cycle        m            Action
===========  ===========  ===============================================================
k+16m+3      1 to q       lane B reads word q+m from its eye's four row macros
k+16m+4      1 to q       lane A reads word m, and lane B's read register loads
k+16m+5      1 to q       lane A's read register loads
k+16m+6      1 to q       both lanes take the lower half (pixels 0 to 3 of the word)
k+16m+13     1 to q-1     both read registers move their upper half down
k+16m+14     1 to q-1     both lanes take the upper half (pixels 4 to 7)
===========  ===========  ===============================================================

The last frame (m = q) has no upper half. Lane A needs only the lower half of
word q, its right neighbours, and lane B only that of the right apron word 2q.

Lane B's read register thus holds the earlier read one cycle longer than lane
A's does, which is the only difference between the lanes in steady state. The
four row macros of the current row are read in 2 of 16 cycles, and at least
one slot of the eye is not read at all. The ingress may write in all other
cycles. A write reaches its macro one cycle after it is issued, so the ingress
holds back an issue only in the cycle before a read of its target.

Each lane of the inset buffer keeps its fixed 4-cycle slot, lane A's on odd
cycles and lane B's on even ones, so the two lanes never meet on a bank. A lane
reads the bank for an even inset word, or for the first word that it needs, and
takes an odd word from the upper half of the last read, so it reads once in 8
cycles.

The registers of the new read path and their clocks are given in the following
table.

===========================================  ===================  ====================
Register                                     Clock                Loads
===========================================  ===================  ====================
Line-buffer read register, lane A (4 x 240)  lane A's gate        k+8, k+16m+5
Line-buffer read register, lane B (4 x 240)  lane B's gate        k+9, k+16m+4
Left-neighbour register (5 x 30 per eye)     ingress gate         with its beat
Inset lane word (240 per lane)               inset gate           a cycle after a read
Inset write register (249 per eye)           free-running tree    every cycle
===========================================  ===================  ====================

The read registers sit at the macro pins, on the gated clock of the lane that
they feed, as in the mission configuration. The macro clock pins stay on the
free-running tree. The inset write register holds the bank, address and data
of the write bus and has no enable, so it follows every periphery and inset
beat of either eye. A registered write flag marks the cycles in which it
writes its eye's bank.

14.4 Row start
--------------

At row start a single-port macro gives two reads before the first pixel, as in
the mission configuration, and the row start is given in the following table.

===========  ===============================================================
Cycle        Action
===========  ===============================================================
k+7          lane A reads word 0
k+8          lane B reads word q, lane A's read register loads, and lane
             B's left neighbour loads into pixel 3 of lane B's read register
k+9          lane B's read register loads, and both lanes take their apron
             (lane A's shows pixel 0 in the place of pixel 3)
k+10         both lanes take the lower half of their first word, and pixel
             0 enters the lanes
k+13         both read registers move their upper half down
k+14         both lanes take the upper half
===========  ===============================================================

The first pixel beat leaves in cycle k+24 and the header in cycle k+23, so
D_ROW stays 24 cycles. Lane A's last read (word q, lane B's first word, for its
right neighbours) is in cycle k+LP+4, and lane B's (the right apron) in cycle
k+LP+3.

14.5 Read-to-port depth
-----------------------

The depth of each word is counted as in section 4. Pixel n leaves in cycle
k+24+n, and the first pixel that needs word m of lane A, or word q+m of lane B,
is pixel 16m-4. The depths are given in the following table.

=====================  ============  ==========================  =====
Lane and word          Read          Beat of first user          Depth
=====================  ============  ==========================  =====
A, word 0              k+7           pixel 0, k+24               17
A, word m (m >= 1)     k+16m+4       pixel 16m-4, k+16m+20       16
B, word q              k+8           pixel 0, k+24               16
B, word q+m (m >= 1)   k+16m+3       pixel 16m-4, k+16m+20       17
=====================  ============  ==========================  =====

Every depth is at most 17 against the limit of 18. The derivative's own top
checks every read of all four lanes against this table with assertions, in
every bench run, and also checks D_ROW on every row. The checks take lane B's
first word q from the pixels field of the row's header.

The top also decides from the strobe pins and the pending configuration which
rows must be sent (*FOYER-FTU interface*, sections 3.3 and 3.4). Its
assertions require, for each such row and for no other, the header in cycle
k+23 with the row and pixels fields and the CRC beat in cycle k+LP+24. Each
lane must read exactly q+1 words in order (0 to q for lane A, q to 2q for
lane B), and every read must reach the pins of the macros of the four source
rows. The read register cycles of sections 14.3 and 14.4 are checked too:
capture a cycle after each read, the upper-half moves, lane B's left
neighbour at k+8, the aprons at k+9 and the first word at k+10.

14.6 Write path
---------------

The macros have no write mask, so every write carries a whole word. The ingress
writes one payload beat as one word: beat w of a periphery packet to word w of
its slot, and beat w of an inset packet to word w of its bank. The last
periphery beat is issued twice, and the second issue writes the right apron.
The beat that holds pixel LP/2-1 (beat LP/16-1) also loads the slot's
left-neighbour register.

Assertions in ``ftu_ingress`` follow each word from the port to the write bus.
A skid entry must hold word 2n of its beat in its lower half and word 2n+1 in
its upper half, as received. Each entry carries the number of its beat in the
packet, and at every issue the head entry's number must equal the write
address. The write bus must then carry both halves of that entry, the apron
write must carry eight copies of pixel 7 of the last beat to word LP/8, and
only the write of beat LP/16-1 may load the left-neighbour register. What the
macros and the left-neighbour registers hold after the write bus is not
asserted. A wrong word shows as wrong pixels in the testbench's compare, and
the directed test ``late48`` reads the words back for one row (section 14.9).

The ingress takes at most two beats in three cycles, and 7 cycles pass between
the last write of a packet and the first write of the next. The periphery
packet's 360 cycles include the apron write. The time of
the largest group G(Y) at full size (*FOYER-FTU interface*, section 4.3) is
given in the following table.

==============================================  ===========
Item                                            Cycles
==============================================  ===========
Strobe to the first write                       11
Two inset packets of 160 beats, 239 each        478
Two periphery packets of 240 beats, 360 each    720
Three gaps between packets, 7 each              21
Group, of 2,000                                 1,230
==============================================  ===========

The mission configuration needs two writes for each beat, and its group takes
up to 1,650 cycles.

14.7 Pixels per lane
--------------------

A lane's half row must start on a word, so LP is a multiple of 16 in the
derivative. The row control rounds the LANE_PIXELS value down to a multiple of
16 when it applies the configuration, as given in *FOYER-FTU interface*,
section 11. Values that are a multiple of 8 but not of 16, which the mission
configuration accepts, would put lane B's first pixel in the upper half of a
word and move its reads by 8 cycles. The derivative does not implement that
schedule.

14.8 Floorplan
--------------

The derivative keeps the outline, the pins and their edges, the trunk and the
regions of section 10. The outline is the mission configuration's, 427.14 x
213.57 um, fixed in ``flow/configs/foyer_ftu_w256.tcl`` rather than derived
from the cell area, and the cells with their hold-cell reserve fill it to
64.3% with the macros counted. Each tier holds seven macros, one on each site
where the mission configuration stands a back-to-back pair. The width beside
the macros is divided as in section 10.2, which gives a site pitch of 56.12 um,
a 22.87 um ingress zone, six inner channels of 22.87 um and a 34.30 um stitch
and packer zone. Channel k lies between sites k and k+1.

The sites are given in the following table. A macro in R0 has its pins on its
west edge and one in MY on its east edge. The south tier stands upside down
(MX, R180).

====  =========  ======================  ======================  ===============
Site  x (um)     North tier (eye 0)      South tier (eye 1)      Pin edge faces
====  =========  ======================  ======================  ===============
0     22.896     row slot 0, MY          row slot 0, R180        channel 0-1
1     79.002     row slot 1, MY          row slot 1, R180        channel 1-2
2     135.108    row slot 2, MY          row slot 2, R180        channel 2-3
3     191.268    row slot 3, R0          row slot 3, MX          channel 2-3
4     247.374    row slot 4, R0          row slot 4, MX          channel 3-4
5     303.480    inset bank 0, MY        inset bank 0, R180      channel 5-6
6     359.586    inset bank 1, R0        inset bank 1, MX        channel 5-6
====  =========  ======================  ======================  ===============

The north tier stands at y = 129.552 um and the south tier at y = 0.024 um, so
that the pins of both tiers lie on the M4 track grid. The pin edge of a
``fakeram7_256x256`` holds the read data on its lower 37 um, the write data on
the next 37 um and the address, enables and clock at its far end. Turned
upside down, the south tier puts its read pins next to the band, as the north
tier does, and its address and clock pins at the die edge. The row macros
face the middle of the tier, and the inset banks face each other across
channel 5-6, beside the stitch and packer zone.

Both lanes of an eye read every row macro of its tier, so every read bit must
reach both lanes. The 1,920 read registers of each eye (4 row words of 240
bits for each of its two lanes) are therefore placed before the rest of the
logic, in channels 1-2, 2-3 and 3-4 (``flow/read_registers.tcl``). Bit b of
every row word of both lanes stands in channel (b mod 120) mod 3, in the row
at the height of read pin b, which every macro of the tier has at the same
height. Each read bit thus runs as one horizontal wire from the five macros to
one place, and bits b and b + 120 share a channel, because the upper half word
moves into the lower one.

Data flows from west to east. The ingress at the west edge writes each tier
through a 240-bit bus along the write pins. The read data of the row macros
meets in the three middle channels, lane A's logic stands west of its read
registers and lane B's east of them, each in its own tier's channels and its
half of the band, and the lanes send their pixels east to the stitch and
packer zone. The following table gives the register positions of each unit
on the placement of run 027 (runs b and c), in um, as the mean and the range
of the middle 80% of its registers.

============================  ========  ===============  ========  ===============
Unit                          Mean x    x range          Mean y    y range
============================  ========  ===============  ========  ===============
Lane 0 (eye 0, lane A)        78.4      14.3 to 147.3    149.3     114.5 to 195.8
Lane 1 (eye 0, lane B)        275.9     185.5 to 363.1   134.4     104.8 to 184.9
Lane 2 (eye 1, lane A)        76.3      8.7 to 150.6     62.8      17.3 to 98.5
Lane 3 (eye 1, lane B)        285.0     187.7 to 400.2   64.4      19.7 to 98.5
Eye 0 read registers          174.2     114.8 to 233.8   146.7     132.8 to 160.7
Eye 1 read registers          174.2     114.8 to 233.8   66.6      52.9 to 80.5
Ingress                       100.9     13.1 to 235.7    101.9     14.6 to 168.8
Packer                        421.5     414.9 to 425.2   76.2      14.0 to 165.5
============================  ========  ===============  ========  ===============

The ingress region also holds the row slots' state and left-neighbour
registers, which stand by the read registers and the row control, so it
reaches from the west zone to the inset banks. Its gate therefore stands at
the centroid of its registers, north of the trunk at x = 168 um, between the
lane A gates (x = 94 um) and the lane B gates (x = 258 and 266 um), rather
than first from the west. Every spine has a repeater each 100 um. The other
six gates stand as in section 7.2, and 14 macro clock pins replace the 28 on
the free-running tree.

The logic density of each channel and of the band on the same placement is
given in the following table. Every region stays under the 70% limit.

===================  =========  =========
Region               North      South
===================  =========  =========
Channel 0-1          39.7%      39.9%
Channel 1-2          47.2%      49.1%
Channel 2-3          42.8%      40.3%
Channel 3-4          47.5%      46.6%
Channel 4-5          37.2%      40.1%
Channel 5-6          39.1%      32.1%
Band                 35.4%
===================  =========  =========

Over a macro, M6 is the only horizontal signal layer, and it carries the
tier's write bus and its read wires. The global router keeps 10% of the M6
tracks in reserve, against 25% on the other layers, because M6 holds no cell
pins. The placement then routes globally with 54 gcell edges over the
adjusted capacity and none short of tracks, and the router closed it with no
violation.

The placed derivative is shown below, drawn by ``flow/picture.py`` (``make
picture CONFIG=foyer_ftu_w256``). Macros are blue, and the registers are
coloured by unit: lanes 0 to 3 red, orange, purple and pink, read registers
green, inset buffers teal, ingress brown, stitch and packer black and all
others grey. Other cells are pale grey.

.. image:: layout_placed_foyer_ftu_w256.png
   :width: 600

14.9 Directed tests
-------------------

The testbench's runs apply LP of 16, 32 and 1920 only, and in none of them is
an ingress write held back for a lane read. Two directed tests of the
derivative cover these cases. Each builds with the derivative's RTL and the
behavioural macro model, checks every row packet against the testbench's
reference functions (header, D_ROW, beat count, CRC and the pixels of every
eye not marked as underrun) and ends with TEST PASS or TEST FAIL.
``make w256-directed`` builds and runs both and fails if either fails. The
tests are given in the following table.

==========  ==============================================  ==================================================
Test        Case                                            Further checks
==========  ==============================================  ==================================================
``lp24``    LANE_PIXELS written as 24, two frames of four   header pixels field 16 and 16 pixel beats on every
            rows, and in the second frame one periphery     row, MALFORMED_COUNT 1, eye 1 underrun in all four
            packet of eye 1 with the 3 beats of the         rows of the second frame, UNDERRUN_COUNT 4,
            written value                                   LANE_PIXELS reads back 24
``late48``  LP 48, periphery row 3 of eye 1 sent at the     at least one issue held for a lane read, row 2
            strobe of output row 2, whose reads use its     underrun in eye 1 alone, the pixels of eye 1 in
            slot                                            rows 3 to 7, macro words 0 to 6 and the
                                                            left-neighbour register of the late row
==========  ==============================================  ==================================================

The held issues and the macro words are read from inside the block, since the
port shows only ``ing_ready``.
