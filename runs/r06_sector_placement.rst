=================================================
r06  Sector placement under the result budget
=================================================

1. Run
======

The RTL of commit f98d46c was synthesized and the sector taken through
placement with the constraints of commit 7c5bf38, which give the result
outputs a budget of 6.0 ns for the top's first merge stage. The same
commit's flow was repeated on a new machine with the RTL of commit a612ac6
and gave the same netlist size, cell count and slacks to the digit, so
the figures below stand for both. This is the placement that
``doc/mtp_sector_placed.png`` shows.

2. Size and queue depth
=======================

Synthesis gave 16,304 cells and 2,714 registers, with 865,255 um2 of area
including the four banks. ``QUEUE_DEPTH`` is 8 in this run. It was set
from the first synthesis (run r05, 16,310 cells) as the upper end of its
bound, the phase-0 slack plus one, since every depth from 4 to 8 leaves the
sector below its planned 17,000 cells and 8 comes nearest. The sector is
therefore 4 % under its estimate, with no function cut and nothing padded.

3. Placement
============

The figures below are at the slow corner, with scan flops swapped in, the
clock gates, 5 % OCV, 0.25 ns setup uncertainty and ideal clocks.

=====================  =============  ==================================
Figure                 Value          Path
=====================  =============  ==================================
Setup WNS              +0.442 ns      address generation B, fy fraction
Setup TNS              0.000 ns
Hold WNS               -0.443 ns      BIST collar to bank 3 A_BIST_DIN
Bank read (worst)      +0.61 ns       bank 0 A_DOUT[3] to bank_data[3]
Bank read (others)     +0.69 to 0.83  banks 2, 1 and 3
Grant (worst)          +4.90 ns       control request to bank 1 A_MEN
Cells placed           18,975         321,795 um2, 55.3 % utilization
Global overflow        0.0984
=====================  =============  ==================================

The worst path is the fy fraction of address generation B, from the tile
register of stage A through the per-tile scale product::

    g_lane[0].u_addr_gen.stage_a_tile[2]  ->  g_lane[0].u_addr_gen.out_fy[4]/D
    7.25 ns arrival, 7.69 ns required, slack 0.44 (MET)

The bank reads take 6.75 ns from the clock to A_DOUT and leave 0.61 to
0.83 ns before the read registers at the pins. The grant paths into the
enables have 4.90 to 5.67 ns to spare, the far banks (1 and 3) the least.
The WNS is positive, so the placement meets the target of a WNS within
5 % of the period (-0.42 ns).

4. Not checked
==============

The hold misses are into the banks against an ideal clock and are left to
the clock tree, which clocks the banks about 0.8 ns early, and to hold
repair after it. Nothing was routed.
