.. ---------------------------------------------------------------------------
.. design_review.rst : review findings, fixes and covering runs
.. ---------------------------------------------------------------------------

=======================
FOYER-FTU design review
=======================

1 Findings
==========

The architecture was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. Each finding
below was shown by a failing case, and each has been fixed. D1 to D11 concern
the architecture, its floorplan and its budgets. D12 to D15 concern behaviour at
the ports and are resolved in the *FOYER-FTU interface* specification, cited by
section. Severity is high where normal operation fails, medium where a late
input, a reset or an update fails, and low where a figure or count was wrong.

The findings are given in the following table. A bench run is named by its
test argument (test=NAME).

+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| ID   | Failing case                                   | Severity | Fix                                            | Covered by                     |
+======+================================================+==========+================================================+================================+
| D1   | An inset covers rows 1,280 to 2,559. On row 0  | high     | The blend stages on the periphery path are     | bench run test=inset, rows     |
|      | the inset gate is closed, and the three stitch |          | behind the packer gate. Only the inset         | before, inside and after the   |
|      | stages that every pixel passes were behind it, |          | operand, its alignment and alpha are behind    | inset checked pixel by pixel   |
|      | so rows 0 to 1,279 would leave with frozen     |          | the inset gate, and alpha is forced to 0 by    | against the model              |
|      | pixels.                                        |          | the inset region's active flag while that gate |                                |
|      |                                                |          | is closed.                                     |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| D2   | Four row words on one time-multiplexed 128-bit | high     | A lane reads its four row macros in the same   | RTL assertion on the           |
|      | bus reach the window up to 3 cycles apart      |          | cycle, takes two consecutive slots at row      | read-to-beat distance of every |
|      | (depth 19 to 22). At the start of lane B the   |          | start for the apron word and word 0 (depth     | word, all four lanes, in every |
|      | apron word and word 0 share one macro read per |          | 17), and the slot frame restarts at each       | bench run                      |
|      | 8-cycle frame (depth 27). The limit is 18.     |          | accepted strobe.                               |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| D3   | Row 999 has no inset, so the inset gate is     | high     | Bank select, row tags, write pointer and the   | bench run test=inset, insets   |
|      | closed. With the inset-buffer write side       |          | swap at the strobe are behind the ingress      | starting on row 0 and on a     |
|      | behind it, the inset row for row 1,000 can be  |          | gate. The inset gate is open on row n when row | later row, and a descriptor    |
|      | neither tagged nor switched into a bank. The   |          | n or row n+1 has an inset.                     | that turns the inset on        |
|      | first inset row of every frame underruns, and  |          |                                                | mid-frame                      |
|      | prefill cannot load an inset row in blanking.  |          |                                                |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| D4   | The 35 um band below one lane's five macros    | high     | The end zones shrink to about 20 um (ingress)  | density map of the first       |
|      | (3,766 um2) had to hold the lanes of both eyes |          | and 30 um (stitch and packer), the inner       | placement, floorplan check in  |
|      | (3,738 um2), a density of 99% against the      |          | channels widen to about 20 um, and each lane's | CI                             |
|      | limit of 70%.                                  |          | logic uses its own tier's channels and its     |                                |
|      |                                                |          | half of the band. The strap pitch is set for   |                                |
|      |                                                |          | the local density of about 8 W/mm2.            |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| D5   | Eye 0 sends set A 100 cycles and set B 50      | medium   | Each eye has a staging, a shadow and an active | bench run test=descriptor,     |
|      | cycles before a strobe. B overwrote A in the   |          | set. A set moves to shadow after 64 cycles in  | commits 63, 64 and 65 cycles   |
|      | single staging register before A had           |          | staging, and the accepted strobe makes the     | before a strobe, two sets for  |
|      | qualified, so the row kept the old set         |          | shadow set active. A descriptor waits in the   | one eye at 100 and 50 cycles,  |
|      | although A had been committed in time. A       |          | crossing for at most 64 cycles.                | and the other eye's descriptor |
|      | waiting eye 0 descriptor also held an eye 1    |          |                                                | queued behind                  |
|      | descriptor behind it for up to a row.          |          |                                                |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| D6   | A core reset during blanking forces the        | medium   | Signals that leave a gated region are          | bench run test=reset_core,     |
|      | ingress gate open while the ready flop behind  |          | qualified by a region-active flag that resets  | core reset in blanking with    |
|      | it is frozen at 1. ing_ready is then 1 for one |          | to 0, and each ready output falls before the   | ing_valid held high, and the   |
|      | edge, and a header beat is taken into logic    |          | logic behind it resets (D15).                  | same with desc_valid           |
|      | being reset and lost.                          |          |                                                |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| D7   | Configuration crossings cleared both halves on | medium   | Either reset clears only handshake state. The  | bench run test=reset_reg,      |
|      | either reset. reg_rst_n during active row 500  |          | core copy is reset by core_rst_n alone,        | reg_clk reset alone in an      |
|      | then clears the core copy of the frame         |          | reloaded once both sides are out of reset and  | active row, then an access in  |
|      | geometry and closes the gates in mid-packet.   |          | applied at the next frame start. Accesses to   | the first cycle after it ends  |
|      |                                                |          | core registers wait for that reload.           |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| D8   | Inset row n arrives after strobe n. With two   | medium   | The ingress discards and counts a packet whose | bench run test=late, one late  |
|      | banks and an in-order link, one inset row      |          | output rows have all been strobed (FOYER-FTU   | inset packet and one late      |
|      | enters per strobe, so every later inset row of |          | interface, 4.2, step 3).                       | periphery packet, with the     |
|      | the frame is one row late (up to 1,280         |          |                                                | following rows checked         |
|      | underruns).                                    |          |                                                |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| D9   | The enable budget used fast-corner figures (50 | low      | The budget is derived at SS and leaves 290 ps  | gating slack at SS and FF in   |
|      | ps clock to output, 30 ps gate setup). At SS   |          | for the enable wire. Each enable register is   | every sign-off run, and the    |
|      | they are 93 ps and 63 ps, and a gate near the  |          | placed within 15 um of its gate.               | enable placement check         |
|      | trunk centre sees its clock 230 ps before its  |          |                                                |                                |
|      | flops.                                         |          |                                                |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| D10  | The macro model is typical only, so its 50 ps  | low      | Hold cells count in the area that sets the     | hold slack at SS and FF in     |
|      | hold applies at SS as well, where 60 ps of     |          | outline, and hold at the macro inputs is       | sign-off                       |
|      | skew calls for about 53 ps of added delay. Up  |          | checked at SS and at FF.                       |                                |
|      | to 3,864 macro inputs may need hold cells      |          |                                                |                                |
|      | (about 800 um2, an estimate), which the        |          |                                                |                                |
|      | outline did not count.                         |          |                                                |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| D11  | The egress edge was counted as 134 pins. It    | low      | The count is corrected in the floorplan.       | pin count per edge in the      |
|      | has 131 outputs and 2 inputs, 133 pins.        |          |                                                | floorplan check                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| D12  | A packet sent late at the end of a frame       | medium   | Every ingress packet header carries a 4-bit    | bench run test=late, a packet  |
|      | arrives after the next frame has started. It   |          | frame tag. A packet of an earlier frame is     | of the previous frame after    |
|      | is taken as a row of the new frame and fills a |          | discarded at once and counted as late, and a   | the frame start and a packet   |
|      | slot that the new frame needs, so the new      |          | packet of a later frame is held until its      | of the next frame sent early   |
|      | frame's packets wait behind it and the frame   |          | frame starts (FOYER-FTU interface, 4.2, step   |                                |
|      | stalls.                                        |          | 2).                                            |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| D13  | The packet order was left open. A host that    | high     | The host follows a fixed packet order: a       | bench runs test=workload and   |
|      | sends each inset row next to the periphery row |          | prefill of periphery rows 0 to 4 and inset row | test=inset, whose host sends   |
|      | that covers it (inset row 100 with periphery   |          | 0, then for each output row Y the inset row    | in this order and expects no   |
|      | row 50) must send that pair before the strobe  |          | Y+1 and, on even rows from 4, periphery row    | underrun                       |
|      | of row 96, when periphery row 50 is first      |          | Y/2+3 (FOYER-FTU interface, 4.3). At the       |                                |
|      | needed. Inset row 100 can enter its bank only  |          | minimum strobe spacing a row's group takes at  |                                |
|      | after the strobe of row 99, so it waits about  |          | most 1,650 of 2,000 cycles.                    |                                |
|      | five rows and holds back periphery row 51, and |          |                                                |                                |
|      | rows 98 and 99 underrun. The pattern repeats   |          |                                                |                                |
|      | down the inset.                                |          |                                                |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| D14  | An early strobe was ignored. Its row was then  | medium   | An early strobe sends nothing and is counted,  | bench run test=strobe, strobes |
|      | not counted, so every later row of the frame   |          | but its row number counts and a frame start on | 1,999 and 2,000 cycles apart,  |
|      | went out one row behind its slot, and an early |          | it restarts the row count at once. The frame   | and an early strobe with frame |
|      | strobe that carried the frame start lost that  |          | number, buffer clearing and configuration      | start                          |
|      | frame start.                                   |          | apply at the next accepted strobe (FOYER-FTU   |                                |
|      |                                                |          | interface, 3.3).                               |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| D15  | Resets were asserted asynchronously and gated  | medium   | Each ready is a register on its port's clock.  | bench runs test=reset_core,    |
|      | ing_ready and desc_ready directly. A ready     |          | Each reset is synchronized on assertion and on | test=reset_desc and            |
|      | could fall between the edges of the running    |          | release in its own domain, and the logic       | test=reset_reg, each reset     |
|      | neighbour's clock, and desc_ready, pulled low  |          | behind a port resets only after its ready has  | alone in mid-traffic and on an |
|      | by the core reset, could fall on a core_clk    |          | fallen (FOYER-FTU interface, 9).               | edge with a transfer, then an  |
|      | edge, asynchronous to the sensor hub.          |          |                                                | access in the first cycle      |
|      |                                                |          |                                                | after it, and the crossing     |
|      |                                                |          |                                                | check in sign-off              |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+

2 Changes during layout
=======================

Two choices in the clock structure changed during layout. They change no unit,
gate position, port or budget of the plan, so the plan was not reviewed again.
Each was checked by the runs given in the following table.

+--------------------------------------------------+------------------------------------------------+----------------------+
| Change                                           | Reason                                         | Run                  |
+==================================================+================================================+======================+
| The stem, trunk and spines use default-width M6  | The extraction rules hold one width a layer,   | runs 010 and 012,    |
| and M7 at twice the default spacing, in place of | so sign-off timed a wide wire as a default one | sign-off clocks and  |
| a wide rule.                                     | and saw the far taps up to 70 ps later than    | slack items          |
|                                                  | the flow did.                                  |                      |
+--------------------------------------------------+------------------------------------------------+----------------------+
| The core_clk test clock mux and the seven gates  | In RVT the latest flop came to 413.6 ps at SS, | run 012, clock       |
| are swapped for SLVT cells of the same function  | over the 380 ps limit.                         | report               |
| after placement.                                 |                                                |                      |
+--------------------------------------------------+------------------------------------------------+----------------------+

3 Scan plan review
==================

Release 1.1 stitches the scan chains by clock region (*FOYER-FTU
specification*, section 8.1). Before layout, the plan was reviewed against the
specification alone, by working concrete cases through it: shift at FF across a
region boundary, capture with the gates closed, the desc_clk and reg_clk flops
in shift, and the chain ends at the scan ports. The findings are given in the
following table.

+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| ID   | Finding                                        | Severity | Action                                         | Covered by                     |
+======+================================================+==========+================================================+================================+
| S1   | The region order ranks mean arrivals, which    | low      | The specification no longer claims that the    | hold slack in shift at SS and  |
|      | differ by 1 to 4 ps between neighbours, less   |          | order favours hold at a crossing. Hold repair  | FF in sign-off, and the hold   |
|      | than the 8 ps hold uncertainty. The two flops  |          | pads a crossing like any other scan path.      | cells of run 021, section 2    |
|      | at a crossing can differ by up to the domain   |          |                                                |                                |
|      | skew either way, so the order does not         |          |                                                |                                |
|      | guarantee hold at a crossing.                  |          |                                                |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| S2   | The order comes from the tree of release 1.0,  | low      | The means of the new tree were read from its   | clock report of run 021,       |
|      | and the chains are stitched before the new     |          | clock report. They follow the order but for    | trial D                        |
|      | tree is built and trimmed.                     |          | lane 0 (235.4 ps at FF) ahead of lane 1 (237.5 |                                |
|      |                                                |          | ps), so chain 7 crosses 2.1 ps the other way,  |                                |
|      |                                                |          | and its hold is padded like any scan path.     |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| S3   | Capture (scan_en at 0 in test) is not defined: | medium   | Not changed by this plan: capture stays with   | FOYER-FTU integration notes,   |
|      | the mode table gives no gate, mux or reset     |          | chip test. The integration notes said that     | section 6                      |
|      | state for it, paths between desc_clk, reg_clk  |          | scan_mode holds the gates open, but the gates' |                                |
|      | and core_clk are not timed on one test clock,  |          | test enable is scan_en. They now say that in   |                                |
|      | and a region whose enable flop was loaded with |          | capture each gate follows its enable flop,     |                                |
|      | 0 keeps its shifted values.                    |          | which shift loads through chain 13, and that   |                                |
|      |                                                |          | capture has no block-level timing.             |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| S4   | Chain 14 starts on the first stage of the      | low      | None needed: the chain shifts through the      | scan shift simulation of every |
|      | desc_clk reset synchronizer, which is held     |          | stage, since the hold acts behind it.          | chain of the routed netlist    |
|      | deasserted in shift.                           |          |                                                |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| S5   | The inversion of odd-length chains was not     | low      | Section 8.1 now says which chains invert.      | scan shift simulation, which   |
|      | stated in the plan.                            |          |                                                | follows each chain's length    |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| S6   | Flop counts disagreed: 24,285 core_clk flops   | low      | Sections 3 and 7.2 give the counts of the      | cell counts of the final       |
|      | with about 1,700 ungated in section 7.2,       |          | netlist: 24,287 flops, 24,088 of them on       | netlist                        |
|      | against 24,088 and 1,508 in section 8.1.       |          | core_clk, 1,508 ungated.                       |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| S7   | The argument for at least seven crossings only | low      | Section 8.1 gives the argument over every      | none needed                    |
|      | showed four. The bound holds, since no proper  |          | subset of the regions.                         |                                |
|      | subset of the regions comes within six flops   |          |                                                |                                |
|      | below a multiple of 1,721.                     |          |                                                |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+

4 Frame-start interrupt review
==============================

Release 1.2 adds STATUS.FRAME and IRQ_ENABLE bit 4 as a functional ECO
(*FOYER-FTU interface*, section 8.4, and *FOYER-FTU frame-start interrupt
ECO*). Before the ECO, the interface text and the ECO plan were reviewed against
the specification alone, by working cases through them edge by edge: a frame
start in the cycle of a clearing write, each reset alone with a frame start in
flight, an early strobe with frame start, the fastest legal frame-start rate,
the first access after each reset, and the new flops in scan shift. The findings
are given in the following table. A bench run is named by its test argument.

+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| ID   | Failing case                                   | Severity | Fix                                            | Covered by                     |
+======+================================================+==========+================================================+================================+
| E1   | A core reset cuts a handshake whose request    | medium   | The core starts no frame request while it      | bench run test=reset_core,     |
|      | the reg_clk side has seen. The reg_clk side    |          | settles after a reset (63 cycles), which       | frame start 20 edges after a   |
|      | finishes it, and a frame start applied just    |          | outlasts the reg_clk side of the cut           | core reset, FRAME on the edge  |
|      | after the reset raises a new request that the  |          | handshake. A frame start in that time is held  | window that the interface      |
|      | old acknowledge then drops within two core     |          | and reported after it. Patched netlist proved  | gives                          |
|      | cycles, so no reg_clk edge samples it.         |          | equal to the RTL (make eco-precheck).          |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| E2   | The text said that no frame start is applied   | low      | Removed. A frame start right after a core      | bench run test=reset_core      |
|      | before the configuration copy after a core     |          | reset is applied, as section 3.3 says, and     |                                |
|      | reset, against section 3.3.                    |          | its FRAME waits for the settling time.         |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| E3   | "The last few core_clk cycles" before a core   | low      | The interface gives the bound: reported if the | bench run test=reset_core,     |
|      | reset hid a window of about 18 cycles in which |          | reset takes effect after edge k+18, and may be | reset 1 to 24 edges after the  |
|      | a frame start may be lost.                     |          | lost before.                                   | strobe, at most one event      |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| E4   | "A read acknowledged at a later edge" left     | low      | The interface names the edge at which          | bench run test=registers, read |
|      | open whether a read at the edge that sets      |          | ``reg_ack`` rises: a read there returns 0, a   | sweep across the FRAME edge    |
|      | FRAME returns 0 or 1.                          |          | later one 1.                                   |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| E5   | The clearing write and a frame start meeting   | low      | A write takes effect at the edge at which its  | bench run test=registers,      |
|      | were given in terms of an internal request.    |          | ``reg_ack`` rises. If FRAME sets at that edge, | clearing write on the edge     |
|      |                                                |          | it stays set.                                  | that sets FRAME                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| E6   | The specification said that every crossing's   | low      | Section 9 now says which crossings the other   | bench runs test=reset_core and |
|      | handshake is cleared by either side's reset.   |          | side's reset clears, and that the status and   | test=reset_reg                 |
|      | The status and frame handshakes reset each     |          | frame handshakes reset each side alone.        |                                |
|      | side with its own reset only.                  |          |                                                |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| E7   | Flop counts and chain lengths in sections 7.2  | low      | Both sections give the release 1.2 figures:    | scan shift simulation of the   |
|      | and 8.1 were those of release 1.1. Chain 15    |          | chain 13 of 1,719 and chain 15 of 147 flops,   | ECO netlist, which follows     |
|      | becomes odd (147 flops) and inverts.           |          | all 16 chains inverting.                       | each chain's length            |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+

The cases that showed no fault were the clearing write in the cycle of a frame
request, a reg reset with a request up or acknowledged, a core reset with a
request acknowledged, the early strobe with frame start, the fastest legal
frame-start rate (at most about 7.3 reg_clk cycles a handshake against 141.8
between applied frame starts), the first access after each reset, the flop
counts and chain ends of the scan plan, and the FRAME edge against the strobe.

5 Fast grade review
===================

Release 1.3 builds the release 1.2 RTL again from synthesis and closes one
layout at the fast grade, core_clk at 667 ps with 20 ps of setup uncertainty,
which is signed off at both grades (*FOYER-FTU specification*, section 1).
Before layout, the plan for the fast grade was reviewed against the
specification and the limits of both grades, by working the budgets through at
667 ps. The review confirmed a worst path about 14 ps short at 667 ps (release
1.2 has 26.8 ps of setup slack at 709 ps), 327 ps for the ingress ports and
257 ps for the egress ports, and found no limit that holds at 667 ps but fails
at 709 ps. The findings are given in the following table.

+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| ID   | Failing case                                   | Severity | Fix                                            | Covered by                     |
+======+================================================+==========+================================================+================================+
| G1   | The cells fill the locked outline to 62.05%    | medium   | Threshold-voltage swaps, which keep the        | cell area and utilization of   |
|      | before any change, and each further percent is |          | footprint, come first. Sizing is area-neutral, | the routed database of run     |
|      | about 910 um2, 5% of the cell area. Upsizing   |          | with upsizing paid for by downsizing cells     | 025 against release 1.2 (run   |
|      | for 667 ps and the hold cells that faster      |          | that have slack. The cell area, hold cells     | 024)                           |
|      | cells bring at FF have no room to grow.        |          | included, stays within 3% of release 1.2's     |                                |
|      |                                                |          | 17,307 um2.                                    |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| G2   | The workload's activity is counted per cycle,  | medium   | The fast grade's limits count 3.72 mW per      | static drop and power in the   |
|      | so at 1.5 GHz each macro draws 3.5 x 709/667 = |          | macro, and the grid is closed for the fast     | fast grade's sign-off          |
|      | 3.72 mW. A grid that just meets 3% at 709 ps   |          | grade's current. The mission grade, which      |                                |
|      | fails at 667 ps unless its drop at the mission |          | draws less, follows (specification, section    |                                |
|      | grade is at most 2.82%.                        |          | 11).                                           |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| G3   | The plan said that desc_ready is gated         | rejected | None in the design. desc_ready is a desc_clk   | crossing check in sign-off,    |
|      | directly by the output of the core reset       |          | register in ``ftu_descriptor``, held low while | and bench run test=reset_core  |
|      | synchronizer, which would release it on a      |          | ``core_settling_sync`` is high. That signal is | with desc_valid held high      |
|      | core_clk edge, asynchronous to the sensor hub. |          | ``core_settling``, a core_clk register in      |                                |
|      |                                                |          | ``ftu_registers`` that a core reset sets for   |                                |
|      |                                                |          | 63 cycles beyond its end, brought to desc_clk  |                                |
|      |                                                |          | by the synchronizer ``u_sync_settling``, as    |                                |
|      |                                                |          | D15 gave. Only the text of the plan was wrong. |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| G4   | 5% on the nominal 357.7 ps gives 375.6 ps, but | low      | Insertion delay and skew stay tree figures at  | clock report, and the gating   |
|      | the clock report's late column gives 383.2 ps, |          | each corner, with OCV in the timing checks.    | slack at SS and FF, in the     |
|      | 7.1% above. Read with the derates, insertion   |          | The specification, section 7.3, explains the   | sign-off of both grades        |
|      | delay would need skew from the earliest early  |          | late column: the library's capacitance ranges  |                                |
|      | to the latest late arrival, 77.6 ps at SS on   |          | load the late path more, which adds 10.8 ps to |                                |
|      | release 1.2 against the limit of 60 ps.        |          | the 18.6 ps of the derate at the latest flop   |                                |
|      |                                                |          | of release 1.3 (run 025). The enable budget is |                                |
|      |                                                |          | derived from the measured tree at both grades  |                                |
|      |                                                |          | (section 7.4).                                 |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| G5   | The hand-off SDC carried core_clk at one       | low      | The constraints are handed off per grade and   | hand-off manifest, and the     |
|      | period and uncertainty, 709 ps and 21 ps or    |          | mode, and the *FOYER-FTU integration notes*,   | rebuild of the committed views |
|      | 667 ps and 20 ps, so it could not serve both   |          | section 2.4, say which grade each file         | from the release 1.3 database  |
|      | grades.                                        |          | serves.                                        |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+

On the release 1.3 database (run 025) the standard cells take 17,620 um2, hold
cells included, which is 1.8% above release 1.2 and inside the 3% of G1. The
clock report gives a late column of 400.3 ps against a latest nominal arrival
of 372.4 ps at SS, and the timing session of the specification, section 7.3,
finds 74.2 ps from the earliest early to the latest late arrival. The case of G4
therefore stands on the new tree and is met by the same fix.
The gating slacks of both grades are given in the specification, section 7.4.
For G2, the fast grade's sign-off counts 221.7 mW in the macros and 304.8 mW in
all, and reads a worst static drop of 2.12% (runs 025 and 026, estimates).

6 Wide-memory derivative review
===============================

Release 1.4 adds the derivative ``foyer_ftu_w256``, which builds the block with
14 ``fakeram7_256x256`` macros in place of the 28 ``fakeram_256x128``
(*FOYER-FTU specification*, section 14). Its plan was reviewed against the
requirements, the released RTL, flow and bench make file and both macros'
views before the RTL was written. The findings W1 to W5 and what covers each
are given in the following table.

+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| ID   | Failing case                                   | Severity | Fix                                            | Covered by                     |
+======+================================================+==========+================================================+================================+
| W1   | At full width both lanes of an eye first need  | high     | The two lanes read in adjacent cycles of a     | the derivative's depth checks  |
|      | their words by the same beat, so with slots    |          | 16-cycle frame. Lane A's left apron is formed  | on all four lanes in every     |
|      | eight cycles apart one lane reads eight cycles |          | from word 0 and lane B's left neighbour is     | bench run (12 of 12 pass), and |
|      | early and its depth is 24 against 18. At row   |          | kept in a 30-bit register per row slot, so row | hand-made mutants that move    |
|      | start each row macro would have to give four   |          | start needs two reads per macro. The RTL holds | lane 1's or lane 3's steady    |
|      | words before beat 0.                           |          | the earlier read one cycle longer in lane B's  | read two cycles early: correct |
|      |                                                |          | own read register, which loads a cycle         | data at a depth of 18, caught  |
|      |                                                |          | earlier, in place of an added register         | only by the lane B depth       |
|      |                                                |          | (specification, section 14.3). Depths are 16   | checks                         |
|      |                                                |          | and 17.                                        |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| W2   | The depth checks of the mission's top expect   | high     | The derivative's top (rtl/w256/foyer_ftu.sv)   | every derivative bench run,    |
|      | narrow-word beats, treat only address 0 as an  |          | checks every read of all four lanes with wide- | each new check seen failing    |
|      | apron and watch lane 0 only.                   |          | word addresses and aprons, each lane's reads   | once on a scratch mutant, and  |
|      |                                                |          | of a row, and a header 24 cycles after every   | hand-made mutants that move    |
|      |                                                |          | decided row. The mission's checks stay as      | one lane's read a cycle late:  |
|      |                                                |          | released.                                      | 12 of 12 runs fail in both     |
|      |                                                |          |                                                | configurations, for lanes 0, 1 |
|      |                                                |          |                                                | and 3 (lane 2 not tried)       |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| W3   | A wrapper with 128-bit ports and no write mask | medium   | ftu_sram_256x256 has 256-bit ports. The        | the bench's pixel compare on   |
|      | erases the other half of the word, and a merge |          | ingress writes one payload beat as one whole   | the derivative (edge and inset |
|      | keyed on the half written copies the outer     |          | word, and a second issue of the last beat      | cases), and assertions in      |
|      | apron over pixels 0 to 3.                      |          | writes the right apron. Its row group takes    | ftu_ingress on the data of     |
|      |                                                |          | 1,230 of 2,000 cycles.                         | both halves, the apron word    |
|      |                                                |          |                                                | and the left-neighbour write   |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| W4   | The flow's settings, scripts and the shared    | medium   | Per-configuration flow settings                | the mission rebuilt from       |
|      | layout configuration name fakeram_256x128 or   |          | (flow/configs/), a layout configuration of the | scratch at 7cb7fb1 and 8b8732c |
|      | its count, so the derivative stops at the      |          | derivative's own, CONFIG in make, and the      | with the release 1.3 DEF and   |
|      | floorplan.                                     |          | mission rebuilt to release 1.3's digests.      | GDS digests, and CI's flows of |
|      |                                                |          |                                                | both configurations through    |
|      |                                                |          |                                                | detailed routing               |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| W5   | Pixels per lane that are a multiple of 8 but   | medium   | Multiples of 16 only. The row control rounds   | the model's test of the        |
|      | not of 16 put lane B's first pixel in mid-word |          | LANE_PIXELS down to a multiple of 16, the      | rounding                       |
|      | and move its reads by 8 cycles; the bench      |          | register reads back as written and the header  | (tests/test_model.py), the     |
|      | never applies such a value.                    |          | gives the applied value (interface, section    | directed test lp24 (make       |
|      |                                                |          | 11).                                           | w256-directed), and the top's  |
|      |                                                |          |                                                | check of the header's pixels   |
|      |                                                |          |                                                | field in every bench run       |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+

The derivative's RTL was then reviewed from the specification and the
derivative's files alone, by working six cases through them cycle by cycle:
both lanes' first words at row start, a row at the minimum strobe spacing with
an inset across the lanes' boundary, an underrun row, a descriptor swap at a
row, the last word of a row with the apron, and the whole-word write path. The
review ran the locked bench with a read monitor of its own (every line-buffer
read of 387 rows at the cycle of section 14.5), three scratch mutants and two
directed cases. It found the RTL correct in every case and the findings R1 to
R7, which are given in the following table.

+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| ID   | Failing case                                   | Severity | Fix                                            | Covered by                     |
+======+================================================+==========+================================================+================================+
| R1   | The rounding of LANE_PIXELS is never applied   | medium   | Directed test tests/w256/lp24_tb.sv writes 24  | lp24, seen failing on scratch  |
|      | by the locked bench, which writes 16, 32 and   |          | and checks the header, beats, pixels, CRC, the | copies without the rounding    |
|      | 1,920 only.                                    |          | malformed 3-beat packet and the read-back.     |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| R2   | The ingress never holds a write back for a     | medium   | Directed test tests/w256/late48_tb.sv sends a  | late48, seen failing on a      |
|      | lane read in the locked bench: at 16 and 32    |          | late periphery row at 48 pixels a lane and     | scratch copy without the hold  |
|      | pixels a lane every packet has written before  |          | requires writes held for reads, the pixels of  |                                |
|      | the first read that blocks a write.            |          | every row and the macro words.                 |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| R3   | The depth and D_ROW checks are implications    | low      | Assertions on each lane's reads of a row, the  | every derivative bench run;    |
|      | from the row control, so a read that never     |          | apron and read-register cycles, the macro      | each assertion seen failing    |
|      | happens, the macro pins, lane B's left-        |          | pins, lane B's left neighbour, and a header    | once on a scratch mutant       |
|      | neighbour load and a row that is never sent    |          | for every decided row.                         |                                |
|      | pass them.                                     |          |                                                |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| R4   | The whole-word assertion compared beat numbers | low      | Assertions on the data of both halves in the   | every derivative bench run;    |
|      | only, not the data of the two halves.          |          | skid entries and on the write bus, the apron   | the synthesized netlist equal  |
|      |                                                |          | word and the left-neighbour flag, with sampled | byte for byte                  |
|      |                                                |          | values only, so synthesis adds nothing;        |                                |
|      |                                                |          | section 14.6 says what they check.             |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| R5   | The slot-frame table gave the upper-half rows  | low      | Table limited to m < q; section 1 points to    | specification; the read-       |
|      | for every word, and section 1 gave the         |          | section 14.5.                                  | advance assertion checks m < q |
|      | mission's depths for both configurations.      |          |                                                |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| R6   | The inset write register loads in every cycle, | low      | Table corrected. The RTL is unchanged, because | specification; the extra       |
|      | not with each write as the register table      |          | the netlist was frozen for layout.             | toggling is not measured       |
|      | said.                                          |          |                                                |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+
| R7   | Section 14.8 kept the floorplan of section 10, | low      | Section 14.8 gives the derivative's site map,  | specification, section 14.8,   |
|      | which is written for 28 macros.                |          | pin edges, read registers, gates and channel   | and run 027                    |
|      |                                                |          | densities.                                     |                                |
+------+------------------------------------------------+----------+------------------------------------------------+--------------------------------+

The cases worked through gave these figures. Lane A reads word 0 in cycle k+7
and lane B word q in cycle k+8, with depths 17 and 16, and the header leaves in
cycle k+23, so D_ROW is 24. At 2,000-cycle spacing with eye 0's inset at x 300,
w 320 and 1,920 pixels a lane, lane A reads the inset bank on odd cycles and
lane B on even ones, and the next row's inset is written to the other bank in
cycles k+12 to k+251. An underrun row leaves on time with its eye bit set. A
descriptor committed 63 or 64 cycles ahead takes effect as in the mission
configuration. Lane B reads the right apron in cycle k+LP+3 and lane A its last
word in cycle k+LP+4, depths 17 and 16. The largest ingress row group at full
size takes 1,230 of 2,000 cycles.

Sign-off draws the derivative's mutants from its own file list. Two survive,
5 (the packer's ``term_valid`` reset, the mission's survivor 4) and 91 (eye 0
lane A's inset ``groups_left``, the analogue of the mission's survivor 91). No
legal port sequence tells either apart from the design: mutant 5 differs only
between the third and fourth edge of a reset, when the egress registers are in
reset, and mutant 91 adds at most one inset read a row after the row's last
pixel, which no write can meet and no later pixel uses. Both were run side by
side with the design in a scratch bench on the twelve locked runs and on
directed sweeps (resets of 1 to 3 cycles at every offset of a row packet, and
inset regions past lane A at six offsets), with no difference at the ports
except for a one-cycle reset, which the interface forbids.

The following weaknesses of the derivative's verification remain:

- Only one value that is not a multiple of 16 (24) is tried.
- No locked run makes an inset packet meet the swap of its bank, so the
  discard on which mutant 91's argument rests is exercised by directed tests
  only.
- The locked bench's panel sink rejects a legal three-cycle core reset that
  takes effect on a header edge, because it excuses a stopped packet only
  within a fixed window. The locked runs hold every reset for at least five
  cycles, so no run meets the case.
- The derivative's row check in the top reads the same configuration copies as
  the design, so a fault in those copies is not caught by it.
