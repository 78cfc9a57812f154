.. ---------------------------------------------------------------------------
.. 027-wide-floorplan.rst : floorplan and first builds of the derivative
.. ---------------------------------------------------------------------------

=================================================
027 Floorplan and first builds of the derivative
=================================================

The wide-memory derivative (``CONFIG=foyer_ftu_w256``, RTL ``af70f17``, 105,095
synthesized cells) takes its flow settings from
``flow/configs/foyer_ftu_w256.tcl``. Its floorplan was judged at placement and
global route with ``scripts/place_review.tcl`` before any detailed routing,
then the flow ran to the finish twice, run b with the mission configuration's
hold allowances and setup margin and run c with the figures derived from run
b. Every layout run used eight threads on cores 0 to 7, and trials compared
side by side four threads each. All timing at SS and FF rests on the
typical-only SRAM model and is an estimate at the macro pins.

1 Lanes without a floorplan
===========================

With a first site map (sites facing each other in pairs) and free placement,
the lanes of an eye did not stay in its tier. Both lanes of an eye read every
row macro, so nothing in the netlist ties a lane to one part of the tier. The
register positions of that placement read as follows (mean, in um).

==========================  =======  =======
Unit                        x        y
==========================  =======  =======
Lane 0 (eye 0, north)       85.0     163.7
Lane 1 (eye 0, north)       77.4     59.5
Lane 2 (eye 1, south)       367.0    72.7
Lane 3 (eye 1, south)       266.0    108.2
==========================  =======  =======

Lane 1 stood in the south tier and lane 3 mostly in the north half of the
band. The read registers of each lane (``word_q``, 4 x 240 bits) are therefore
placed before global placement, in their own tier, and the lane logic gathers
round them (``flow/read_registers.tcl``).

2 Placement trials
==================

The following table gives the placement trials. The review routes the placed
design globally without its clock nets and reports the gcell edges over the
adjusted capacity (25% of every layer's tracks kept in reserve unless the
trial says otherwise). No trial left an edge short of real tracks. The release
1.3 placement reads 276 under the same review.

=====  ================================================================  ==============
Trial  Read registers and site map                                       Over (edges)
=====  ================================================================  ==============
3      lane A's in channels 0-1 and 1-2, lane B's in 2-3 and 3-4; row    57,974
       macros MY MY MY R0 R0, south tier upside down
4      both lanes' in channel 2-3                                        271,029
5      both lanes' in channels 1-2, 2-3 and 3-4, bits in runs of 40      5,360
6      as 5, every row macro MY                                          14,851
A      as 5, channels 1-2 and 3-4 only                                   43,366
B      as 5, rows filled to half their width                             7,987
C      as 5, rows filled to 90% of their width                           4,775
D      as 5, south tier upright                                          32,001
E, G   as 5, channels 0-1 to 3-4 (rows to 90% and 70%)                   16,484, 14,279
H      as 5, bits dealt over the three channels in turn                  3,985
J      as H, every row macro MY                                          8,279
K      as H, inset banks turned (R0 MY)                                  4,107
L      as H, 10% of M6 in reserve                                        54
=====  ================================================================  ==============

In trial 3 every selected read word crossed site 2 to reach both lanes, and in
trial 4 all 1,920 registers of an eye and the pins of two macros crowded
channel 2-3: the overflow sat on M6 over the middle macros, the only
horizontal signal layer there. Trial H keeps one place per read bit for both
lanes and spreads each channel's registers over the height of the read pins.
Its overflow (3,881 of 3,985 edges horizontal, 3,189 on M6) lay over sites 2
and 3 in the north tier's write-pin rows, where the 240-bit write bus and the
read wires share M6. M6 holds no cell pins, so trial L keeps 10% of its tracks
in reserve rather than 25%. The global router then estimated that 12.4% of
the die was above what detailed routing can fill, but runs a to c routed with
no violation. The derivative keeps trial L.

3 Clock trunk
=============

The ingress region holds the slot state and left-neighbour registers of the
line buffers, which stand by the read registers and the row control, so it
reaches from the west zone to the inset banks. The following table gives the
tap balance target of the tree stage (global-route estimate at SS), which the
latest tap sets.

=============================================================  ========
Trunk                                                          Target
=============================================================  ========
Release 1.3 (mission configuration)                            404.1 ps
Ingress gate in the west zone (run a)                          452.1 ps
As run a, a repeater every 100 um along the spines             431.6 ps
Ingress gate at its registers' centroid, north of the trunk,   360.6 ps
and the repeaters (run b)
=============================================================  ========

4 Run b
=======

Run b (flow commit ``3665d53``) used the mission configuration's 7 ps hold
allowance at the ingress and packer flops and the inset macros and its 14 ps
setup margin. The following table gives the flow's own figures (setup at SS
and hold at FF, func, in ps).

================  ======  ======  ============================================
Stage             Setup   Hold    Note
================  ======  ======  ============================================
Placement         0.0     n/a     read to read register +85.2, read register
                                  to lane +148.3 (ideal clocks)
Tree              -19.8   9.2     226 delay buffers, one end short
Global route      20.7    8.1     82 edges over the adjusted capacity, none
                                  short; shift hold 8.1
Detailed route    n/a     n/a     0 violations, 135.6 s
ECO               25.1    13.1    2,984 estimated hold cells taken out, 0
                                  violations, 210.9 s
Finish            25.1    13.1    shift hold 13.1
================  ======  ======  ============================================

``signoff run signoff/foyer_ftu_w256.toml --only slack`` (-j 4, 1,092 s) read
setup +24.96 ps (``egr_frame_start`` to its pin register) and hold +11.07 ps
(shift at SS, a register crossing), with func hold at FF +11.72 ps on the
ingress write data into a row macro.

5 Hold allowances and setup margin
==================================

Sign-off's FF parasitics of run b and the flow's own were compared with
``scripts/extraction_gap.py``, which now also lists the macros' clock pins.
The following table gives the core_clk arrival at FF, sign-off's minus the
flow's, and the allowance that each group needs: the latest capture difference
less the earliest launch difference (-0.13 ps, at the ingress gate's enable
register). The figure in the configuration is rounded up to 0.5 ps.

============  =====  ========  ========  ========  ==========  =============
Group         Pins   Min (ps)  Mean      Max       Allowance   Configuration
============  =====  ========  ========  ========  ==========  =============
ingress       1,321  1.35      3.85      5.96      6.41        6.5
lane0         5,324  1.61      2.41      3.55      3.85        4.0
lane1         5,324  0.75      1.70      3.94      4.28        4.5
lane2         5,324  1.47      2.27      3.24      3.57        4.0
lane3         5,324  1.18      2.16      4.23      4.58        5.0
inset         1,690  2.14      2.54      3.05      3.32        3.5
packer        1,097  2.25      2.82      5.69      6.11        6.5
line macros   10     0.06      1.73      3.42      3.74        4.0
inset macros  4      3.67      3.88      4.07      4.38        4.5
ungated       1,786  -0.12     2.32      4.24
============  =====  ========  ========  ========  ==========  =============

The setup margin was measured on the same run, in one-corner sessions at SS
on either parasitics. Of the 2,000 worst ends, 1,834 are in both lists.
Sign-off read them 5.1 ps better than the flow on average and at most 12.3 ps
worse (``u_ingress.entry1[1]``), and the 20 ends under 60 ps at sign-off at
most 10.6 ps worse. The ECO stage's setup margin is therefore 12.5 ps, and its
hold margin stays at 13 ps.

6 Hold padding of the input ports
=================================

``scripts/port_hold.tcl`` lists the hold of every end of a functional input
port, in both modes, with the hold cells on its worst path, on the flow's
final extraction. The following table gives the ingress ends (489 ends of
``ing_*``), which carry nearly all the padding. Hold is the worse of the two
modes at FF.

================================================  ===========  ===========
Figure                                            Run b        Run c
================================================  ===========  ===========
Ends with hold cells on the worst path            369          346
Hold cells on those paths                         577          591
Hold of the padded ends, median and least         27.4, 20.4   27.4, 19.3
Mode that binds                                   shift, 369   shift, 346
Shift hold less func hold, median                 -12.1 ps     -3.1 ps
================================================  ===========  ===========

The ports are padded far above the aim of +10 ps. Every padded end bound in
shift, because the scan flop's hold check on ``D`` holds whether or not
``scan_en`` selects ``SI``, and sign-off keeps the hold check of every clocked
port, so no exception can take it out. Shift asked 12 ps more than func on
every end because of scan_clk's path to the core_clk mux: the port buffer of
placement and three cells of a repair chain, about 80 ps at FF ahead of the
mux. The port budgets count from a register's clock, early at launch, and the
capture flop's clock is late, with no common-path credit on that stretch. In
run b the path read as follows (FF, ``ing_data[79]`` to
``u_ingress.entry1[79]``).

::

   func   launch reference   211.2 ps   capture clock   236.8 ps   hold  +53.4 ps
   shift  launch reference   291.8 ps   capture clock   329.5 ps   hold  +41.3 ps
          scan_clk to the mux: 98.0 ps early, 112.7 ps late (core_clk: 17.6, 20.4)

``flow/scan_clock.tcl`` now drives the muxes from two held buffers, and shift
asks 3.1 ps more than func. The padding did not fall, because func itself asked
more in run c: the median end without its hold cells went from -0.9 to -16.7
ps in func, with the capture flops about 8 ps later behind the ingress spine's
west taps and another reference register. What remains above the aim is the
repair's target (13 ps and the ingress allowance of 6.5 ps over the 8 ps
uncertainty), the steps of the hold cells (about 22 to 52 ps each at FF), and
the early-to-late spread of some 25 ps over the whole tree that a port budget
pays because it counts from one register's clock. The ingress capture flops
stand at the west end of the ingress spine, the latest part of their region,
which this floorplan did not change.

7 Run c
=======

Run c (commit ``8b8732c``) took the allowances and the setup margin of section
5 and the scan clock of section 6. The following table compares the finished
databases of runs b and c (flow figures in ps, sign-off from ``signoff run
signoff/foyer_ftu_w256.toml --only slack -j 4``).

==================================  ===========  ===========
Figure                              Run b        Run c
==================================  ===========  ===========
Setup, flow, func SS                +25.1        +23.5
Hold, flow, worst scene             +13.1        +10.1
Setup, sign-off                     +24.96       +23.14
Hold, sign-off                      +11.07       +9.87
Sign-off run time                   1,092 s      1,083 s
Hold cells                          2,154        2,583
Cells as routed                     122,584      122,984
Cell area                           20,024.8     20,105.2 um2
Router violations                   0            0
==================================  ===========  ===========

The lanes' allowances, which the mission configuration did not have, took
about 430 more hold cells. Sign-off's worst setup end is again
``egr_frame_start`` at its pin register. Its worst hold moved to scan hops
between the row control's ``read_select`` registers (ungated, func and shift
at FF), +10.11 ps in the flow and +9.87 ps at sign-off, 0.13 ps under the
aim: the ungated flops have no allowance, and the repair left these ends
under its 13 ps margin. The scan shift simulation of run c's netlist
(``scripts/scan_shift_sim.py`` with the kit's model of the wide macro) passed
all 16 chains, 27,390 flops, the longest 1,943 flops, and the four-state
reset simulation (``tools/reset_sim.py``) passed on it.

8 Mission configuration
=======================

The settings of both configurations moved into ``flow/configs/`` at commit
``7cb7fb1``, and every change of this run is gated by a setting that only the
derivative's file sets. The mission configuration was rebuilt from scratch
at eight threads at ``7cb7fb1`` and again at ``8b8732c`` (``make finish gds
THREADS=8 CPUS=0-7`` into scratch folders). Both gave release 1.3's final DEF
(sha256 ``cfc7f09b15f29945cd3e1a0dfac4e7d458b8c12547c1cd3caa03e8f59bbdb8f8``)
and GDS (``scripts/gds_digest.py``,
``58b5b5361e07cb92727f819b9f9014b3eef063cbc9b6898333bf86615c426448``).

One change reaches the mission configuration's checks: the floorplan check
takes a south tier within one row of the die edge, as it takes the north tier,
since the upside-down tier stands 0.024 um above it.

9 Run d and sign-off
====================

Run c missed the +10 ps hold aim by 0.13 ps at sign-off (hold +9.87 ps in
func and shift at FF), on a scan hop between two free-running row-control
registers, ``u_row_control.read_select[52]`` to ``[53]``. The free-running
flops were the one group that the ECO stage repaired without an allowance.
On run b's parasitics ``scripts/extraction_gap.py`` gives them 4.57 ps, so run
d gives them 5.0 ps and changes nothing else. The flow reran from the trunk,
since every stage stamps the configuration file. Its trunk, tree and route
databases came out equal to run c's, and the ECO stage then laid the hold
cells with the new group.

A full sign-off with ``--record`` on run d (53 min, ``-j 8``) ended SIGNOFF
PASS with 29 checks passed and frozen, antenna, levels, faults and record not
applicable. The derivative was then rebuilt from scratch at eight threads in a
scratch folder, and its final DEF (sha256 ``9f92eb6d…06ef8``) and GDS equal
those of run d. The figures are given in the following table, against the
mission configuration's release 1.3 at the mission grade (run 025d).

==========================================  ======================  ======================
Figure                                      Mission, release 1.3    Derivative, run 027d
==========================================  ======================  ======================
Setup slack, func, SS, sign-off             +48.4 ps                +28.5 ps
Hold slack, worst scene, sign-off           +9.98 ps                +10.86 ps (func and
                                                                    shift, FF)
Static drop, worst rail (estimate)          2.00%                   1.84%
Power at TT, workload (estimate)            287.1 mW                241.5 mW
Cells, synthesized / routed                 91,215 / 103,571        105,095 / 122,661
Cell area                                   17,620.2 um2            20,087.1 um2
Hold cells                                  2,048                   2,260
SLVT share                                  13.5%                   13.0%
Utilization, macros counted (sign-off)      62.8%                   65.3%
Wire length                                 1.350 m                 1.746 m
core_clk insertion delay, SS, nominal       354.0 to 372.4 ps       315.2 to 335.6 ps
core_clk skew, SS / FF                      18.4 / 50.6 ps          20.4 / 29.8 ps
Flops behind a regional gate                93.7%                   93.4%
Enables, worst setup / hold slack           228.8 / 136.1 ps        129.0 / 135.4 ps
Scan chains, longest                        16, 1,721 flops         16, 1,943 flops
==========================================  ======================  ======================

The project's own checks passed on the rebuilt database: floorplan (channel
density at most 49.1%), bump table, clock report, scan shift of all 16 chains
(27,390 flops), four-state reset, cell counts and the Liberty check. Both
equivalence proofs of ``make equivalence`` ended EQUIVALENT.

10 Not done and open
====================

- The allowances rest on one comparison (run b). Runs c and d were not
  measured again.
- The ingress capture flops stand at the west end of the ingress spine, and
  the port-fed ends stay padded to a median of +27 ps at FF.
- The longest scan chain holds 1,943 flops, against the mission
  configuration's 1,721.
- The global router's reserve on M6 (10%) was judged by one detailed route
  per run. Its estimate of the share above what detailed routing can fill
  (12.8%) was not borne out in runs a to c, but it is the router's own
  warning.
