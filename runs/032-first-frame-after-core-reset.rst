.. ---------------------------------------------------------------------------
.. 032-first-frame-after-core-reset.rst : frame start soon after a core reset
.. ---------------------------------------------------------------------------

=======================================
032 Frame start soon after a core reset
=======================================

*FOYER-FTU interface*, section 8.3, gives the earliest frame start after a
core reset that is sure to apply the configuration held in the register file
(72 core_clk and 4 reg_clk cycles after ``core_rst_n`` rises). The text said
that an earlier frame start applies the reset values. At the ports, an earlier
frame start was seen to apply the written configuration too, so that its frame
sends rows. The RTL is right, since the frame then runs as software set it,
and the documents were wrong.

1 Run
=====

A scratch bench (not kept) drove the mission RTL at commit ``0f1d3f8`` with
reg_clk at 10 ns. Software wrote FIRST_ACTIVE 1, ACTIVE_ROWS 4, PREFILL_ROWS 1,
LANE_PIXELS 16 and CONTROL.ENABLE 1. ``core_rst_n`` was then held low for
5 ns, and a strobe with ``egr_frame_start`` followed its rise after a delay
that was stepped by 0.35 ns, at nine reg_clk phases, 720 frame starts at each
grade. The applied ``CONTROL.ENABLE`` was read after the strobe. The results
are given in the following table.

=======  =========================  ==========================  ===============
Period   Latest frame start that    Earliest frame start that   Limit of
         applied the reset values   applied the written values  section 8.3
=======  =========================  ==========================  ===============
709 ps   108.2 core_clk cycles      98.3 core_clk cycles        129 cycles
667 ps   108.6 core_clk cycles      102.4 core_clk cycles       132 cycles
=======  =========================  ==========================  ===============

Between about 98 and 109 cycles either outcome occurred, depending on the
reg_clk phase, and every frame start after 108.6 cycles applied the written
values. The limit itself stands. A copy that is in flight when a short core
reset comes can also land just after the reset, and is then applied by a frame
start a few cycles later. That case was not swept here.

2 Fix
=====

Interface 8.3, the ``core_rst_n`` row of interface 9.1 and integration notes 5
now say that a frame start earlier than the limit can apply the reset values,
and that a frame started that early may send no rows. No RTL or test changed,
so no layout or sign-off was run again.
