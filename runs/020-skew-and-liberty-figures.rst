.. ---------------------------------------------------------------------------
.. 020-skew-and-liberty-figures.rst : two release figures traced to their cause
.. ---------------------------------------------------------------------------

==============================================
020 Clock skew and Liberty figures of run 018
==============================================

Two figures of release 1.0 (run 018) were left unexplained. Sign-off's clocks
check gives a clock skew of 82.7 ps (``clock_skew_ns`` = 0.0827), while the
clock report gives 30.2 ps at SS and 44.0 ps at FF for the core_clk domain,
against the specification's limit of 60 ps. The Liberty check finds the setup
of reg_addr[5] and reg_addr[6] 0.5 ps higher in the SS model than in the
routed block. This run traces both on the release database. No flow script,
constraint or view was changed.

1 Method
========

Sign-off's timing session of each mode and corner (timing/MODE/CORNER/ in its
output folder) lists every register clock pin with its arrival, the mean of
the early and the late arrival. The clocks check takes the latest less the
earliest of these for each mode, corner and clock, and ``clock_skew_ns`` is
the largest of them. SRAM clock pins and clock gates are left out of the list,
and the enable registers of the regional gates stand in it with the other
core_clk flops.

The figure was measured again in timing sessions of the layout tool, one
corner a session, loaded with the project's own procedure
(``read_backend_stage`` of flow/backend.tcl) from the release database
(build_release/backend/final.odb) with sign-off's SPEF of that corner. Each
session timed both modes and reported every register clock pin with
``report_arrival``, first with the derates of the constraints and then after
``unset_timing_derate``, and walked the clock path of the two end sinks stage
by stage. Two more sessions read the project's own extraction
(build_release/backend/final.spef) in place of sign-off's.

The Liberty difference was traced in the session of scripts/check_liberty.tcl,
set up again on the hand-off database of run 018 with its SS and FF SPEF. The
margins of the ports were taken at every endpoint, with single timing arcs
disabled and with input transitions set on other ports, and a model was
written in the same session. Every session ran on cores 12 to 14 and took 1 to
4 minutes. The session scripts are not kept, since they add no check.

2 Sign-off's clock skew
=======================

The following table gives the spreads of sign-off's sessions, read from their
sink lists, in ps. TT is timed in both modes and counts towards the figure.

======  ======  ==========  =========  ======  ==========================
Mode    Corner  Clock       Registers  Spread  This run (sign-off SPEF)
======  ======  ==========  =========  ======  ==========================
func    SS      core_clk    24,088     29.4    29.5
func    SS      desc_clk    57         5.1     5.1
func    SS      reg_clk     142        3.4     3.4
func    TT      core_clk    24,088     32.7    not run
func    FF      core_clk    24,088     46.2    46.2
func    FF      desc_clk    57         5.4     5.4
func    FF      reg_clk     142        3.8     3.8
shift   SS      scan_clk    24,287     29.4    29.5
shift   TT      scan_clk    24,287     55.8    not run
shift   FF      scan_clk    24,287     82.7    82.7
======  ======  ==========  =========  ======  ==========================

The 82.7 ps is thus shift mode at FF, where scan_clk clocks the registers of
all three functional clocks. Its two sinks are the following, in sign-off's
session and in this run's::

    u_descriptor.hold_data[46]$_DFFE_PP_/CLK    219.83 ps    219.89 ps
    u_ingress.write_data[109]$_DFF_P_/CLK       302.50 ps    302.56 ps

The first is a desc_clk register, the second an ingress register behind the
ingress gate. This run's session gives 82.67 ps between the same two pins,
sign-off's exact figure. Its arrivals lie within 0.5 ps of sign-off's, and the
spreads within 0.06 ps.

The following table splits the shift figure at FF by register group.

===============================  =========  ========  ========  ======
Registers (shift, FF)            Count      Earliest  Latest    Spread
===============================  =========  ========  ========  ======
core_clk flops                   24,088     256.3     302.6     46.2
core_clk, without the enables    24,081     259.2     302.6     43.3
desc_clk flops                   57         219.9     225.3     5.4
reg_clk flops                    142        224.9     228.8     3.8
SRAM clock pins, not counted     28         246.2     276.6     30.4
Every register                   24,287     219.9     302.6     82.7
===============================  =========  ========  ========  ======

The core_clk flops alone span 46.2 ps at FF on sign-off's SPEF, the same in
both modes, and 44.0 ps on the project's extraction. The desc_clk and reg_clk
registers add the other 36.4 ps, because scan_clk reaches them that much
before the earliest core_clk flop. The figure therefore shows no spread inside
the core_clk domain. It comes from the two short trees in shift mode.

The earliest core_clk flop is the enable register of the lane 3 gate
(g_lane[3].u_gate.enable_q, 224.6 ps in func at FF), on an ungated tap. The
seven enable registers are counted in sign-off's figure and in the clock
report alike, and without them the domain spans 43.3 ps at FF. Derates play
no part, since the mean of early and late cancels them. Without them the
shift figure at FF is 82.5 ps and the func figure 46.1 ps. The SRAM clock
pins lie inside the flop range in shift. In func at FF the earliest
(g_eye[1].u_line_buffer.g_half[1].g_slot[2]) arrives at 214.4 ps, 10.1 ps
before the earliest flop, and would widen that figure to 56.3 ps if counted.

The project's own extraction gives 225.0 to 269.0 ps at FF (44.0 ps, the same
two sinks) and 334.1 to 364.3 ps at SS in this run's sessions, the clock
report's figures. The 2.2 ps between 44.0 and 46.2 ps at FF is thus the
difference between the two extractions.

The following table gives the mean arrival at the end of each part of the
two clock paths in shift, in ps. The scan_clk input buffer (input10566) is
common to both.

=============================================================  =====  =====
Path and part                                                  SS     FF
=============================================================  =====  =====
scan_clk port to input10566/Y, common                          80.6   36.6
desc_clk: rebuffer213 and rebuffer212 (RVT), u_desc_clock_mux  277.0  132.2
desc_clk: four delay buffers clk_delay_shift_desc_clk          349.6  175.6
desc_clk: tree to hold_data[46]                                416.8  219.9
core_clk: u_core_clock_mux (SLVT)                              110.3  53.4
core_clk: stem and trunk to u_gate_ingress                     227.8  152.9
core_clk: gate, spine, tap and tree to write_data[109]         431.6  302.6
=============================================================  =====  =====

After the common buffer the desc_clk path takes 336.3 ps at SS and 183.2 ps
at FF (0.54 times), and the core_clk path 351.1 and 265.9 ps (0.76 times). The
short trees are reached through RVT inverters, an RVT test clock mux and
delay buffers, whose delay falls by about half from SS to FF. The core_clk
path runs on SLVT cells and long trunk and spine wires, whose delay changes
far less. The flow balances the short trees in shift at the slow corner only
(``balance_shift`` in flow/backend.tcl). Their mean arrival there is 417.5 ps
(desc_clk) and 417.6 ps (reg_clk) against 420.6 ps for the core_clk flops. At
FF it is 221.3 and 226.3 ps against 274.4 ps.

3 reg_addr setup in the SS model
================================

The Liberty check reads each model table at zero transition on both axes and
compares it with the block timed with every port switching in no time. The
following causes were ruled out:

- Interpolation. The first index of both axes is 0, so the check reads the
  table's first entry (540.51 ps for reg_addr[5]) and interpolates nothing.
- The session. A model written in the check's own session, with the
  constraints read before the tree flag is set, gives 540.51 ps again.
- The reg_clk tree and the flop. Both edges of reg_addr[5] end at
  u_registers.reg_rdata[22] (reg_clk latency 173.38 ps, setup time 43.14 ps
  at SS), and the falling edge agrees to 0.01 ps (621.06 against 621.053 ps).
- The port wire and the driving cell. The wire from the pin to input10546/A
  adds 0.50 ps to both edges, and neither session has a driving cell.

The rising edge's worst path passes the NOR2 ``_117420_`` on its B input. Its
A input is driven by input10565, the port buffer of reg_write. The timer gives
the NOR2 output the larger transition of its two arcs, 35.6 ps from A against
32.9 ps from B at SS, so every later stage of the reg_addr[5] path depends on
how fast reg_write switches. The check session's path shows it (shortened)::

    Fanout       Cap      Slew     Delay      Time   Description
                        1.4937    0.4961 50000.4961 ^ input10546/A (BUFx2_ASAP7_75t_R)
         2    1.6876   35.5222   24.9648 50171.3906 ^ _117420_/Y (NOR2x1_ASAP7_75t_R)
                      151.3940    3.3594 50670.2656 ^ u_registers.reg_rdata[22]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                -43.1384 10130.2415   library setup time

With the A arc of the NOR2 disabled, the model and the check give the same
539.20 ps. With reg_write given a transition of 318.5 ps, the top of the
model's transition axis (reg_write's max_transition is 317.0 ps), the check
gives the model's figures, as the following table shows in ps.

=============  ======  ======  ===========  =============  ===========
Setup, rising  Corner  Model   Block, side  Block, side    Side port
                               at 0 ps      at 318.5 ps
=============  ======  ======  ===========  =============  ===========
reg_addr[5]    SS      540.51  540.03       540.52         reg_write
reg_addr[6]    SS      514.97  514.47       514.96         reg_write
reg_addr[5]    FF      224.98  224.72       224.98         reg_write
reg_addr[9]    SS      404.77  404.61       404.76         reg_addr[8]
=============  ======  ======  ===========  =============  ===========

The model writer evidently times each input with the other inputs at their
largest transition, where the check holds them at 0. A port whose path shares
a gate with another port then gets a setup up to 0.5 ps larger in the model,
on the safe side and within the check's tolerance of 2 ps, so nothing is
changed. At FF the worst path of reg_addr[6] avoids ``_117420_``, which is why
only reg_addr[5] differs there (0.26 ps). The smaller differences of the other
reg_addr bits (0.05 to 0.16 ps) are likely of the same kind. That of
reg_addr[9] was confirmed through the NOR2 ``_117416_``, and the others were
not traced.

4 Not checked
=============

TT was not measured again, and sign-off's own copies of the database and of
the sequential libraries (which drop the ``when`` conditions of the clock gate
cells) were not used. The shift imbalance at FF was not changed. The
integration notes say that the desc_clk and reg_clk registers see scan_clk
within one balance step of the core_clk registers, which holds at SS only. At
FF they are 48 to 53 ps early on the mean, and shift hold at FF passes in
sign-off (10.8 ps, run 018). The model writer's source was not read, so its
treatment of the other inputs is inferred from the figures above.
