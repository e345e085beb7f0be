=================================================
r31  First routed top on the routed sector
=================================================

1. Run
======

The top was taken from synthesis to a merged GDS with the flow of commit
9e763d6 (``make top-gds THREADS=4``) on the routed sector's abstract and
timing views of 17:51 UTC, and the sector's GDS of 17:57. Sign-off's
layout and timing groups were then run (``--only`` placement to size,
all but drc, lvs, power and ir).

2. Layout
=========

The figures below are sign-off's, from the final DEF.

=========================  ====================================
Figure                     Value
=========================  ====================================
Die                        3,067.20 x 2,906.82 um
Own cells placed           9,461, 144,833 um2
Synthesized cells          4,784 (1,171 registers)
Antenna diodes             1,203 at sector pins and loads
Signal wire                1,103,706 um, 76,799 vias
Router violations          0
Antenna violations         0
=========================  ====================================

The 144 diodes that legal placement took more than 20 um from their pins
were removed. Most of them belong to the east pins of sectors 1 and 2,
which face the readout buffers across a gap without rows.

3. Clocks and timing
====================

The core clock tree balances the top's registers to the sectors' clock
pins, which reach the sector's registers 1.16 to 1.22 ns later by their
views. The top's registers see the core clock at 1.96 ns on average at
the slow corner, with 93 ps of skew and 68 ps of slew. The readout
buffers' read path meets by +0.48 ns at slow with the buffers on the
register tree, so they are not clocked early.

===========================  ============  ==================================
Item                         Value         Path
===========================  ============  ==================================
Setup, func, slow            -4.619 ns     scan_in[19] to u_bridge.reg_ack/SCD
Setup, func, slow, others    +0.213 ns     register file read select
Hold, func, fast             +0.100 ns     readout buffer address
Slew, func, slow             7 pins over   worst 1.028 ns against 1.0
Slew, func, typical          99 pins over  sector pins (views being rebuilt)
===========================  ============  ==================================

The typical-corner misses came from a typical view written from an older
sector database than the slow and fast views. With matching views (run
r32) they were gone.

4. Not checked
==============

drc, lvs, power and ir were not run here.
