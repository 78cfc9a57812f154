.. ---------------------------------------------------------------------------
.. 002-first-placement.rst : placed timing of the first full-size layout
.. ---------------------------------------------------------------------------

===========================
002 First placement
===========================

The first placement of the full design (``make place``, outline 413.1 x 206.6
um from the synthesized area) missed setup at SS by 216.5 ps after repair of
slew and capacitance, with a TNS of -15,599 ps. Early sign-off judged every
check it runs and passed them, and the floorplan check passed.

The worst paths ran from each lane's output flop to the first stage of its
stitch, which sits in the east zone::

    g_lane[0].u_lane.pixel_out[*] -> g_lane[0].u_stitch.difference[*]   -216 ps
    g_lane[3].u_lane.luma[3][1][7]                                       -187 ps

The lane output crosses about 350 um of die with no register on the way (about
390 ps of buffered wire), and the stitch then started with a 10-bit ripple
subtract of FAx1 cells. The luma path was a FAx1 chain as well.

Fixes that followed (commits 22f6224 and bb9dd20): the stitch's first stage
only registers its inputs, so the wire gets a whole cycle, and the blend became
two products and a sum; each lane got its own copy of the window controls
(word_load, pixel_valid, pixel_x drove about 840 loads per lane from one flop);
the ingress decision hold became a register; FAx1 was excluded in synthesis.
The outline now counts each flop at the size of its scan twin, since the swap
had added 1,700 um2 after sizing and put the placed utilization at 64.4%.

==================  ============  ==========
Figure              before        after
==================  ============  ==========
Placed WNS (ps)     -216.5        -181.7
Placed TNS (ps)     -15,599       -7,561
Failing endpoints   not counted   221
==================  ============  ==========
