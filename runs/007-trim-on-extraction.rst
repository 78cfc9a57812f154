.. ---------------------------------------------------------------------------
.. 007-trim-on-extraction.rst : spines, balance on global routes, extracted trim
.. ---------------------------------------------------------------------------

================================================
007 Spines with a clock trim on extracted values
================================================

This run took the fixes of run 006 through every stage with make, from the
placement of run 005 (``BUILD_DIR=build/flow_be BACKEND_DIR=build/backend2``).
The tree stage balanced the taps on global routes to 430.6 ps (329 delay
buffers). Detailed routing then left no violation, and global routing no edge
over its tracks (310 tracks over the adjusted capacity, all on free tracks,
against 768 in the first run).

Extraction after routing showed the clock as run 006 had: without its chain the
latest tap measured 357.4 ps, against 430.6 ps on the global routes, so the
chains were too long, and hold missed by 25.9 ps at FF. The ECO
stage therefore first measures every tap on extracted values, takes the latest
spine or ungated tap without its chain (357.4 ps) as the target, and shortens or
lengthens each chain to it. That removed 134 delay buffers, and the incremental
route left no violation::

    routed                  slow setup   2.3  hold -25.6   fast setup 167.0  hold -25.9
    trimmed to 357.4 ps     slow setup  16.1  hold  19.4   fast setup 169.1  hold   6.8
    repaired                slow setup  16.1  hold  23.5   fast setup 169.1  hold  10.3

The clock report of the finished database passes. The following table compares
it with the first routed run (run 004).

=====================  ==========  ==========  ==========  ==========
Figure (ps)            first run   run 007     limit       corner
=====================  ==========  ==========  ==========  ==========
latest flop            430.6       372.3       380         SS
earliest flop          396.6       344.8                   SS
skew                   34.0        27.5        60          SS
latest flop            261.8       241.5                   FF
earliest flop          236.8       206.6                   FF
skew                   25.0        34.9        60          FF
=====================  ==========  ==========  ==========  ==========

93.7% of the 24,084 core_clk flops are behind a gate. Every enable register
stands within 1.8 um of its gate, and the gating checks have at least 274 ps of
setup and 140 ps of hold slack.

The latest flops are those of the ingress spine's far taps (line-buffer and
inset-buffer bookkeeping at x = 150 to 200 um), 7.7 ps under the limit. The
test clock mux and the ICGs are RVT cells of the RTL wrappers. On this database,
with its SPEF, an SLVT mux (AO22x2 and INVx2) gives 349.1 ps as the latest flop
(23 ps less), and SLVT ICGs as well 338.5 ps before the chains are trimmed
again. The RTL was not changed.

The final database has 109,855 standard cells (10.2% SLVT, 1,475 of them clock
cells of the trunk stage and the tree) and a design area of 57,636 um2 with the
macros. Setup at SS is +16.1 ps and hold +23.5 ps (SS) and +10.3 ps (FF),
timed in the flow on its own extraction. Sign-off was not run on this database.

A variant that left hold repair to the ECO stage alone, so that hold buffers
follow the extracted clock and not the estimate, failed: without them the tree
stage read -32.1 ps of setup and -71.1 ps of hold at SS, and the route stage
stopped at its gate with -58.4 ps. The tree and route stages keep their hold
repair (6,722 and 313 hold buffers here, and 1,945 more in the ECO).
