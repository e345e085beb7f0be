=====================================================
r108  lane 0's queue under random mixes at the ports
=====================================================

1. Run
======

Mutant 109 of release 3.0's sign-off stops lane 0's FULL counter in
sector 2 and survives, since no run of the ports fills lane 0's queue.
The argument for that rested on a simulation outside the repository.
Run r108 replaces it with a bench on release 1.3's RTL as make patches
it, with the sector that release 3.0 keeps. The bench drives ``mtp_top``
at its ports with random mixes and reads the ``full`` state of both
queues of each sector at every core edge. A queue is full when it holds
eight entries and its head is not granted at that edge, so that an
arriving candidate is discarded.

A BIST run first writes every bank, so that table reads carry no unknown
value. Each mix then lasts 100 to 500 core cycles and draws, for each
sector, a bank pattern (both lanes on one bank, either lane on one bank,
mostly one bank, or random banks, the home bank moving now and then) and
a candidate rate for each lane from 0 to 100 %. It also draws a
``ttc_bc0`` pattern (none, random cycles, or a chosen phase as often as
it is taken) and a register-port pattern (none, back to back, or gaps up
to 4 or up to 60 register cycles) of table reads and writes to one
sector or to random sectors, on that sector's home bank or any bank,
with a counter read now and then. The stimulus of a seed does not depend
on the simulator (section 4). The runs are listed below.

==============================================  ======================================  ============
Command                                         Result                                  Time
==============================================  ======================================  ============
``make lane-fill``                              pass, seed 1, 6,000 mixes               29 s
``make lane-fill-bad``                          every bad case fails with its message   50 s
``make lane-fill LANE_FILL_SEED=N``, N 2 to 10  pass for each seed                      11 to 15 s
==============================================  ======================================  ============

Both times are from an empty build folder. That of ``make lane-fill``
includes 16 s of Verilator build, and the run itself takes 13 to 14 s on
one thread. That of ``make lane-fill-bad`` includes both builds and the
plain run.

2. Results
==========

Seed 1 gives the lines below.

.. code-block:: text

    lane_fill: seed 1, 6000 mixes, 1795565 core edges, 15017.740 us
    lane_fill: 25499 table accesses and 2768 other register accesses, 25499 bank edges
    lane_fill: edges between table accesses at least 36, edges of one bank hold at most 1
    lane_fill: lane 0 head not granted at 1096796 edges to an older lane 1 head, 9409 to a table access, 0 otherwise, at most 10 in a row
    lane_fill: lane 0 full edges 0, full discards 0, most entries 8
    lane_fill: lane 1 full edges 191, full discards 184, most entries 8
    LANE FILL PASS

The counts of each sector are listed below. A full edge without a
discard is an edge at which the queue was full and no candidate arrived.

======  ============  ============  ===============  ============
Sector  Lane 0 full   Lane 1 full   Lane 1 discards  Most entries
======  ============  ============  ===============  ============
0       0             49            46               8, 8
1       0             42            40               8, 8
2       0             51            50               8, 8
3       0             49            48               8, 8
======  ============  ============  ===============  ============

Seeds 2 to 10 add 16,221,030 core edges, in which lane 0 was never full
and lane 1 was full at 164 to 212 edges a seed. Over the ten seeds,
60,000 mixes and 18,016,595 core edges, no edge found lane 0's queue
full.

The run does not bear out one step of the argument that the Lenana-MTP
Verification Summary, section 6, gave for mutant 109, that lane 0's
oldest entry cannot lose to an older lane-1 entry. Lane 0's head lost its
bank to an older lane-1 head at 1,096,796 edges of seed 1, over the four
sectors, and went ungranted for up to 10 edges in a row. Its queue
reached eight entries, but at each such edge its head was granted. The
table accesses were 36 edges or more apart, where the summary had 25,
and each took its bank for one edge. The summary now gives these counts
in place of the argument.

3. Bad cases
============

The check must fail on each bad input with its own message. The cases
that ``make lane-fill-bad`` runs after the plain run are listed below.

==========  ===============================================  ==========================================
Case        Input                                            Result
==========  ===============================================  ==========================================
hold        every control port holds a table access's        lane 0 full in all four sectors, first in
            bank for twelve edges (``lane_fill_hold.sv``),   sector 1 at edge 19, at 1,475 edges in
            1,000 mixes                                      all, and LANE FILL FAIL
no_table    no table accesses, 1,000 mixes                   no queue full (most entries 7 and 8), and
                                                             each sector refused as reaching no full
                                                             queue
no_mixes    no mix                                           ``ERROR no traffic mix was simulated``
cut         the plain run's log without its last lines       ``does not end with LANE FILL PASS``
==========  ===============================================  ==========================================

The held run's first failures are::

    ERROR sector 1 lane 0 queue full at edge 19 (mix 0, head on bank 2, held for the table for the last 8 edges)
    ERROR sector 3 lane 0 queue full at edge 973 (mix 3, head on bank 3, held for the table for the last 6 edges)
    ERROR sector 2 lane 0 queue full at edge 1351 (mix 5, head on bank 0, held for the table for the last 3 edges)
    ERROR sector 0 lane 0 queue full at edge 2483 (mix 9, head on bank 3, held for the table for the last 8 edges)

The held bank makes entries wait past their crossing's last grant, which
the queues' own assertions forbid, so the case turns those assertions
off. The plain run keeps every assertion of the RTL on.

4. Notes
========

The run is a random search, not a proof. It leaves these unchecked:

* The thresholds, scales, LANE_ENABLE and EMPTY_VETO stay at their reset
  values, and no core reset or BIST run falls inside the traffic.
* The register port is driven by one four-phase host at full rate, and
  no faster host was tried.
* Lane 1 was full at 191 of the 1,795,565 edges of seed 1, so full
  queues are reached but seldom.

The make targets build the bench in Verilator, as the main bench's build
does, because the project's simulator call has no thread limit and
started a thread for each core of the shared machine. A run by hand in
the four-state simulator on two threads gave the same lines as Verilator
for seed 1 with 6,000 mixes and for the held case with 1,000 mixes. No
make target repeats that comparison.

Since run r123 the make targets run the bench in the four-state
simulator, on two threads with the compile included (record of runs
r122 to r132).
