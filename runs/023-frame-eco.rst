.. ---------------------------------------------------------------------------
.. 023-frame-eco.rst : frame-start interrupt as a functional ECO on release 1.1
.. ---------------------------------------------------------------------------

=====================================================
023 Frame-start interrupt ECO on the release 1.1 base
=====================================================

Release 1.2 adds STATUS bit 4 (FRAME) and IRQ_ENABLE bit 4 (*FOYER-FTU
interface*, section 8.4) as a functional ECO on the signed-off database of
release 1.1. rtl/ and tb/ stay those of release 1.1. The change to both is
eco/frame_irq.patch, the cell patch is eco/frame_irq.eco, and the layout stage
is eco/frame_irq.tcl (*FOYER-FTU frame-start interrupt ECO*). All layout runs
used eight threads on cores 0 to 7.

1 Base
======

``make base`` in a clean checkout of commit d2ae03c built release 1.1 from
synthesis to the finished database in about 20 minutes, and ``make
base-check`` read the final DEF's sha256 as 1af9f0c1...703b, equal to release
1.1. The check was seen to fail on a copy of the DEF with one comment line added
and on a missing DEF.

2 Review and RTL
================

The interface text and the ECO plan were reviewed against the specification
alone (*FOYER-FTU design review*, section 4). Finding E1 changed the RTL: a
frame start applied just after a core reset could raise a request that the
acknowledge of the handshake cut by the reset drops within two core_clk
cycles. The core now starts no frame request while it settles (63 cycles),
which outlasts the reg_clk side of the cut handshake, and holds the frame start
until then. The other findings changed the text only.

``make eco-precheck`` applies the cell patch to the base netlist and proves it
equal to the new RTL. The first patch (31 cells) and the one with E1's gating
(32 cells) both came out EQUIVALENT in the full proof with registers free and
in the packer's register-by-register proof, in about 80 s each.

3 Layout
========

Three ECO runs were made. The following table gives each, with the flow's own
figures on its extraction.

=====  ==================================================  =====  ==========  ==========  ==========================
Run    Change                                              Cells  ECO setup   ECO hold    Result
=====  ==================================================  =====  ==========  ==========  ==========================
1      new cells legalized in 8 x 2 um windows of fill     34     192.6 ps    15.1 ps     3,740 fill cells taken
       taken out around each anchor; four core_clk flops                                  out; sign-off's frozen
       on one ungated leaf                                                                 check stopped at a cell
                                                                                           and a net of one name
2      new nets renamed frame_*; all fill taken out and    34     150.3 ps    15.1 ps     frozen passed; ungated
       put back after repair                                                               skew at SS 14.3 -> 15.5 ps
3      one new core_clk flop on each of four ungated       34     133.9 ps    15.0 ps     clock report equal to
       leaves beside the register block                                                    release 1.1
=====  ==================================================  =====  ==========  ==========  ==========================

In run 2 the leaf that took all four core_clk flops came 2.5 ps later at SS
(352.0 to 352.8 ps before, 353.7 to 355.3 ps after), which raised the ungated
region's latest arrival from 354.1 to 355.3 ps. Run 3 puts one flop on each of
four ungated leaves whose latest arrival was 352.0 to 352.4 ps, and every line
of the clock report's region table equals release 1.1's.

Before repair, the worst ECO path was a hold miss of -33.1 ps from
``frame_acknowledge`` (reg_clk) into the first stage of its core_clk
synchronizer. The path is false for hold in func, but in shift every domain runs
on scan_clk, and the reg_clk tree is shorter. The repair, limited to the ECO's
nets with every base cell locked and every untouched base net held, laid two
hold cells on it (hold19845, HB3xp67, and hold19846, HB2xp67, in run 3). The flow's
whole-design figures after the ECO equal those of release 1.1 (setup +19.0 ps
at SS, hold +13.0 ps at FF, 0 router violations).

The ECO stage took 219 s. In a clean checkout of commit ac09a59 it built a
final DEF equal byte for byte to the working one (sha256 96023898...8cf81), and
the hand-off models came out equal to the committed ones.

4 Checks
========

The function sign-off of the new RTL and bench (``signoff run --only
lock,design,bench,mutants,coverage``) passed: all 12 bench runs, line coverage
99.54%, branch coverage 98.93%, mutants 29 of 30 (all) and 18 of 20 (control).
The survivors are the three of release 1.1 (4, 91 and 102, numbered 92 and 103
before). None of the 30 mutants fell in the frame-start logic, so three changes
were made to it by hand and run against the four runs that test FRAME. Each
failed a run, as the following table gives.

==============================================  ==============  ===============================================
Change                                          Run that fails  Failure
==============================================  ==============  ===============================================
clearing write wins over a set in its cycle     registers       clearing write on the FRAME edge: reg_irq rose
                                                                0 times
no wait for the settling after a core reset     reset_core      FRAME rose 3 reg_clk edges before its window
frame acknowledge kept through a reg reset      reset_reg       request held through the reset gave FRAME 0
==============================================  ==============  ===============================================

On the database of run 2, sign-off's size, structure, equiv, rtl, crossings and
frozen checks passed. Its frozen figures were 34 cells added and none removed,
resized or moved, with 69 nets rerouted. On run 3, the project's own checks
passed: the clock report, scan shift through all 16 chains (24,296 flops,
chain 13 of 1,719 and chain 15 of 147), the four-state reset simulation, the
floorplan and bump checks, the cell counts and the Liberty check of the new
models (worst 0.54 ps). ``make equivalence`` proved the ECO netlist equal to the
new RTL.

The bench's runs take 46 s in all, over the 40 s that sign-off advises, so
gate-level simulation and the mutants run longer. The frame and inset runs of
release 1.1 take about 8 s each.

5 Added cells
=============

The 34 cells of run 3 are given in the following table (masters without their
``_ASAP7_75t`` part). The first 32 are the patch, the last two the repair. The
base pins that moved are the data inputs of ``u_registers.reg_irq`` and
``u_registers.reg_rdata[4]``, and each new flop is stitched into its chain
after the base flop that eco/frame_irq.eco names.

==================================================  =========  ====================================================
Cell                                                Master     Purpose
==================================================  =========  ====================================================
u_registers.frame_gathered$_DFF_P_                  SDFHx1_L   frame start gathered (core_clk)
eco_frame_busy                                      NAND3x1_R  request, acknowledge or settling
eco_frame_idle                                      INVx1_R    handshake idle
eco_frame_gather                                    OAI21x1_R  new frame start, or kept while busy
eco_frame_gathered_reset                            AND2x2_R   core reset of frame_gathered
u_registers.frame_request$_DFFE_PP_                 SDFHx1_L   frame request (core_clk)
eco_frame_pending                                   OAI21x1_R  requesting, or gathered and idle
eco_frame_request_set                               AND3x1_R   request next state with core reset
u_registers.u_sync_frame_acknowledge.stage$_DFF_P_  SDFHx1_L   acknowledge synchronizer, first stage
u_registers.u_sync_frame_acknowledge.q$_DFF_P_      SDFHx1_L   acknowledge synchronizer, second stage
eco_frame_acknowledge_in                            INVx1_R    acknowledge from reg_clk
eco_frame_acknowledge_stage_out                     INVx1_R    between the synchronizer stages
u_registers.u_sync_frame_request.stage$_DFF_P_      SDFHx1_L   request synchronizer, first stage
u_registers.u_sync_frame_request.q$_DFF_P_          SDFHx1_L   request synchronizer, second stage
eco_frame_request_in                                INVx1_R    request from core_clk
eco_frame_request_stage_out                         INVx1_R    between the synchronizer stages
eco_frame_request_sync_out                          INVx1_R    synchronized request
u_registers.frame_acknowledge$_DFF_P_               SDFHx1_L   frame acknowledge (reg_clk)
eco_frame_acknowledge_reset                         AND2x2_R   acknowledge next state with reg reset
u_registers.status[4]$_DFF_P_                       SDFHx1_L   STATUS.FRAME
eco_frame_set                                       AND2x2_R   set: new synchronized request
eco_frame_clear                                     AND2x2_R   clear: write of 1 to STATUS bit 4
eco_frame_keep                                      NOR2x1_R   FRAME kept unless cleared
eco_frame_status_set                                OA21x2_R   FRAME next state, set wins, reg reset
eco_frame_status_out                                INVx1_R    FRAME for the read data
u_registers.irq_enable[4]$_DFF_P_                   SDFHx1_L   IRQ_ENABLE bit 4
eco_frame_enable_out                                INVx1_R    enable for the read data and its hold
eco_frame_enable_write                              AO22x1_R   write of IRQ_ENABLE or hold
eco_frame_enable_reset                              AND2x2_R   enable next state with reg reset
eco_frame_irq                                       AO21x1_R   reg_irq next state: old OR new bit
eco_frame_read_select                               AO22x1_R   bit 4 of IRQ_ENABLE or STATUS by address
eco_frame_read                                      AO31x2_R   reg_rdata[4] next state: old OR local read of bit 4
hold19845                                           HB3xp67_R  hold: frame_acknowledge into its synchronizer, shift
hold19846                                           HB2xp67_R  hold: frame_acknowledge into its synchronizer, shift
==================================================  =========  ====================================================
