===================================
r13  Sector whole sign-off, passing
===================================

1. Run
======

The sector of run r12 was rebuilt with the flow of commit 53be84e, which
adds the stage checks at global and detailed route and writes the GDS
without time stamps, and the whole sign-off was run again in all modes and
recorded. The routed database is the same as in r12: the final DEF has the
same SHA-256 (39530db4...), and the GDS differs only in its header.

2. Cause and fix
================

In r12 every gate-level run that started from random or all-ones register
values stopped on the top register file's assertion ``a_one_sector`` at
4 ns. The testbench of commit 3cbffa8 keeps the design's assertions off
until the first resets have cleared its registers, and with it all 20 runs
pass. The pending row for the sector's gate-level simulation was removed,
and the sector now has no row on the pending list.

3. Figures
==========

The figures equal those of r12, and runs/signoff.csv did not change.

=======================  =============
Figure                   r13
=======================  =============
Verdict                  SIGNOFF PASS
Setup slack (func slow)  +1.056 ns
Hold slack (func fast)   +0.094 ns
Port skew                0.052 ns
Clock latency            1.379 ns
Cells                    20,062
Cell area                339,024 um2
Wire length              1,364,083 um
Power                    30.9 mW
Drop                     0.108 %
=======================  =============

Into the banks, the worst hold slack at fast is +0.178 ns (control port to
bank 1 A_DIN[35]), and the bank read has +1.185 ns of setup slack at slow
(bank 0 A_DOUT[0] to its read register).

4. Stage checks
===============

The two new stage checks were each seen to fail on a bad case. With the
core clock cut to 4 ns, ``make sector-groute-bad`` stops at global route::

    global route: setup -3.160 ns and hold 0.103 ns, below -0.10 and 0.00 ns

With the router held to one pass, ``make sector-route-bad`` stops at
detailed route::

    detailed route: 27 router violations and 24 antenna violations left

5. Not checked
==============

The deck did not check metal density. The scan chains were traced only by
the script of r12, since the floorplan check does not follow inverter
pairs on the chains.
