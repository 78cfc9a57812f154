.. ---------------------------------------------------------------------------
.. 001-trial-synthesis.rst : first full-size synthesis and the lane count
.. ---------------------------------------------------------------------------

============================
001 Trial synthesis, LANES
============================

The first synthesis of the whole RTL at LANES = 4 (slow corner, LVT first, every
register kept, DFFHQx4 excluded) gave the following counts (``make synth``,
build/flow/cell_counts.txt).

==================  ========
Kind                Cells
==================  ========
Logic               51,803
Flops               23,731
Buffers             171
Clock gates         7
Macros              28
Standard cells      75,713
==================  ========

The plan expected about 76,300 synthesized cells and 15,500 flops. The flop
count is 53% higher, mostly in the lanes (4,342 flops each against about 3,000
planned), whose eight stages carry the window, the luma of 16 pixels and the
split gradient sums. Each line buffer also needs a five-to-one slot multiplexer
on 960 bits that the plan left out.

LANES stays at 4. Two lanes give 60 Hz only, and six would leave the lanes idle
a third of the time, because the egress beat carries four pixels. With FAx1
excluded later (run 002), the count rose to 88,800 synthesized cells and about
91,200 as placed, which is 14% above the planned 80,000 cells as placed and
inside the sign-off's reach of 110,000 cells. The design was neither padded nor
cut to meet the planned figure.
