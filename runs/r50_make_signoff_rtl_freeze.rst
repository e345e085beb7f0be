=====================================================
r50  make signoff from a clean clone, and RTL freeze
=====================================================

1. Run
======

A clean clone of commit e830787 on a new machine ran ``make signoff``,
which built both levels from the RTL to GDS (sector with its three timing
views, then the top), ran the sign-off command's whole run on the sector
and then on the top, and then the project's eight checks. It took 27 min
22 s from start to end. The summary it printed is::

    pass  signoff mtp_sector   SIGNOFF PASS mtp_sector: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    pass  signoff mtp_top      SIGNOFF PASS mtp_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    pass  flat-timing          build/checks/summary/flat-timing.log
    pass  clock-skew           build/checks/summary/clock-skew.log
    pass  scan-shift           build/checks/summary/scan-shift.log
    pass  reset-outputs        build/checks/summary/reset-outputs.log
    pass  mbist                build/checks/summary/mbist.log
    pass  current-density      build/checks/summary/current-density.log
    pass  topmetal2-spacing    build/checks/summary/topmetal2-spacing.log
    pass  outline              build/checks/summary/outline.log
    signoff: 10 passed, 0 failed

The lock check had nothing to compare in that clone, which stands
outside the project's shared folder; it passes in the working checkout.
The pending list is empty at this commit.

The sector's final DEF has the same SHA-256 (39530db4...) as in runs r12
to r14, so the sector layout did not change. The top's final DEF
(8b4d5306...) and the picture ``doc/mtp_top_layout.png`` made from it are
the same as those of the top rebuilt at commit 2203cee. A build of the
same commit in the working checkout gave the same two DEF files.

2. Figures
==========

Both levels are timed in ``func``, ``shift`` and ``bist`` at the slow,
typical and fast corners.

==============================  ==================  ==================
Figure                          mtp_sector          mtp_top
==============================  ==================  ==================
Verdict                         SIGNOFF PASS        SIGNOFF PASS
Setup slack, slow               +1.056 ns           +0.496 ns
Hold slack, fast                +0.094 ns           +0.110 ns
Setup slack, ``shift`` slow     +38.769 ns          +23.531 ns
Port skew, ``core_clk`` slow    0.051 ns            0.084 ns
Cells, buffers and ties aside   15,624              4,568
Placed cells, macros aside      20,062              10,151
Cell area                       339,024 um2         149,142 um2
Power (workload, typical)       30.9 mW             136.2 mW
Static drop, VDD / VSS          0.108 % / 0.099 %   0.468 % / 0.457 %
Line / branch coverage          99.5 % / 99.2 %     99.5 % / 99.5 %
Mutants caught (control)        90 % (95 %)         96.7 % (90 %)
==============================  ==================  ==================

The worst setup paths at slow are, in the sector,
``u_interp0.stage1_fy[2]`` to ``u_interp0.stage2_cross[23]`` (+1.056 ns),
and at the top, the readout buffer's read data ``u_robuf0.u_macro/A_DOUT[59]``
to ``u_readout.read_word[59]`` (+0.496 ns). The worst hold paths at fast
are ``bist_addr[7]`` to ``u_bist_collar.memory_addr[7]`` in the sector
(+0.094 ns) and the TAP reset synchronizer's second stage at the top
(+0.110 ns).

The project checks gave:

* flat timing, with each sector's parasitics read by path: setup +0.496 ns
  at slow and +3.234 ns at fast in ``func`` and ``bist``, +14.152 ns in
  ``shift``; hold +0.330 ns at slow and +0.110 ns at fast in every mode;
* clock arrival: 11,850 ``core_clk`` registers from 1.879 to 2.146 ns at
  slow (mean 1.948 ns, spread 0.267 ns, window 0.5 ns each side); worst
  register clock pin slew 0.126 ns, with no clock-path limit set by the
  constraints;
* scan shift through all 20 chains of the top (the sectors' 16 of 677 to
  679 flops, the top's own of 332, 332, 330 and 89), with no mismatch;
* no control output unknown from cycle 300 to 500 after reset;
* memory BIST on all 18 macros: MBIST_STATUS 0x40000000 after 11,264 core
  cycles;
* current density at most 21.5 % of the DC limit in the sector and 22.8 %
  at the top, both on Metal1;
* TopMetal2: 42 of 44 shapes wider than 5 um, none too close;
* outline: sector at 56.4 % utilization and 3.82:1, channels of 26.46 um.

3. Antennas beside the sector pins
==================================

The sector's abstract carries no antenna values, so the top's nets that
cross a sector edge are not judged whole by the router or by sign-off's
antenna check, and the kit's own antenna deck counts a driver that only a
higher metal joins. The kit's deck was therefore also run with KLayout on
both GDS files of the same commit's build in the working checkout, in a
stricter copy made at run time outside the project: a net
counts as protected only by a diode of more than 0.16 um2 on the net
itself, and every other net is held to the ratio for nets without a diode
(200). It reported no violation on ``mtp_sector`` (5 min 34 s) or on
``mtp_top`` (9 min 47 s). This run is not part of ``make signoff``.

4. RTL freeze
=============

The RTL is frozen at the files as last changed by commit a612ac6. The
measured outlines are:

* ``mtp_sector``: die 2,597.28 x 680.40 um (core 2,563.68 x 650.16 um),
  3.82:1, 56.4 % utilization by standard cells and macros over the core;
* ``mtp_top``: die 3,067.20 x 2,906.82 um, with channels of 26.46 um
  between the sectors.

A later change to the RTL needs a reason from a report, a review or a
failing test, named in its commit message.

5. Not checked
==============

The DRC deck of sign-off ran without its extra rules at the top
(``extra_rules = false``). A separate run of sign-off's DRC alone with the
extra rules, from a copy of the top's configuration kept outside the
project, took 2 h 16 min. Every part that finished passed. The markers
that it left (Metal1 pin shapes off the 5 nm grid) all lie inside the
kit's memory layout, which sign-off treats as a black box, and the
memory's own GDS holds 795 such shapes. One of its six extra-rule parts
was stopped when the machine ran out of memory, so the run ended in
``ERROR drc`` and the extra rules remain unchecked at the top. Metal
density is not part of sign-off. The kit's density rules, run apart on
both GDS files, fail their minimums at both levels, since no fill is drawn
(Metal5 at 10.4 % in the sector and 8.8 % at the top, against 35 %), and
exceed no maximum; the figures stand in the Lenana-MTP Integration Notes,
section 4. Crosstalk is not analysed. Scan capture is not tested, and the
TAP's start of a BIST run is tested on the RTL only.
