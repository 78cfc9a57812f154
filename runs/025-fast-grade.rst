.. ---------------------------------------------------------------------------
.. 025-fast-grade.rst : closure of the one database at 667 ps
.. ---------------------------------------------------------------------------

===================================
025 Closure at the 1.5 GHz grade
===================================

Release 1.3 builds one database from ``rtl/`` again, with the frame-start
change of release 1.2 merged into it, and closes it at the fast grade: core_clk
at 667 ps with 20 ps of setup uncertainty. The same database is then signed
off at the mission grade (709 ps) as well. ``constraints/func.sdc`` takes the
period from ``SPEED_GRADE``, and the flow runs at 1500. Every layout run used
eight threads on cores 0 to 7. Four runs were made, a to d.

1 First build
=============

Run a (commit ``e09d45d``) ran the release 1.2 flow unchanged at 667 ps. The
following table gives the flow's own figures by stage (setup at SS, hold at FF,
func mode, in ps).

================  ============  ========  ============================================
Stage             Setup         Hold      Note
================  ============  ========  ============================================
Synthesis         -332.5        n/a       91,215 cells, SLVT 3.3%; ideal clocks, no
                                          wires, before any repair
Global placement  -471.4        n/a
Placement         0.0           n/a       after repair, with the repair's margin
Tree              -5.3          1.1       one end
Routing           +5.5          8.9       0 router violations
ECO               +15.4         9.3       hold with the trunk-end allowance
================  ============  ========  ============================================

Sign-off's slack and electrical checks passed at both grades. At the fast grade
setup was +12.5 ps at SS, and at the mission grade +53.3 ps. The clock report
passed: insertion delay 354.0 to 372.4 ps at SS, skew 18.4 ps at SS and 50.6 ps
at FF, 93.7% of the flops gated, and the worst gating setup slack 188.1 ps
(lane 3, SS, fast grade). Cell area was 17,617.5 um2 with 2,016 hold cells and
13.5% SLVT: the router's repair swaps threshold voltages by itself, and SLVT
rose from 8.2% in release 1.2 with no area for it.

Hold fell short of the +10 ps aim: +7.9 ps at FF, on write data into an inset
macro of eye 0. Forty-three ends were under 12 ps in sign-off. Each was timed
with the flow's extraction and with sign-off's, in one session with the flow's
constraints, and they fell into two kinds:

- Inset macros of eye 0 (36 ends). The flow read 13.2 to 16.9 ps, sign-off 7.8
  to 12.0 ps. Their clock pins come out 3.5 to 4.2 ps later in sign-off's
  extraction, and the write data about 2 ps earlier. The line-buffer macros
  differ by under 2 ps.
- Ends that the repair left under its margin (7 ends). Both extractions agree
  within 2 ps. The repair reported that more hold margin at these ends would
  cost its setup margin of 18 ps. The worst was a lane 3 window register fed by
  ``u_row_control.pixel_x[11]`` (9.3 ps in the flow, 9.0 ps in sign-off), whose
  own setup slack is 139 ps, and the pin registers of ``egr_row_strobe`` and
  ``egr_frame_start`` (9.5 and 9.8 ps in the flow).

::

  Startpoint: g_eye[0].u_inset_buffer.macro_data[78]$_DFF_P_
  Endpoint: g_eye[0].u_inset_buffer.g_bank[0].g_part[0].u_sram.u_macro
     ...  clk_leaf_g_eye_0__u_inset_buffer_g_bank_0__g_part_0__u_sram_u_macro/Y (BUFx4f)
                    0.0289    0.0025    0.2561 ^ ...u_sram.u_macro/clk (fakeram_256x128)
                              0.0500    0.3033   library hold time
                                        0.0079   slack (MET)

The trunk-end allowance of release 1.1 (7 ps over the 8 ps hold uncertainty
at the flops behind the ingress and packer gates) was measured again on this
database with ``scripts/extraction_gap.py``: clock arrivals at FF, sign-off's
extraction minus the flow's, per region.

==========  =====  ==========  ==========  ==========  =====================
Region      Flops  Min (ps)    Mean (ps)   Max (ps)    Allowance figure (ps)
==========  =====  ==========  ==========  ==========  =====================
ingress     913    1.61        2.60        5.32        6.25
lane0       4,844  0.43        0.79        1.29        2.02
lane1       4,844  0.17        1.47        2.78        3.57
lane2       4,844  0.88        1.43        2.73        3.52
lane3       4,844  -0.22       0.68        2.74        3.53
inset       1,194  1.71        2.15        3.19        4.01
packer      1,097  1.53        1.92        2.55        3.31
ungated     1,512  -0.62       0.58        4.02
==========  =====  ==========  ==========  ==========  =====================

The allowance figure is the latest capture difference in the region less the
earliest launch difference in it or in the ungated region. Real paths into the
ingress region near its worst lose up to 7.4 ps, because their data also runs
faster on sign-off's extraction (worst ingress end 21.3 ps in the flow, 13.8
ps in sign-off). The allowance therefore stays at 7 ps for both gates. It is
3.3 ps more than the packer needs, which costs hold cells there.

2 Hold repair
=============

Runs b to d changed only the ECO stage, which restarts from the routed
database of run a.

=====  ===================================================  ========  ========  =====
Run    Change                                               Setup     Hold      Hold
                                                            (flow)    (flow)    cells
=====  ===================================================  ========  ========  =====
a      release 1.2 flow                                     +15.4     +9.3      2,016
b      inset macros' clock pins join the 7 ps allowance;    +11.5     +9.3      2,045
       setup margin 18 -> 14 ps
c      delay cell in front of each hold end under the       -38.2     +11.2
       margin with 60 ps of its own setup to spare
d      as c, ends fed by an input port left out             +11.5     +13.1     2,048
=====  ===================================================  ========  ========  =====

The flow's figures are those of its last report, with the constraints' 8 ps
of hold uncertainty everywhere. Run c was stopped after its ECO stage.

Run c mended seven ends. Three of them were fed by ports (``egr_frame_start``,
``egr_row_strobe`` and ``ing_last``), and the setup that the stage read for
them in its own session was not the port budget's: they broke setup by up to
31.8 ps. Run d leaves port-fed ends to the repair and mended three ends: the
lane 3 window register (9.3 ps), an inset macro's write data of eye 1 (12.5
ps) and a lane 0 scan input (13.0 ps).

3 Result
========

The database of run 025d was built again from a clean checkout of commit
``f0b2acd`` (run 026): its final DEF and its GDS, with write dates cleared,
equal the working ones. Views were renewed from it (commit ``f0b2acd``). A
record run of every check at the fast grade and a record run of the recorded
checks at the mission grade renewed runs/signoff.csv. The fast grade's run
failed power, because the workload ran core_clk at 709 ps while its func mode
signs off 667 ps, and ir with it. The fast grade's configuration now gives the
workload the grade's period, and a record run of power and ir passed. All its
other 27 checks passed.

The following table gives the sign-off figures of the two grades.

=================================  ================  ================  ================
Figure                             Release 1.2       Mission, 709 ps   Fast, 667 ps
=================================  ================  ================  ================
Setup slack, func, SS              +26.8 ps          +48.4 ps          +7.6 ps
Hold slack, func, FF               +10.2 ps          +11.1 ps          +11.1 ps
Hold slack, shift, FF              +10.2 ps          +9.98 ps          +9.98 ps
Cell area                          17,306.5 um2      17,620.2 um2      17,620.2 um2
Wire length                        1.323 m           1.350 m           1.350 m
Power at TT (estimate)             285.2 mW          287.1 mW          304.8 mW
Static drop, worst rail (est.)     2.02%             2.00%             2.12%
SLVT share                         8.2%              13.5%             13.5%
Hold cells                         1,848             2,048             2,048
=================================  ================  ================  ================

The worst hold is +9.98 ps in shift at FF, on the pin registers of
``egr_frame_start`` and ``egr_row_strobe``, 0.02 ps short of the +10 ps aim.
Run c's delay cells at these ends broke their port budget's setup, and run d
leaves them to the repair, whose own figure for them was 12.2 ps. Sign-off's
limit is met at every end.

The clock report is the same in runs a to d, since the ECO stage changes no
clock cell: insertion delay 354.0 to 372.4 ps at SS and 231.9 to 282.5 ps at FF,
skew 18.4 and 50.6 ps, 93.7% of the flops gated, and every enable met at both
corners and both grades (worst setup 188.1 ps at 667 ps and 228.8 ps at 709 ps,
worst hold 136.1 ps).


4 Not done
==========

- No RTL change was needed, so no register slice or logic change was tried.
- The packer region keeps the ingress's allowance of 7 ps, about twice what it
  loses. A separate figure for each gate was not tried.
- The setup margin of 14 ps rests on one comparison (run a: flow +15.4 ps,
  sign-off +12.5 ps).

5 Path that limits the fast grade
=================================

The worst setup path of the fast grade runs from the ingress input
``ing_data[138]`` to ``u_ingress.entry0[130]``. It was read from a sign-off
run of the release 1.3 database rebuilt at commit ``4b3681c`` (``signoff run
signoff/foyer_ftu_1500.toml --only slack``, 14 min, setup +7.64 ps and hold
+9.98 ps as in the record), and its hold slack in each scene from timing
sessions on that run's parasitics, its Liberty copies and the committed
constraints. The path at SS in func is given below, with the launch clock
shortened to its reference register.

::

  Startpoint: ing_data[138] (input port clocked by core_clk)
  Endpoint: u_ingress.entry0[130]$_DFFE_PP_
      0.3932 ^ g_eye[1].u_line_buffer.g_half[1].row_q[0][117]$_DFF_P_/CLK (reference)
      0.7132 v input external delay (320 ps)
      0.7708 v input11713/Y (BUFx2_ASAP7_75t_R)
      0.8200 v _099951_/Y (AO32x1_ASAP7_75t_SL)
      0.8978 v hold20454/Y (HB3xp67_ASAP7_75t_R)
      0.9543 v hold20455/Y (HB2xp67_ASAP7_75t_R)
      1.0026 ^ u_ingress.entry0[130]$_DFFE_PP_/CLK
     -0.0200   clock uncertainty
     -0.0207   library setup time
      0.0076   slack (MET)

The following table gives the slack that the end keeps in each scene. The
two hold cells take 134.2 ps of the path at SS and 52.1 ps at FF.

=====  ======  =====================  ===================  ==============================
Mode   Corner  Setup slack at ``D``   Hold slack at ``D``  Hold slack without the cells
=====  ======  =====================  ===================  ==============================
func   SS      +7.6 ps                +123.4 ps
func   TT      +109.7 ps              +70.8 ps
func   FF      +167.2 ps              +38.6 ps             -13.4 ps
shift  SS      not a setup end        +110.7 ps
shift  TT      not a setup end        +62.5 ps
shift  FF      not a setup end        +32.3 ps             -19.8 ps
=====  ======  =====================  ===================  ==============================

The port budgets count from the mean clock arrival of the domain's
registers. At FF the ingress flops are clocked 42.1 ps after that mean in func
(275.1 ps against 233.0 ps, the capture late-derated and the reference early)
and 48.4 ps after it in shift (317.9 ps against 269.5 ps), while the input's
minimum delay is 0 and its own path, the port buffer and one AO32, takes only
42 ps. Without padding the end would miss hold by 13.4 ps in func and 19.8 ps
in shift, both at FF. Shift binds: the scan flop's hold check on ``D`` holds
whether or not ``scan_en`` selects ``SI``, so sign-off times the functional
input in shift against scan_clk, whose tree reaches the ingress region 6.3 ps
later relative to its mean than core_clk's does. To reach the ECO stage's
13 ps margin in shift the repair needed about 33 ps at FF. One HB3 (29.8 ps)
fell 3 ps short, so it added an HB2 (22.2 ps), and the end keeps 32.3 ps, 22 ps
above the aim. At SS the same two cells cost 134.2 ps of setup. With func
alone binding, one HB3 would have met the margin (+16.4 ps at FF) and left
about 64 ps of setup at SS.

The scan flop's functional hold check in shift cannot be taken out by an
exception, because sign-off keeps the hold check of every clocked port. Its
cost in the derivative is judged there.
