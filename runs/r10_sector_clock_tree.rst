===================================
r10  Sector clock tree and bank lead
===================================

1. Run
======

The placed sector of run r06 was taken through the clock tree stage
(``make sector-cts``) with the flow of commit f570eb1. The register tree
was built with clusters of 8 at most, and the banks' clock pins were taken
off it and given their own branch from the clock port, which must reach
them about 0.8 ns ahead of the mean register arrival at the slow corner.
Setup and hold were then repaired at the slow and fast corners together,
with a hold margin of 0.10 ns.

2. Register tree
================

The tree builder reported the following for the 2,714 registers::

    [INFO CTS-0018]     Created 428 clock buffers.
    [INFO CTS-0016]     Fanout distribution for the current clock = 3:1, 4:6, 5:4, 6:31, 7:39, 8:276..
    [INFO CTS-0901]  Latency 1090.6 - 1170.6 ps, skew 80.0 ps, largest slew at a register 100.2 ps

The 31 clock gates sit one level down the tree, and their registers are
balanced against the free ones.

3. Bank lead
============

The first branch chained a root buffer at the port, one buffer in the
channel for each bank column and a leaf buffer at each bank, all
sg13g2_buf_16 or sg13g2_buf_8. Each stage took 0.11 to 0.18 ns at slow, so
the west banks were clocked at 0.69 ns and led the registers by 0.51 ns
only, and the stage stopped on its own check::

    Error: cts.tcl, 142 u_bank0.u_macro leads the registers by 0.508 ns, short of 0.80 ns

The leaf buffers were removed. Each column buffer now stands in the middle
of the channel on the line of the clock pins and drives the pins of both
banks of its column, and the root drives both column buffers. The leads
after repair, from the stage's own report, are listed below.

========  =========  ==========
Banks     Slow (ns)  Fast (ns)
========  =========  ==========
1 and 3   0.706      0.305
0 and 2   0.675      0.279
========  =========  ==========

The leads fall inside the stage's window of 0.6 to 1.0 ns. The west
column lies 825 um further from the port and comes 0.03 ns later.

4. Repair
=========

The figures below are on placement estimates, both corners loaded.

=====================  ============  ============
Figure                 Before        After
=====================  ============  ============
Setup WNS              +0.341 ns     +0.341 ns
Hold WNS               -0.021 ns     +0.101 ns
Hold endpoints missed  262           0
Hold buffers                         259
=====================  ============  ============

5. Not checked
==============

The figures rest on placement estimates. The scan_en tree was counted by
the stage (473 buffers and inverters, fanout 8 at most) but its slews were
not timed, because the functional constraints hold scan_en constant.
