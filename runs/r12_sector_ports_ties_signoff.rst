==========================================================
r12  Sector port buffers, tie cells and whole sign-off run
==========================================================

1. Run
======

The sector of run r11 failed sign-off's electrical check. The flow of
commits efc6ad4 and 0126bad mended it in the clock tree and global route
stages, ``make sector-gds sector-views sector-picture`` rebuilt the sector
from its placement, and the whole sign-off was run on the result in all
modes and recorded into runs/signoff.csv. The views of commit 9ad6407 were
written from the same database.

2. Causes and fixes
===================

Port buffers. 23 ports met logic with no buffer between, such as
bist_fail[2], bx_first, ctl_req and 14 bits of ctl_rdata. Every switching
port now gets an sg13g2_buf_4 ahead of the clock tree (197 inputs and 106
outputs).

Tie trees. The ports then passed, but seven reset pins of the control
port's registers read 1.08 ns of slew against the limit of 1.0 ns at slow::

    u_control_port.request_addr[0]$_DFF_P_/RESET_B    1.000000    1.078031   -0.078031 (VIOLATED)

Every flop's reset pin is tied high, and placement had buffered the tie
nets into two trees of 667 single-size buffers and inverters. The flow's
timer takes those nets as constant and saw 0.064 ns at the same pin. The
clock tree stage now replaces each tie tree with tie cells of at most eight
nearby loads (344 tie cells), and each constant port gets a tie cell of its
own. The first version of this step dropped the four constant sector-field
outputs, which failed the structure, equivalence and constraint checks, and
was corrected before the run.

Mode trees. The scan_en tree, which placement built of the same small
cells, then read 1.22 ns at the clock gates' SCE pins. The design repair at
global route now frees scan_en and test_mode from case analysis, so that
their trees are repaired for slew, and keeps 20 % of the slew and load
limits in hand for sign-off's larger capacitance at slow.

3. Figures
==========

The table compares the whole runs before and after.

=======================  =============  =============
Figure                   r11            r12
=======================  =============  =============
Setup slack (func slow)  +0.988 ns      +1.056 ns
Hold slack (func fast)   +0.087 ns      +0.094 ns
Port skew                0.063 ns       0.052 ns
Clock latency            1.315 ns       1.379 ns
Cells                    20,179         20,062
Cell area                339,082 um2    339,024 um2
Wire length              1,244,014 um   1,364,083 um
Power                    30.7 mW        30.9 mW
Drop                     0.095 %        0.108 %
Failed checks            3              1
=======================  =============  =============

The worst setup path runs through the first interpolator stage
(u_interp0.stage1_fy[2] to u_interp0.stage2_cross[23]); the worst hold path
is bist_addr[7] into its register in the BIST collar. The banks lead the
mean register arrival by 0.698 to 0.729 ns at slow and 0.288 to 0.315 ns at
fast, by the clock tree stage's report. Global route left 3 gcell edges
over their adjusted capacity with free tracks on each, and detailed route
ended with no violation.

Scaling the capacitance for each view's corner moved res_valid's
clock-to-output in the slow view from 1.677 to 1.734 ns at the smallest
load, on this same database.

4. Sign-off
===========

Every check passed but ``gatesim`` (0 of 20 items). Each run that starts
from random or all-ones register values stops at 4 ns::

    [4000] %Error: mtp_reg_file.sv:193: Assertion failed in mtp_tb.dut.u_reg_file.a_one_sector: 'assert' failed.

The assertion belongs to the top's register file, and the testbench's
start-up turns assertions off until the resets have cleared the registers.
The synthesized netlist fails exactly as the routed one does, so the sector
layout is not the cause. The run verdict was SIGNOFF OPEN with that row on
the pending list.

5. ECO stage
============

The ECO stage found nothing to repair on this database. Its repair round
was run once by hand on a copy with a hold margin of 0.15 ns: it added 970
hold buffers, routed them with no violation left, and moved hold at fast
from +0.078 to +0.165 ns.

6. Not checked
==============

The scan chains were traced by a script outside the flow: four chains of
679, 679, 679 and 677 flops, each ending on its scan_out port and on no
synchronizer first stage. The floorplan check was not run on the routed
sector, since it stops at the inverter pairs that repair put on two scan
paths. Density was not checked by the deck.
