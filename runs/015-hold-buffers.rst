.. ---------------------------------------------------------------------------
.. 015-hold-buffers.rst : where the hold buffers of run 013 come from
.. ---------------------------------------------------------------------------

======================================
015 Hold buffers of the routed design
======================================

The routed database of run 013 holds 9,359 hold buffers (cells named
``hold*``, 628 um2 of the 18,158 um2 of cells). A further 205 cells have HB
masters under other names (port buffers and rebuffers that a repair resized),
and 15,297 cells are buffers of every kind. This run traces each hold buffer to
the stage that added it and to the hold path that it pads, to find what makes
the count. No flow script was changed and no stage was run again.

1 Method
========

The cell names were read from the stage databases (``trunk``, ``cts``,
``groute_repaired``, ``route``, ``eco`` and ``final``). From each buffer the
netlist was walked forward through buffers and logic to register data pins,
macro inputs and output ports. The worst hold path to each of these 7,397 ends
was then reported on the sign-off parasitics at FF, in func and in shift, with
the libraries, SDC and settings of sign-off, which read the same worst slack
(10.28 ps). Each buffer is given the path of lowest slack among its ends that
passes through it (8,805 buffers), or else the worst path of its ends. The
regions follow the RTL instance names, and the clock region is the gate that
the register's clock comes through. SS was not traced, because its worst hold
slack is 20.1 ps after the ECO against 12.0 ps at FF. The slack without the
buffers (bare slack below) is the slack less the delay of the hold buffers on
the path and of the wires into them, which is an estimate.

2 Stages
========

The repair logs give the following passes. None of the buffers was removed by
a later stage.

========  ==============================  ===========  ==================  ========
Stage     Pass                            Ends found   Worst, TNS (ps)     Buffers
========  ==============================  ===========  ==================  ========
cts       within the setup repair         116          -61.9, -37,536      113
cts       ``repair_timing -hold``, 8 ps   3,650        -61.9, -37,448      8,157
route     within the setup repair         58           -38.4, -141         37
route     ``repair_timing -hold``, 8 ps   48           -11.3, -32          645
eco       routed repair, 12 ps            392          -6.9, -6.9          407
Total                                                                      9,359
========  ==============================  ===========  ==================  ========

The tree stage's hold pass ends as follows in its log::

    [INFO RSZ-0046] Found 3650 endpoints with hold violations.
        final |     148 |    8157 |            0 |    +1.0% |   8.132 |   0.000 | g_lane\[2\].u_lane.difference\[34\]\[9\]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 8157 hold buffers.

The tree stage adds 88% of them, on global-route estimates and before the ECO
trim takes 123 delay buffers out of the tap chains. The ECO's buffers pad the
paths that the trim made short, 405 of them on scan inputs within one clock
region.

3 Regions
=========

The following table gives the buffers by the region of the register that
captures the padded path, with the stage, the number on scan inputs (SI), the
number launched in the same region and the number that each region launches.

===============  =======  =====  =====  ===  =====  ============  ========
Capture region   Buffers  cts    route  eco  SI     same region   launches
===============  =======  =====  =====  ===  =====  ============  ========
input ports                                                       959
ingress          1,487    1,077  407    3    460    24            506
line buffers     381      327    35     19   328    27            304
inset buffers    855      795    44     16   772    46            1,801
lane 0           974      848    69     57   892    307           1,114
lane 1           1,040    941    14     85   757    404           970
lane 2           867      749    20     98   759    176           724
lane 3           841      713    22     106  730    267           839
packer           505      492    3      10   220    26            226
row control      485      463    15     7    476    17            1,213
descriptor       326      312    9      5    77     239           400
registers        213      206    6      1    15     188           285
macros           1,293    1,268  25     0    0      0             0
output ports     92       79     13     0    0      0
reset sync                                                        18
Total            9,359    8,270  682    407  5,486  1,721         9,359
===============  =======  =====  =====  ===  =====  ============  ========

By clock region the ungated taps (ungated core_clk, desc_clk and reg_clk
registers) launch 2,877 padded paths and capture 1,194, and the ingress gate
captures 1,707, of which 908 come from the ingress ports. The macros capture
1,293, 937 of them from the ungated write registers at the inset macros and 214
from the ingress.

4 Causes
========

The following table sorts the buffers by the kind of path. Skew is the capture
clock's late arrival less the launch clock's early arrival, less the
reconvergence credit, at FF, as the hold check sees it. Hold is the library's
hold time, to which the 8 ps hold uncertainty adds. Bare data is the delay
from the launch clock pin to the end without the hold buffers. Every figure is
a median, in ps.

=======================  =======  =====  ====  ======  ==========  ==========
Path                     Buffers  Ends   Skew  Hold    Data, bare  Bare slack
=======================  =======  =====  ====  ======  ==========  ==========
Q to SI, across regions  4,495    2,225  27.1  6.1     35.1        -4.2
Q to SI, one region      976      941    7.8   6.9     31.1        9.0
Q to D, across regions   823      328    30.0  5.8     45.2        5.2
Q to D, one region       721      332    11.9  5.0     57.1        14.5
Register to macro input  1,293    710    23.5  50.0    68.8        -10.2
Input port to register   959      400    42.2  5.4     31.5        -23.3
Register to output port  92       41     40.7  0.0     71.0        31.6
=======================  =======  =====  ====  ======  ==========  ==========

The scan chains are the largest cause. Chains are stitched by location, so
neighbours in a chain often hang on different taps or gates, and a Q to SI
connection has only the clock to output of the flop (about 30 ps at FF) to set
against the clock difference. Every SI pin has its hold check in both modes,
and the check in func mode is the same as in shift, because shift runs
scan_clk through the same trunk with the gates open. 5,486 buffers (59%) pad
scan inputs, 4,495 of them between clock regions. A path from lane 2 into
the ingress in shift at FF shows the pattern (report lines shortened)::

    255.640 ^ g_lane[2].u_lane.window[3][0][3][7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    284.554 v g_lane[2].u_lane.window[3][0][3][7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    316.047 v hold16757/Y (HB3xp67_ASAP7_75t_R)
    330.159 v hold19751/Y (HB1xp67_ASAP7_75t_R)
    330.209 v u_ingress.write_data[105]$_DFF_P_/SI (SDFHx2_ASAP7_75t_L)
    320.311 ^ u_ingress.write_data[105]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
    -15.623   clock reconvergence pessimism
     12.199   slack (MET)

The capture clock is 64.7 ps later than the launch clock (49.1 ps after the
credit). Without the two buffers the path would miss hold by 33.4 ps, and
they add 45.6 ps.

The clock arrival spread behind these skews is that of the clock report of
run 013. The
nominal core_clk latency at FF runs from 225.0 to 269.0 ps (44.0 ps), and the
5% derates add about 14 ps between two taps whose paths part at the trunk.
The earliest registers are the ungated ones (225.0 ps), and the latest are in
the ingress (269.0 ps), so paths from free registers into the ingress need the
most (median skew 63.9 ps, 300 buffers).

The macros take their 50 ps hold from the typical-only SRAM model at every
corner, against about 5 ps for a flop. Their clock pins are balanced to the
same latency as the flops, so a write register on an ungated tap sees a skew
of 24 ps on top of the 50 ps. The model's early derate of 0.90 is on the macro
cell delays only and does not change this check. These 1,293 buffers rest on
the typical-only model and are an estimate.

Input ports count from the registers' mean clock arrival with a minimum delay
of 0, so the capture register's late arrival meets the reference's early
arrival with no reconvergence credit. The median skew there is 42.2 ps, of
which about 27 ps is the derate.

The following table gives the bare slack of the padded paths. The repair pads
to 8 ps in the tree and route stages and to 12 ps in the ECO.

==================  =======  =====  =====  ===
Bare slack (ps)     Buffers  cts    route  eco
==================  =======  =====  =====  ===
under -20           1,411    1,249  162    0
-20 to -8           1,770    1,707  63     0
-8 to 0             1,982    1,897  85     0
0 to 8              1,751    1,660  55     36
8 to 12             1,121    651    99     371
12 and more         1,324    1,106  218    0
==================  =======  =====  =====  ===

4,196 buffers (45%) are on paths that would hold without them on the final
extraction. 2,872 of these have a bare slack under 12 ps and serve the
margins. The other 1,324, all from the tree and route stages, would not be
needed even with the ECO's margin. They were set on estimates of a tree that
the ECO trims later.

5 Fix
=====

No cheap change to a repair setting or to the clock structure was found that
takes out a large share and is known to keep every figure. The margins can't
be lowered on this evidence. Sign-off's extraction reads up to 10 ps more on
the scan_clk wires than the ECO's own, and run 007b, which left hold to the
ECO alone, stopped at the global-route setup gate.

The macros could be clocked ahead of their registers, with the SRAM taps
balanced to the target less about 30 ps at SS (two delay buffers of their 90
to 155 ps chains). The worst setup slack at a macro input at SS is 61.4 ps and
that of the read paths 108.0 ps in sign-off, so both would stay positive. On
the paths of this run, about 20 ps at FF would take the macro paths that need
padding from 578 ends (990 buffers) to 416 ends (603 buffers). This rests on
the typical-only SRAM model and was not run.

The main fix is a later area and power job. It is to stitch the scan chains by
clock region and tap, so that neighbours in a chain share a tap, or to put a
lock-up latch where a chain crosses a region. The two causes next in size
would follow in the same job: hold repair only after the clock trim, on
extracted values, and a minimum input delay at the ingress ports agreed with
the link controller in place of 0.

6 Not checked
=============

Paths at SS and TT were not traced, and the stages were not run again with a
changed setting. The bare slack and the stage at which a buffer was needed are
read on the final database, while the repairs saw estimates of their own stage.
