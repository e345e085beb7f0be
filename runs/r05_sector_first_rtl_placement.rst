=======================================
r05  First sector RTL through placement
=======================================

1. Run
======

The sector RTL of commit fcd4665 and the top RTL of commit f6f78ad were
synthesized, and the sector was taken through placement with the flow of
commit cd4a3eb and the team's functional constraints. The top was
synthesized with the sector as a black box and floorplanned.

2. Synthesis
============

The cell counts of the two levels are listed below. Areas hold the banks
and the readout buffers (150,102 um2 each).

==========  ======  =========  ============  ===========================
Level       Cells   Registers  Area (um2)    Planned cells
==========  ======  =========  ============  ===========================
mtp_sector  16,310  2,714      866,708       17,000
mtp_top     4,580   1,171      389,246       11,000
==========  ======  =========  ============  ===========================

The sector has 266,298 um2 of cells against the 344,000 um2 that the
plan's outline of 2,780 x 695 um left at 52 %. The outline was set from
this synthesis, as the plan asks: 2,597.28 x 680.40 um (3.8:1) with a
267 um channel, and the top shrank with it to 3,067.20 x 2,918.16 um.

3. Placement
============

The sector placed at 55.3 % utilization, with 2,714 scan flops on four
chains of 677 to 679 flops, the floorplan check passing and the placed
netlist proved equal to the RTL. The figures below are at the slow corner
with 5 % derates and ideal clocks.

=====================  =============  ==================================
Figure                 Value          Path
=====================  =============  ==================================
Setup WNS              +0.466 ns      interpolator lane 0, stage 1
Setup TNS              0.000 ns
Hold WNS               -0.435 ns      control port to bank 3 A_DIN
Bank read (worst)      +0.71 ns       bank 0 A_DOUT[18] to bank_data
Grant (worst)          +4.77 ns       control port to bank 3 A_WEN
Cells placed           18,907         320,788 um2
Global overflow        0.0995
=====================  =============  ==================================

The worst setup path is the c3 x fx product of the first interpolator
stage, a carry chain of 22 a21oi/a21o cells from 2.74 to 7.06 ns::

    u_read_crossbar.lane_payload[3]$_DFF_P_  ->  u_interp0.stage1_c3fx[23]$_DFF_P_/D
    7.24 ns arrival, 7.71 ns required, slack 0.47 (MET)

The bank read takes 6.75 ns from A_CLK to A_DOUT, and the placer put one
buffer before each read register for the macro's weak output::

    u_bank0.u_macro/A_DOUT[18]  6.75 ns, rebuffer1342  6.98 ns, bank_data[18]/D
    slack 0.71 (MET)

4. Not checked
==============

The hold misses into the banks (the SRAM's hold of 0.96 ns against an
ideal clock) are for the clock tree, which clocks the banks about 0.8 ns
early as the plan requires, and for hold repair after it. Nothing was
routed, so the figures rest on placement estimates. The top was not
placed.
