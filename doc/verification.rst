==================================
Lenana-MTP Verification Summary
==================================

1 Testbench
===========

The self-checking testbench drives ``mtp_top`` at its ports and compares
every trigger output, readout entry, register read and counter with a
reference model written from the specification (package
``mtp_model_pkg``). It never looks inside the design. The sector is judged
where it stands, as ``u_sector0`` of the top. The same bench runs in
Verilator, as sign-off runs it, and in the four-state simulator
(``make bench`` and ``make bench-four-state``). Each run has a watchdog of 3 ms
of simulated time.

The ten runs are listed below with what each one checks.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - ``workload``
     - The peak workload of the specification: every link carries a
       candidate every cycle on distinct banks, the readout writes every
       crossing and reads under back-to-back accepts. Prints
       ``candidates_per_crossing`` (24 expected) and ``latency_cycles``
       and ``max_latency_cycles`` (22 expected), and gives the activity
       for power.
   * - ``collisions``
     - Random banks at full rate, a sustained same-bank collision on both
       lanes of every sector, gapped collisions and a collision burst
       followed by peak traffic: one candidate a cycle delivered under
       collision, discard counters equal to the model's, recovery within
       one crossing, a candidate granted at its last cycle kept and one a
       cycle later discarded.
   * - ``tables``
     - Table load and read-back through the register port, thresholds and
       scales, control-port accesses against lookups on the same bank.
   * - ``resets``
     - Each of ``core_rst_n``, ``reg_rst_n`` and ``trst_n`` alone in
       mid-traffic with an access in the first cycle after it ends; each at
       its minimum length, alone and together, from a random start state;
       a core reset in each cycle of a table write and a register reset in
       each ``reg_clk`` cycle of one, each followed by a read-back of a whole
       sector table; a falling BIST request after a core reset.
   * - ``bist``
     - BIST through the TAP and through the register port on all 18
       macros, a core reset with the request held (released in each cycle
       of the synchronizer), a TAP reset with the request held, a run in
       scan test mode that must fail every macro, and TAP shifts through
       the pause states.
   * - ``bc0``
     - ``ttc_bc0`` in phases 0, 1 and 2 with candidates in every
       surrounding crossing, crossing numbers across a ``ttc_bc0``.
   * - ``readout``
     - Accepts at latency 0 and 511 in the first crossings after reset,
       empty entries after reset, readout crossing numbers.
   * - ``saturation``
     - Stale counters and ``ACCEPT_OVERRUN`` held at 0xFFFF and cleared by
       a write while they count.
   * - ``random`` (seeds 1 and 2)
     - Random traffic, accepts and register accesses against the model.

Release 1.1 patches the bench with the RTL (``eco/lane_enable.patch``).
The model takes LANE_ENABLE, ``tables`` expects it to read 3 after reset
and probes 0x1015 as the unmapped address, and the two runs below are
added, so the patched bench has twelve runs (``make eco-bench``). A write
changes the enable at one core edge inside the window from the ``reg_req``
that starts it to ``reg_ack``, which the ports cannot locate. At every
core edge of that window the bench starts a copy of the model that
switches there, forces the new setting on every copy at the first edge
after ``reg_ack``, and drops a copy as soon as an output or a register read
differs from the design's. The run fails when no copy is left. Copies that
reach the same state are merged, and a merged copy keeps the range of the
discard counters that its members allow until a read narrows it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - ``lane``
     - Lanes switched off and on again at full rate under random,
       same-bank and peak traffic; each lane alone and both off, with no
       discard counted for a lane that is off; a write whose ``reg_req``
       falls in each crossing phase and each quarter of the core cycle
       (12 positions); read-back of 0x1014 with the upper bits written 1,
       0x1015 and aliases of 0x1014 reading 0; a core reset alone in
       mid-traffic with lanes off and an access in the first cycle after
       it; a BIST run with lanes off; and one sector at a time with ranks
       chosen so that every word in a window reaches the output, where
       each of 24 writes must resolve to exactly one switch edge.
   * - ``lane_random`` (seed 1)
     - Random traffic, ``ttc_bc0``, random 32-bit LANE_ENABLE writes and
       read-backs against the model.

Release 1.3 patches the bench again with change 2 (``eco/empty_veto.patch``,
applied after change 1's patch), and ``make eco2-bench`` and ``make
eco2-bench-four-state`` run the doubly patched bench. The model takes
EMPTY_VETO in bit 2 of LANE_ENABLE, reads the register back in bits [2:0]
and returns it to 0x3 at every core reset. While the bit is set, the model
drops a word with an empty station one edge after its capture and counts it
nowhere.

The window model of release 1.1 follows bit 2 as well. The sector applies
the veto one edge after bits [1:0], so a copy that switches at edge *e*
applies the veto from the word captured at edge *e* − 1. For a write that
changes the veto, the first copy therefore starts one edge later than for
bits [1:0], and a write that changes the veto alone keeps its window open
up to the second edge after ``reg_ack``. Release 1.1's bench failed any LANE_ENABLE write
that a reset cut, and the model is now carried across resets as the
Lenana-MTP Interface Specification, sections 7.3 and 8.4, states. A core
reset returns every copy to 0x3 and opens the window again, from the reset
to the acknowledge of the held write, which the bridge performs after the
reset. A write cut by a register-port reset may or may not have been
performed, and its window stays open until the host's repeat is
acknowledged.

The eight runs below are added, and the doubly patched bench has twenty
runs.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - ``veto`` (seeds 1 and 2)
     - Each station empty alone and several at once, at full rate and
       then sparse, under random, same-bank and peak traffic, with one
       sector left without the veto in each step and a lane off in two
       sectors at peak. In sector 0 alone, with an empty station in each
       word, a write of 0xFFFFFFFF to LANE_ENABLE must drop all such words
       and one of 0xFFFFFFFB must let them through.
   * - ``veto_switch``
     - 48 writes, 12 in each sector, that set and clear the veto with
       ``reg_req`` in each crossing phase and each quarter of the core
       cycle, on ranked traffic in which each word of a window reaches
       the output. Each write must resolve to one switch edge inside its
       window, and the switches must fall in all three crossing phases.
       Settings with the veto, some with a lane off, are then switched in
       random, same-bank and peak traffic at full rate.
   * - ``veto_readback``
     - Read-back of bits [2:0] with bits [31:3] at 0 after values written
       with the upper bits set, the register kept through a register-port
       reset and returned to 0x3 by a core reset.
   * - ``veto_resets``
     - LANE_ENABLE writes of bit 2 and bits [1:0] cut by a core reset at
       24 offsets, by a register-port reset at 8 and by both at 8, each
       reset at its minimum length of 100 ns and followed by an access in
       the first cycle after it. After a register-port reset the register
       must read the old or the new setting, and the host repeats the
       write.
   * - ``veto_bist``
     - A BIST run with the veto set and a lane off, with traffic,
       read-backs and a write that clears the veto during the run, and
       traffic after the run that follows the register.
   * - ``veto_random`` (seed 1)
     - Random traffic with a random share of words with empty stations,
       random 32-bit LANE_ENABLE writes, the veto included, and read-backs
       against the model.
   * - ``veto_all``
     - The steps of ``veto_readback``, ``veto``, ``veto_switch``,
       ``veto_resets`` and ``veto_bist`` in one run.

Sign-off's bench list holds at most 12 runs a design. The configurations
of change 2 run ``veto_all`` in place of ``random`` seed 2, which ``make
eco2-bench`` still runs.

From release 1.3, bit 2 of LANE_ENABLE is EMPTY_VETO, and ones in the bits
that release 1.2 ignored set the veto. The patch therefore changes the two
runs of release 1.2 below, and the other ten run as released.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Change in release 1.3
   * - ``lane``
     - The read-back values 0xFFFFFFFC, 0xFFFFFFFD, 0xFFFFFFFE, 0xFFFFFFFF,
       0x80000006 and 0x5A5AA5A5 become 0xFFFFFFF8, 0xFFFFFFF9, 0xFFFFFFFA,
       0xFFFFFFFB, 0x80000002 and 0x5A5AA5A1, and the reads expect bits
       [2:0]. The writes that switch both lanes at once have bit 2
       cleared.
   * - ``lane_random``
     - The random 32-bit writes have bit 2 cleared.

2 Results
=========

The figures below were measured by sign-off's design, bench, coverage and
mutant checks at both levels in the CI run of commit 05bc913. The whole
sign-off runs of run r50 (commit e830787) and of release 1.0 (runs r54 and
r55) gave the same figures.

=================================  ==========  ==========  ==============
Figure                             mtp_top     mtp_sector  Bar
=================================  ==========  ==========  ==============
Bench runs passed                  10 of 10    10 of 10    all
Candidates per crossing at peak    24.00       24.00       24
Largest latency (cycles)           22          22          22 at most
Candidates per cycle, collision    1.01        1.01        1
Lines covered                      99.5 %      99.5 %      90 %
Branches covered                   99.5 %      99.2 %      90 %
Mutants caught, all modules        29 of 30    27 of 30    26 of 30
Mutants caught, control logic      18 of 20    19 of 20    14 of 20
=================================  ==========  ==========  ==============

All ten runs also pass in the four-state simulator.

Release 1.1's patched bench gave the figures below in the whole sign-off
runs of ``mtp_top_eco1`` and ``mtp_sector_eco1`` in run r58 (commit
6397824); its first runs, in run r57 at commit 264cc38, gave the same.
Sign-off draws its own sample of mutants from the patched RTL, so the
samples of the two releases differ.

=================================  ==========  ==========  ==============
Figure                             mtp_top     mtp_sector  Bar
=================================  ==========  ==========  ==============
Bench runs passed                  12 of 12    12 of 12    all
Candidates per crossing at peak    24.00       24.00       24
Largest latency (cycles)           22          22          22 at most
Candidates per cycle, collision    1.01        1.01        1
Lines covered                      99.5 %      99.5 %      90 %
Branches covered                   99.5 %      99.3 %      90 %
Mutants caught, all modules        29 of 30    28 of 30    26 of 30
Mutants caught, control logic      19 of 20    19 of 20    14 of 20
Lane switches inside the window    201 of 201  201 of 201  all
=================================  ==========  ==========  ==============

The bench wrote LANE_ENABLE 204 times, 201 of them changing a lane; every
run ended with a model copy that matched the design, so each of those
switches fell inside its window. The survivors of release 1.1's samples are top 20 and 96 and sector 13,
16 and 108, each of a kind listed in section 3 (sector 108 is the mutant
of release 1.0's sector 107, at its line in the patched control port).
All twelve runs of the patched bench also pass in the four-state simulator
(``make eco-bench-four-state``, run after run r57 on its patched sources).

Release 1.2 keeps release 1.1's RTL and bench and adds only spare cells,
which the function does not use. The whole sign-off runs of
``mtp_sector_spares`` and ``mtp_top_spares`` in run r61 gave every figure
of release 1.1's table above, from the same mutant samples with the same
survivors. The gate-level runs of the project's checks (scan shift, the
control outputs after reset and the memory BIST) pass on release 1.2's
netlists. The scan check counts the 26 spare flops of the sector and the
27 of the top apart, as flops on no chain by design, and still fails on
any other flop off a chain.

Release 1.3 adds change 2. Sign-off's bench, coverage and mutant checks of
``mtp_top_eco2`` and ``mtp_sector_eco2`` gave the figures below in run r63,
on change 2's sources and with new mutant samples drawn from the doubly
patched RTL.

=================================  ==========  ==========  ==============
Figure                             mtp_top     mtp_sector  Bar
=================================  ==========  ==========  ==============
Bench runs passed                  12 of 12    12 of 12    all
Lines covered                      99.52 %     99.49 %     90 %
Lines not covered                  4 of 831    2 of 389
Branches covered                   99.46 %     99.26 %     90 %
Branches not covered               2 of 368    1 of 135
Mutants caught, all modules        29 of 30    28 of 30    26 of 30
Mutants caught, control logic      18 of 20    19 of 20    14 of 20
=================================  ==========  ==========  ==============

One mutant of the sector's sample over all modules was proved equivalent
to the design. No surviving mutant lies in the change. The sector's
survivors 13, 16 and 108 sit on the full-queue logic, which no run
reaches. Of the top's, 20 sits on a pin of a clock gate, 96 on the
bridge's flag ``core_low_seen`` and 109 on the count that a FULL counter
keeps in the cycle of its clear write. Each survivor is of a kind listed
in section 3.

Sign-off's draw did not hit the veto expression itself. Seven variants of
the patched RTL were therefore written, and each of them fails
``veto_all``:

* the outer station ignored in the empty-station detect,
* EMPTY_VETO reset to 1 with the lanes (a reset value of 3'b111),
* a read-back of two bits,
* bit 2 never written,
* the veto's polarity inverted,
* a word dropped only when all three stations are empty,
* the veto applied one edge late.

On the working build, all twenty runs of the doubly patched bench pass in
the simulator and in the four-state simulator (``make eco2-bench`` and
``make eco2-bench-four-state``). There the eight register-port cuts of
``veto_resets`` left six writes performed and two not performed, and the
bench followed both outcomes.

Sign-off's equivalence check proves the final sector netlist of release 1.3
equal to the synthesis of the doubly patched RTL. Registers are left free
to pair there, and the spare flop is paired with
``u_control_port.lane_enable[2]`` by its behaviour. Sign-off's RTL check
holds that synthesis to the patched RTL, and on the working build it
compared 186 of its 9,393 compare points on random cycles. The scan shift
check of the project expects chain 1 of each sector on release 1.3's
netlist to hold 680 flops, one more than the other three, since the
EMPTY_VETO flop stands in it.

3 Known gaps
============

The surviving mutants and the uncovered lines are listed below with the
reason found for each. A mutant of the change that applies the enable at
the queue input instead of the link register survives the new runs: it
moves the switch three edges earlier, which still lies inside the window
that the interface specification allows, so no port-level run can tell it
from the design. In the same way, a write of EMPTY_VETO alone whose switch
moves by one edge still switches inside the window of the Interface
Specification, section 7.3, and would not be seen. The reasons are
arguments from the specification and the design, not proofs, and no test
was dropped or changed for them.

* A full lane queue is not reached by any run of releases 1.0 to 2.1. An
  arriving candidate would need eight live entries ahead of it, and an
  entry with k entries ahead waits at least k cycles while the depth
  equals the phase-0 slack plus one, so older entries expire and leave
  first when only the lanes take bank cycles. Table accesses through the
  register port take bank cycles too, and lane 1's queue then fills
  (section 5), so this argument holds for lane 0 alone; release 3.0's
  ``full_queue`` run reaches lane 1's full discard (section 6), and
  release 4.0's catches the sector's mutants 13 and 108 (section 7). In
  releases 1.0 to 2.1 the full-queue discard and the ``FULL0`` and
  ``FULL1`` counters are built as specified but never count in any run.
  The surviving mutants on that path (sector 13, 16 and 107) and the
  uncovered full-queue branch of the control port stem from it.
* A FULL counter that counts the full event of its own clear write's
  cycle as 0 (top 109) is not visible. Its count equals the design's for
  a clear performed one edge later, and the register port leaves the
  performing edge open within a window of 18 to 19 core edges. Through
  the register port no full event falls on a clear's edge either,
  because a full queue needs a table access's bank cycle within seven
  edges and the next access is performed at least ten edges after it
  (run r127). Until release 4.0 this survivor was taken for lane 0's FULL
  counter (Design Review, finding 58).
* One threshold register of a sector loading half a cycle early (top 20)
  is not visible, because the interface specification lets a threshold
  write take effect at either of two edges.
* The bridge's flag that the request was seen low, kept after an access
  starts (top 96), is not visible with resets of at least 100 ns.
* A lost reset on one BIST collar register (sector 30) is not visible,
  because the top clears the BIST enable one edge earlier.
* The register file's fourth state code is never entered, so its
  ``default`` branch is not covered.
* The base bench, which releases 1.0 to 2.1 run, follows the TAP's
  ``tms`` only from the third rising ``tck`` edge after ``trst_n`` and checks
  ``tdo`` only from there, because those releases' TAP stays in
  Test-Logic-Reset for two edges after the release (Design Review,
  findings 63 and 65). Shifted from the first edge as IEEE 1149.1 has it,
  their IDCODE reads 0x00000000 where 0x14D54001 is due (release 1.3's RTL
  under the release 4.0 bench, section 8). Their bench also holds their
  crossing counter's, bridge's and TAP status's faults of Design Review
  findings 61, 62 and 64 unseen, and no run of it was changed to fit
  them. Only releases 3.0 and 4.0 are repaired.
* Change 2 uses 35 of the sector's spare cells. The equivalence check
  covers them on release 1.3's netlist, and the scan shift check shifts
  through the spare flop in chain 1. The cells left, and the groups of
  the top, are not simulated in use, and their use in a later change
  (Lenana-MTP Specification, section 12.4) is argued.
* Sign-off's bench for the configurations of change 2 runs ``veto_all``
  in place of ``random`` seed 2, so their coverage and mutant figures do
  not count that run. ``make eco2-bench`` still runs it.
* The frozen table of ``mtp_top_eco2`` and its goals on cells and
  rerouted nets are open in the pending list as tool rows. Release 1.3's
  top DEF equals release 1.2's byte for byte, and sign-off refuses a
  start that equals the final layout. Release 1.2's top ahead of its
  final stage is no start either, because the fill drawn again there
  counts as changes of the base layers. The base digest check and the top
  nets check on release 1.3's layouts stand in, with the layer comparison
  for the frozen table.

4 Release 2.0
=============

Release 2.0's bench is release 1.3's with ``eco/gate_monitors.patch``,
which adds one monitor for each clock gate of Lenana-MTP Specification,
section 14.2. A monitor compares its gate's enable at every edge of the
gate's clock with the conditions of its row, read from the bench's view
of release 1.3's signals, and fails the run when the enable is 1 with no
condition true or 0 with one true. ``make rev2-bench`` and ``make
rev2-bench-four-state`` run release 1.3's 20 runs with the monitors on the
triply patched RTL, in each simulator, and every run passes. ``make
rev2-gate-monitors-bad`` holds one gate open and sees its monitor, and no
other, fail the run.

Sign-off's bench may not reach inside the design, so sign-off runs the
bench without the monitors. Its mutant check of release 2.0 then finds the
gates' enables invisible: a gate held open changes no port, and a gate
held shut on a register that holds changes none either. The monitors'
own mutant check (``make rev2-gate-mutants``) forces every gate open and
shut, one at a time, under the bench with the monitors. The items below
are known gaps of release 2.0.

* The monitors read the same release 1.3 signals as the gates' enables,
  so they check each enable against the specification's row, not the
  registers' behaviour. A separate run with the gates replaced by plain
  clocks found every gated register group changing only in cycles where
  its monitor's event was due, in all 21 four-state runs.
* No run uses scan shift, so the monitors' independence of ``scan_en`` is
  argued from their reading of ``enable`` alone.
* Sign-off's RTL check cannot read the control port's counter arrays,
  each written under two gated clocks, and the proof of the placed
  netlist against the triply patched RTL stands in (Lenana-MTP Sign-off,
  section 4).
* Release 1.3's known gaps stand for release 2.0 unchanged.

5 Release 2.1
=============

Release 2.1 keeps release 2.0's bench and monitors. Its counters, written
as registers of each lane's scope, let sign-off's RTL reader and the
mutant proofs model the gated sector, so the RTL check reads the design
and the mutant check catches 27 of 30 over all modules and 18 of 20 in
control logic (run r81). Of release 2.0's five survivors, 3 (the full
counter gate's enable) and 23 (an expiry compare) are now proved equal to
the design, and 7, 14 and 16 still survive (release 2.1 record, section
5).

A trial outside the bench filled a lane queue from the ports, which
section 3 holds to be impossible: same-bank traffic on both lanes of a
sector, ``ttc_bc0`` in phase 0 or 1 as often as it is taken, and
back-to-back table reads of that bank through the register port gave
five full discards on sector 0 lane 1. The argument of section 3 counts
only the lanes' own bank cycles. The control port's table accesses take
bank cycles too, and the bench's model gives it none, so no run of the
bench reaches a full queue (Design Review, finding 45).

6 Release 3.0
=============

Release 3.0's bench is release 1.3's with ``eco/deep_bench.patch``,
written from the Lenana-MTP Specification, section 15, and the Interface
Specification apart from the readout patch. The model takes a readout
depth of 1024, ACCEPT_LATENCY [9:0], the ID 0x4D545044 and a BIST run of
20,480 cycles, every check of a BIST run's length accepts 20,480 to
21,080 cycles, and ``random`` draws *L* from 0 to 1023. Release 1.3's
twenty runs take these values, the workload run also checks one read a
crossing, and the runs below are added.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - ``deep_readout``
     - Accepts at *L* = 0, 511, 512 and 1023 and at 27 values in all, each
       entry compared with the model; the last unwritten entry and the
       first written one after a reset at *L* = 512 and 1023; the pointer
       lapping twice, with 426 entries read from its previous lap. Prints
       ``accept_latency_max``, the largest *L* whose served entry was
       compared (1023).
   * - ``deep_bist``
     - BIST started from the register port and from the TAP, a run in
       scan test mode that fails every macro and a clean run after it,
       each of 20,480 to 21,080 cycles, and about 1,000 reads at
       *L* = 1023 after the run returning empty slots before written
       entries appear.
   * - ``deep_random`` (seeds 1 and 2)
     - Random traffic, accepts at *L* from 0 to 1023 and register accesses
       against the model.
   * - ``full_queue``
     - Eight rounds in which both lanes of every sector meet on one bank,
       ``ttc_bc0`` shortens crossings in phase 0 or 1 as often as it is
       taken, and 20 back-to-back table reads take the contended banks;
       after each round FULL, STALE and DISCARD_STATUS of every sector
       are read against the model. Fails unless every sector counts a
       full discard on lane 1.

For ``full_queue`` the model gives each table access of the register
port its bank cycle, ahead of the lanes' heads, as the Specification,
section 3.6, has it. The ports place that cycle only between the rise of
``reg_req`` and the rise of ``reg_ack``, so at every edge of that window
each model copy still waiting forks a copy that takes the bank there, and
copies still waiting after ``reg_ack`` are dropped. Without the bank cycle
in the model the run fails at once, and on the RTL with the FULL counters
stuck at 0 it fails in all four sectors (``make deep-bench-full-bad``).
The FULL and STALE checks are ranges, since copies that took the bank at
different edges are merged; the firm checks are a full discard in every
sector and the DISCARD_STATUS full bits.

``make deep-bench`` and ``make deep-bench-four-state`` run the 25 runs in
each simulator, and every run passes. Sign-off's design check allows at
most twelve runs, so sign-off runs release 1.3's twelve with
``deep_readout`` in place of ``random`` (seed 1) and ``full_queue`` in
place of ``readout``, whose checks ``deep_readout`` repeats at the new
depth. Over them sign-off's coverage is 99.52% of lines and 99.46% of
branches, and its mutant check catches 29 of 30 over all modules and 17
of 20 in control logic with one more hung, which counts as caught
(run r104). The draw hit the readout four times and the BIST
controller twice, and each was caught. The survivors are 20 on a
threshold gate's clock pin and 96 on the bridge's ``core_low_seen``,
of release 1.3's kinds (section 3), and 109 on the count of a FULL
counter in its clear write's cycle, which no port shows (section 3). No
run of the ports has filled lane 0's queue. The lane-fill run (``make lane-fill``, run r108) drives release 1.3's top
with 6,000 random mixes of candidate traffic, banks, ``ttc_bc0`` and
table accesses through the register port at random spacing, and reads
the full state of both queues of each sector at every one of its
1,795,565 core edges. Lane 0 was never full, while lane 1 was full at
191 edges and in each sector. Lane 0's head does lose its bank, over
the four sectors 1,096,796 times to an older lane-1 head and 9,409 times
to a table access, and its queue reached eight entries, but its head was
granted at each such edge. Table accesses were 36 edges or more apart and took their
bank for one edge. Seeds 2 to 10 give the same result. With each table
access holding its bank for twelve edges, lane 0 fills in all four
sectors and the run fails (``make lane-fill-bad``). Since run r123 both
targets run in the four-state simulator, which gives run r108's summary
lines for seed 1, and every bad case fails as before. The run is a
random search, not a proof. On its evidence lane 0's full flag and
discard are taken as unreachable from the ports, which leaves the
sector's mutant 16 of release 4.0 and release 2.1's 16 and 93 (section
7). It was first cited for the top's mutant 109, which is of another
kind (section 3).
Release 2.1's bench runs ``full_queue`` with the gate monitors in both
simulators (``eco/rev21_bench.patch``, run r109), and ``make
rev2-full-queue-bad`` fails it with sector 2's FULL1 counter held at 0.
Since run r130 both release 2.1 configurations run release 1.3's bench
with ``full_queue`` as an extra bench (section 7). Sign-off's mutant
check of the sector then catches 14, and 28 of 30 over all modules and
18 of 20 in control logic. Mutants 16 and 93 need lane 0's queue full
and survive with 7 and 97.

``make deep-bench-bad`` shows the new checks fail: with the 1024x64
model's address cut to 9 bits, ``deep_readout`` fails at *L* of 512 and
more and prints ``accept_latency_max 511``; on release 1.3's RTL the
first readout error is at *L* = 1023 and the BIST run takes about 10,284
cycles; and with accepts dropped from the workload its readout check
fails.

7 Release 4.0
=============

Release 4.0 runs release 1.3's RTL with the top-level repair of
section 8 at a core clock of 7.5606 ns. Its
bench is release 1.3's with ``eco/speed_bench.patch``, and the sign-off
runs of both levels apply ``+period_ns=7.5606`` to its twelve runs. At
that period a register write aimed by ``lane_phases`` or ``veto_all`` at
a phase and quarter of the core cycle can fall within a few picoseconds
of a core edge, where the simulator's order of the two clocks decides
the phase, and ``veto_all`` failed its own aim check (Design Review,
finding 52). The patch skips such aims and changes no stimulus, check or
figure otherwise. ``make speed-bench`` and ``make speed-bench-four-state``
run release 1.3's 20 runs at the new period in the two simulators.

The sign-off runs give 22 cycles of latency and 24 candidates a crossing
at 7.5606 ns. Sector run r115 passes coverage and catches 93.3 % of its
mutants and 95 % of the control port's (survivors 13, 16 and 108), and
top run r116 catches 96.7 % and 90 % (survivors 20, 96 and 109), the
kinds of survivor that releases 1.3 and 3.0 leave.

The bench patch then took release 3.0's ``full_queue`` run, with the
bench model's bank cycle for each table access, adapted to release 1.3's
bench. At 7.5606 ns it fills lane 1's queue in every sector (45
discards, FULL1 of 17, 11, 10 and 7). It also clears STALE0, STALE1 and
FULL0 of every sector with FULL1 kept and checks all counters, then
clears FULL1. Without that step mutant 108, which clears FULL1 on a
write to any other counter, passes, because the usual clear writes FULL1
last. Sign-off's design check takes at most twelve runs of a bench, and
release 1.3's twelve fill it, so both configurations run ``full_queue``
as an extra bench. An extra bench counts for coverage and mutants but
not at a release, where the figures of the twelve runs alone bind. The
figures of runs r136 and r137, on the repaired RTL, are given below, with
those of the twelve runs alone from the release runs of both levels (run
r145).

=================================  ==========  ==========  ==============
Figure                             mtp_top     mtp_sector  Bar
=================================  ==========  ==========  ==============
Lines covered                      99.76 %     100 %       90 %
Branches covered                   99.73 %     100 %       90 %
Mutants caught, all modules        29 of 30    29 of 30    85 %
Mutants caught, control logic      18 of 20    20 of 20    70 %
The same, twelve runs alone        96.7, 90 %  93.3, 95 %  85, 70 %
=================================  ==========  ==========  ==============

One mutant of the sector's sample was proved equivalent to the design.
The sector's survivor 16 keeps lane 0's full flag low, which no run of
the ports reaches (section 6). The top's survivors are 21, 96 and 109,
each of a kind listed in section 3 (21, a threshold gate's clock
inverted, is of mutant 20's kind, which the new RTL moved in the
draw). ``make speed-bench`` and ``make
speed-bench-four-state`` run release 1.3's 20 runs and ``full_queue`` in
the two simulators, and ``make speed-bench-full-bad`` fails
``full_queue`` in the four-state simulator on two broken copies of the
control port, one whose FULL counters do not count and one whose FULL
counters clear on a write to any other control register.

8 Top-level repair (releases 3.0 and 4.0)
=========================================

The benches of releases 3.0 and 4.0 test the four repairs of the top
(Specification 17) inside three of the twelve sign-off runs, so the tests
count at a release. Each test fails on the RTL without the repair and
passes with it, in both simulators. The tests are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - run
     - added test
     - without the repair
   * - ``bc0``
     - The model takes a ``ttc_bc0`` unless one was taken in the three
       crossings before. An orbit signal first sampled at edge *k* + 9
       after reset (crossing 2, phase 0) and then every 10,692 edges must
       output crossing 2 at edge *k* + 30 and crossing 0 at *k* + 31, and
       the same one orbit later. First ``ttc_bc0`` in crossings 0 and 1
       after a reset, each followed by ones that the guard ignores, and a
       ``ttc_bc0`` after the counter's own wrap, which is taken.
     - ``trig_valid 0 trig_bcid 2 at edge 31, expected crossing 0``
   * - ``resets``
     - A write of 0x00000C27 to 0x1003 held after ``reg_ack`` through a
       core or register-port reset starting 3, 16, 29 or 40 ns after
       ``reg_ack`` rose, with the fields kept or changed to a write of
       0x0000E51A to 0x300D and ``reg_req`` held 1, 4 or 7 cycles after the
       reset (32 cases), each followed by reads of ID, 0x300D and 0x1003.
       A write held across a core reset before its ``reg_ack`` at four
       offsets, which must be performed once.
     - 10 of 32 cases fail, for example ``ID read 00000800 after a core
       reset 3 ns after reg_ack`` and ``register 300d read 0000e51a``
   * - ``bist``
     - ``trst_n`` released half a ``tck`` period before an edge with ``tms``
       at 1, then ``tms`` 0, 1, 0, 0 and 32 shifts of IDCODE. The TAP tracker
       of every run follows ``tms`` and checks ``tdo`` from the first edge
       after ``trst_n``.
     - ``IDCODE 00000000 from the first tck edge after trst_n, expected
       14d54001``

A register reset in the first 25 ns after ``reg_ack`` rose clears it
before the host samples it, so the host has not seen the acknowledge and
the repeated write is expected; those 8 cases pass with and without the
repair, and only the 29 and 40 ns cases test a register reset. A host that
lowers ``reg_req`` one cycle after a reset also passes without the repair,
because the unrepaired bridge is not ready again by then.

The status crossing cannot be seen in zero-delay simulation, so ``make
tap-status-crossing`` runs the bench's ``tap_status`` test, which is not a
sign-off run, in the four-state simulator with two stand-ins. Every
synchronizer is replaced by a model whose first stage keeps the old value
for one more edge by a seeded draw of its own
(``checks/sim/mtp_sync_metastable.sv``), and a run-time copy of the kit's
512 x 64 memory model reads bit 0 stuck at 1, so that each BIST run fails
its macros (0x3FFFF in release 4.0, 0x0FFFF in release 3.0, whose readout
buffers are 1024 x 64). The test makes 16 BIST runs from MBIST_CTRL and
captures MBIST_STATUS through the TAP at 8 offsets around each run's start
and end. Every capture must be a status that the core held, with the
final flags when it shows done, and captures must fall on both sides of
each change. Releases 4.0 and 3.0 pass. ``make tap-status-crossing-bad``
runs the same test on release 1.3's RTL under the release 4.0 bench, which
fails with captures such as 0xD3C1E and 0xF3B58 that the core never held.
With the plain synchronizer the same RTL passes, and without the memory
fault the test fails because no macro failed. Whether a mix is captured
depends on the model's draw and the clock phases of this seed. The test
does not run in Verilator.

