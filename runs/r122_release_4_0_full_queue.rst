================================================================
r122 to r132  release 4.0: full_queue, mutant 109 and CI on disk
================================================================

1. CI on a full disk (r122)
===========================

CI of the submission after run r121 failed after 819 s with exit
status 2. The sign-off bench of ``mtp_sector_eco2`` could not be compiled:

.. code-block:: text

    ERROR bench   0 of 1 items passed, 15 s
        error run: make exited with 2: Vbench_mtp_sector__0.cpp:9348:1:
        fatal error: error writing to /tmp/ccOBNn4m.s: No space left on device

The machine's disk had 2.3 GB free, because the build folders of earlier
clean-clone runs had been left in place. With them removed (63 GB free),
CI in a clean clone of c7ebc08 with an empty HOME passed in 15 min 38 s
(run r122). ``.ci/run`` now checks first that the clone's disk and /tmp
have 6 GB free (``CI_MIN_FREE_GB``). With ``CI_MIN_FREE_GB=100000`` it
stops at once with ``ci: less than 100000 GB free for .`` (Design
Review, finding 59).

2. Lane-fill run in the four-state simulator (r123)
===================================================

``make lane-fill`` and ``make lane-fill-bad`` had built their bench in
Verilator. They now compile and run it in the team's four-state
simulator on two threads, through the tools folder's run macro. Seed 1
with 6,000 mixes gives run r108's summary lines (1,795,565 core edges,
25,499 table accesses, lane 0 never full, lane 1 full at 191 edges with
184 discards), and every bad case fails with its own message. The runs
are listed below.

=============================================  ==============================  =========
Command                                        Result                          Time
=============================================  ==============================  =========
``make lane-fill`` (empty folder)              pass, seed 1, 6,000 mixes       6 s
``make lane-fill-bad``                         every bad case fails            12 s
``make lane-fill LANE_FILL_SEED=2`` and ``3``  pass                            6 s each
=============================================  ==============================  =========

The bad case of the gated sector's equivalence had read the checker's
own verdict words. The equivalence script now prints ``equiv: a
difference is named`` when a failed proof names the point that differs,
and ``make rev2-sector-equiv-bad`` reads that line (26 s, the changed
gate found). ``make rev2-sector-equiv`` still proves the netlist equal.

3. Frozen table of release 1.3's top again (r124)
=================================================

The pending frozen row of ``mtp_top_eco2`` was run again with sign-off
1.6d (``--only frozen,goals``). It stops as before:

.. code-block:: text

    OPEN  frozen   0 of 1 items passed, 2 s
        error run: frozen.start is the final layout itself

Release 1.3's top DEF still equals release 1.2's byte for byte, so the
row and its two goal rows stay open with their stand-in checks.

4. full_queue in release 4.0's bench (r125, r126)
=================================================

Release 4.0's bench lacked release 3.0's ``full_queue`` run, so the
sector's mutants 13 (lane 1's queue accepts when full) and 108 (FULL1
cleared by a write to another register) survived. ``eco/speed_bench.patch``
now carries the bench model's bank cycle for each table access and
``full_queue``, taken from the run's parts of release 3.0's bench and
applied to release 1.3's bench with no offset or fuzz. No readout change
of release 3.0 is in it. The run also clears STALE0, STALE1 and FULL0 of
every sector with FULL1 kept, checks every counter, and then clears
FULL1. The bench's usual clear writes FULL1 last, so without that step a
FULL1 cleared by the writes before it looks correct, and mutant 108
passed.

At 7.5606 ns the run fills lane 1's queue in every sector, as it does at
8.3167 ns.

==========================  ==============  ======================
Figure                      7.5606 ns       release 3.0, 8.3167 ns
==========================  ==============  ======================
full-queue discards         45              41
FULL1, sectors 0 to 3       17, 11, 10, 7   15, 10, 8, 8
read windows                160             160
model copies at most        8               8
==========================  ==============  ======================

The first try appended ``+test=full_queue`` to both design files (run
r125). Bench, coverage and mutants passed, but sign-off's design check
failed, since it takes at most twelve runs of a bench:

.. code-block:: text

    design   fail bench/runs: 13 runs (at most 12)

Release 1.3's twelve runs stay in the design files, and both sign-off
configurations run ``full_queue`` as an extra bench (run r126). An extra
bench counts for coverage and mutants, but not at a release, where the
twelve runs bind alone.

==========================  =============  =============  =============  =============
Figure                      sector, r115   sector, r126   top, r116      top, r126
==========================  =============  =============  =============  =============
Lines covered               99.49 %        100 %          99.52 %        99.76 %
Branches covered            99.26 %        100 %          99.46 %        99.73 %
Mutants caught, all         28 of 30       29 of 30       29 of 30       29 of 30
Mutants caught, control     19 of 20       20 of 20       18 of 20       18 of 20
Survivors                   13, 16, 108    16             20, 96, 109    20, 96, 109
==========================  =============  =============  =============  =============

In the sector, ``full_queue`` is the first run to catch mutants 13, 28
and 108, and at the top mutant 26. The top's lines 117 and 118 of
``mtp_reg_file.sv`` (the fourth state code) stay uncovered. Both levels
still give 22 cycles of latency and 24 candidates a crossing.

The bench's runs at 7.5606 ns are listed below.

=======================================  ===================  ===========
Command                                  Result               Time
=======================================  ===================  ===========
``make speed-bench``                     21 passed, 0 failed  7 min 55 s
``make speed-bench-four-state``          21 passed, 0 failed  21 s
``make speed-bench-full-bad``            both copies fail     2 s
=======================================  ===================  ===========

``make speed-bench-full-bad`` runs ``full_queue`` in the four-state
simulator on two broken copies of the control port. With the FULL
counters held at a full event it reports ``no full-queue discard`` for
lane 1 of every sector. With each FULL counter cleared by a write to any
other control register it reads FULL1 of every sector as 0 (``ERROR
register 1013 read 00000000, model 0000000f``) and loses no discard. The
Verilator builds of ``make speed-bench`` take most of its time on two
threads.

5. Mutant 109 (r127)
====================

The top's survivor 109 is not on lane 0's FULL counter, as the records
since release 1.3 said. It changes the clear branch of the FULL
counters, ``full_counter[l] <= 16'(full_event[l])``, to 0, so a full
event in the cycle of a clear write is lost. Probes in the four-state
simulator on copies of the sources, which read internal nets and are not
committed, measured the following:

* Sixteen FULL1 clears aimed at every quarter of the core cycle and four
  delays of the register clock: the register port leaves the clear's
  performing edge open within 18 to 19 core edges, from 7 to 8 edges
  after ``reg_req`` rises.
* The same clears with a full event forced at every edge: the design
  reads 42 and the mutant 41 for one clear, against 31 to 48 allowed.
  The mutant's count equals the design's for a clear performed one edge
  later, inside that window.
* 600 clears among table reads and writes of the contended bank: no
  full event at a clear's edge. A full event came at most 3 edges after
  a table access's bank cycle, and the next clear at least 39 edges
  after it.
* ``full_queue`` on the mutated copy passes, with sector 2's FULL1 at 11
  as on the design.

A full lane-1 queue needs a table access's bank cycle within the seven
edges before the event, and the register port performs its next access
at least ten edges after that bank cycle, also with a faster host. No
port-level test can therefore show the mutant, and no run was added for
it. These limits are derived from the RTL and checked by simulation at
a 40 MHz register clock, not proved. At the sector's own control port
the gap can be four edges, so a bench of the sector alone could show it
(Design Review, finding 58).

6. Sign-off and release runs (r128 to r130)
===========================================

Run r128 is the whole sign-off of both levels on the working build at
e093311's sources, with the extra bench. Both levels give SIGNOFF PASS,
with every layout figure of runs r115 and r116.

==================  =====================================  =========================================
Figure              mtp_sector_speed                       mtp_top_speed
==================  =====================================  =========================================
Verdict             PASS, 31 passed (761 s, 8 threads)     PASS, 32 passed (630 s, 8 threads)
Setup, hold         +0.341 ns, +0.106 ns                   +0.532 ns, +0.110 ns
Power, typical      46.21 mW                               202.88 mW
Coverage            100 %, 100 % (twelve runs 99.5, 99.3)  99.76 %, 99.73 % (twelve runs 99.5, 99.5)
Mutants             96.7 %, 100 % (twelve runs 93.3, 95)   96.7 %, 90 % (twelve runs 96.7, 90)
==================  =====================================  =========================================

Run r129 is ``make signoff`` in a clean clone of e093311 with an empty
build folder and the lock beside it, then ``signoff run --release`` on
both speed levels and ``make handoff RELEASE=4.0``. The results are
listed below.

=====================================  ===============================================  ===========
Step                                   Result                                           Time
=====================================  ===============================================  ===========
``make signoff RUN=r129``              51 passed, 2 failed (release 2.1's OPEN levels)  2 h 28 min
``signoff run --release``, sector      SIGNOFF PASS, 31 passed                          5 min 26 s
``signoff run --release``, top         SIGNOFF PASS, 32 passed                          8 min 22 s
``make handoff RELEASE=4.0``           PASS, 26 files                                   under 1 min
=====================================  ===============================================  ===========

Both release 4.0 levels, release 1.3's sector and release 3.0's top gave
SIGNOFF PASS, and every project step of releases 4.0 (17), 3.0 (16) and
2.1 (14) passed. Release 2.1's two levels are SIGNOFF OPEN on their
pending rows, which the summary counts as failed. The bench's 21 runs
pass in both simulators, ``full_queue`` among them with 45 discards, and
the strict antenna deck finds no marker on the top. The clone's GDS,
DEF and Liberty views of both speed levels equal the working build's
byte for byte. At ``--release`` the extra bench does not count, and the
mutant check passes on the twelve runs alone (93.3 % and 95 % in the
sector).

Release 2.1's sign-off bench is release 1.3's, with no ``full_queue``
run, so its sector's mutants 14, 16 and 93 on the full queue stayed
undecided. Both release 2.1 configurations now run release 1.3's bench
with ``full_queue``, as release 4.0's bench copy holds it, as an extra
bench (run r130, ``--only lock,design,bench,coverage,mutants``). This
came after run r129, whose release 2.1 runs are without it.

==========================  =================  =================  ===============
Figure                      sector, r81        sector, r130       top, r130
==========================  =================  =================  ===============
Lines covered               --                 100 %              99.65 %
Branches covered            --                 97.24 %            95.60 %
Mutants caught, all         27 of 30           28 of 30           29 of 30
Mutants caught, control     18 of 20           18 of 20           20 of 20
Survivors                   7, 14, 16, 93, 97  7, 16, 93, 97      20
==========================  =================  =================  ===============

Mutant 14 (lane 1's queue accepting when full) is caught. Mutants 16
and 93 need lane 0's queue full (section 4), and 7 and 97 are of the
kinds in release 2.1's record.

With release 2.1's extra bench the levels of CI's sign-off group took
longer, and that group, which ran its five levels one after another, had
been CI's longest at about 15 minutes (run r122). CI now runs the levels
in two lists and the five groups three at a time. In a clean clone of
44173ed with an empty HOME, beside run r129, it passed in 11 min 43 s
(run r131). Alone, in a clean clone of d279a1e with an empty HOME, it
passed in 10 min 8 s (run r132).
