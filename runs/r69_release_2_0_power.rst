==========================================================
r69 to r72  release 2.0: sector power, three layouts
==========================================================

1. Runs
=======

Each run built release 2.0's sector from the triply patched synthesis
(commit facb875, settings as stated below) with ``make rev2-sector-final``
into a folder of its own, and sign-off measured only its parasitics and
power (``signoff run ... --only parasitics,power``), with the activity of
the bench's sustained run on the routed netlist, as release 1.3 is
measured. The breakdown is ``make power-breakdown`` on each run's folder.
Release 1.3's figures are those of run r67.

.. list-table::
   :header-rows: 1
   :widths: 8 44 14 14 20

   * - run
     - layout
     - power (mW)
     - clock network (mW)
     - setup slow / hold fast after routing (ns, flow)
   * - r67
     - release 1.3
     - 41.27
     - 3.68
     - sign-off +0.985 / +0.096
   * - r69
     - gates copied per cluster of eight, recovery at 0.40 ns
     - 40.41
     - 3.97
     - +0.300 / +0.098
   * - r70
     - gates whole at their registers' centre, recovery at 0.40 ns
     - 39.31
     - 2.82
     - +0.081 / +0.103
   * - r71
     - gates whole, recovery at 0.80 ns
     - 39.22
     - 2.83
     - +0.077 / +0.139
   * - r72
     - gates whole, no recovery
     - 39.17
     - 2.82
     - +0.362 / +0.102

2. Copies of the clock gates
============================

Run r69 copied each gate once for every cluster of up to eight registers,
197 gates in all. Its clock network rose from 3.68 to 3.97 mW although the
register clock pins fell from 7.47 to 6.29 mW. The breakdown shows why::

    r69  sg13g2_slgcp_1  197 cells  internal 0.440 mW
         sg13g2_buf_8     89 cells  internal 0.793 mW  switching 0.982 mW
         gate output nets: mean fanout 1.4
    r70  sg13g2_slgcp_1   45 cells  internal 0.094 mW
         sg13g2_buf_8     75 cells  internal 0.135 mW  switching 0.243 mW

``sg13g2_slgcp_1`` drives no cluster of eight within the tree's slew aim,
so the tree put a buffer behind every copy, and the free tree above the
copies grew to reach 197 clock pins. With every gate whole at the centre
of its registers (r70) the gated branches are built below the gates and
stop with them, and the clock network drew 2.82 mW.

3. Recovery
===========

Recovery (``repair_timing -recover_power`` after the tree and after
global route) gave no saving: 39.31 mW at a margin of 0.40 ns, 39.22 mW
at 0.80 ns and 39.17 mW without it. A margin of 1.20 ns was also built
(flow figures only): every margin left +0.08 ns of setup after routing,
against +0.36 ns without recovery, because the downsized paths read about
1 ns worse at global route than at the tree. Release 2.0 keeps the gates
whole and runs without recovery (commit 2e12b0b).

4. Breakdown of r72 against release 1.3
=======================================

The groups of the sector are given below in mW.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - group
     - release 1.3 (r67)
     - r72
     - change
   * - clock network
     - 3.678
     - 2.819
     - -0.859
   * - register clock pins
     - 7.474
     - 6.281
     - -1.193
   * - register data
     - 6.965
     - 7.050
     - +0.085
   * - combinational
     - 6.478
     - 6.340
     - -0.138
   * - memories
     - 16.671
     - 16.672
     - 0.000
   * - total
     - 41.272
     - 39.167
     - -2.105

The gates give what Specification section 14.5 expects of them. The
sector's goal of 37.1 mW needs another 2.1 mW, and the groups that hold
it cannot change in this revision: the memories are set by the
workload's reads, and 60% of the remaining clock pins are registers that
load at every edge, which may not be gated (Lenana-MTP Design Review,
finding 43).

5. Not checked
==============

These runs measured power alone. Timing, DRC, LVS and the rest of
sign-off ran on the chosen layout in run r73.
