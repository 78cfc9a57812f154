.. ---------------------------------------------------------------------------
.. eco_frame_start.rst : frame-start interrupt, functional ECO of release 1.2
.. ---------------------------------------------------------------------------

=========================================
FOYER-FTU frame-start interrupt ECO
=========================================

This record describes the frame-start interrupt of release 1.2, which was made
as a functional ECO on the release 1.1 database. From release 1.3 the change is
part of rtl/ and tb/ and is built from synthesis with the rest of the design.
The files that the record names (``eco/frame_irq.patch``,
``eco/frame_irq.eco``, ``eco/frame_irq.tcl`` and ``eco/design.json``) stand at
commit ``6c4bbff``. eco/ now keeps the generic stage for a later ECO:
``eco/functional_eco.tcl``, ``eco/patch_netlist.py`` and
``eco/write_patch.py``, with their make include ``eco/eco.mk``.

1 Change
========

Release 1.2 adds bit 4 of STATUS, FRAME, and bit 4 of IRQ_ENABLE (*FOYER-FTU
interface*, sections 8.2 and 8.4). The change is made as a functional ECO on
the signed-off database of release 1.1: placement, clock tree and routing of
release 1.1 stay, and only the new logic and what its timing needs are added.
Release 1.1's RTL and testbench stay in the repository as they are, so that
make rebuilds the base database, and the change to both is a patch that make
applies to a copy.

2 Logic
=======

2.1 Frame event
---------------

The row control registers each applied frame start one cycle late in its
``apply_d1`` flop, which is high for one core_clk cycle, one edge after the
strobe's sampling edge k is evaluated. This flop output leaves the row control
as ``frame_event`` and goes to the register block. No other row control logic
changes.

2.2 Frame handshake
-------------------

The event crosses to reg_clk by a four-phase handshake of its own, built like
the one that carries STATUS bits 0 to 3, but without a data word, since the
request itself is the event. Its registers are given in the following table.

=============================  ========  ======  ===================================================
Register                       Clock     Reset   Next state
=============================  ========  ======  ===================================================
frame_gathered                 core_clk  0       frame_event, or 1 while it was 1 and no request
                                                 was started
frame_request                  core_clk  0       1 from a gathered event while request and the
                                                 synchronized acknowledge are 0, until the
                                                 synchronized acknowledge is 1
u_sync_frame_acknowledge       core_clk  none    two-flop synchronizer of frame_acknowledge
u_sync_frame_request           reg_clk   none    two-flop synchronizer of frame_request
frame_acknowledge              reg_clk   0       synchronized frame_request
status[4] (FRAME)              reg_clk   0       set by synchronized request and no acknowledge,
                                                 cleared by a write of 1 to STATUS bit 4, set wins
irq_enable[4]                  reg_clk   0       written from reg_wdata[4] at IRQ_ENABLE
=============================  ========  ======  ===================================================

The core resets its side with core_reset and the register side resets its own
with reg_reset, as in the existing status handshake. The synchronizers have no
reset and stand behind the ``ftu_sync`` wrapper. ``reg_irq`` takes
``status_next[4] & irq_enable_next[4]`` into its OR, and a read of IRQ_ENABLE
or STATUS returns the new bit 4. Both crossings are bounded by the existing
clock-to-clock maximum delays of the constraints (one period of the capturing
clock), so no constraint changes.

3 Netlist patch
===============

No tool computes a functional patch here, so the change is written by hand as a
list of cells in ``eco/frame_irq.eco``. Each line gives a cell's name, master,
purpose and connections, or a pin of a base cell that moves to a new net. The new
cells connect to base nets that carry register outputs, buffered ports, the reset
and the address decodes that the base netlist already has. The new flops take the
names that synthesis gives the same registers, so that the equivalence checks
pair them. Two base flops change their data input: ``reg_irq`` and
``reg_rdata[4]`` each take an OR of their old input net and the new term. Their
old logic stays in place and keeps driving the old net.

The patch is applied to the netlist first and proved equal to the new RTL, before
any layout, and the same file is then applied to the database.

4 Layout
========

4.1 Placement
-------------

Each new cell is placed at the mean location of the base cells that it connects
to, and legalized with every base cell locked. Fill cells are taken out only
under the new cells and put back in the gaps that are left. No base cell is
moved or removed.

4.2 Clock
---------

Each new flop hangs on a leaf clock net of its domain next to the base flops
that it joins. The four core_clk flops go on four ungated leaves beside the
register block, one each, so that no leaf's latency rises by more than a
fraction of a ps. The reg_clk flops go on the leaves of the existing status
handshake, ``status`` and ``irq_enable``. The tree is not rebuilt.

4.3 Scan
--------

The new flops are SDFH scan flops like the rest. Each one is stitched into the
chain of its domain directly after a base flop of the same leaf: the four
core_clk flops into chain 13 (1,715 to 1,719 flops) and the five reg_clk flops
into chain 15 (142 to 147). The chain count stays at 16, the longest chain at
1,721 flops, and no chain starts or ends on a new flop. A chain of odd length
delivers its input inverted, so chain 15 now inverts.

4.4 Routing and repair
----------------------

The nets whose pins change are rerouted by incremental global and detailed
routing, with every other wire kept. Hold and setup are then checked on the
extracted database. Repair is limited to the ECO's own paths and inserts buffers
only, so no base cell is resized.

5 Checks
========

The following table gives what covers each part of the change.

===================================  ==============================================================
Part                                 Check
===================================  ==============================================================
Function                             Testbench runs on the new RTL, coverage and mutants
Netlist patch                        Equivalence of the patched netlist with the new RTL
Layout                               Sign-off of the ECO database, with its frozen section: ports,
                                     placement, pins and outline of release 1.1 kept
Scan                                 Scan shift simulation through all 16 chains of the ECO netlist
Reset                                Four-state reset simulation of the ECO netlist
===================================  ==============================================================
