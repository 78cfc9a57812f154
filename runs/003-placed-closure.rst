.. ---------------------------------------------------------------------------
.. 003-placed-closure.rst : RTL changes that closed placed timing
.. ---------------------------------------------------------------------------

=============================
003 Placed timing closure
=============================

After run 002, 221 endpoints still failed at SS. They fell into six groups, each
with one cause::

    u_ingress -> u_ingress                 -182 ps   95   enable on 140 write-field flops
    u_registers counters                   -100 ps   16   16-bit saturating compare as an OR chain
    egr_row_strobe -> strobe_q              -98 ps    1   capture flop far from its east pin
    u_ingress -> inset macros wd_in         -91 ps   36   300 um wire, no register
    lane internal                           -63 ps   51   tap selects driving hundreds of muxes
    u_row_control -> line-buffer macros     -31 ps   11   one read-address register for all lanes

The fixes (commits d2a6c9f and 2cbbdf4) keep every port behaviour. The ingress
write fields load every cycle and only the valid bit waits; header, word-half
and ready copies split the fan-outs; the modulo-five of the row slot is a
nibble sum; the inset macros get a write register on the free-running clock;
the strobe capture flops are plain and fixed next to their pins; read controls
are copied per lane; saturating counters keep a registered full flag; the
lane's tap selects are copied per channel; the stitch sum is carry-save.
Synthesis now times from an ideal clock (an estimated tree latency on
``ing_ready`` had made it give up the clock) with a 10% late derate, and
placement ends with setup repair.

==================  ===============  ==========================
Figure              before           after
==================  ===============  ==========================
Placed WNS (ps)     -192.9           0.0 (worst endpoint +22.0)
Placed TNS (ps)     -12,726          0.0
Failing endpoints   293              0
Outline (um)        426.1 x 213.0    427.1 x 213.6
Gated flops         94.5%            93.0%
==================  ===============  ==========================

Before setup repair the new RTL stood at -133 ps, so repair carries the last
part. The tightest paths left are inside the lanes (gradient tree, direction
pick, luma) at +22 to +35 ps.
