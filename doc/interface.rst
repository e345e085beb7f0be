==========================================
Lenana-MTP Interface Specification
==========================================

This document gives what is seen at the ports and registers of both levels of
Lenana-MTP: the top level ``mtp_top`` and the sector partition ``mtp_sector``.
Cycle numbers refer to rising edges of ``core_clk`` unless another clock is
named. The design, its pipeline and its floorplan are described in the
Lenana-MTP Specification.

1 Conventions
=============

A signal is sampled at a rising edge of its clock. "Edge *e*" is a rising
edge of ``core_clk``, and "the cycle after edge *e*" is the time between edge
*e* and edge *e* + 1. A registered output that is loaded at edge *e* shows its
new value in the cycle after edge *e*.

A crossing is three core cycles, phase 0 to phase 2. Crossing numbers count
0 to 3563 and wrap at the orbit length. Differences of crossing numbers are
taken modulo 3564.

2 Top-level ports
=================

The ports of ``mtp_top`` are listed below by interface. Directions are seen
from ``mtp_top``.

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 54

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     - 
     - core clock, 120.24 MHz (8.3167 ns)
   * - ``reg_clk``
     - in
     - 
     - register-port clock, 40 MHz, asynchronous to ``core_clk``
   * - ``tck``
     - in
     - 
     - test clock, 20 MHz at most, asynchronous to both
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low (section 8)
   * - ``reg_rst_n``
     - in
     - async
     - register-port reset, active low (section 8)
   * - ``trst_n``
     - in
     - async
     - TAP reset, active low (section 8)
   * - ``candN_data[71:0]``, N = 0 to 7
     - in
     - core_clk
     - candidate word of link N (section 3); link 2s+l feeds sector s, lane l
   * - ``candN_valid``
     - in
     - core_clk
     - candidate word of link N is valid in this cycle
   * - ``trig_data[127:0]``
     - out
     - core_clk
     - best four results of one crossing, slot k in bits [32k+31:32k]
   * - ``trig_valid``
     - out
     - core_clk
     - high for one cycle when ``trig_data`` and ``trig_bcid`` change
   * - ``trig_bcid[11:0]``
     - out
     - core_clk
     - crossing number of the results on ``trig_data``
   * - ``ro_data[127:0]``
     - out
     - core_clk
     - readout entry, in the format of ``trig_data``
   * - ``ro_valid``
     - out
     - core_clk
     - high for one cycle for each served accept
   * - ``ro_bcid[11:0]``
     - out
     - core_clk
     - crossing number of the readout entry
   * - ``reg_req``
     - in
     - reg_clk
     - register request (section 5)
   * - ``reg_we``
     - in
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr[15:0]``
     - in
     - reg_clk
     - register address (section 6)
   * - ``reg_wdata[31:0]``
     - in
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - reg_clk
     - register acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - reg_clk
     - read data, valid while ``reg_ack`` is high after a read
   * - ``ttc_bc0``
     - in
     - core_clk
     - orbit start: the next cycle is phase 0 of crossing 0 (section 4.2)
   * - ``ttc_accept``
     - in
     - core_clk
     - trigger accept: request one readout entry (section 4.4)
   * - ``tms``, ``tdi``
     - in
     - tck
     - TAP mode select and data in, sampled on the rising edge
   * - ``tdo``
     - out
     - tck
     - TAP data out, changes on the falling edge
   * - ``scan_en``
     - in
     - static
     - scan shift enable; 0 in functional use
   * - ``test_mode``
     - in
     - static
     - scan test mode; 0 in functional use
   * - ``scan_in[19:0]``
     - in
     - core_clk
     - scan chain inputs (section 9)
   * - ``scan_out[19:0]``
     - out
     - core_clk
     - scan chain outputs

3 Candidate word
================

A candidate word holds three 24-bit station segments. Segment *k* (0 inner,
1 middle, 2 outer) occupies bits [24k+23:24k] with the fields below.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - bits of segment
     - field
     - coding
   * - [11:0]
     - position
     - unsigned, x\ :sub:`i`, x\ :sub:`m`, x\ :sub:`o`
   * - [19:12]
     - bending angle
     - two's complement, a\ :sub:`i`, a\ :sub:`m`, a\ :sub:`o`
   * - [23:20]
     - quality
     - unsigned, q\ :sub:`i`, q\ :sub:`m`, q\ :sub:`o`, 0 when the station found no segment

A word is taken when its valid bit is high and its lane is enabled in
LANE_ENABLE (section 7.2). A word presented in the cycle in
which ``bx_first`` of its sector is high belongs to phase 0 of a new crossing.

A quality of 0 marks a station without a segment. With EMPTY_VETO at 0,
its reset value, such a word is processed as any other. While EMPTY_VETO
(LANE_ENABLE bit 2) is 1, a word with a quality of 0 in any of its three
segments is dropped before its queue and counted nowhere, and a word whose
three qualities are all non-zero is taken as usual.

4 Trigger output and readout
============================

4.1 Result word
---------------

Every result is a 32-bit word with the fields below. An empty slot is all
zeros.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - coding
   * - [31]
     - valid
     - 1 for a result, 0 for an empty slot
   * - [30:29]
     - sector
     - sector number 0 to 3; 0 at the sector's own outputs, filled in by the top
   * - [28]
     - link
     - lane of the sector that carried the candidate
   * - [27:25]
     - tile
     - pseudorapidity tile 0 to 7
   * - [24:16]
     - rank
     - {pt class[4:0], quality class[3:0]}, larger is better
   * - [15:0]
     - q/p
     - signed charge over momentum, saturated to -32767 to +32767

4.2 Crossings and ttc_bc0
-------------------------

The crossing counter runs from the end of core reset: the first cycle after
reset is phase 0 of crossing 0 (section 8.1). Phases then follow 0, 1, 2, 0
and the crossing number increments at each phase 0, wrapping from 3563 to 0.

``ttc_bc0`` high in a cycle makes the next cycle phase 0 of crossing 0. When
it arrives in phase 2 the crossing lengths are unchanged. In phase 0 or
phase 1 the running crossing is shortened to one or two cycles; its
candidates are processed normally and its results are output as for any
crossing. A ``ttc_bc0`` within the three crossings that follow the last one
taken is ignored, so that at least three full crossings separate two
shortened ones. No ``ttc_bc0`` has been taken after a core reset, so the
first one is taken in any crossing.
This keeps the number of crossings in flight within the four sets that each
sorter holds (Lenana-MTP Specification, section 3.7).

Releases 1.0 to 2.1 ignore instead a ``ttc_bc0`` seen while the crossing
number is 0, 1 or 2, which that number also is after a core reset and after
each wrap. When the orbit's ``ttc_bc0`` falls in crossing 0, 1 or 2 after a
core reset (about 3 resets in 3564), it is ignored orbit after orbit, and
``trig_bcid`` and ``ro_bcid`` stay off the orbit until a later reset ends
elsewhere. This is a known fault of those releases.

4.3 Trigger output
------------------

The output of crossing *N* is loaded exactly 21 edges after the edge that
captures its phase-0 candidates, so a candidate presented at the pins in
phase 0 appears on ``trig_data`` 22 cycles after the cycle in which it was
presented; phases 1 and 2 take 21 and 20 cycles. ``trig_valid`` is high for one
cycle per crossing, including crossings without candidates, which show four
empty slots.

Slot 0 holds the best result. The eight sector results of a crossing are
ordered by rank, larger first. Equal ranks keep the order sector 0 slot 0,
sector 0 slot 1, sector 1 slot 0 and so on, and a sector's slots are ordered
as in section 7.4. Results beyond the fourth are dropped. ``trig_bcid`` is the
crossing number of the shown crossing.

4.4 Readout
-----------

Each trigger output is also written into the readout buffer, at the edge
that loads ``trig_data``, at a write pointer that starts at 0 after core
reset and increments after each write. The buffer holds the last *D*
crossings, where the depth *D* is 512 with a 9-bit pointer in releases 1.0
to 2.0 and 1024 with a 10-bit pointer in release 3.0.

``ttc_accept`` high at an edge sets a pending read request. A pending request
is served at the first read slot after it was set: a read slot is an edge
that follows a write edge and is not itself a write edge. The read takes the
entry written *L* writes before the latest one, where *L* is the
ACCEPT_LATENCY register (0 to *D* - 1): *L* = 0 returns the entry written at
the previous edge. The entry appears on ``ro_data`` one edge after the read slot,
with ``ro_valid`` high for one cycle and ``ro_bcid`` equal to the latest
``trig_bcid`` minus *L*, modulo 3564.

An entry that has not been written since the last core reset, or since the
start of the last BIST run, reads as four empty slots, with ``ro_valid`` high.
A count of writes, saturating at *D*, tells which entries have been written.
A ``ttc_accept`` that arrives while a request is already pending, and that
pending request is not being served at the same edge, is lost and counted in
ACCEPT_OVERRUN. Accepts one crossing apart are never lost, so back-to-back
accepts read one entry every crossing. The one exception is a crossing
that ``ttc_bc0`` shortened to one cycle: its write follows the previous write
at the next edge, which takes away that edge's read slot, so two read slots
fall four edges apart and an accept three edges after the previous one can be
lost and counted.

``ro_bcid`` is computed from the crossing counter. Across a ``ttc_bc0`` that
arrives when the counter does not wrap by itself, entries written before it
report crossing numbers offset by the size of the jump. This is a known
limit of the offset method.

5 Register port
===============

The register port is a four-phase request and acknowledge port on
``reg_clk``.

1. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. All four stay stable until ``reg_ack`` is high.
2. The access is performed in the core clock domain, and ``reg_ack`` rises.
   After a read ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. ``reg_ack`` falls. The host may start the next request once it has seen
   ``reg_ack`` low.

The time from ``reg_req`` to ``reg_ack`` is not fixed: it includes two
synchronizers, the access itself and, for a sector address, the sector's
control port. Every address is acknowledged. Addresses that hold no register
read as 0, and writes to them are ignored.

In releases 3.0 and 4.0, after power-up ``reg_req`` must be low at one
rising ``reg_clk`` edge or more before the host raises its first request.
That edge may come while the resets are asserted. A request raised before
it may never be acknowledged.

Requests on one address from the register port and from the design itself
meet as given in section 7. The register port is the only host, so its own
requests are always performed in the order in which it makes them.

6 Register map
==============

6.1 Address decoding
--------------------

``reg_addr[15]`` selects between the sectors and the top's own registers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``reg_addr``
     - target
   * - ``0ss_xxxx_xxxx_xxxx``
     - sector ``ss`` (``reg_addr[14:13]``), control-port address ``reg_addr[12:0]`` (section 7.1)
   * - ``1xxx_xxxx_xxxx_xxxx``
     - top register ``reg_addr[14:0]`` (section 6.2)

6.2 Top registers
-----------------

The top's registers are listed below. Reset values apply after a core reset.
Bits outside the fields listed read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 12 46

   * - address
     - name
     - access
     - reset
     - function
   * - 0x8000
     - ID
     - RO
     - see below
     - design identifier
   * - 0x8001
     - ACCEPT_LATENCY
     - RW
     - 0
     - readout latency *L* in crossings: [8:0], or [9:0] in release 3.0
   * - 0x8002
     - MBIST_CTRL
     - RW
     - 0
     - write [0] = 1: start a BIST run when none is running; read [0]: a run is in progress
   * - 0x8003
     - MBIST_STATUS
     - RO
     - 0
     - [17:0] fail flag of each macro (bit 4s+b: sector s bank b; bits 16 and 17: readout buffers 0 and 1), [30] a run has completed since reset, [31] a run is in progress
   * - 0x8004
     - DISCARD_STATUS
     - RW1C
     - 0
     - [3:0] a stale head was discarded in sector s; [7:4] a candidate found its queue full in sector s; write 1 to clear a bit
   * - 0x8005
     - ACCEPT_OVERRUN
     - RW
     - 0
     - [15:0] lost accepts, saturating at 0xFFFF; any write clears it

ID reads 0x4D545031 in releases 1.0 to 2.0 and 0x4D545044 in release 3.0,
so that software can tell the readout's depth.

A bit of DISCARD_STATUS that is set by an event in the same cycle as a write
that clears it stays set. A write to ACCEPT_OVERRUN in the same cycle as a
lost accept leaves the count at 1.

7 Sector control port
=====================

The top's register file reaches each sector through its control port,
``ctl_req``, ``ctl_we``, ``ctl_addr[12:0]``, ``ctl_wdata[31:0]``, ``ctl_ack`` and
``ctl_rdata[31:0]``, all on ``core_clk``. The requester holds ``ctl_req`` and the
request fields until ``ctl_ack`` is high for one cycle, with ``ctl_rdata`` valid
in that cycle. It lowers ``ctl_req`` in the next cycle. The sector takes no new
request in the cycle after an acknowledge.

7.1 Control-port address map
----------------------------

``ctl_addr[12]`` selects the tables or the registers. The address map is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``ctl_addr``
     - target
   * - ``0_bb_wwww_wwww_w_h``
     - table bank ``bb`` (``ctl_addr[11:10]``), word ``ctl_addr[9:1]``, half ``h``: 0 for bits [31:0] (base and c1), 1 for bits [63:32] (c2 and c3)
   * - ``1_0000_000t_tttt``
     - sector register ``ctl_addr[4:0]`` (section 7.2)
   * - other
     - read as 0, writes ignored

A table cell is one 64-bit word: base inverse momentum in [15:0], c1 in
[31:16], c2 in [47:32] and c3 in [63:48], each two's complement. A write of
one half leaves the other half unchanged. Bank *b* holds tiles 2b and 2b+1.
The word address within the bank is {tile[0], row[3:0], column[3:0]}.

7.2 Sector registers
--------------------

The sector's registers are listed below. The threshold, scale and lane
enable registers take their reset values at every core reset; the tables
keep their contents. Bits outside the fields listed read 0, and writes to
them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 14 44

   * - ctl_addr
     - name
     - access
     - reset
     - function
   * - 0x1000 + k, k = 0 to 6
     - ETA_THR\ *k*
     - RW
     - 512 (k + 1)
     - [11:0] pseudorapidity threshold on x\ :sub:`i`
   * - 0x1008 + t, t = 0 to 7
     - TILE_SCALE\ *t*
     - RW
     - 0x4040
     - [7:0] sagitta scale, [15:8] angle scale of tile t
   * - 0x1010
     - STALE0
     - RW
     - 0
     - [15:0] stale heads discarded in lane 0
   * - 0x1011
     - STALE1
     - RW
     - 0
     - [15:0] stale heads discarded in lane 1
   * - 0x1012
     - FULL0
     - RW
     - 0
     - [15:0] candidates discarded on a full lane-0 queue
   * - 0x1013
     - FULL1
     - RW
     - 0
     - [15:0] candidates discarded on a full lane-1 queue
   * - 0x1014
     - LANE_ENABLE
     - RW
     - 0x3
     - [1:0] bit l enables lane l, [2] EMPTY_VETO, [31:3] write 0 and read 0

The four counters saturate at 0xFFFF, and any write clears one. A read
returns the count as it stood before the events of the cycle in which the
read is performed; those events are counted and show in the next read. A
write in the same cycle as *n* events leaves the count at *n*.

LANE_ENABLE lets the trigger switch off a link that is stuck or noisy.
Such a link sends a valid word every cycle. Its lane then holds the oldest
heads and wins every bank that both lanes name, and the other lane's
candidates expire as stale, so the sector's whole output is lost. Bit l is
ANDed into lane l's valid at the link register, beside the drop during a
BIST run. A word captured while the bit is 0 is dropped there. It never
enters the queue and is counted in no counter, status bit or ``stat_*``
output. At the top, the register of sector s lies at ``reg_addr`` 0x1014 +
0x2000 s (0x1014, 0x3014, 0x5014 and 0x7014), and the link of lane l is
``cand``\ *N* with N = 2s + l. The addresses 0x1015 to 0x101F hold no
register.

EMPTY_VETO (bit 2) lets the trigger drop candidates that lack a station.
While it is 1, a word of either lane whose inner, middle or outer quality
is 0 (section 3) is dropped before its queue, as a word of a lane that is
switched off is, and counted nowhere. The sector applies it at address
generation, one edge after the link register, inside the write window of
section 7.3. A word whose three qualities are all non-zero is treated as
before. The bit is 0 after every core reset.

The register was added in release 1.1 and its bit 2 in release 1.3. At its
reset value, or with bit 2 written 0, the sector behaves exactly as in
release 1.2, with the same latency and throughput. Bits [31:3] must be
written 0. Note that release 1.2 ignored writes to bits [31:2], while bit 2
is live from release 1.3, so a host that wrote ones there on release 1.2
(0xFFFFFFFF to enable both lanes, say) now sets the veto.

7.3 Requests that meet
----------------------

The outcome of requests that meet on one address or resource is given
below. "Granted at edge *g*" means that the bank's input is captured at *g*.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - table access and lookup on one bank
     - The control-port access is granted first, in the cycle after the sector takes it. A lookup of that bank waits one cycle. A lookup granted after a table write reads the new data; one granted earlier reads the old.
   * - two lanes on one bank
     - The head whose candidate was captured earlier is granted; on equal capture edges lane 0 wins. The other head waits.
   * - two lanes on different banks
     - Both are granted at the same edge.
   * - stale head
     - A head whose crossing can no longer meet its close (section 7.4) is discarded before arbitration, without a bank cycle, and counted in STALEl. All such entries of a lane leave at one edge, and the first live entry behind them competes at that edge.
   * - full queue
     - A candidate that arrives at a lane whose queue holds QUEUE_DEPTH entries after the edge's discards and pop is discarded and counted in FULLl.
   * - register read of a counter while it counts
     - As in section 7.2.
   * - table access during a BIST run
     - Acknowledged; a write is dropped and a read returns 0.
   * - lookups during a BIST run
     - Candidates are dropped at the link input and not counted.
   * - threshold or scale write while lookups run
     - The new value takes effect at one edge. A candidate in address generation at that edge may use either value; the order is free.
   * - LANE_ENABLE write while candidates arrive
     - The new setting takes effect at one edge, which the ports do not show. A word captured before ``reg_req`` of the write rises is taken or dropped by the old setting of all three bits, and one captured after ``reg_ack`` rises by the new one. A word captured in between may see either setting, and the order is free. This holds for EMPTY_VETO too, although the sector applies it one edge after bits [1:0]. Entries already queued when a lane is switched off or the veto is set go on as usual (section 7.4).
   * - BIST run with a lane switched off or EMPTY_VETO set
     - Every word is dropped during the run, whatever LANE_ENABLE holds. The register keeps its value through the run, so a lane that was off stays off after it and the veto stays as it was.
   * - EMPTY_VETO set with a lane switched off
     - A word of the lane that is off is dropped whatever its qualities. Words of the other lane are dropped when a quality is 0.
   * - core reset after a LANE_ENABLE write
     - The reset returns LANE_ENABLE to 0x3, so both lanes take words from the first crossing after it and EMPTY_VETO is 0. A write held across the reset is performed after it (section 8.4).

7.4 Lane queue, arbitration and crossing close
----------------------------------------------

Each lane has a queue of QUEUE_DEPTH entries (8). A candidate captured at
edge *t* enters its lane's queue at edge *t* + 3 and competes for its bank
from the cycle after that edge. A crossing that starts with its phase-0
capture at edge *e*\ :sub:`0` may be granted at any edge up to
*e*\ :sub:`0` + 11. At a grant edge *g*, each lane first discards every entry
whose crossing started before *g* − 11, then offers its first remaining entry.
Each bank is granted to the control port if it requests the bank, else to
the older head. A granted head leaves the queue at *g*. At the same edge a
new candidate enters if the queue then holds fewer than QUEUE_DEPTH entries.

A candidate granted at *g* is inserted into its crossing's best-two set at
*g* + 6. Crossing *N* closes at *e*\ :sub:`0` + 18: its two best results are
loaded into the sector's output registers and its set is emptied. Ranks are
compared as unsigned numbers. A new result displaces a held one only if its
rank is larger, and of two results inserted at one edge the one from lane 0
counts as the earlier. Slot 0 holds the better of the two; with equal ranks
it holds the earlier.

8 Resets
========

Each reset is asserted asynchronously at its pin. The core and register
resets are released through a two-stage synchronizer in their own clock
domains. ``trst_n`` reaches the TAP straight from its pin in releases 3.0
and 4.0, and through a two-stage ``tck`` synchronizer in releases 1.0 to
2.1. Every port of a domain that is in reset accepts no transfer.

8.1 Core reset
--------------

``core_rst_n`` low for at least 100 ns (12 core cycles, or four register
clock cycles) resets all core logic: the sectors, the crossing counter,
merge, readout pointers and fill count, the register file and BIST
controller, and the core side of the register bridge. The register side of
the bridge is also cleared (section 8.4). The sector registers take their
reset values, LANE_ENABLE 0x3 with EMPTY_VETO at 0. The table and readout
memories and the TAP keep their contents. Every core-domain register
leaves and enters reset at a ``core_clk`` edge: the reset is synchronized
on assertion as well as on release, so that no memory input changes
between edges.

If edge *k* is the first edge with ``core_rst_n`` sampled high, the top's
registers leave reset at edge *k* + 2 and the sectors' at edge *k* + 3. A
``ttc_accept`` sampled at edge *k* + 2 is taken. If edge *j* is the first edge
with ``core_rst_n`` sampled low, the top's registers enter reset at edge
*j* + 2 and the sectors' at edge *j* + 3. The
cycle after edge *k* + 2 is phase 0 of crossing 0, so the first candidate
taken is one presented in the cycle that ends at edge *k* + 3. Candidates
presented earlier are dropped. A register request held across the reset is
performed after it; after power-up in releases 3.0 and 4.0 this holds for a
request raised as section 5 gives. A BIST run in progress is abandoned; a
BIST request held in the TAP does not start a new run (section 10).

8.2 Register-port reset
-----------------------

``reg_rst_n`` low for at least 100 ns resets the register side of the
bridge at once and, through a synchronizer on ``core_clk``, clears the
bridge's core side at a core edge. The address and data that the bridge
holds are not reset, so a control-port access already started finishes
with the values it started with; its acknowledge is dropped. The host
repeats a request whose acknowledge it did not see.

In releases 3.0 and 4.0 a request whose ``reg_ack`` the host has seen is
never performed again after either reset, and the next request is taken
once ``reg_req`` has been low. In releases 1.0 to 2.1 a core or
register-port reset after ``reg_ack`` returns the bridge to idle while
``reg_req`` is still high, so the bridge performs that request again with
the fields that the port then carries, and answers the next request with
the repeated access's acknowledge and read data. A write can then be lost or
performed without a request, and a read can return another access's data.
This is a known fault of those releases.

8.3 TAP reset
-------------

``trst_n`` low for at least 100 ns resets the TAP to Test-Logic-Reset, with
IDCODE in the instruction register and the BIST request at 0. Lowering the
request never starts a BIST run. In releases 3.0 and 4.0 the TAP moves at
the first rising ``tck`` edge after ``trst_n`` rises, as IEEE 1149.1 asks,
with ``tms`` held at 1 while ``trst_n`` rises. In releases 1.0 to 2.1 it stays
in Test-Logic-Reset for the first two rising edges after the release, so a
host that moves it at the first edge lands two states late. This is a known
fault of those releases.

8.4 Resets that meet
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - core reset during a register transfer
     - ``reg_ack`` stays or goes low within three ``reg_clk`` edges. A held request whose ``reg_ack`` the host has not seen is performed once the core leaves reset; in releases 3.0 and 4.0 one whose ``reg_ack`` it has seen is not performed again (section 8.2). A write performed before the reset may be performed again; every register write gives the same result when repeated.
   * - register-port reset during a transfer
     - ``reg_ack`` goes low at once. A table write in progress writes the word that it addressed, with its data, or is not performed at all.
   * - core reset during a LANE_ENABLE write
     - LANE_ENABLE returns to 0x3 with EMPTY_VETO at 0, and words are taken or dropped by that value. The held write is performed after the reset, and its value, bit 2 included, then takes effect as in section 7.3.
   * - register-port reset during a LANE_ENABLE write
     - ``reg_ack`` goes low at once. The write is performed or not, and the host, which sees no acknowledge, repeats it. The repeated write leaves the register as a single write would.
   * - core reset during a table write
     - The write is performed whole at the edge before the reset takes effect, or not at all. Every other word keeps its contents.
   * - core reset during a BIST run
     - The run stops, the tables hold what it has written and must be loaded again, and MBIST_STATUS reads 0 after the reset.
   * - TAP reset while the TAP holds the BIST request
     - The request falls to 0 and no run starts.
   * - all three at once
     - Each domain resets as above; the design starts as after power-up, with the tables as they were, or as a BIST run in progress left them.

9 Scan
======

Every ``core_clk`` and ``reg_clk`` register is on one of twenty scan chains,
four in each sector (``scan_in[4s+3:4s]`` to ``scan_out[4s+3:4s]`` for sector s)
and four of the top's own (``scan_in[19:16]`` to ``scan_out[19:16]``). Each
chain holds registers of one clock only. The TAP's registers are not on a
chain. Shifting needs ``scan_en`` = 1 and ``test_mode`` = 1, with ``core_clk`` and
``reg_clk`` at 20 MHz. ``test_mode`` = 1 also takes each reset straight from
its pin and holds every memory's enables low. In functional use both are 0.

10 Test access port
===================

The TAP follows IEEE 1149.1 for its state machine, instruction register and
BYPASS and IDCODE registers. The design has no boundary-scan register, so
EXTEST and SAMPLE/PRELOAD are not implemented and decode as BYPASS. The
instruction register is 4 bits and captures 0101. Its instructions are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 54

   * - code
     - instruction
     - DR length
     - function
   * - 0001
     - IDCODE
     - 32
     - captures 0x14D54001 (version 1, part 0x4D54, manufacturer field 0)
   * - 1000
     - MBIST_REQ
     - 1
     - the BIST request level; captures its present value, updates it at Update-DR
   * - 1001
     - MBIST_STATUS
     - 20
     - captures {running, done, fail[17:0]} as in MBIST_STATUS, bit 0 first
   * - 1111 and all others
     - BYPASS
     - 1
     - captures 0

The BIST request is a level. The core starts a run when it sees the level
rise after having seen it low since the last core reset; a level still high
when the core leaves reset therefore starts nothing until it has been
lowered and raised again. A rise during a run starts nothing, and the level
must be lowered and raised again for another run. Test-Logic-Reset, entered
through ``trst_n`` or through TMS, sets the request to 0. ``tdo`` is 0
outside Shift-IR and Shift-DR.

In releases 3.0 and 4.0 each MBIST_STATUS capture shows a status that the
core held at one time. The core changes running, done and the fail flags at
one edge, and each bit is synchronized into ``tck`` on its own, so the TAP
takes the status only when the synchronized bits agree at two successive
``tck`` edges. A capture loads the status at the rising edge that leaves
Capture-DR, and a change first shows in a capture at the fifth rising
``tck`` edge after the core edge that made it, or at the sixth when a first
stage resolves late; a capture at an earlier edge shows the old status.
This holds while changes are at least three ``tck`` periods apart: a run
lasts far longer, and a host that polls MBIST_STATUS before it starts the
next run keeps that spacing, but a start from the register port within
three ``tck`` periods of a run's end can show a mixed capture. In releases
1.0 to 2.1 each bit is captured as its synchronizer shows it, so a capture
within one ``tck`` edge of a run's start or end can mix the two states, for
example done with a fail flag still 0. This is a known fault of those
releases.

11 Memory BIST
==============

A run tests all 18 memories at once with March C-: write 0 everywhere; read
0 and write 1 upwards; read 1 and write 0 upwards; read 0 and write 1
downwards; read 1 and write 0 downwards; read 0 everywhere. It does this
twice, with the solid background (0 = 0x0000000000000000) and with the
alternating one (0 = 0x5555555555555555, 1 = its complement), and takes
10,240 core cycles and a few more to drain. In release 3.0 each element
runs over the readout buffers' 1024 addresses while the sectors' memories
take part at addresses 0 to 511 only, so a run takes 20,480 core cycles and
a few more to drain. A run starts from MBIST_CTRL or from the TAP. During a
run, candidates are dropped, table accesses are handled as in section 7.3,
the readout is neither written nor read (an accept is served at the read
slots of section 4.4, which the trigger output keeps during a run, with
four empty slots and ``ro_bcid`` as outside a run), and the trigger output
shows empty crossings. After the run the tables hold the last background
and must be loaded again, and the readout buffer counts as unwritten.

12 Sector ports
===============

The ports of ``mtp_sector`` are listed below. Directions are seen from the
sector. The four instances are identical; the top adds the sector number
to results.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - port
     - dir
     - edge
     - function
   * - ``core_clk``
     - in
     - east
     - core clock
   * - ``core_rst_n``
     - in
     - east
     - synchronous reset from the top, active low; registered once more in the sector
   * - ``cand0_data[71:0]``, ``cand0_valid``, ``cand1_*``
     - in
     - west
     - candidate links of lanes 0 and 1
   * - ``bx_first``
     - in
     - east
     - high in the cycle in which phase-0 candidates are at the candidate inputs
   * - ``res_valid``
     - out
     - east
     - high for one cycle when a crossing closes and ``res_word0``/``res_word1`` are loaded
   * - ``res_word0[31:0]``, ``res_word1[31:0]``
     - out
     - east
     - the crossing's best and second-best result (section 4.1), sector field 0
   * - ``ctl_req``, ``ctl_we``, ``ctl_addr[12:0]``, ``ctl_wdata[31:0]``
     - in
     - east
     - control-port request (section 7)
   * - ``ctl_ack``, ``ctl_rdata[31:0]``
     - out
     - east
     - control-port acknowledge and read data
   * - ``bist_en``
     - in
     - east
     - memories on their BIST port, candidates dropped
   * - ``bist_op[1:0]``
     - in
     - east
     - 00 idle, 01 write, 10 read and compare, 11 clear the fail flags
   * - ``bist_addr[8:0]``
     - in
     - east
     - BIST word address, the same in all four banks
   * - ``bist_bg[1:0]``
     - in
     - east
     - data background: the word written or expected is {32{bist_bg}}
   * - ``bist_fail[3:0]``
     - out
     - east
     - sticky fail flag of each bank
   * - ``stat_stale[1:0]``, ``stat_full[1:0]``
     - out
     - east
     - high for one cycle when lane l discards a stale head or a candidate on a full queue
   * - ``scan_en``, ``test_mode``
     - in
     - east
     - as at the top
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in/out
     - east
     - the sector's four scan chains

A BIST operation presented at edge *e* reaches the memories' BIST inputs at
edge *e* + 1, and a read is compared at edge *e* + 3. ``bist_fail`` shows the
result from the cycle after that.

13 Speed grade
==============

Release 4.0 is a speed grade of release 1.3 whose core clock may run at up
to 132.264 MHz (7.5606 ns). Its ports, registers and reset values, its
cycle behaviour, the ID (0x4D545031), the JTAG IDCODE and the BIST length
are those that this document gives for release 1.3, with the top-level
repairs that it shares with release 3.0 (sections 4.2, 8.2, 8.3 and 10).
Software cannot tell the grade from the mission part by its registers. The
clocks are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - clock
     - release 1.3
     - release 4.0
   * - ``core_clk``
     - 120.24 MHz (8.3167 ns)
     - up to 132.264 MHz (7.5606 ns)
   * - ``reg_clk``
     - 40 MHz
     - 40 MHz
   * - ``tck``
     - 20 MHz at most
     - 20 MHz at most
   * - scan shift
     - 20 MHz
     - 20 MHz

A crossing is three core cycles, so the grade serves a crossing clock of
up to 44.09 MHz. Run at the mission's 120.24 MHz, it keeps 10% of
frequency margin. The latencies and the BIST length are counted in core
cycles and so shrink in time with the clock. At 7.5606 ns the output
of a phase-0 candidate appears 22 cycles (166.3 ns) after its cycle at the
pins, and a BIST run of 10,240 core cycles takes 77.4 us. The minimum
length of each reset stays 100 ns.
