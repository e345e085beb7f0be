===========================================
r01  Sector power grid: unrepaired channels
===========================================

1. Run
======

The sector flow was run through the power grid on a development netlist
with the sector's ports, four banks and 2,728 flops, before commit
3df2a67. The grid had Metal1 follow-pins, Metal5 straps of 2 um at a
30.24 um pitch over the whole core, and TopMetal1 straps of 6 um at
150.48 um.

2. Failure
==========

The grid generator stopped on channels that it could not repair::

    [WARNING PDN-0178] Remaining channel (16.8000, 472.2800) - (2763.3600, 499.1800) on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Every reported channel lay between two Metal5 straps. The Metal5 straps
run parallel to the Metal1 rails, so no rail meets a strap, and the
generator takes each gap between straps as an unconnected channel. Moving
each Metal5 strap onto a rail of its own net left the same result. A run
with Metal1 and TopMetal1 alone built a connected grid.

3. Fix
======

The Metal5 straps were moved into the bank grid, where they cross the
banks' Metal4 pins and are joined to TopMetal1. Over the logic the rails
reach TopMetal1 through via stacks, which the drop estimate in
``flow/pdn.tcl`` already assumed. The straps start 5 um from each bank's
edge at a 30.24 um pitch, so that at least one VDD strap crosses the
38.8 um band of periphery pins (VDD!) next to the pin edge in both
orientations (y = 501.62 um for bank 0, R0, and 182.66 um for bank 2, MX).

The table below compares the two runs.

=====================  ==================  ==================
Figure                 r01 (before)        r02 (after)
=====================  ==================  ==================
Grid generation        PDN-0179            passed
check_power_grid       not reached         VDD and VSS connected
Metal5 straps          over the core       over the banks (52)
Placement WNS (slow)   not reached         -0.667 ns
=====================  ==================  ==================

4. Not checked
==============

Static drop and current density were not measured. They wait for the
routed sector and sign-off's ``ir`` check with the workload's activity.
