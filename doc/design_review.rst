==========================================
Lenana-MTP Design Review
==========================================

The plan was reviewed against the requirements before design work began, in
passes that worked concrete cases through it and recomputed its budgets. A
second reading of the plan raised five more cases, and a reading of the
signed-off layouts and views of run r50 raised seven more. The plan of the
first change after release 1.0, the lane enable of release 1.1, raised three
more and its first placement one, and a reading of release 1.0 after its
hand-off raised three. The plan of the spare cells of release 1.2 raised
four more and a reading of release 1.1's records one, and the plan of the
second change, the empty-segment veto of release 1.3, raised four. The
plan of release 2.0, the power revision, raised five, and sorting release
1.3's registers for it one more. The sign-off runs of release 2.1 raised
two, the plan of the deep-readout release 3.0 one, and its layout runs
two more. Four faults of the top's RTL and one eased bench check were found
in releases 3.0 and 4.0 after their hand-off (section 12). Each
fault that was shown is listed below with its failing case, its severity,
the fix now in the Lenana-MTP Specification or the reason for none, and the
bench run or flow run that covers it. Bench runs are named by their
``+test`` argument.

1 Findings
==========

The first review's findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Both links full and colliding on one bank: waits grow past the 4 to 6 cycles of crossing slack, late candidates spend bank reads and are dropped at the sorter, and the sector delivers nothing.
     - high
     - A stale head is discarded before arbitration without a bank cycle; a full queue discards the arriving candidate; both are counted. QUEUE_DEPTH is at most the phase-0 slack plus one. Fusion moved into the last interpolator cycle, for a slack of 5, 6 and 7 cycles (Specification 3.4, 3.5).
     - ``collisions``, ``workload``, ``random``
   * - 2
     - The sorter emitted a crossing at its own stage 15 with 2 cycles of slack, ignoring that three crossings are in flight at once.
     - medium
     - Crossing N closes 13 + S cycles after its phase-0 capture (S = 5); the sorter keeps a set per open crossing, selected by a tag; the output is exactly 22 cycles after the phase-0 capture (Specification 3.4, 3.7).
     - ``collisions`` (a candidate granted at its last edge is kept, one a cycle later discarded), ``workload`` (latency 22), ``random``
   * - 3
     - A BIST request held in the TAP restarts March C- after a core reset alone and overwrites the tables.
     - medium
     - A run starts only on a rise of the request that follows a low level seen since the core reset (Interface Specification 10).
     - ``bist`` (core reset with the request held, released in each cycle of the synchronizer; tables read back)
   * - 4
     - A core reset asserted inside the memories' setup and hold window clears enable, address and data registers between edges and corrupts a word being written.
     - medium
     - Every core register has no reset or one that is asserted and released at a clock edge (Specification 5).
     - ``resets`` (core reset during table writes in every cycle phase, whole table read back)
   * - 5
     - Four results plus a sector number made 136 bits, and an empty slot looked like a result.
     - low
     - The 32-bit result word carries its own valid bit and the sector number (Interface Specification 4.1).
     - ``random``, ``workload`` (crossings with 0 to 8 candidates)
   * - 6
     - Crossing numbers modulo 4096 are wrong after each ``ttc_bc0``.
     - low
     - Crossing numbers wrap at 3564 and offsets subtract modulo 3564 (Interface Specification 4.2, 4.4).
     - ``bc0``, ``readout``
   * - 7
     - After a core reset alone the readout returns pre-reset entries as valid; a ``ttc_bc0`` in phase 1 or 2 can double-write or skip a read.
     - low
     - Unwritten entries read as empty slots; reads happen only in read slots, so a shortened crossing delays a read and never doubles a write (Interface Specification 4.4).
     - ``readout`` (latency 0 and 511 after reset), ``bc0``
   * - 8
     - The grant path was claimed to have negative setup at the memories; their enables need up to 0.97 ns, and a control request from the east end would add 2 mm.
     - low
     - Budget corrected to 6.4 ns; the control request is registered beside the arbiter (Specification 3.6).
     - placed timing at the slow corner, run r06 (grant +4.90 ns)
   * - 9
     - TopMetal2 only over the sectors leaves the east column's TopMetal1 straps unable to reach both margin buses; the R90 buffers' Metal4 pins run parallel to Metal5.
     - low
     - TopMetal2 straps continue over the column; the column's TopMetal1 straps reach the buffers through via stacks (Specification 9).
     - sign-off's grid and ir checks of the top and the project's current density check, run r50 (0.468 % drop, 22.8 % of the DC limit at most)

2 Second reading
================

The cases of the second reading are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 10
     - Under a sustained collision, all entries of a crossing expire together but each lane discards one a cycle, so the bank idles and the sector delivers one candidate every three cycles.
     - high
     - Expiry is found one cycle ahead, and every expired entry of a lane leaves at one edge, so the first live entry competes in that cycle (Specification 3.5).
     - ``collisions`` (sustained same-bank collision: one candidate a cycle)
   * - 11
     - Only the enable registers had a synchronous reset; address and data cleared asynchronously, so a core reset during a table write could write zeros to another word.
     - high
     - Every core register has no reset or a synchronous one, address and data included (Specification 5).
     - ``resets`` (whole table read back after resets during writes)
   * - 12
     - A register-port reset alone cleared the bridge's core side asynchronously while the core ran, so a table write could see some address bits cleared.
     - medium
     - Each side of the bridge takes the other side's reset through a synchronizer as a synchronous clear; held address and data have no reset (Specification 4.3, Interface Specification 8.2).
     - ``resets`` (register reset during a table write)
   * - 13
     - A TAP reset lowers a held BIST request, which a controller that starts on any change takes as a start, erasing the tables.
     - medium
     - The request is a level, and only a rise after a low level seen since core reset starts a run (Interface Specification 10).
     - ``bist`` (TAP reset with the request held)
   * - 14
     - With ``ttc_bc0`` shortening a crossing, a fourth crossing's candidate reaches the sorter before crossing N closes, and three sets are too few.
     - medium
     - Four sets selected by two tag bits, and a ``ttc_bc0`` within the first three crossings after the last one is ignored, so two shortened crossings are at least three full crossings apart (Specification 3.7, Interface Specification 4.2).
     - ``bc0`` (``ttc_bc0`` in phases 1 and 2 with candidates in every surrounding crossing)

3 Reading of the signed-off layouts
===================================

The layouts, views and documents of run r50 were read against the
requirements before hand-off, and the cases below were found.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 15
     - Each rail entered at points on the centre lines of the TopMetal1 margin buses. No TopMetal2 shape, supply pin or label marked a tap, so chip integration could not see where to connect, and the drop analysis left out the TopMetal2 and TopVia2 that carry a tap's current of up to 24 mA.
     - medium
     - Each tap is a pair of labelled TopMetal2 supply pins, ``VDD`` and ``VSS`` side by side at 1/6, 1/2 and 5/6 of the north and south edges, each joined to its own bus by 154 TopVia2 cuts, kept 5 um from the other net's straps and at most 30 um wide where it meets its own. The drop analysis is fed at these pins (Specification 9).
     - runs r51 and r54: grid, ir, drc and lvs, ``current-density``, ``topmetal2-spacing``
   * - 16
     - The delivered SDC sourced the sign-off command's own helper and took its port budgets from ``at_mean_arrival``, so an integrator's timing tool could not read it.
     - medium
     - ``make signoff`` writes a plain SDC for each level and mode from the final layout, with every budget resolved to a number and a reference pin, and checks that a plain timing session on the delivered netlist, SPEF and libraries gives the sign-off run's worst setup and hold slack within 10 ps (Integration Notes 6).
     - run r54: ``handoff-sdc-check``
   * - 17
     - The integration notes stated that the sector's abstract carries no antenna values, so a chip that places the sector again would have no gate or diffusion area behind its pins.
     - low
     - The abstract carries the gate area of every input's port buffer and the diffusion area of every output's driver and every port diode. A project check holds each pin's values to the cells on its net in the routed sector, and the notes give them (Integration Notes 2.3).
     - run r54: ``abstract-antenna``
   * - 18
     - The floorplan check accepted any sector utilization from 45 to 60 %, against 52 % at synthesis.
     - low
     - The first synthesis must lie within 51 to 53 % and the routed sector at 58 % or below, a ceiling derived from the growth measured at each stage (Specification 7.1).
     - ``sector-utilization`` in CI, ``outline`` in run r54
   * - 19
     - The README did not say that the top's DRC runs without the kit's extra rules, nor that the one attempt at them apart ran out of memory.
     - low
     - The README's status says so. Once the taps were drawn, the top held 9,584 cells of its own, under the 10,000 above which sign-off honours ``extra_rules = false``, so the key was removed and sign-off runs the extra rules on the top with each sector as a black box checked in its own whole run. They found the tap that was too wide (run r51), and pass since.
     - runs r51 and r54
   * - 20
     - Power and drop were taken over the whole bench run, reset and idle crossings included, of which the sustained run covers 64.5 %, so the peak workload read 136.2 mW at the top instead of about 180 mW.
     - medium
     - Sign-off counts activity between the bench's ``workload_start_ns`` and ``workload_end_ns`` figures at both levels.
     - runs r51 and r54: power and ir
   * - 21
     - The top's drop analysis joins each sector's whole current at one of its supply pins, so the TopMetal1 and TopVia2 near that pin carry more than they do in silicon, and the sector's own straps none.
     - low
     - None. The figure errs high, and the sector's own run analyses its grid with its own pins fed; the two drops are added against the 2 % limit (Integration Notes 4).
     - run r54: ir at both levels

4 Change 1: lane enable
=======================

The plan of change 1, which adds LANE_ENABLE to each sector as an ECO on
the routed databases of release 1.0 (Specification 11), was reviewed before
the ECO was run. Findings 22 to 24 are faults 10 to 12 of the Lenana-MTP
plan review, section Change 1, and finding 25 was found when the ECO was
first placed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 22
     - With the LANE_ENABLE flops at the east control port, a new net crosses the strip to the link input on about 2,500 um of Metal3 and loads its scan flop with 0.46 pF against the 0.3 pF for which the flop is rated. It breaks the 1.0 ns slew limit while setup still passes by about 3.8 ns. The release's ECO stage repairs only on negative setup or hold and only with timing repair, so it would leave the net unbuffered, and it legalizes with the start cells free to move, which breaks the frozen placement.
     - medium
     - Before routing, the ECO buffers every new net that exceeds the slew, capacitance or fanout limit. Every start cell is locked around each legalization, and the repeaters count in the ECO's goal on cells added (Specification 11.3).
     - run r58: electrical, slack and frozen placement of ``mtp_sector_eco1``; its record lists the buffered nets
   * - 23
     - Register accesses are performed beside the arbiter near the west end, not at the east control port. With the flops there and appended to the end of the 677-flop chain, the chain crosses the strip twice: from its old last flop to the new flops, and from the last new flop to the sector's ``scan_out`` port. That port path takes about 3.6 ns against the 3.57 ns left in ``func`` and ``bist``.
     - low
     - The decode and both flops are placed beside the request register, next to the link input, and stitched into the chain after its nearest flop, not at its end. Every sector chain then holds 679 flops, and no new strip crossing or scan output path appears (Specification 11.2).
     - run r58: ``scan-shift`` at 679 flops a chain and the ``scan_out`` port timing of ``mtp_sector_eco1`` in every mode
   * - 24
     - The time from ``reg_req`` to ``reg_ack`` is not fixed and exceeds ten core cycles, so a rule that a word captured at the edge of the write may see either setting cannot be checked at the ports when a lane is switched off in mid-traffic.
     - low
     - The window is given in port terms: a word captured before ``reg_req`` rises keeps the old setting, one captured after ``reg_ack`` rises takes the new one, and a word in between may take either (Interface Specification 7.3).
     - bench runs ``lane`` and ``lane_random``: lanes switched off and on again at full rate, checked against the window
   * - 25
     - The plan places the request register beside the arbiter near the west end, so that the decode and the new flops sit there next to the link input and no new path crosses the strip. In release 1.0's layout the request register's flops lie between x = 1,400 and 2,550 um, at the east half of the 2,597 um strip, while the link registers lie at x = 572 um. The write data, the decode and the read-back must cross about 1.7 mm whichever end takes the flops.
     - low
     - The two flops go beside the link registers, so that the enable reaches the link valid flops on a short wire, and the decode, write data and read-back nets that cross the strip are buffered before routing. The worst new path, from the request address to read data bit 0, keeps +1.008 ns of setup slack at slow (Specification 11.2).
     - run r58: electrical and slack of ``mtp_sector_eco1``; the ECO record lists the repeaters

5 Review of release 1.0 after hand-off
======================================

Release 1.0 was read again after its hand-off, with the layouts and reports
of run r54, and the cases below were found.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 26
     - The Integration Notes listed 90.5 mA of VDD and 110.5 mA of VSS through the north taps against 59.7 and 39.7 mA through the south ones, on a grid that is the same at both edges, and placed the top's worst drop over ``u_sector3``. The layout is symmetric: every TopMetal2 strap joins both buses through the same TopVia2 arrays. The sign-off drop analysis leaves the south joint of most straps unlinked in its network, and ties each sector's 19 supply pins together at one node, which is also the place it reports as the worst drop.
     - medium
     - No layout fault. The Integration Notes state the cause and its bias beside the tap currents and give an estimate of the even split, 20 to 33 mA a tap at both edges, from a resistive model of the TopMetal grid (``flow/top_grid_model.py``) and a session with each via array taken as one joint (``flow/top_drop.tcl``). The grid's derivation in the Specification, section 9, uses the measured currents.
     - run r54's drop analysis, read again; ``flow/top_grid_model.py``
   * - 27
     - The Integration Notes gave 30 um tap pins joined by 165 TopVia2 cuts, while their own table, the grid script and the layout give 28 um and 154 cuts.
     - low
     - The text gives 28 um and 14 x 11 = 154 cuts, as the DEF of run r54 holds.
     - Integration Notes, section 3
   * - 28
     - The README quoted the SRAM clock lead as 0.70 to 0.73 ns from run r13, which was taken from the clock tree stage's placement estimates.
     - low
     - Measured on the routed sector of run r54 at slow, the lead is 0.80 to 0.83 ns, with +1.185 ns of setup slack on the bank read (``flow/sram_clock_lead.tcl``).
     - run r54's sector, read again

6 Spare cells
=============

The plan for the spare cells of release 1.2 (Specification 12) was
reviewed before the spare stage was written. Findings 29 to 32 are faults
13 to 16 of the Lenana-MTP plan review, section Release 1.2, and finding
33 is from the reading of release 1.1's records.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 29
     - At the top, a single line of about 12 groups along the 2,810 um east column stands 234 um apart, so across the 400 um column a group reaches only 133 um, and the port buffers in the 20 um strip on the west edge lie about 2,600 um from the nearest group. Whole classes of the top's cells could not be mended in metal, and goals set before the run would have frozen the miss.
     - high
     - The top's grid covers every area that holds its rows: a line of 7 groups along the west strip, a 2 x 3 grid south and north of the readout buffers, a line of 7 east of them and one group between them, 27 in all. A project check measures the worst distance from a logic cell to a group's centre on the placed layout and fails above 250 um.
     - ``spare-check`` on release 1.2's top (222.68 um) and its bad case ``moved``
   * - 30
     - In the sector the channel's read registers stand about 149 um from the middle row in the plan's figures (131 um in the layout), so a row at a pitch of 200 um leaves a cell 249 um from its group, and a 2 x 3 grid at each end reaches 242 um. With 20 um for packing, or with groups stepped off the crowded channel, both pass 250 um.
     - medium
     - The grid is derived for a reach of 220 um, 10 um under the 230 um that leaves room for packing, and steering is bounded by each grid point's own farthest cell. The channel takes 10 groups at a pitch of 162.94 um and each end a 2 x 4 grid, 26 in all (Specification 12.2).
     - ``spare-check`` on release 1.2's sector (226.97 um)
   * - 31
     - A metal-only fix that uses a spare flop must join its scan enable to ``scan_en`` and its reset to the core reset tree. Those nets are buffered to the fanout limit of 8 near most registers, so each new pin is a ninth load there. With one buffer in a group, taken by the clock, and two inverters that make only one more buffer, one of the two pins could not be joined, and the fix would spend both inverters.
     - medium
     - Every group holds two sg13g2_buf_1 as taps for scan enable and reset beside its sg13g2_buf_4 for the clock. A change moves one existing load of the full net behind a tap, which then drives that load and the new pin (Specification 12.4).
     - The sign-off of a later metal-only change (fanout and frozen base layers) and its scan shift simulation; no such change has been made
   * - 32
     - The plan capped the sector's spares at 1.0 point of utilization, about 6,000 um2, while a point of its core is over 16,000 um2, so the two figures differed threefold and a goal set from the smaller could fail the derived grid.
     - low
     - The budget is the derived grid's area: 26 groups of 217.7 um2, 5,660 um2 or 0.34 point of the 1,666,802 um2 core, which takes the routed sector from 56.42 % to 56.76 %, under the ceiling of 58.0 % (Specification 12.3).
     - ``spares-utilization`` on release 1.2's routed sector
   * - 33
     - The record of release 1.1 gave 269 nets routed again by the ECO stage and 38 release nets that the router moved, 307 in all, against the frozen check's 373 nets rerouted, so the goal of a next ECO could be set from the wrong figure.
     - low
     - The frozen check counts every net, clock nets too, whose pins or wiring differ from the start, with every new and every removed net. ``flow/rerouted_nets.py`` reproduces 373 from the two DEFs: 145 new nets, 43 removed (the outputs of the swept cells), 133 re-pinned and 52 moved by the router. The stage's count leaves out the 43 removed nets, 5 clock nets, 10 nets moved at an equal length and 8 changed after it counted. Release 1.2's goals count new nets and moved neighbours.
     - ``flow/rerouted_nets.py`` on release 1.0 and 1.1; release 1.2's goal on nets rerouted

7 Change 2: empty-segment veto
==============================

Findings 34 to 37 are faults 17 to 20 of the Lenana-MTP plan review,
section Change 2, raised on the plan of change 2, which adds EMPTY_VETO to
LANE_ENABLE as a metal-only change on release 1.2's spare cells
(Specification 13).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 34
     - Every sector register takes its reset at a clock edge, with ``rst_n`` in its D logic and ``RESET_B`` tied high. The plan joined the spare flop's ``RESET_B`` to the reset and built D from an a22oi and one inverter. With ``rst_n`` = 0, a write and data 1, that flop's next state differs from the patched synthesis, so the equivalence check fails. The a22oi also inverts, and with the one inverter spent on the write term the flop would store the complement of the bit.
     - high
     - ``RESET_B`` stays tied high and D = nor2(a22oi(hold, Q, write, data 2), reset), the reset taken from an inverted copy of the sector reset that already runs near the group. The use of a spare flop is corrected, and with it the reset tap of finding 31 (Specification 12.4, 13.3).
     - sign-off's equiv and rtl checks of ``mtp_sector_eco2``; sign-off's gate simulation of the final netlist, whose run ``veto_all`` cuts LANE_ENABLE writes with core resets (bench run ``veto_resets`` under ``make eco2-bench``)
   * - 35
     - The bench's LANE_ENABLE window monitor of release 1.1 fails any LANE_ENABLE write that a core reset or a register-port reset cuts, and records only bits [1:0]. The reset cases of the Interface Specification could not be run, and the switch edge of EMPTY_VETO would not be checked.
     - medium
     - The patch extends the window model to bit 2 and carries it across both resets as the Interface Specification states (Interface Specification 7.3, 8.4).
     - bench run ``veto_resets`` (24 writes cut by a core reset, 8 by a register-port reset and 8 by both, each followed by an access in the first cycle), and ``veto_all`` in sign-off's bench
   * - 36
     - Release 1.2 ignores writes to LANE_ENABLE[31:2]. The released bench writes 0xFFFFFFFC, 0xFFFFFFFD, 0xFFFFFFFE, 0xFFFFFFFF, 0x80000006 and 0x5A5AA5A5, all with bit 2 set, and ``lane_random`` writes random 32-bit values. A host that enables both lanes with 0xFFFFFFFF would now drop every candidate with an empty station.
     - medium
     - The Interface Specification marks bits [31:3] write 0 and bit 2 live from release 1.3. The claim of release 1.2's behaviour is narrowed to the reset value or bit 2 written 0. The bench runs that write bit 2 are changed in the patch, each with its reason (Interface Specification 7.2, Specification 13.1).
     - the release 1.2 runs on the patched sources (``make eco2-bench``, 20 runs); bench run ``veto``, which writes 0xFFFFFFFF and checks that every word with an empty station is dropped, and 0xFFFFFFFB, which lets them through
   * - 37
     - The outputs of sg13g2_nor2_1, sg13g2_a21oi_1 and sg13g2_a22oi_1 reach the slew limit of 1.0 ns at about 77 fF at slow, about 400 um of wire. A nor2 of group 06 driving the veto gate in group 10 (461 um, about 0.09 pF) would rise in about 1.17 ns.
     - low
     - A net between groups leaves from a nand2, an inverter or a buffer, and NOR-type and AOI outputs stay within their group. The one exception is each veto gate's a21oi, which drives only the stage A valid register beside it (Specification 13.3).
     - sign-off's electrical check of ``mtp_sector_eco2``; the stage report's slew of every new net at slow, run r63: 0.254 ns at most, and 0.227 ns on a NOR-type or AOI output

8 Release 2.0: power revision
=============================

Findings 38 to 42 are faults 21 to 25 of the Lenana-MTP plan review,
section Release 2.0, raised on the plan of the power revision, which adds
clock gates to registers that hold and rebuilds the layout of both levels
for power (Specification 14). Finding 43 was raised when the registers of
release 1.3 were sorted by whether they hold.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 38
     - Sector registers take their reset at a clock edge, so a reset is a load. A gate on a configuration register enabled by its write decode alone passes no edge during a core reset, because the port does not acknowledge then. LANE_ENABLE would keep its power-up or last value instead of 0x3, X in the four-state simulation. A gate on a bank read register enabled by the functional grant alone would miss BIST reads. An equivalence check against the triply patched synthesis has the same enable and passes.
     - high
     - A gate goes only on registers that hold when not loaded in release 1.3, and its enable is the OR of every condition under which they change in release 1.3 in every mode (load, synchronous reset, BIST loads, ``ttc_bc0`` realignment, register writes). Each final netlist is proved equal to release 1.3's synthesis with the gates taken as enables. Operand holds that change a next state are left out (Specification 14.2).
     - sign-off's equiv check of ``mtp_sector_rev2`` and ``mtp_top_rev2`` against release 1.3's synthesis; the four-state reset simulation; bench runs ``resets``, ``lane_resets`` and ``veto_resets``; MBIST on the final netlist
   * - 39
     - Hold repair at the fast corner's need alone misses paths where slow is worse. The link input delay is 3.3 ns at both corners, while the clock latency to ``u_sector0``'s west-edge link registers, about 4.3 mm of trunk and strip from the east-edge entry, grows more from fast to slow than the short data path. The memories' input hold at slow (0.85 to 1.05 ns) exceeds the 0.8 ns clock lead.
     - medium
     - Hold buffers are inserted at each corner's and mode's need, with both corners loaded in every repair step (Specification 14.4).
     - sign-off's hold check at slow and fast in every mode on both levels and flat timing; the release record lists the worst hold path at each corner
   * - 40
     - Logic that only saves power is invisible at the ports. A gate enable stuck at 1 on a register that reloads its own value changes no output, so its mutant survives the locked bench, and no better test can be added to a locked bench.
     - medium
     - A bench patch, written from this specification apart from the RTL patch, adds a monitor per new gate. It fails when the gate opens in a cycle without a load, reset, BIST or realignment event of the bench's model, or stays shut in a cycle where one is due. It only adds monitors and changes no run, stimulus, check or figure (Specification 14.3).
     - ``make rev2-gate-mutants``: every gate's enable held at 1 and at 0 under the bench with the monitors, 60 of 60 caught; ``make rev2-gate-monitors-bad``
   * - 41
     - Power by measure cannot come from two runs, release 1.3's and release 2.0's, because sizing and gating both move the same groups. A split would need runs with a measure switched off.
     - low
     - The release record gives power before and after by group, from runs of one commit. A figure for one measure alone stands only where a run measured it, and otherwise the expected saving of Specification 14.5 is quoted as an estimate.
     - the release record's power table by group
   * - 42
     - Leaf buffers loaded to the fanout limit leave no clock net with room near a spare group, so a later metal-only change cannot clock a spare flop without moving a flop behind the spare buffer, which changes that flop's latency with no resizing allowed.
     - low
     - The leaf net nearest each spare group keeps one free load (Specification 14.4).
     - the release 2.0 layout check (``rev2-sector-check``, ``rev2-top-check``), which reports the leaf nearest each spare grid point with its free loads and fails on a full one; the spare check itself does not report it
   * - 43
     - The plan counts on gates for the bank read registers, which load on half the cycles at peak, and for the top's merge stages, which change once a crossing. In release 1.3 both load at every edge (``bank_data <= bank_dout``, and each merge stage from the one before), so they do not hold when not loaded. A gate on them changes their next-state function, which the equivalence check against release 1.3's synthesis refuses, because it takes the macros' outputs and the sectors' result ports as free inputs.
     - medium
     - Neither gets a gate in release 2.0. Their clock pins, 1.05 mW a sector and 1.62 mW at the top, stay in the figure, and the saving that the plan counted on them is not taken (Specification 14.5).
     - the power breakdown of release 1.3 (run r67); sign-off's equiv check of both rev2 levels

9 Release 2.1
=============

Findings 44 and 45 were raised by the sign-off runs of release 2.1, which
writes the sector's discard counters as registers of each lane's scope
so that sign-off's RTL check and the mutant proofs can read the gated
sector (Specification 14.2, runs r79 to r83).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 44
     - The discard counters were elements of one array for each kind, written from each lane's gated clock. Sign-off's RTL reader collects such an array into one memory with a write port for each lane and cannot map it, so the RTL check stopped and the mutant proofs could not model the design.
     - low
     - Each lane's counters are registers of the lane's own scope, read through the arrays (Specification 14.2). Function, registers, gates and enables are release 2.0's.
     - sign-off's rtl and mutants checks of ``mtp_sector_rev2`` (runs r79, r81, r82); ``rev2-sector-equiv`` and its bad case
   * - 45
     - A lane queue fills only when the control port takes the contended bank during a two-lane collision in crossings that ``ttc_bc0`` shortens. The testbench's model gives the control port no bank cycle, so no run reaches a full discard, and mutants of the full logic survive (14, 16 and 93 of run r81, undecided by the prover).
     - medium
     - Release 3.0's bench model takes each table access's bank cycle at every edge of the window that the register port leaves, and its ``full_queue`` run fills lane 1's queue in every sector and compares FULL, STALE and DISCARD_STATUS. Lane 0's queue fills only under a bank held by the control port for seven edges, which accesses through the register port cannot give. Release 2.1's bench is not changed, since its monitor patch moves the new run's context; its mutant bars are met without it.
     - ``full_queue`` and ``make deep-bench-full-bad`` (release 3.0); for release 2.1, ``full_queue`` with the gate monitors (run r109) and as sign-off's extra bench (run r130, mutant 14 caught), with survivors 16 and 93 on lane 0's full queue

10 Release 3.0: deep-readout derivative
=======================================

Finding 46 is fault 26 of the Lenana-MTP plan review, section Release
3.0, raised on the plan of the derivative with 1024x64 readout buffers
(Specification 15). Findings 47 and 48 were raised by the layout runs of
release 3.0's top (runs r87 to r96).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 46
     - Sign-off's power of the top gives each readout buffer 3.7 mW, while one write and one read a crossing take 5.97 mW at the typical Liberty's energies. The workload writes and reads every crossing (5,010 writes and 5,010 reads of each buffer in 15,030 edges, and no edge with both). The power analysis weights the states of the buffer's clock pin as if MEN, WEN and REN were independent, which gives writes and reads 4/27 of the cycles each instead of 1/3. The drop and current-density checks of the top would then pass on a buffer current about 40% low.
     - medium
     - The top's drop and current density are solved again with each buffer's power from its counted accesses and the Liberty energies (``make buffer-current``). Releases 1.2 to 2.0 take 4.97 mW more at the top, and the VDD rail rises to 1.06% of 2% at 1.25 times with current density at most 21.5% of 70%. Specification 15.6 gives the figures of release 3.0, and the release records state the correction.
     - runs r84 (access counts) and r85 (releases 1.2 to 2.0); ``make buffer-current-bad`` (run r86); release 3.0's run in its record
   * - 47
     - Placement repair buffers each memory output's net while its read register still stands where global placement left it, up to 264 um from the pin, and the buffer stays once the register is moved to the pin. Releases 1.3 and 2.0 and the first layouts of release 3.0 carry one sg13g2_buf_1 on each of the 128 read paths, against the plan's read register with nothing before it.
     - low
     - From run r96 the placement stage takes each buffer out once the register stands at its pin and keeps the net from later repair. The lead report fails where a memory output drives anything but one register's data pin.
     - ``make deep-lead-report`` on the sign-off run and its bad case on release 1.3's top; the check stage of ``make deep``
   * - 48
     - The buffers' lead and the sectors' balance are set on placement estimates, but routing and the repair on extracted wires move the top's mean register arrival by 0.3 to 0.4 ns and the branch and trunk by less than 0.1 ns. The lead came out at 1.06 ns instead of 0.80, and the sector pins 1.58 ns ahead of the top's registers instead of release 1.3's 1.38 ns, which flat timing would read as hold and setup shifted between the levels.
     - medium
     - After the repair on extracted wires the ECO stage measures each buffer pin and each sector pin and trims it to 0.80 +/- 0.20 ns and 1.38 +/- 0.10 ns with delay cells and buffers, one way only, and then repairs hold again (Specification 15.3).
     - the lead report at slow and fast; flat timing of release 3.0 with release 1.3's sector at both corners in every mode

11 Release 4.0: speed grade
===========================

Findings 49 and 50 are faults 27 and 28 of the Lenana-MTP plan review,
section Release 4.0, raised on the plan of the speed grade at 7.5606 ns
(Specification 16). Findings 51 to 56 were raised by the layout and
sign-off runs of release 4.0 (runs r111 to r116), and findings 57 to 60
by the verification and CI runs after them (runs r122 to r128). Release
3.0's finding 45 is now closed for release 2.1 too: its bench runs
``full_queue`` with the gate monitors in place (run r109). The lane-fill
run (``make lane-fill``, run r108) carries the argument that lane 0's
queue never fills from the ports. It was first cited for the top's
mutant 109, which finding 58 shows to be of another kind.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 49
     - A new placement stitches the chains anew by location, and release 1's scan settings name no register to end a chain on. Release 2.0's first stitch of this function ended sector chain 0 on a sorter data register that no reset sets, and four scan outputs stayed unknown after reset.
     - medium
     - The sector's chains end on release 2.0's chain-end registers in release 1.3's names, and the top's core chains on the last register of their band that every core reset sets (Specification 16.6).
     - the four-state reset simulation and the scan shift simulation on release 4.0's final netlists (``make signoff``, release 4.0)
   * - 50
     - "Placed or registered" let any cross-die path take a register. A register on the results into the merge makes the latency 23 cycles, and a second register on the control port's acknowledge or request lets the port take the same request again and complete the next access with stale read data.
     - medium
     - The results into the merge close by placement alone, with the merge's first stage placed north and south of the readout buffers by its sector pairs, and the control path by a region for the register file's sector side. Release 4.0 adds no register, and its RTL is release 1.3's.
     - the bench at 7.5606 ns with its latency figure of 22 cycles (sign-off runs r115 and r116); sign-off's rtl and equiv checks of both levels
   * - 51
     - Left to the placer, each lane's payload registers spread over 1.4 mm, so the interpolator's first-stage multiplies carried the strip's length (release 2.1's sector misses by 0.438 ns at the new period).
     - high
     - Each bank's read registers stand beside their output pins, and each lane's crossbar registers and interpolator are held to one half of the channel over the east bank pair by a placement region (Specification 16.3).
     - ``make speed-sector-paths-6_groute`` and the path classes of run r111; sign-off's slack check of ``mtp_sector_speed``
   * - 52
     - The bench aims each register write at a phase and quarter of the core cycle. At 7.5606 ns an aim can fall within a few picoseconds of a core edge, where the order in which the simulator runs the two clocks decides the phase, and ``veto_all`` failed its own aim check.
     - low
     - The speed grade's bench patch skips every aim within 10 ps of a core edge. The design under test and every other stimulus and check are unchanged.
     - ``veto_all`` in both simulators at 7.5606 ns (``make speed-bench``, sign-off's bench of both levels)
   * - 53
     - Sign-off's extraction left two inputs of spare group 11 without parasitics on their tie net, which the router's own check and extraction take as joined.
     - low
     - A scripted reroute stage after the spare stage routes the listed net again (``flow/speed_reroute.tcl``).
     - sign-off's parasitics check of ``mtp_sector_speed`` (run r112, then r115)
   * - 54
     - The candidate links reach the sector pins straight from the top's ports. With the new sector's hold of 0.43 ns at those pins, the top padded them with 34 delay cells in its 20 um port strip west of sector 2, where spare group 05 then found 160 of the 326 um2 it needs, and its cells were legalized into the column.
     - medium
     - The sector constrains its candidate inputs from -0.2 ns, the trim window of its clock pin plus margin, and pads them in its west end (hold at the pins 0.20 ns). The placement regions are taken out of the top's database after placement, so that they fence no later cell.
     - the top's spare stage and ``make spare-check`` on release 4.0 (run r113); flat timing at fast in every mode
   * - 55
     - The top's trunk is built to the latest register of the sector's view, 1.97 ns at slow, which put each sector clock pin about 0.5 ns further ahead than the sector's mean insertion of 1.42 ns. One trim step moved a pin by 0.24 to 0.34 ns, over release 3.0's window of 0.20 ns.
     - medium
     - The trim steps by sg13g2_buf_1 in up to five rounds into a window of 0.30 ns (Specification 16.4). The lead report judges the pins against the sector's insertion on the same kind of parasitics as the top's (1.475 ns on sign-off's).
     - the top's check stage and ``make speed-lead-report`` at slow and fast; flat timing across both levels in every mode at both corners
   * - 56
     - In the sector, placement repair leaves one buffer on each bank output's short net before its read register, and routing moves the registers' mean arrival, so that before the last layout the banks led by 0.96 to 1.01 ns against the tree's aim of 0.80 ns (0.84 to 0.89 ns in the released sector).
     - low
     - The read paths keep +0.83 to +0.88 ns of setup with the buffer (run r115), and the sector's lead report judges the Liberty's window of 0.5 to 1.3 ns and counts the buffered pins. The top's read registers stand at their pins with no buffer, as in release 3.0.
     - ``make speed-lead-report`` (sector part) on sign-off run r115
   * - 57
     - Release 4.0's bench was release 1.3's, without release 3.0's ``full_queue`` run, so sign-off's mutant check of the sector left mutants 13 and 108 on lane 1's full queue and its FULL1 clear. Sign-off's design check takes at most twelve runs of a bench, and release 1.3 has twelve, so the run cannot join the design file (run r125).
     - low
     - ``eco/speed_bench.patch`` carries release 3.0's table-access bank cycles and ``full_queue``. The run also clears the other counters first and FULL1 last, since the bench's usual clear writes FULL1 last and so hides a FULL1 that another write clears. Both sign-off configurations run it as an extra bench, which counts for coverage and mutants but not at a release.
     - sign-off's mutant check of ``mtp_sector_speed`` (runs r126 and r128: 13 and 108 caught); ``make speed-bench-full-bad``
   * - 58
     - Since release 1.3 the top's survivor 109 was taken for lane 0's FULL counter in sector 2. It is the count of a FULL counter in the cycle of its own clear write (``mtp_control_port.sv``, the clear branch), stuck at 0. The earlier argument and the lane-fill run do not bear on it.
     - low
     - The mutant's count equals the design's for a clear performed one edge later, and the register port leaves the performing edge open within a window of 18 to 19 core edges. Through the register port a full event also never falls on a clear's edge, because a full queue needs a table access's bank cycle within seven edges and the next access is performed at least ten edges after it. The verification summary and the README state this (Verification, sections 3 and 7).
     - four-state probes on copies of the sources (run r127, not committed): 16 aimed clears, 600 clears among table accesses, and a forced full event at every edge
   * - 59
     - CI of the submission after run r121 failed 819 s in, when the bench's compiler could no longer write to /tmp on a full disk. The failure showed only as compile errors of the sign-off bench.
     - low
     - CI first checks that the clone's disk and /tmp have 6 GB free and stops with its own message otherwise. Old clean clones are removed after their runs.
     - CI in a clean clone (runs r122, r131 and r132); ``CI_MIN_FREE_GB=100000 .ci/run`` stops at once with its message
   * - 60
     - The lane-fill simulation ran in Verilator although the team's simulator served, and the bad case of the gated sector's equivalence read the checker's own verdict words outside the tools folder.
     - low
     - ``make lane-fill`` runs in the four-state simulator through a make macro of the tools folder, and the equivalence script prints a line of its own when a failed proof names a difference.
     - ``make lane-fill`` and ``make lane-fill-bad`` (run r123); ``make rev2-sector-equiv-bad`` in CI

12 Top-level repair (releases 3.0 and 4.0)
==========================================

Findings 61 to 64 are faults of the top's RTL that releases 3.0 and 4.0
shared with releases 1.0 to 2.1, and finding 65 is the bench check that
was eased to fit one of them. Each is repaired in releases 3.0 and 4.0
(Specification 17). Releases 1.0 to 2.1 are not repaired, and the
Interface Specification gives each outcome as a known fault of theirs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 61
     - The crossing counter ignored a ``ttc_bc0`` while the crossing number was 0, 1 or 2, which it also is after a core reset and after each wrap. With the orbit's ``ttc_bc0`` in crossing 2, phase 0 after a reset, every orbit's ``ttc_bc0`` was ignored, and ``trig_bcid`` and ``ro_bcid`` stayed off the orbit.
     - high
     - A guard set by a taken ``ttc_bc0`` and cleared at the end of crossing 2, clear after reset, decides which ``ttc_bc0`` is ignored (Interface Specification 4.2).
     - ``bc0`` (orbit signal from crossings 0, 1 and 2 after reset, and the next orbit)
   * - 62
     - A core or register-port reset after ``reg_ack`` returned the bridge to idle with ``reg_req`` still high, so the request was performed again with the fields then on the port, and its acknowledge and read data answered the next request (an ID read returned 0x00000800).
     - high
     - A register-side flag with no reset, set while ``reg_ack`` is high and cleared once ``reg_req`` is seen low, keeps idle from taking the request (Interface Specification 8.2).
     - ``resets`` (32 cases of a held request across a reset after ``reg_ack``, 4 of an unacknowledged one)
   * - 63
     - The TAP's reset synchronizer kept it in Test-Logic-Reset for the first two rising ``tck`` edges after ``trst_n`` rose, so an IEEE 1149.1 host's moves landed two states late (IDCODE read as 0x00000000).
     - medium
     - ``trst_n`` drives the TAP's resets from its pin. With ``tms`` at 1 during the release every TAP register's next state is its reset value, apart from the status synchronizers' first stages (Interface Specification 8.3).
     - ``bist`` (IDCODE from the first ``tck`` edge after the release)
   * - 64
     - The 20 MBIST_STATUS bits crossed into ``tck`` each on its own, so a capture one edge after a run's end or start could show done with a fail flag still 0, or the flags cleared with running still 0. Zero-delay simulation does not show it.
     - medium
     - The TAP takes the synchronized status only when it agrees at two successive ``tck`` edges (Interface Specification 10, Specification 2).
     - ``make tap-status-crossing`` with a synchronizer model that resolves one edge late and failing macros; ``make tap-status-crossing-bad`` fails on release 1.3's RTL
   * - 65
     - The bench's TAP tracker followed ``tms`` only from the third rising ``tck`` edge after ``trst_n`` and skipped the ``tdo`` check there, and its idle task clocked three times, which fitted finding 63 instead of IEEE 1149.1.
     - medium
     - The tracker follows ``tms`` and checks ``tdo`` from the first edge, and the idle task clocks once, in the benches of releases 3.0 and 4.0. The base bench of releases 1.0 to 2.1 keeps the skip, a listed miss of those releases.
     - every run of the release 3.0 and 4.0 benches, in both simulators

