.. ---------------------------------------------------------------------------
.. 019-baseline.rst : cells, scan chains and power of release 1.0
.. ---------------------------------------------------------------------------

==================================
019 Baseline of release 1.0
==================================

This run records the area, scan chains and power of release 1.0 (commit
``3a1f5ce``, the database of run 018), against which the hold repair and scan
work of release 1.1 is measured. The cell count script now gives the cells and
the LEF area of each kind, traces the scan chains with the clock region of
every flop, and can add the power of each kind from a per-instance report.
Nothing was built or signed off again. The script ran on the final netlist of
run 018's build (``backend/final.v``) in 21 s::

    taskset -c 8-11 python3 flow/cell_counts.py backend/final.v 25 --chains \
      --lef $PLATFORM_DIR/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef $PLATFORM_DIR/lef/fakeram_256x128.lef \
      --power signoff/full/power/instances.tsv

It exits with 0, because every flop lies on a chain that ends at a scan_out
port and SLVT is 9.0% of the cells. ``make own-checks`` runs the same without
the power file.

1 Cells by kind
===============

Hold cells are the cells with HB masters, whatever their names. The clock tree
holds every buffer, inverter and clock multiplexer on a net from core_clk,
desc_clk, reg_clk or scan_clk to a register or macro clock pin. These are
1,554 buffers, the three clock multiplexers (``u_*_clock_mux.u_select``) and
two inverters that carry scan_clk to the desc_clk and reg_clk multiplexers.
The seven regional gates are the clock gates. Other buffers and inverters,
including the port buffers and the multiplexers' select inverters, are counted
as data path. Areas are the SIZE of each master in the LEF, and power is that
of the per-instance report of run 018's sign-off at TT (section 3). The
following table gives the kinds.

======================  =======  ==========  ==========
Kind                    Cells    Area (um2)  Power (mW)
======================  =======  ==========  ==========
Hold cells              9,686    639.6       0.750
Buffers, inverters      24,294   1,453.0     7.419
Clock tree              1,559    306.9       20.407
Flops                   24,287   8,918.7     40.883
Latches                 0        0.0         0.000
Clock gates             7        1.9         0.047
Logic                   50,562   6,806.7     8.788
Tie, physical           224      9.8         0.000
Standard cells          110,619  18,136.6    78.293
Macros                  28       39,325.4    110.750
======================  =======  ==========  ==========

The standard cells match run 018's count and its sign-off cell area of
18,137 um2. The Vt shares are unchanged at 29.8% LVT, 61.2% RVT and 9.0% SLVT.
The hold cells take 3.5% of the standard cell area and 1.0% of its power. The
macro power in this table is only what the SRAM Liberty model gives, and it is
an estimate (section 3).

2 Scan chains
=============

Each chain was followed from its scan_in port through the SI pin and QN output
of each flop, and through buffers, inverters and hold cells only, to a
scan_out port. The 16 chains hold all 24,287 flops, in the same order and
lengths as the scan chain file of the build and its scan shift check. A core_clk
flop is in the region of the regional gate that its clock passes, or ungated
when it stands behind no gate. The region totals
are those of the clock report of run 018. A crossing is a pair of neighbours
in a chain that lie in different regions. The following table gives the flops
of each region per chain.

=====  ======  =======  =====  =====  =====  =====  =====  ======  =======  ========  =======  =========
Chain  Flops   ingress  inset  lane0  lane1  lane2  lane3  packer  ungated  desc_clk  reg_clk  Crossings
=====  ======  =======  =====  =====  =====  =====  =====  ======  =======  ========  =======  =========
0      1,721   428                           1,293                                             88
1      1,721   62              22            1,637                                             42
2      1,721   20              790           908                   3                           155
3      1,721   58              1,007         654                   2                           180
4      1,721   18              1,348         345                   10                          204
5      1,721   70              1,506         3      96             46                          135
6      1,721   251             171           4      926            369                         221
7      1,721            57                          1,136  1       527                         123
8      1,721   2        1             159           1,445          114                         86
9      1,721            4             666           898    4       149                         144
10     1,721   4        210           1,033         330    3       141                         290
11     1,721            707           983           13     10      8                           98
12     1,721            178           1,339                180     24                          241
13     1,715            37            664                  899     115                         370
14     57                                                                   57                 0
15     142                                                                            142      0
Total  24,287  913      1,194  4,844  4,844  4,844  4,844  1,097   1,508    57        142      2,377
=====  ======  =======  =====  =====  =====  =====  =====  ======  =======  ========  =======  =========

Every core_clk chain spans two to six regions, and 2,377 of its 24,074
neighbour pairs (9.9%) cross a region. The regions alternate along a chain
rather than follow one another, because the chains are stitched by location.
Chain 13 changes region 370 times with 899 packer and 664 lane1 flops. The
desc_clk and reg_clk chains stay in their own domain. If the 14 core_clk
chains were stitched region by region, at most seven pairs would cross, one at
each boundary between the eight regions. That was not run.

The following table gives the ends of each chain.

=====  ============  =========================================================  =============================================================
Chain  Scan out      First flop (at scan_in)                                    Last flop
=====  ============  =========================================================  =============================================================
0      scan_out[0]   ``u_ingress.entry1[11]$_DFFE_PP_``                         ``u_ingress.entry1[214]$_DFFE_PP_``
1      scan_out[1]   ``g_eye[1].u_line_buffer.g_half[0].row_q[0][12]$_DFF_P_``  ``u_ingress.entry0[214]$_DFFE_PP_``
2      scan_out[2]   ``g_lane[2].u_lane.prev_word[3][1][14]$_DFF_P_``           ``g_lane[0].u_lane.first_tap[2][13]$_DFF_P_``
3      scan_out[3]   ``g_eye[1].u_line_buffer.g_half[0].row_q[2][29]$_DFF_P_``  ``g_lane[0].u_lane.window[4][1][1][13]$_DFF_P_``
4      scan_out[4]   ``g_lane[2].u_lane.window[1][0][3][7]$_DFF_P_``            ``g_lane[0].u_lane.weighted_carry[2][12]$_DFF_P_``
5      scan_out[5]   ``u_row_control.read_select[51]$_DFFE_PP_``                ``g_lane[0].u_lane.weighted_sum[1][14]$_DFF_P_``
6      scan_out[6]   ``g_eye[1].u_line_buffer.g_half[1].row_q[1][0]$_DFF_P_``   ``u_descriptor.g_eye[1].staging[22]$_DFFE_PP_``
7      scan_out[7]   ``u_row_control.read_select[74]$_DFFE_PP_``                ``g_eye[0].u_inset_buffer.distance_top[1]$_DFFE_PP_``
8      scan_out[8]   ``g_lane[3].u_lane.window[1][1][0][23]$_DFF_P_``           ``g_eye[0].u_inset_buffer.macro_data[22]$_DFF_P_``
9      scan_out[9]   ``g_lane[3].u_lane.window[2][0][1][1]$_DFF_P_``            ``u_descriptor.g_eye[0].shadow[6]$_DFFE_PP_``
10     scan_out[10]  ``g_lane[3].u_lane.window[3][2][1][2]$_DFF_P_``            ``g_eye[0].u_inset_buffer.g_lane[1].word_index[6]$_DFFE_PP_``
11     scan_out[11]  ``g_eye[1].u_inset_buffer.g_lane[1].word[27]$_DFFE_PP_``   ``u_row_control.row_sent_event$_DFF_P_``
12     scan_out[12]  ``g_lane[2].u_stitch.upscaled_q[19]$_DFF_P_``              ``u_row_control.header[26]$_DFFE_PP_``
13     scan_out[13]  ``g_lane[2].u_stitch.blend_carry[2][7]$_DFF_P_``           ``g_lane[0].u_stitch.pixel[24]$_DFF_P_``
14     scan_out[14]  ``u_desc_reset_sync.u_sync.stage$_DFF_P_``                 ``u_descriptor.hold_data[7]$_DFFE_PP_``
15     scan_out[15]  ``u_registers.config_hold[19]$_DFFE_PP_``                  ``u_registers.reg_rdata[28]$_SDFF_PP0_``
=====  ============  =========================================================  =============================================================

3 Power
=======

Sign-off computes power at TT in func mode, with the activity of the
workload test of the testbench. Its report gives::

    PASS  total: 287 mW on the run test=workload, mode func, corner TT
    note: activity comes from a run without cell delays, so glitch power is left out

The following table gives the figures of run 018. The first column is read
from the sign-off report (``report.json``). The second sums the per-instance
report (``power/instances.tsv``) over the kinds of section 1. The macro power
rests on the typical-only SRAM model and is an estimate, and so are the total
and the internal power.

==========================  ===============  ======================================
Figure (mW)                 Sign-off report  Per-instance report, by kind
==========================  ===============  ======================================
Total                       287.04
Macros                      208.75           110.75 from the SRAM Liberty model
Outside the macros          78.29            78.29, the standard cells
Clock                       20.45            20.41 clock tree, 0.05 clock gates
Sequential                  40.88            40.88 flops
Combinational               16.96            0.75 hold cells, 7.42 buffers and
                                             inverters, 8.79 logic
Internal                    157.98           51.69 standard cells, 106.29 macros
Switching                   27.24            26.39 standard cells, 0.85 macros
Leakage                     3.83             0.22 standard cells, 3.61 macros
==========================  ===============  ======================================

The power outside the macros is the total less the macro power, 78.29 mW. It
equals the sum of the clock, sequential and combinational figures and the sum
of the standard cells in the per-instance report. The clock tree and the
clock gates make up the sign-off clock figure to 0.01 mW. The macro figure is
the 110.75 mW of the Liberty model plus 98.0 mW, 3.5 mW for each of the 28
macros, and only the Liberty part appears in the per-instance report and in
the internal, switching and leakage figures (189.04 mW together).

Of the power outside the macros, the flops take 52%, the clock tree 26% and
the hold cells 1.0% (0.750 mW). The hold cells' own power is small. Their
load on the scan and data nets is counted with the cells that drive them,
and this run does not separate it.

4 Not checked
=============

Power was read from run 018 only. No power was computed in shift mode or at
another corner, and the per-instance report was not compared with a second
power run. The scan chains were traced on the netlist and not simulated again
(run 018's scan shift check passed on the same database). The region of a flop
follows the netlist's clock connections and not timing. The count of crossings
for a region-by-region stitch is arithmetic only.
