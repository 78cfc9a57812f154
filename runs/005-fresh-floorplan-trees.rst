.. ---------------------------------------------------------------------------
.. 005-fresh-floorplan-trees.rst : trees below the gates on the new floorplan
.. ---------------------------------------------------------------------------

=====================================
005 Trees below the gates, new layout
=====================================

The front half was run afresh (``make place BUILD_DIR=build/flow_be``): 91,203
cells, 24,284 scan flops, an outline of 427.1 x 213.6 um, placement in 48 s with
no setup miss. The trunk and tree stages of the committed scripts then ran on it.
With the stage's estimate the ingress tap needed 552 ps, and every other tap was
padded up to it (251 delay buffers).

The cause lies below the gates. The tree builder gave the ingress gate seven
levels, four of them single buffers in a row, because its 911 flops are not in
the west zone alone. The following table gives where each gate's flops stand
along the trunk (x of the clock pin, in 50 um bins).

==========  =======  ===========================================================
Gate        Flops    Flops by x (um)
==========  =======  ===========================================================
ingress     911      0-50: 505, 50-100: 80, 100-150: 37, 150-200: 280, 200-350: 9
lane0       4,844    0-200
lane2       4,844    0-150
lane1       4,844    200-450
lane3       4,844    150-450
inset       1,194    250-450
packer      1,097    200-450
==========  =======  ===========================================================

The ingress gate also clocks the line-buffer and inset-buffer write side (slot
and bank bookkeeping) and the ingress control, which placement puts beside the
macros they serve, up to 330 um east of the gate. Each lane's flops span 150 to
250 um. The tree builder crosses such spans with default-width wire and a buffer
every 50 to 80 um.

Each candidate was judged at this stage, on one or all gated nets, with the
stage's estimate at SS. The following table gives the delay from the gate output
to the latest flop.

==============================================  ==========  ==========  =========
Tree below the gate                             ingress     lane3       buffers
==============================================  ==========  ==========  =========
as committed (LVT, 24 sinks, 40 um)             262         218         1,474
SLVT buffers                                    246         181         1,483
SLVT, 32 sinks, 60 um clusters                  232         183         1,210
SLVT, 16 sinks, 30 um clusters                  229         185         1,681
SLVT, 100 um between buffers                    236         177         1,477
==============================================  ==========  ==========  =========

Moving the ingress gate from the west zone (x = 21 um) to the mean x of its
flops (73 um) took 35 to 45 ps off its latest flop, and to the middle of their
span (172 um) 45 to 50 ps, but the plan puts that gate in the west zone, ahead
of lanes 0 and 2. Neither cluster size nor buffer distance helps much, since
the delay is in the span and not at the leaves.

The fix keeps each gate where the plan puts it and gives it a spine: the gate
drives one BUFx24 whose output runs along the band over the span of its flops,
on the trunk's wide rule, with a BUFx12f tap at the centre of every 50 um of
flops, and the tree builder works below those taps. Ungated flops get taps on
the trunk itself in the same 50 um bins, in place of one tap per zone.

The committed rule of twice the default width was found not to work: M6 and M7
take only the widths of the kit's table (0.032, 0.16, 0.288 um and up), and the
router had routed every segment of the trunk at the default width (TAPER in the
DEF). The rule is now 0.16 um with 0.072 um spacing on M6 and M7, a fifth of the
resistance of the default wire.
