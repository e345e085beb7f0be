=================================================
r30  Top on an estimated sector view
=================================================

1. Run
======

The top RTL was synthesized with the sector as a black box and taken from
floorplan to routed DEF with the flow of commits f1d41ba and a09b140
(``make top-final SECTOR_VIEWS=estimate THREADS=4``). The sector stood in
as the abstract of its placed grid database and as a timing model written
from the placed sector with a clock tree built in that session only
(latency 1.16 to 1.22 ns at the slow corner). The layout and timing
groups of sign-off were then run on the result with
``-D sector=build/mtp_top/estimate``.

2. Floorplan and grid
=====================

The die is 3,067.20 x 2,906.82 um. The channels between the sectors are
26.46 um, under the specification's 30 um, and the north and south
margins of 52.92 um hold the TopMetal1 buses outside the core. The grid
has 23 TopMetal2 straps of VDD and 22 of VSS. Two sector straps lie only
3.12 um apart near the middle of the sector (VDD at x = 1,329.84 um, VSS
at 1,338.96 um), so their TopMetal2 straps are narrowed to keep 5 um
between them (TM2.bR). Both nets passed the connectivity check. Metal5
straps in the column were left out, since they run parallel to the rails
and left channels that the grid generator could not repair, as in run
r01.

3. Global route
===============

The first global route failed on congestion::

    [WARNING GRT-1285] 584 nets must cross the edge of the area from (0.0, 57.6)
    to (36.0, 2844.0) um, but at these settings the router counts 369 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

The same database routed with 50 overflowing gcells before the sector
antenna diodes were added. The diode of each sector input was placed on
the east side of the sector whenever the pin's centre lay east of the
sector's west edge, which is true of every pin, so the diodes of the 584
candidate pins were 2.6 mm from their pins and their nets crossed the die
along the channels. A diode that legal placement moves more than 20 um is
now removed, and each diode goes to the side of its own pin (commit
9e763d6).

4. Sign-off groups
==================

Before the diode fix, placement, grid, routing, antenna, clocks, sdc,
constrained and exceptions passed but for their stale pending rows. The
figures that failed are listed below.

=======================  ==================  ===============================
Item                     Value               Cause
=======================  ==================  ===============================
setup, func, slow        -4.738 ns           scan_in[19] into the reg_clk chain
slew, func, slow         139 pins over 1 ns  diode nets across the die
crossings (qualified)    scan_out[19]        reg_clk chain end on a core_clk port
=======================  ==================  ===============================

The scan miss and the crossing both come from the constraints, which
time every scan port against core_clk. The top's fourth chain holds the
89 reg_clk flops, so scan_in[19] reaches a reg_clk flop 0.05 ns after a
core_clk edge in func and bist. The constraints need scan_in[19] and
scan_out[19] on reg_clk.

5. Not checked
==============

No GDS was written, since the sector had no layout, and drc, lvs, power
and ir were not run.
