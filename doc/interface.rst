.. ---------------------------------------------------------------------------
.. interface.rst : FOYER-FTU ports, packets, registers and timing
.. ---------------------------------------------------------------------------

=======================
FOYER-FTU interface
=======================

1 Overview
==========

FOYER-FTU receives the foveated display stream of two eyes on a 256-bit ingress
port, upscales each eye's periphery 2x with an edge-aware filter, blends in the
full-resolution inset, and sends one CRC-protected packet per panel row on a
128-bit egress port. The panel PHY adapter paces the rows with a row strobe.
Region descriptors arrive on a separate 64-bit port, and a register port
configures the block.

This document gives everything that is visible at the ports. It is written for
``LANES = 4``, the implemented value: two lanes per eye, each lane owning one
half of the eye's row. All numbers are decimal unless written with ``0x``.

2 Ports
=======

2.1 Port list
-------------

The block has the following ports. Directions are seen from the block.

=====================  ====  =====  =========  =================================
Port                   Dir   Width  Clock      Function
=====================  ====  =====  =========  =================================
``core_clk``           in    1                 core clock, 709 ps
``core_rst_n``         in    1      async      core reset, active low
``ing_valid``          in    1      core_clk   ingress beat valid
``ing_ready``          out   1      core_clk   ingress beat accepted
``ing_data``           in    256    core_clk   ingress beat
``ing_last``           in    1      core_clk   last beat of a packet
``egr_valid``          out   1      core_clk   egress beat valid
``egr_sop``            out   1      core_clk   first beat of a row packet
``egr_eop``            out   1      core_clk   last beat of a row packet
``egr_data``           out   128    core_clk   egress beat
``egr_row_strobe``     in    1      core_clk   row slot strobe, one cycle
``egr_frame_start``    in    1      core_clk   marks the strobe of row 0
``desc_clk``           in    1                 descriptor clock, 4.0 ns
``desc_rst_n``         in    1      async      descriptor reset, active low
``desc_valid``         in    1      desc_clk   descriptor valid
``desc_ready``         out   1      desc_clk   descriptor accepted
``desc_data``          in    64     desc_clk   region descriptor
``reg_clk``            in    1                 register clock, 10 ns
``reg_rst_n``          in    1      async      register reset, active low
``reg_req``            in    1      reg_clk    access request
``reg_write``          in    1      reg_clk    1 for a write
``reg_addr``           in    12     reg_clk    byte address
``reg_wdata``          in    32     reg_clk    write data
``reg_ack``            out   1      reg_clk    access done, one cycle
``reg_rdata``          out   32     reg_clk    read data, valid with reg_ack
``reg_irq``            out   1      reg_clk    interrupt, level
``scan_clk``           in    1                 scan shift clock, 10 ns
``scan_mode``          in    1      static     1 selects scan_clk in every domain
``scan_en``            in    1      scan_clk   1 shifts the scan chains
``scan_in``            in    16     scan_clk   chain inputs
``scan_out``           out   16     scan_clk   chain outputs
=====================  ====  =====  =========  =================================

``scan_mode`` and ``scan_en`` are 0 in functional operation. In scan shift both
are 1, every flip-flop is clocked by ``scan_clk``, and every regional clock gate
is open.

2.2 Idle values
---------------

Outputs have defined values in every cycle, so that they can be checked at any
time. ``egr_data`` is 0 whenever ``egr_valid`` is 0, and ``egr_sop`` and
``egr_eop`` are 0 outside the header and CRC beats. ``reg_rdata`` is 0 whenever
``reg_ack`` is 0, and for a write. ``ing_ready`` and ``desc_ready`` are 0 while
the logic behind them is in reset (section 9).

3 Pixels and rows
=================

3.1 Pixel format
----------------

A pixel has three 10-bit channels, packed into 30 bits as R in [29:20], G in
[19:10] and B in [9:0]. A 128-bit word holds four pixels. Pixel ``k`` of a word
(k = 0 to 3) is in bits [30k+29:30k], and bits [127:120] are 0 on the egress
port and ignored on the ingress port.

3.2 Frame geometry
------------------

The frame geometry is set by the registers of section 8. Their applied values
are called FA (``FIRST_ACTIVE``), AR (``ACTIVE_ROWS``), PF (``PREFILL_ROWS``) and
LP (``LANE_PIXELS``).

==================================  =================================
Quantity                            Value
==================================  =================================
Output pixels per eye and row       2 x LP (lane A: 0 to LP-1, lane B: LP to 2LP-1)
Output rows per eye                 AR, numbered Y = 0 to AR-1
Periphery pixels per eye and row    LP (half of 2 x LP)
Periphery rows per eye              AR / 2, numbered b = 0 to AR/2-1
Periphery words per eye and row     LP / 4
Egress pixel beats per row          LP
==================================  =================================

LP must be a multiple of 8 from 16 to 1920, AR an even number from 4 to 3840,
and FA at least PF, with PF at least 1. Full size is LP = 1920 and AR = 3840, which gives two 3,840 x 3,840 eyes.

3.3 Row strobes and frames
--------------------------

The PHY adapter pulses ``egr_row_strobe`` for one cycle at each row slot,
blanking rows included, and raises ``egr_frame_start`` in the same cycle for
row 0. ``egr_frame_start`` without ``egr_row_strobe`` is ignored. The row number
of a strobe is the number of strobes since the last strobe with frame start.
Before the first frame start after a core reset it counts the strobes since the
reset. Rows FA to FA+AR-1 are active, and row FA+Y carries output row Y.

A strobe sampled on rising edge k is *accepted* if no strobe was accepted in the
1,999 edges before it (k - k_prev >= 2000), and is *early* otherwise. The first
strobe after a core reset is accepted. An early strobe sends nothing and
increments ``EARLY_STROBE_COUNT``, but its row number and frame start are
recorded. Its row number counts at once, and a frame start on it restarts the
row count at once. The frame number, the clearing of the buffers (section 5) and
the configuration take effect at the next accepted strobe. So a strobe at 1,999
cycles loses only its own row, and an early frame start still restarts the
frame.

The frame number counts applied frame starts. It is 0 for the first frame after
a core reset, and its low four bits are the frame tag. Until the first frame
start after a core reset, no packet is sent and ingress packets are held.

Configuration written through the register port is applied at an accepted
strobe that carries a frame start, or at the first accepted strobe after an
early strobe that carried one.

The row number is counted in 13 bits and saturates at 8191, which covers a
full-size frame with its blanking rows. ``ROW_STATE`` shows its low 12 bits.

3.4 Row packet timing
---------------------

For an accepted strobe of an active row, with ``CONTROL.ENABLE`` applied as 1,
the block sends the row packet of output row Y. If the strobe is sampled on
rising edge k, the header beat is sampled by the adapter on rising edge
k + D_ROW, with

    D_ROW = 24 cycles,

and the LP pixel beats and the CRC beat follow on consecutive edges, with
``egr_valid`` high throughout. The packet therefore ends before the next
accepted strobe. D_ROW is the same for every row, with or without inset,
descriptor swap or underrun. Rows outside the active range, early strobes and
rows after a core reset before the first frame start send nothing.

3.5 Row packet format
---------------------

A row packet has LP + 2 beats. The header beat has ``egr_sop`` set and holds
the following fields. Other bits are 0.

=========  ==============  ===============================================
Bits       Field           Meaning
=========  ==============  ===============================================
[11:0]     row             output row Y
[15:12]    frame tag       low four bits of the frame number
[16]       underrun 0      eye 0 underran (section 5.3)
[17]       underrun 1      eye 1 underran
[18]       inset 0         row Y lies in eye 0's active inset
[19]       inset 1         row Y lies in eye 1's active inset
[30:20]    pixels          LP
=========  ==============  ===============================================

Pixel beat n (n = 0 to LP-1) holds output pixel n of each lane: lane 0 (eye 0,
X = n) in [29:0], lane 1 (eye 0, X = LP+n) in [59:30], lane 2 (eye 1, X = n) in
[89:60] and lane 3 (eye 1, X = LP+n) in [119:90]. Bits [127:120] are 0.

The last beat has ``egr_eop`` set and holds the CRC in [31:0], with the other
bits 0. The CRC covers the header and pixel beats, each beat taken from bit 127
down to bit 0. It uses the polynomial 0x04C11DB7 with an initial value of
0xFFFFFFFF, no reflection and no final inversion (CRC-32/MPEG-2).

4 Ingress packets
=================

4.1 Format
----------

A packet is one header beat followed by payload beats. ``ing_last`` is 1 on the
last beat. A beat is transferred on a rising edge with ``ing_valid`` and
``ing_ready`` both 1. A beat that has not been transferred may be withdrawn or
changed. The header holds the following fields. Other bits are ignored.

=========  ===========  =====================================================
Bits       Field        Meaning
=========  ===========  =====================================================
[1:0]      kind         1 periphery row, 2 inset row, 0 and 3 malformed
[2]        eye          0 or 1
[11:8]     frame tag    low four bits of the frame number that shows the row
[23:12]    row          periphery: b (0 to AR/2-1); inset: Y (0 to AR-1)
=========  ===========  =====================================================

A payload beat carries two words, word 2n in [127:0] and word 2n+1 in
[255:128]. A periphery packet has exactly LP/8 payload beats, holding the LP/4
words of periphery row b from left to right. An inset packet holds the words of
inset row Y, word 0 first, at most 320 words (160 beats). If its word count is
odd, the upper word of its last beat is ignored.

4.2 Acceptance
--------------

The ingress decides on each packet from its header, in this order. Y_s is the
output row of the last strobe, early or accepted (its row number minus FA), and
-1 while that is negative.

1. Malformed: kind 0 or 3, a row out of range, or a header beat with
   ``ing_last``. The packet is discarded up to its last beat, and
   ``MALFORMED_COUNT`` increments.
2. Frame: with d = (frame tag - frame number) mod 16, a packet with d = 0 goes
   on, one with d = 1 to 7 waits until its frame has started, and one with
   d = 8 to 15 is discarded as late.
3. Late: a periphery row b with Y_s >= min(2b+3, AR-1), or an inset row Y with
   Y_s >= Y, is discarded, since every row that needs it has been strobed.
   ``LATE_COUNT`` increments for this and for case 2.
4. Space: a periphery row b waits until its row slot is free (section 5.1). An
   inset row Y waits until Y = Y_s + 1 and its eye's write bank is free.
5. The payload is written. A periphery packet with other than LP/8 payload
   beats, or an inset packet over 160 beats, increments ``MALFORMED_COUNT``,
   and its row is not marked present. Beats beyond the limit are discarded.

A waiting packet is decided again from step 2 in every cycle. While a packet
waits, ``ing_ready`` is 0. Packets are taken in order, so a waiting packet holds
back all packets behind it. No decision from step 2 on is made on the 7 edges
from k+2 to k+8 after a strobe sampled on edge k, early or accepted, so strobes
fewer than 8 cycles apart hold the ingress until they stop.

Packets are taken only while ``CONTROL.ENABLE`` is applied as 1, from the
strobe of row FA-PF up to the strobe of row FA+AR. Outside this window
``ing_ready`` is 0. The window follows the row number of every strobe, early or
accepted, taken against the applied configuration. The window closes only
between packets: a packet in transfer when it ends is taken to its last beat.
After a core reset the next beat is taken as a header, so the link controller
must restart at a packet boundary.

A packet that is being written when a frame start is applied is discarded up
to its last beat without a count, and its row is not present in the new frame.
An inset packet of row Y that is being written when a strobe, early or
accepted, makes Y_s reach Y is discarded in the same way. Its row is then not
present (section 5.3), so its eye underruns if row Y is sent. The packets behind
it are not held, so no other row is affected.

4.3 Packet order
----------------

The host must send each frame's packets in the following order, which lets
every packet in as soon as its buffer is free and meets every row.

1. Prefill, from row FA-PF: periphery rows 0 to 4, then inset row 0, each for
   eye 0 and then eye 1. Inset rows are sent only for rows inside that eye's
   inset.
2. For each output row Y from 0 to AR-2, the group G(Y): inset row Y+1 of eye 0
   and eye 1, then, if Y is even and Y >= 4, periphery row Y/2+3 of eye 0 and
   eye 1.

Rows that do not exist (periphery rows beyond AR/2-1, inset rows outside the
inset) are skipped. G(Y) is accepted from the strobe of row Y on and completes
within that row.
At the minimum strobe spacing a group takes at most 1,650 of the 2,000 cycles
at full size. PF = 3 or more is needed at full size.

5 Buffers and rows
==================

5.1 Periphery rows
------------------

Each eye has five row slots, and periphery row b uses slot b mod 5. A slot is
free at a frame start and once its row is retired. At each accepted strobe of
output row Y, every row b with 2b+4 <= Y is retired. Only accepted strobes
retire rows. A row is present once its whole packet has been written.

Output row Y of an eye uses periphery rows b-1, b, b+1 and b+2, with b = floor(Y/2),
each clamped to 0 to AR/2-1.

5.2 Inset rows
--------------

Each eye has two inset banks, one being read and one being written. At each
accepted strobe of an active row the write bank becomes the read bank, and the
other bank becomes the write bank. Strobes of blanking rows swap nothing, so an
inset row 0 loaded during prefill is read at row 0. The write bank is free unless it holds a row
Y > Y_s. Bank contents are forgotten at each frame start.

5.3 Underrun
------------

At an accepted strobe of output row Y, sampled on edge k, an eye underruns if
one of its four periphery rows is not present, or if row Y lies in that eye's
active inset and its read bank does not hold a present inset row Y. A periphery
row whose last beat is transferred on edge k-3 or earlier is present, and one
whose last beat is transferred on edge k or later is not. For an inset row the
two edges are k-1 and k+1. The packet is still sent at D_ROW from whatever the
buffers hold. Its header marks the eye, ``STATUS.UNDERRUN`` is set and
``UNDERRUN_COUNT`` increments once per row. Pixel values of an underrun eye are
not specified.

6 Pixel processing
==================

6.1 Window
----------

Output pixel X (0 to 2LP-1) of output row Y of one eye is computed from a 4 x 4
window P[j][i] of periphery pixels, j and i from 0 to 3, taken from periphery
rows b-1+j and columns c-1+i, with b = floor(Y/2) and c = floor(X/2), each
clamped to the eye (rows 0 to AR/2-1, columns 0 to LP-1). The phase is
(py, px) = (Y mod 2, X mod 2).

6.2 Direction
-------------

The luma of each window pixel is L = (R + 2G + B + 2) >> 2. Four gradient sums
are formed from it:

- gH = sum over j = 0..3, i = 0..2 of ``|L[j][i+1] - L[j][i]|``
- gV = sum over j = 0..2, i = 0..3 of ``|L[j+1][i] - L[j][i]|``
- gD1 = sum over j = 0..2, i = 0..2 of ``|L[j+1][i+1] - L[j][i]|``
- gD2 = sum over j = 0..2, i = 0..2 of ``|L[j+1][i] - L[j][i+1]|``

The costs are cH = 3gH, cV = 3gV, cD1 = 4gD1 and cD2 = 4gD2. The direction is
the one with the smallest cost. A tie goes to the first of H, V, D1, D2.

6.3 Interpolation
-----------------

Each channel is interpolated separately. Four tap values A0 to A3 (each the sum
of two pixels' channel values, 0 to 2046) and a weight set are chosen from the
phase and direction as the following table gives. Taps not listed are 0.

============  ===========  ==================================  ========
Phase py,px   Direction    Taps                                Weights
============  ===========  ==================================  ========
0,0           any          A1 = 2P[1][1]                       copy
0,1           H            Ak = 2P[1][k]                       cubic
0,1           V, D1, D2    A1 = P[1][1] + P[1][2]              copy
1,0           V            Ak = 2P[k][1]                       cubic
1,0           H, D1, D2    A1 = P[1][1] + P[2][1]              copy
1,1           H            Ak = P[1][k] + P[2][k]              cubic
1,1           V            Ak = P[k][1] + P[k][2]              cubic
1,1           D1           Ak = 2P[k][k]                       cubic
1,1           D2           Ak = 2P[k][3-k]                     cubic
============  ===========  ==================================  ========

The weights (W0, W1, W2, W3) are (-1, 9, 9, -1) for cubic and (0, 16, 0, 0) for
copy. The upscaled channel is U = clamp((W0A0 + W1A1 + W2A2 + W3A3 + 16) >> 5,
0, 1023), where >> is an arithmetic shift (rounding toward minus infinity).

6.4 Inset blend
---------------

An eye's active region set (section 7) gives enable e, position x (in units of
4 pixels), y, width w (in words of 4 pixels), height h and feather code s. Pixel
X of row Y is inside the inset if e = 1, 4x <= X < 4x+4w and y <= Y < y+h. For
such a pixel

    d = min(X - 4x, 4x + 4w - 1 - X, Y - y, y + h - 1 - Y)

and, with s' = min(s, 4), the weight is alpha = 16 if d + 1 >= 2^s', and
alpha = (d + 1) x 2^(4-s') otherwise. Outside the inset alpha = 0. The inset
pixel I is pixel ((X - 4x) mod 4) of word ((X - 4x) >> 2) of inset row Y. Each
output channel is

    O = (alpha x I + (16 - alpha) x U + 8) >> 4.

A feather code of 0 gives a hard edge. Code 4 ramps alpha over 16 pixels.

7 Region descriptors
====================

7.1 Format
----------

A descriptor is transferred on a rising edge of ``desc_clk`` with ``desc_valid``
and ``desc_ready`` both 1. A descriptor that has not been transferred may be
withdrawn or changed. It carries one eye's whole region set.

=========  =========  ===============================================
Bits       Field      Meaning
=========  =========  ===============================================
[0]        eye        0 or 1
[1]        enable     1 shows the inset
[11:2]     x          left edge in units of 4 pixels
[23:12]    y          first output row of the inset
[32:24]    w          width in words of 4 pixels, 1 to 320
[44:33]    h          height in rows
[47:45]    s          feather code, 0 to 4 (5 to 7 act as 4)
[63:48]    reserved   ignored
=========  =========  ===============================================

The host keeps the inset inside the eye (4x + 4w <= 2LP, y + h <= AR).

7.2 Commit and activation
-------------------------

A descriptor crosses into core_clk and is *committed* on the core_clk edge on
which it is written into its eye's staging register. ``COMMIT_TIME_0`` or
``COMMIT_TIME_1`` records ``TIMESTAMP`` at that edge. After 64 core cycles in
staging the set moves to the eye's shadow set, replacing an older shadow set.
At each accepted strobe the shadow set, if any, becomes the eye's active set,
which is used for the whole row, from its first pixel. ``STROBE_TIME`` records
``TIMESTAMP`` at the edge that sampled the accepted strobe.

So a set committed on edge c is active for the row of an accepted strobe on
edge k if k - c >= 64, and no newer set also meets this. A set with
k - c = 63 waits for the next strobe. Early strobes activate nothing.

A descriptor for an eye whose staging register is occupied waits in the
crossing, at most 64 core cycles, and so does any descriptor behind it. After a
core reset both eyes' sets are disabled (e = 0).

8 Registers
===========

8.1 Access protocol
-------------------

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them until a rising edge at which ``reg_ack`` is 1. The
access is done at that edge, and read data is on ``reg_rdata`` in the same
cycle. The requester may start the next access in the following cycle. The block
never gives ``reg_ack`` in two consecutive cycles. Addresses are byte addresses
of 32-bit registers (``reg_addr[1:0]`` is ignored). An unmapped address reads 0,
ignores writes, and is acknowledged.

Counted from the edge that first samples ``reg_req``, a write, or a read of any
address but a core register, is done on the next edge. A read of a core
register is done on the fourth edge, or on the fifth when it directly follows
another core register read, once the configuration copy that follows a reset
has arrived (sections 8.3 and 9.1). The crossing latencies of this section hold
for reg_clk at 10 ns and core_clk at 709 or 667 ps, where four core_clk cycles
are shorter than one reg_clk cycle.

8.2 Register map
----------------

The registers are listed in the following table. RW registers live in the
reg_clk domain and are reset by ``reg_rst_n``. Core registers live in the
core_clk domain, are reset by ``core_rst_n``, and are read through a crossing,
so their access takes longer. Counters are 16 bits wide and saturate at 0xFFFF.
Bits outside a register's fields read as 0. Writes to them, to ID and to the
core registers are ignored.

=======  ==================  =====  ===========  ======================================
Offset   Name                Type   Reset        Bits
=======  ==================  =====  ===========  ======================================
0x000    ID                  RO     0x46545501   identification
0x004    CONTROL             RW     0            [0] ENABLE: send rows
0x008    FIRST_ACTIVE        RW     8            [11:0] FA
0x00C    ACTIVE_ROWS         RW     3840         [11:0] AR
0x010    PREFILL_ROWS        RW     4            [3:0] PF
0x014    LANE_PIXELS         RW     1920         [10:0] LP
0x018    IRQ_ENABLE          RW     0            [4:0] one bit per STATUS bit
0x01C    STATUS              W1C    0            [0] UNDERRUN [1] EARLY_STROBE [2] MALFORMED [3] LATE [4] FRAME
0x020    UNDERRUN_COUNT      core   0            [15:0] rows sent with an underrun
0x024    EARLY_STROBE_COUNT  core   0            [15:0] early strobes
0x028    MALFORMED_COUNT     core   0            [15:0] malformed packets
0x02C    LATE_COUNT          core   0            [15:0] late packets discarded
0x030    ROW_STATE           core   0            [11:0] row number of the last strobe, [15:12] frame tag, [16] frame started
0x034    TIMESTAMP           core   0            [31:0] core_clk edges since the core reset ended (section 9.1)
0x038    STROBE_TIME         core   0            [31:0] TIMESTAMP at the last accepted strobe
0x03C    COMMIT_TIME_0       core   0            [31:0] TIMESTAMP at eye 0's last commit
0x040    COMMIT_TIME_1       core   0            [31:0] TIMESTAMP at eye 1's last commit
0x044    ROWS_SENT           core   0            [15:0] row packets sent, wrapping
=======  ==================  =====  ===========  ======================================

A STATUS bit is set by its event in the core (a row with an underrun, an early
strobe, a malformed packet, a late packet, an applied frame start) and cleared
by writing 1 to it. An event in the same cycle as the clearing write leaves the
bit set. ``reg_irq`` is 1 while any STATUS bit with its IRQ_ENABLE bit is 1.
A status event sets its bit within 10 reg_clk cycles of the core_clk edge on
which it occurs, a handshake already in progress included. An event while the
core settles after a core reset waits until the settling ends (section 8.4).
Section 8.4 gives the timing of FRAME.

8.3 Configuration transfer
--------------------------

CONTROL, FIRST_ACTIVE, ACTIVE_ROWS, PREFILL_ROWS and LANE_PIXELS are copied as
one set to the core after each write to any of them, and once after both
reg_clk and core_clk are out of reset. The core holds the copy as pending, and
applies it as described in section 3.3. A write made while a copy is in
flight starts another copy when the first is done, so the core always ends up
with the last values written. A write whose ``reg_ack`` rises at least 7
reg_clk cycles before the edge that samples the strobe applying a frame start
is applied at it, a copy already in flight included.

After a core reset the applied values are the reset values until the first
frame start, so ``CONTROL.ENABLE`` is 0. The copy after the reset reaches the
core only after the settling time and a crossing each way. The first frame
start must therefore come at least 72 core_clk cycles and 4 reg_clk cycles
after ``core_rst_n`` rises (129 core_clk cycles at 709 ps, 132 at 667 ps). An
earlier one can apply the reset values, so that its frame sends no rows,
although FRAME is set.

8.4 Frame-start event
---------------------

``STATUS.FRAME`` (bit 4) is set at each applied frame start, that is at each
accepted strobe at which the frame number counts (section 3.3): an accepted
strobe with ``egr_frame_start``, or the first accepted strobe after an early
strobe that carried one. An early strobe sets nothing, so an early strobe with
frame start followed by the accepted strobe that applies it sets FRAME once.
Software that writes configuration, or reads the per-frame counters, can wait
for FRAME in place of polling ``ROW_STATE``.

If the strobe is sampled on core_clk edge k, the core raises a frame request at
edge k+3 and holds it until the register side acknowledges it. The request
crosses to reg_clk through a two-flop synchronizer, and FRAME and ``reg_irq``
change at the same reg_clk edge, the third or fourth rising edge of reg_clk
after core_clk edge k+3. A read whose ``reg_ack`` rises at a later edge returns
FRAME as 1, and one whose ``reg_ack`` rises at that edge returns it as 0.
The acknowledge returns to core_clk through a two-flop synchronizer, and the
request falls once the core sees it. The handshake takes fewer than ten reg_clk
cycles at 100 MHz, while applied frame starts are at least 2,000 core_clk edges
(141 reg_clk cycles) apart, so each applied frame start has a handshake of its
own. Frame starts that meet a handshake in progress are gathered and set FRAME
once when it ends.

A write takes effect at the reg_clk edge at which its ``reg_ack`` rises. A write
of 1 to bit 4 of STATUS clears FRAME, and if FRAME is set at that same edge it
stays set (section 10). FRAME is cleared by writing 1 only: no read or other
access changes it.

Resets, each alone:

- ``core_rst_n``: the core drops a frame request that is up and forgets a frame
  start not yet sent. A frame start sampled on edge k sets FRAME if the core
  reset takes effect (section 9.1) after edge k+18, when its request has been up
  for a full reg_clk period, and may be lost if the reset comes earlier. The
  register file keeps FRAME and its enable. The reset and its release raise no
  request. The core starts no frame request while it settles after the reset,
  which outlasts the reg_clk side of a handshake that the reset cut. A frame
  start applied in that time, at the first strobe after the reset for example,
  is held, and its request rises on the 67th or 68th core_clk edge after the
  first edge that samples ``core_rst_n`` high. FRAME follows as above.
- ``reg_rst_n``: FRAME and its IRQ_ENABLE bit return to 0, and ``reg_irq`` is 0.
  The register side gives no acknowledge during the reset, so a frame request
  that is up when the reset ends sets FRAME at the first reg_clk edge after the
  release. A frame start that set FRAME before the reset is not reported again:
  its synchronized request falls within three reg_clk cycles of the acknowledge,
  inside the shortest reset (section 9.1).

9 Resets
========

9.1 Per domain
--------------

Each reset is asserted and released in its own clock domain, two to three
cycles after the port changes, so a ready output only ever changes on its own
clock. A reset must be held for at least three cycles of its clock, with that
clock running. The core logic leaves reset on the second core_clk edge after
the first one that samples ``core_rst_n`` high, and ``TIMESTAMP`` counts the
edges after it. The following table says what a reset of one domain alone does.

==============  =======================================================================
Reset           Effect
==============  =======================================================================
core_rst_n      ``ing_ready`` falls first, then the core logic resets. A row packet in
                progress stops at once (no ``egr_eop``). Frame, rows, buffers, region
                sets, counters and the applied configuration return to reset. A
                descriptor not yet committed is discarded. The register file keeps its
                values and sends them again once the core is out of reset, and
                accesses to core registers wait for that copy. No row is sent before
                the next frame start, and none may be sent in its frame if it comes
                earlier than section 8.3 allows.
desc_rst_n      ``desc_ready`` falls first. A descriptor not yet committed is
                discarded. Region sets already in the core are kept.
reg_rst_n       The register file returns to its reset values, and no ``reg_ack`` is
                given until the reset ends. An access held on the port is then
                completed. The core keeps running the current frame with its applied
                configuration. The copy of the reset values that follows is applied at
                the next frame start.
==============  =======================================================================

``desc_ready`` is also 0 while the core is in reset. No port accepts a transfer
while the logic behind it is in reset. The core reset reaches the desc_clk side
two to three desc_clk cycles after it starts in the core, so a descriptor can
still be transferred in that interval. One transferred while ``core_rst_n`` is
low is discarded, like any descriptor not yet committed, and one transferred
after ``core_rst_n`` rises is committed after the reset. Within one core_clk
cycle of the rise either outcome can occur.

A core register read that a core reset meets returns either the value that the
core loaded for it before the reset was seen on the reg_clk side (the reset
value, if the core was already in reset), or, if the reset cuts its handshake
first, the value read once the configuration copy after the reset has arrived.
The bits of the two are never mixed.

10 Requests that meet
=====================

Where two requests meet on one address or resource, the outcome is as follows.

=============================================  ===================================================
Case                                           Outcome
=============================================  ===================================================
Ingress write and lane read on one macro       The read keeps its fixed slot; the write waits.
Descriptor commit and accepted strobe,         The set waits for the next strobe (k - c = 0).
same edge
Two descriptors for one eye within 64 cycles   The second waits in the crossing; the first then
                                               moves to shadow and the second is committed.
Register write and configuration copy in       The copy in flight carries the old values; a
flight                                         second copy follows with the new ones.
Clearing write and STATUS event, same cycle    The bit stays set.
Clearing write of FRAME and a frame request    FRAME stays set.
seen in the same reg_clk cycle
Reset and a transfer on the same edge          The ready output is already 0 when the logic
                                               resets, so no beat is taken into reset logic.
Early strobe with frame start                  Recorded; applied at the next accepted strobe.
Inset packet for row Y while bank holds Y-2    Waits until the strobe of row Y-1.
=============================================  ===================================================

11 Wide-memory configuration
============================

The derivative ``foyer_ftu_w256`` is built with wider memories inside. Its ports,
packets, registers, D_ROW and every other timing at the ports are as given in
sections 1 to 10, except for the items of the following table.

=====================  ==========================  ==========================
Item                   Mission configuration       ``foyer_ftu_w256``
=====================  ==========================  ==========================
LP (section 3.2)       multiple of 8, 16 to 1920   multiple of 16, 16 to 1920
Largest group G(Y) at  1,650 of 2,000 cycles       1,230 of 2,000 cycles
full size (4.3)
Row present (5.3)      periphery last beat by      periphery last beat by
                       edge k-3, inset by k-1      edge k, inset by k+1
Row not present (5.3)  periphery last beat from    periphery last beat from
                       edge k, inset from k+1      edge k+1, inset from k+2
=====================  ==========================  ==========================

``LANE_PIXELS`` keeps its offset, width and reset value, and it reads back the
value written. When the configuration is applied at a frame start (section
3.3), bits [3:0] of the value are taken as 0, so the applied LP is the written
value rounded down to a multiple of 16. A written value of 16k+8 therefore
gives rows of 16k pixels per lane, and the header's pixels field shows 16k. A
periphery packet must then have LP/8 = 2k payload beats, and one with the 2k+1
beats of the written value is malformed (section 4.2, step 5).
