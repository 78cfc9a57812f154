.. ---------------------------------------------------------------------------
.. 014-port-hold-padding.rst : input hold padding laid after the trim
.. ---------------------------------------------------------------------------

==================================
014 Input hold padding after trim
==================================

Run 013 signed off with 3.2 ps of setup slack at SS in func, on
``ing_data[30]`` into ``u_ingress.entry1[30]``. An ingress input has 389 ps
of its 709 ps period inside the block, so the path should have had far more.

1 Cause
=======

The sign-off path of run 013 is given below. The capture clock of the ingress
region arrives 61 ps before the reference register that the port budget counts
from (317.5 ps against 379.0 ps, both derated), and 219 ps of the 280 ps from
the pin to the register are hold cells.

::

    0.6990 v input external delay
    0.7008 v ing_data[30] (in)
    0.7600 v hold20894/Y (HB2xp67_ASAP7_75t_R)
    0.7867 v input10510/Y (BUFx6f_ASAP7_75t_SL)
    0.8607 v hold22588/Y (HB2xp67_ASAP7_75t_R)
    0.9467 v hold15431/Y (HB3xp67_ASAP7_75t_R)
    0.9806 v _133889_/Y (AO32x1_ASAP7_75t_SL)
    0.9807 v u_ingress.entry1[30]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)
    0.0032   slack (MET)

The hold slack of the same input was 64 ps at FF in both modes, so the cells
were far more than hold needs. The tree stage placed most of them (run 015),
on estimated wires and against tap latencies that the ECO's clock trim later
changed by removing 123 delay buffers and adding 26. The trim moved the
ingress taps against the mean arrival, but no stage takes hold cells out, and
setup repair does not remove them either. An ECO with the setup margin raised
from 5 to 18 ps and nothing else changed ended at 4.7 ps in its own timing,
against 4.9 ps before.

The register placement is not the cause. The pin of ``ing_data[30]`` lies at
y = 27.6 um and its two entry registers at y = 115 um, because the ingress
zone holds the entry registers where their loads, the write data of both
tiers' macros, pull them. The 88 um from the pin is one wire behind the input
buffer and costs about 10 ps at SS.

2 Fix
=====

After the trim, the ECO takes out every hold cell between the core_clk input
ports (``ing_*``, ``egr_row_strobe``, ``egr_frame_start``) and their first
registers, routes, extracts, and lets the routed repair pad those ends again
on the trimmed tree. A hold cell on a port's own net is taken out only where
plain buffers take all its loads, so that every port still meets a buffer
before any logic. The first try took out all 651 such cells, and six ingress
ports were then left with no buffer, which sign-off's electrical check failed.
With the rule, 491 are taken out.

The routed repair aims at 18 ps of setup in place of 5 ps, and at 13 ps of hold
in place of 12 ps. With 12 ps, sign-off read the worst hold 9.1 ps at FF, on a
scan path inside the ingress (``u_ingress.entry0[20]`` to
``u_ingress.entry1[133]/SI``) with no hold cell, which the repair's own
extraction had read at 12 ps or more.

3 Results
=========

The attempts were built from the routed database of run 013 with ``make gds
THREADS=8 CPUS=0-7``, and their timing was signed off with ``signoff run
--only slack,electrical`` (``slack,clocks,electrical,routing`` for the
second). The following table gives the figures.

===================================  ===========  ===========  ===========  ===========
Figure                               run 013      margin 18    all ports    rule, 13
===================================  ===========  ===========  ===========  ===========
ECO setup at SS, func                4.9 ps       4.7 ps       19.5 ps      19.7 ps
ECO hold at FF                       12.0 ps      12.0 ps      12.0 ps      13.0 ps
Hold cells taken out                 0            0            651          491
Hold cells added by the routed ECO   407          407          708          1,121
Cells named hold*                    9,359        not counted  9,109        9,665
Sign-off setup at SS, func           +3.2 ps      not run      +20.2 ps     +13.8 ps
Sign-off hold, worst scene           +10.3 ps     not run      +9.1 ps      +10.8 ps
Sign-off electrical                  pass         not run      fail (6)     pass
===================================  ===========  ===========  ===========  ===========

The aim was 14 ps (2% of the period) of setup at SS and at least 10 ps of hold.
The kept database misses the setup aim by 0.2 ps. Its worst setup path is
another ingress input, with one hold cell left on the port's own net because
the cell after it is an inverter of the repair, not a plain buffer::

    0.6979 ^ input external delay
    0.7286 ^ ing_data[105] (in)
    0.7932 ^ hold22561/Y (HB2xp67_ASAP7_75t_R)
    0.8210 v rebuffer12099/Y (INVx1_ASAP7_75t_L)
    0.8742 ^ rebuffer12100/Y (INVx1_ASAP7_75t_L)
    0.9344 ^ _134096_/Y (AO32x1_ASAP7_75t_R)
    0.9665 ^ u_ingress.entry0[105]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    0.0138   slack (MET)

What limits the ingress inputs now is the clock. The capture edge at the
ingress register arrives 61 ps before the reference arrival that the budget
counts from (316.8 ps early against 377.9 ps late). About 17 ps of that is
nominal, because this register hangs on an early leaf of the ingress tree, and
the rest comes from the 5% early and late derates on each clock path outside
the common stem. The port's 7.9 fF of wire to its first cell adds 31 ps at the
pin. Moving the ingress taps later would cost hold on the same inputs at FF and
the budget of ing_ready, and was not tried.

A build with all 651 cells taken out and the hold margin at 13 ps was made as
well (ECO setup 19.5 ps, hold 13.0 ps), but it was not signed off, since it
still left the six ports without a buffer.

The third attempt is kept. The whole sign-off of the same database, built again
from synthesis, is run 018.

The hold margin of 13 ps costs about 560 hold cells (about 80 um2) on ends that
the repair read between 12 and 13 ps, against the first try. They sit mostly
on scan inputs, whose setup slack is large (run 015).
