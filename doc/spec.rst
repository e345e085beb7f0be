==========================================
Lenana-MTP Specification
==========================================

1 Design
========

Lenana-MTP is the sagitta momentum processor of an endcap muon trigger chip
in IHP SG13G2. One chip serves four trigger sectors, and 36 chips cover both
endcaps. For every candidate on a sector's two links it forms a table address
from the three station segments, reads one table cell, interpolates a signed
charge over momentum (q/p) and ranks the candidate. Each sector keeps its
best two candidates per bunch crossing. The top level merges the eight
sector results into the best four per crossing, drives them to the trigger
output and keeps them for 512 crossings for readout on trigger accept.

The core has two levels. The partition ``mtp_sector`` is hardened once and
placed four times, ``u_sector0`` at the north to ``u_sector3`` at the south. The
top level ``mtp_top`` holds the four instances, the crossing counter, the
merge, the readout with its two buffers, the register bridge and register
file, the memory BIST controller and an IEEE 1149.1 TAP.

Every memory is the kit macro RM_IHPSG13_1P_512x64_c2_bm_bist (784.48 x
191.34 um, signal pins on one long edge, Metal1 to Metal4 blocked) behind the
wrapper ``mtp_sram_512x64``: four table banks in each sector and two readout
buffers at the top, 18 in all.

Ports, registers and the outcome of every request that meets another are
given in the Lenana-MTP Interface Specification.

2 Clocks and modes
==================

The three clocks are asynchronous to each other. They are listed below with
their period in each mode.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 12 42

   * - clock
     - func
     - bist
     - shift
     - logic
   * - ``core_clk``
     - 8.3167 ns
     - 8.3167 ns
     - 50 ns
     - sectors, crossing counter, merge, readout, register file, BIST controller, core side of the bridge
   * - ``reg_clk``
     - 25 ns
     - 25 ns
     - 50 ns
     - register side of the bridge
   * - ``tck``
     - 50 ns
     - 50 ns
     - 50 ns
     - TAP controller and its data registers

The core clock is three times the 40.08 MHz bunch-crossing clock. Three
modes are constrained, one SDC file each: ``func``; ``shift``, scan shift at
20 MHz with ``scan_en`` = 1 and ``test_mode`` = 1; and ``bist``, memory BIST at
the core clock. Uncertainty is 0.25 ns for setup and 0.05 ns for hold on
every clock in every mode. Timing is signed off at the slow corner
(1.08 V, 125 C) and the fast corner (1.32 V, -40 C) with 5% on-chip
variation on cells and nets.

Signals cross between clocks only at these places:

* the register bridge: the request and acknowledge levels through two-stage
  synchronizers, and the held address, data and read data as qualified
  data that is stable while the level that guards it is seen;
* the TAP: the BIST request level into ``core_clk`` and the BIST status into
  ``tck``, each bit through a two-stage synchronizer. The status bits change
  together at one core edge, at a run's start and end and at a core reset,
  and each may arrive one ``tck`` edge after the others. In releases 3.0 and
  4.0 the TAP therefore takes the status only when the synchronized bits
  agree at two successive ``tck`` edges (section 17), which releases 1.0 to
  2.1 do not;
* the core and register resets, each through a two-stage synchronizer, and
  the core reset into ``reg_clk`` and the register reset into ``core_clk`` for
  the bridge's clears;
* ``trst_n``, through a two-stage synchronizer in releases 1.0 to 2.1 and
  straight to the TAP in releases 3.0 and 4.0 (section 17).

3 Sector
========

3.1 Pipeline
------------

The sector pipeline has one stage per core cycle, counted from the edge that
captures the candidate, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - cycle
     - unit
     - work
   * - 1
     - link input
     - registers each link's word and valid at the west edge
   * - 2
     - address generation A
     - sagitta, angle difference, tile from the thresholds, quality sum
   * - 3
     - address generation B
     - per-tile scale and clamp to cell index and fractions; bank, word and charge
   * - 4
     - lane queue
     - QUEUE_DEPTH entries per lane, registered head, bypass when empty
   * - 5
     - arbiter and address crossbar
     - one-cycle grant of each bank; granted heads pop; the memory captures its inputs
   * - 6
     - bank read
     - memory access; a 64-bit read register at each bank's output pins
   * - 7
     - read crossbar
     - bank-to-lane selection, carried east to the interpolators
   * - 8 to 10
     - interpolator and fusion
     - bilinear interpolation, saturation and charge; the rank in cycle 10
   * - 11
     - sorter
     - insertion into the best two of the candidate's crossing
   * - close + 1
     - output
     - the crossing's two results, once a crossing

3.2 Address generation
----------------------

With the fields of the Interface Specification, section 3, cycle 2 forms

* sagitta s = 2 x\ :sub:`m` - x\ :sub:`i` - x\ :sub:`o` (14-bit signed),
* angle difference d = a\ :sub:`o` - a\ :sub:`i` (9-bit signed),
* tile T = the number of thresholds ETA_THR\ *k*, k = 0 to 6, with
  x\ :sub:`i` >= ETA_THR\ *k* (0 to 7),
* quality sum Q = q\ :sub:`i` + q\ :sub:`m` + q\ :sub:`o` (0 to 45).

Cycle 3 scales by the tile's sagitta scale S\ :sub:`s` and angle scale
S\ :sub:`a` (TILE_SCALE\ *T*) and clamps:

* y = min(( abs(s) x S\ :sub:`s` ) >> 6, 4095), row = y[11:8], fy = y[7:0],
* x = min(( abs(d) x S\ :sub:`a` ) >> 2, 4095), column = x[11:8], fx = x[7:0],
* bank = T[2:1] and word = {T[0], row, column},
* charge = 1 when s < 0, else 0.

3.3 Interpolation and rank
--------------------------

A cell holds base B, c1, c2 and c3, each a signed 16-bit number. With fx and
fy taken as unsigned integers 0 to 255, cycles 8 to 10 compute

* A = B x 2\ :sup:`16` + (c1 x fx + c2 x fy) x 2\ :sup:`8` + c3 x fx x fy,
  exactly (35 bits),
* v = floor(A / 2\ :sup:`16`), negated when the charge is 1,
* q/p = v clamped to -32767 to +32767.

The rank is {P, C}, where the pt class P = 31 - (abs(q/p) >> 10) (5 bits)
and the quality class C = Q >> 2 (4 bits, 0 to 11). A larger rank is a
higher momentum, and among equal momentum classes a better quality.

3.4 Latency and crossing slack
------------------------------

A phase-*p* candidate of a crossing whose phase-0 candidates are captured at
edge *e*\ :sub:`0` is captured at *e*\ :sub:`0` + *p*, enters its queue at
*e*\ :sub:`0` + *p* + 3, is granted at the earliest at *e*\ :sub:`0` + *p* + 4,
and is inserted into the sorter six edges after its grant. Without
contention the phase-2 candidate is inserted at *e*\ :sub:`0` + 12.

Crossing *N* closes a fixed S cycles after its phase-2 candidate's on-time
insertion, at *e*\ :sub:`0` + 13 + S. The sector's output register, the two
merge stages and the top's output register add three edges after the close,
so the trigger output of a phase-0 candidate is loaded at *e*\ :sub:`0` +
16 + S and appears in the cycle after it. Counted from the cycle in which
the candidate is at the pins, the latency is 17 + S cycles. The bound of 22
cycles gives S = 5, so every crossing is output exactly 22 cycles after its
phase-0 capture cycle, and the latest insertion allowed is at
*e*\ :sub:`0` + 17, the latest grant at *e*\ :sub:`0` + 11. A candidate
can therefore wait 7, 6 and 5 cycles for a bank in phases 0, 1 and 2.

3.5 Contention
--------------

A lane pops at most one entry a cycle, so an entry with *k* entries ahead of
it waits at least *k* cycles. Three rules bound the effect of bank
collisions.

* Before arbitration, a lane discards every entry whose crossing can no
  longer meet its close, that is every entry whose crossing began before
  *g* − 11 at grant edge *g*, and counts them. Entries of one crossing
  expire together and lie together at the front of the queue, so all of them
  leave at one edge and the first live entry competes at that same edge. The
  queue finds these entries one cycle ahead, from the next edge's time, so
  that the head register already holds the first live entry when the cycle
  begins and the arbiter's path stays short.
* A candidate that finds its queue full is discarded and counted.
* QUEUE_DEPTH is at most the phase-0 slack plus one, 8: a deeper entry could
  never meet its close.

Under a sustained collision of both lanes on one bank, the bank is then
granted every cycle and the sector delivers one candidate a cycle; the rest
are discarded and counted. QUEUE_DEPTH is 8, the upper end of its bound; the
runs table records the first synthesis from which it was set.

3.6 Arbiter and crossbars
-------------------------

Each bank is granted, in one cycle, to the control port if its registered
table request names the bank, else to the older of the two heads that name
it, lane 0 on equal capture edges. The head registers, the grant and the
2 x 4 address crossbar drive the memory's inputs directly, and the memory
captures them at the end of cycle 5. The grant path crosses up to 1.6 mm of
the strip. The memory's enable inputs need up to 0.53 ns of setup at the slow
corner (0.97 ns at 0.6 ns slew) while its address and data inputs need none,
so, with the memory clocked about 0.8 ns ahead of the registers, about 6.4 ns
remain for the path. A control-port request is registered beside the
arbiter before it competes, so that its 2 mm from the east edge do not add
to that path.

Each bank's 64-bit read register sits at the bank's output pins with no
logic before it. The memory's clock-to-output at the slow corner is 6.42 to
6.56 ns in its Liberty, 6.9 ns with 5% variation, which leaves no time for
wire or logic. The read crossbar then selects, for each lane, the bank that
its granted lookup read, and carries the word east to the lane's
interpolator.

3.7 Sorter
----------

A crossing stays open from its phase-0 capture until its close 18 edges
later, and ``ttc_bc0`` can shorten a crossing to one cycle. The sorter keeps a
best-two set for each of four crossings, selected by a 2-bit crossing tag
that every candidate carries from its capture. Four sets suffice when at
least three full crossings separate two shortened ones, which the top
guarantees (Interface Specification, section 4.2): four consecutive
crossings then span at least ten cycles, and the phase-0 candidate of the
fourth after crossing *N* is inserted no earlier than *e*\ :sub:`0` + 20,
after *N* has closed. Two insertions a cycle, one for each lane, are made in
one cycle into the sets that their tags select.

3.8 Control port, counters and BIST collar
------------------------------------------

The control port sits at the east end. A request is taken into a register
beside the arbiter, where a table access competes for its bank ahead of
both lanes (Interface Specification, section 7). Register accesses are
performed there too. The four discard counters and the threshold and scale
registers are in the sector.

From release 1.1 the control port also holds LANE_ENABLE, one enable bit
for each lane. Each bit is ANDed into its lane's valid at the link
register, beside the drop during a BIST run, so a word of a lane that is
switched off is dropped before its queue and counted nowhere (section 11).
From release 1.3 its bit 2, EMPTY_VETO, while set, drops in the same way
a word of either lane that has a station without a segment. The veto acts
on the valid of address generation stage A, one edge after the link
register, and the bit clears at every core reset (section 13).

The BIST collar registers each operation from the top, drives the four
banks' BIST inputs from registers, and compares each bank's read register
with the expected word. Fail flags are sticky until a clear operation.

3.9 Sector port budgets
-----------------------

The sector's port budgets are derived from the top's and from the
floorplan, as listed below. Each is counted from the mean clock arrival at
the registers.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - ports
     - budget
     - derivation
   * - ``cand*`` in
     - 3.6 ns
     - the top's 3.3 ns plus a port buffer and 20 um of wire at the top
   * - ``bx_first``, ``ctl_*`` in, ``bist_*`` in, ``core_rst_n``
     - 2.5 ns
     - driven by top registers in the east column, up to 0.4 mm from the sector's east edge
   * - ``res_*``
     - 6.0 ns
     - the first merge stage's comparison at the top takes about 4.4 ns after the sector's edge and the column's wire; the sector's output registers sit at its east edge and need about 1.5 ns
   * - ``ctl_ack``, ``ctl_rdata``, ``bist_fail``, ``stat_*``
     - 4.0 ns
     - captured by top registers in the east column after the wire
   * - ``scan_in``, ``scan_out`` (shift)
     - 10 ns
     - the top's scan budget at 50 ns
   * - ``scan_in``, ``scan_out`` (func, bist)
     - 4.5 ns
     - the top's 2.5 ns at its pins plus up to 2 ns of wire to the sector; scan flops check their scan inputs in every mode

The top's own budgets for the ports that the limits leave to the design
are listed below, all counted from the mean clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - ports
     - budget
     - derivation
   * - ``ttc_bc0``, ``ttc_accept``
     - 3.3 ns
     - the same receivers as the candidate links
   * - ``tms``, ``tdi``, ``tdo``
     - 10 ns
     - a fifth of the 50 ns test clock for the board; ``tdo`` leaves on the falling edge
   * - ``scan_in``, ``scan_out``
     - 10 ns in shift, 2.5 ns otherwise
     - the tester's margin at 20 MHz; outside shift only so that no endpoint is left unconstrained. Each port is timed on its chain's clock: ``reg_clk`` for chain 19, which holds the top's ``reg_clk`` flops, and ``core_clk`` for the others
   * - ``core_rst_n``, ``reg_rst_n``, ``trst_n``
     - one core period
     - asynchronous; bounded by a maximum delay to their synchronizers, and ``trst_n`` to the TAP's registers in releases 3.0 and 4.0; hold not checked

4 Top level
===========

4.1 Crossing counter and trigger output
---------------------------------------

The crossing counter holds the phase and the crossing number and drives
``bx_first`` to the four sectors from a register. It free-runs from reset and
is realigned by ``ttc_bc0`` (Interface Specification, section 4.2). Each
sector closes a crossing at the same edge and presents its two results. The
merge takes the eight results in two registered stages, first sectors 0
and 1 and sectors 2 and 3 into two sorted lists of four, then those two into
the best four, and the output register drives ``trig_data``. The crossing
number of each output is carried with it, so ``trig_bcid`` is exact even
across a ``ttc_bc0``.

4.2 Readout
-----------

The two readout buffers form one 128-bit memory. It is written with each
trigger output, at the edge that loads the output register, and read in the
next cycle when an accept is pending. A 10-bit count of writes since reset,
saturating at 512, marks which entries are valid, so an entry not written
since the last core reset reads as empty slots.

4.3 Register bridge and register file
-------------------------------------

The bridge carries a four-phase request from ``reg_clk`` to ``core_clk``. Its
register side registers the port's request and holds address and data; its
core side sees the synchronized request rise, takes the held fields, runs
the access in the register file and raises its acknowledge, which is
synchronized back to ``reg_clk``. Each side is cleared by its own reset and by
the other side's reset, synchronized into its clock and applied as a
synchronous clear, so that no register of a running domain is cleared
between its edges. The held fields have no reset.

The register file performs a top register access in one cycle and a sector
access through that sector's control port, and returns read data with its
done signal.

4.4 Memory BIST controller and TAP
----------------------------------

The BIST controller issues one operation a cycle to all four sectors and to
the readout buffers' own collar, in March C- order, and collects the fail
flags when the pipeline has drained. A run starts from MBIST_CTRL or on a
rise of the TAP's request level that follows a low level seen since the
last core reset.

5 Reset
=======

Every core register has either no reset or a reset that is both asserted
and released at a core clock edge. A register that is cleared between edges
can change a memory's address, data or enables inside the memory's setup
and hold window, and so corrupt a word that is being written; with every
core register reset at an edge, a table write in progress is completed or
not started. The register domain uses a reset that is asserted at once and
released at an edge, since it drives no memory. So does the TAP in releases
1.0 to 2.1. In releases 3.0 and 4.0 the TAP takes ``trst_n`` straight from its
pin (section 17). The minimum
length of each reset is given in the Interface Specification, section 8:
100 ns covers the three-edge synchronizers on the slowest clock that must
see each reset (four ``reg_clk`` cycles for the core reset, whose clear must
reach the bridge's register side).

6 Scan and clock gating
=======================

Every ``core_clk`` and ``reg_clk`` register is on a scan chain, four chains a
sector and four of the top's own, 20 in all, each within one clock, so no
lockup latch is needed. The TAP's registers are left off the chains. Flops
are swapped for scan flops after the floorplan and stitched by location
after a first global placement. No chain ends on a synchronizer's first
stage, and a chain that holds flops with an asynchronous reset ends on one
of them, so that every scan output is known after reset.

Clock gates are ``sg13g2_slgcp_1`` behind the wrapper ``mtp_clock_gate``, with
``scan_en`` on the test input. They gate the lane queues' storage, the
threshold and scale registers, and other register groups that load rarely.

7 Floorplan
===========

7.1 Sector
----------

The sector is a strip of 2,597.28 x 680.40 um (3.8:1), set from its first
synthesis for 52% utilization, on Metal1 to Metal5 and TopMetal1.
Utilization is counted as standard cells plus macros over the core area,
with filler and decap cells left out. In the floorplan, before any cell is
added, it must lie within 51.0 to 53.0%. The data flows from west to east.
Banks 0 and 1 lie flush with the north edge in R0 and banks 2 and 3 flush
with the south edge in MX, so every pin edge faces the central channel of
about 280 um. The west end holds the link inputs, address generation, queues
and the arbiter. The channel holds the address crossbar, the read registers
along each bank's pin edge, the read crossbar and the interpolators. The
east end holds the sorter, the output, the control port and the BIST collar.
Candidates enter on the west edge; all other ports are on the east edge,
with ``core_clk`` at its middle.

Each stage after synthesis adds cells. The growth measured on the
reference build (run r50) is listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 14 12 50

   * - stage
     - utilization
     - growth
     - cells added
   * - floorplan
     - 51.92%
     - 0
     - none (first synthesis)
   * - scan
     - 54.28%
     - +2.36
     - scan flops in place of plain flops
   * - placement
     - 55.33%
     - +1.05
     - repair buffers and inverters, tie cells
   * - clock tree
     - 56.00%
     - +0.67
     - tree, port and hold buffers, tie cells
   * - global route
     - 56.36%
     - +0.36
     - repair on estimated wires, antenna diodes
   * - detailed route, ECO
     - 56.36%
     - 0
     - none (no ECO round was needed)
   * - final
     - 56.36%
     - 0
     - fillers, which are not counted

The routed sector must not exceed 58.0%, the top of the synthesis band
plus the measured growth of 4.44 points and 0.5 point for one ECO round (a
little more than the repair after global route added), rounded from 57.94%.

7.2 Top
-------

The die is about 3,250 x 2,970 um. The sectors are stacked north to south in
R0 with their west edges on the core's west edge, behind a strip of about
20 um for port buffers, and plain channels of at most 30 um between them.
The east column, about 400 um wide, holds the readout buffers in R90 with
their pins facing the logic, and the shared logic. Outputs, the register
port, TAP, ``ttc``, scan, clocks and resets are on the east edge, and each
sector's candidate links on the west edge beside it.

8 Clock distribution
====================

The core clock enters at the middle of the east edge and runs a trunk north
to south in the east column, which feeds each sector's clock pin at the
middle of its east edge. The top's tree is balanced to the sector's
insertion delay as its timing view gives it. Inside the sector the
memories' clock pins are clocked about 0.8 ns ahead of the registers at the
slow corner. This gives the read path the time that the memory's
clock-to-output takes, and covers the memory's input hold of 0.85 to 1.05 ns
at slow.

9 Power
=======

At the peak workload the sectors make eight reads a cycle at 69 pJ
(typical Liberty), about 66 mW, the readout about 12 mW, and logic and
clocks an estimated 60 to 80 mW, so about 150 mW or 125 mA a rail at
1.2 V. The static drop must stay within 2% at 1.25 times that power. Drop
is linear in current, so at the workload's own power the levels share 1.6%:
1.0% at the top and 0.6% in the sector. These figures are estimates from
typical Liberty.

Run r54 measured 180.2 mW at the peak workload with typical Liberty, or
150.2 mA a rail: 41.2 mW (34.3 mA) in each sector and 15.6 mW (13.0 mA) in
the top's own logic and readout buffers, of which 3.7 mW is in each buffer.

Current density must stay under 70% of the technology LEF's DC limit in
every wire and via: 0.28 mA a cut on Via1 to Via4, 1.4 mA/um on Metal2 to
Metal5, 7 mA a cut on TopVia2, 10.5 mA/um on TopMetal1 and 11.2 mA/um on
TopMetal2.

The sector grid uses Metal1 follow-pins, Metal5 horizontal straps that also
cross the memories' Metal4 supply pins, and TopMetal1 vertical straps that
are its supply pins. The top's TopMetal2 straps run north to south over the
whole core, each on a sector TopMetal1 strap of its net, and continue over
the east column on the column's own TopMetal1 straps. Two TopMetal1 buses
of 22 um lie in each of the north and south margins, ``VDD`` outside and
``VSS`` inside, and join the straps through TopVia2 arrays. TopMetal2 lines
keep 5 um apart where one is wider than 5 um and they run side by side for
over 50 um.

Each rail enters at six taps, at 1/6, 1/2 and 5/6 of the north and south
core edges. A tap is a pair of TopMetal2 supply pins, ``VDD`` and ``VSS``
side by side, each 28 um wide and 48 um tall across both buses of its
margin, with 6 um between them. Each pin joins its own bus through a
TopVia2 array of 14 x 11 cuts. It takes the side of the pair on which its
own net's nearest strap lies, and keeps at least 5 um from every strap of
the other net. A pin must cover its own strap whole or keep 5 um clear of
it, since a pin merged with part of a strap would draw TopMetal2 wider than
the 30 um that the kit allows without slits, so the pair at 5/6 is moved
4.96 um east. The pins are listed below in um, in the top's coordinates.

=====  ==========================  ==========================
Tap    ``VDD`` pin, x              ``VSS`` pin, x
=====  ==========================  ==========================
1/6    490.44 to 518.44            524.44 to 552.44
1/2    1,502.60 to 1,530.60        1,536.60 to 1,564.60
5/6    2,553.72 to 2,581.72        2,519.72 to 2,547.72
=====  ==========================  ==========================

The pins span y = 1.92 to 49.92 um on the south side and 2,856.90 to
2,904.90 um on the north side. The sign-off drop analysis feeds each rail
at these pins. In its network of run r54 most straps are not joined to
their south bus, so it gives the pins 6.0 to 44.1 mA, the north pins the
most. Both edges carry the same current in the layout, 20 to 33 mA a pin
(Lenana-MTP Integration Notes, section 3).

The top's share of the drop, 12 mV, is spent on the path from a tap to the
middle of the sector stack. In each sector's own drop analysis of run r54
its 17 TopMetal1 straps draw 2.0 mA on average and up to 3.1 mA each. A
strap of the top carries the current of the four sectors under it, half to
each bus, so a joint of one of the busiest straps takes about 6 mA. The
busiest straps lie between the taps at 1/2 and 5/6, at 43, 194, 344 and
494 um east of the 1/2 tap, and the last, at the midpoint between the two
taps, is fed half from each. The terms of that path are listed below at
these currents, with 33 mA at the tap.

===================================  =================================  ==========
Part                                 Current                            Drop (mV)
===================================  =================================  ==========
Tap pin's TopVia2 array, 154 cuts    33 mA                              0.47
TopMetal1 bus, 22 um wide            6 mA at 43, 194 and 344 um, 3 mA   4.74
                                     at 494 um
Strap's TopVia2 array, 110 cuts      6 mA                               0.12
TopMetal2 strap, 20 um wide          6.1 mA over the 354 um to the      3.10
                                     outer sector's middle, 3.0 mA
                                     over the 707 um sector pitch
Path                                                                    8.43
===================================  =================================  ==========

The path takes 0.70 % of 1.2 V, within the top's 1.0 %. It counts no
current shared between straps. A resistive model of the TopMetal grid of
run r54 gives 7.0 mV (``VSS``) and 7.3 mV (``VDD``) with each sector strap
drawing its own current, and 3.4 to 3.6 mV with the sector's straps tied
together (Lenana-MTP Integration Notes, section 3). The path to the east
column is shorter. Its busiest TopMetal2 strap, over the readout buffers'
supply stacks, carries 8.4 mA, half to each end over 1,400 um (2.1 mV),
and the bus from the tap at 5/6 feeds the column's three straps at 113,
264 and 414 um with 1.2, 4.2 and 1.2 mA (1.7 mV), about 4 mV with the
tap's array.

Even at 44.1 mA a tap pin carries 1.6 mA/um of TopMetal2 and 0.29 mA a
TopVia2 cut, and a bus fed from one side by such a pin carries 2.0 mA/um of
TopMetal1, each under a fifth of its limit.

10 Sizes
========

The plan estimates 17,000 cells a sector and 11,000 for the top's own
logic, 79,000 in all. Measured counts are recorded in the runs table.

The first synthesis gave 16,304 cells a sector with QUEUE_DEPTH at 8, and
4,858 cells for the top's own logic (run r06), 70,074 in all. The sector is
4% under its estimate and the top's own logic 56% under it, with every
unit of the plan built. Nothing is padded to reach the estimate, so the
planned size of the top's own logic is corrected to the measured count.

11 Change 1: lane enable (release 1.1)
======================================

Release 1.1 adds a LANE_ENABLE register to each sector, so that the trigger
can switch off any of the eight links. A link that is stuck or noisy sends
a valid word every cycle. Its lane then holds the oldest heads and wins
every bank that both lanes name, and the other lane's candidates expire as
stale, so the sector loses its whole output and not only that link's. The
change is made as an ECO on the routed databases of release 1.0, and the
rest of the block stays as signed off.

11.1 Function
-------------

LANE_ENABLE is at control-port address 0x1014 (register 20), read and
write, with bits [1:0] and a reset value of 0x3 at every core reset. Bit l
is ANDed into lane l's valid at the link register. A word captured while
its bit is 0 never enters the queue and is counted nowhere, while entries
already queued go on as usual. At its reset value the sector behaves
exactly as in release 1.0. Latency, throughput and every other register are
unchanged. The register and the requests that meet it are given in the
Interface Specification, sections 7.2 and 7.3.

The sector's pins do not change. The top's RTL does not change either,
because its register file already passes every sector address through to
the control port.

11.2 Layout
-----------

The two LANE_ENABLE flops are scan flops placed beside the link registers
at the west end, at x = 569 to 572 um, so that each enable reaches its link
valid flop on a short wire. They hang on a new clock leaf buffer driven
from the parent of the nearest leaf, since the leaves near them already
drive the eight registers that the fanout limit allows. In release 1.0's
layout the request register lies in the east half of the strip, at x =
1,400 to 2,550 um, so the write data, the address decode and the read-back
cross about 1.7 mm whichever end takes the flops. Those nets are buffered,
and the worst new path, from the request address to read data bit 0, keeps
+1.008 ns of setup slack at slow.

The flops are stitched into the sector's shortest chain (chain 3, 677
flops) after its flop nearest to them (flop 403, at the west
end), not at its end, so that no new strip crossing or scan output path
appears. Every sector chain then holds 679 flops.

11.3 ECO method
---------------

The RTL and the testbench stay as released. The change is the patch
``eco/lane_enable.patch``, which the build applies to a copy of both and
refuses if any hunk does not apply exactly. The ECO stage then takes the
steps below on release 1.0's routed sector as the build makes it.

1. Synthesize the patched RTL as the release was synthesized.
2. Find the register inputs whose logic reads a new register. Synthesis
   restructures logic far from the change, so every other input keeps the
   release's gates, and the equivalence check of the final netlist proves
   it.
3. Copy the cones of those inputs into the database. A release net is
   reused where the structure that drives it in the layout, seen through
   buffers and inverter pairs, equals the patched synthesis's, never by its
   name, since repair renames and inverts nets. Remove the gates that are
   left without a load.
4. Place the new cells, the flops beside their anchor and every other cell
   amid the cells it connects to, and legalize them with every cell of the
   start database locked.
5. Buffer every new or changed net over the slew, capacitance or fanout
   limit before routing.
6. Route the touched nets, then buffer the release nets that the new wires
   slow near the slew limit, and route again.
7. Repair setup and hold on the extracted wires if either falls short,
   check antennas, and write every view again: GDS, LEF with antenna
   values, Liberty at the slow, typical and fast corners in a session each,
   netlist and SPEF.

Each level has a sign-off configuration of its own for the ECO,
``mtp_sector_eco1`` and ``mtp_top_eco1``. Its frozen table holds all that
the ECO does not change against release 1.0's database, and its goals
bound the size of the patch, set before its first run. The top keeps its
routed database whole, runs its final stage again with the new sector
views and merges its GDS with the new sector's. The ECO's figures are
listed below.

==================================  ==========  ==========
Figure                              Goal        Run r58
==================================  ==========  ==========
Cells added, repeaters included     180         145
Cells removed                       60          43
Start cells moved or resized        0           0
Nets rerouted                       600         373
Top cells added, moved or removed   0           0
==================================  ==========  ==========

11.4 Release 1.1
----------------

Release 1.1 is release 1.0 with this ECO. The pins, the outline of both
levels and the top's own layout are those of release 1.0. The sector's
GDS, LEF, Liberty at three corners, netlist and SPEF are new, and the top's
merged GDS and timing take them. Since the RTL and the testbench are kept
as released, release 1.0 can still be rebuilt and collected, and the ECO
starts from that rebuild.

12 Spare cells (release 1.2)
============================

Release 1.2 places groups of spare cells in both levels, so that once the
base layers are fixed a later fix can still be made in the metal layers
alone. In release 1.1 every free site holds a filler cell. The groups are
added as an ECO on the routed databases of release 1.1. The function, the
pins, the outline, the clock tree and the place of every cell of release
1.1 are kept, and spare cells are counted apart from the design's own.

12.1 Group
----------

Every group at both levels holds the same cells. Its logic follows the
cells that the sector's synthesis and change 1's patch used most, which
are listed below with the group's share.

==================  ==========  ========  =======  ====================
Cell                Synthesis   Patch     Group    Role
==================  ==========  ========  =======  ====================
sg13g2_sdfrbpq_1    2,697 [1]   2         1        ``flop``
sg13g2_buf_4        64          3         1        ``clkbuf``
sg13g2_buf_1        128         14        2        ``buf``
sg13g2_inv_1        1,326       20        2        ``inv``
sg13g2_nand2_1      1,410       16        2        ``nand``
sg13g2_nor2_1       943         5         2        ``nor``
sg13g2_a21oi_1      901         13        1        ``aoi``
sg13g2_o21ai_1      1,518       7         1        ``oai``
sg13g2_a22oi_1      2,325       24        1        ``aoi22``
sg13g2_xnor2_1      943         0         1        ``xnor``
sg13g2_antennanp    --          --        1        ``diode``
sg13g2_tielo        --          --        4        ``tielo``
sg13g2_tiehi        --          --        1        ``tiehi``
==================  ==========  ========  =======  ====================

[1] sg13g2_dfrbpq_1 at synthesis, each swapped for its scan twin.

The sector's synthesis used sg13g2_a22oi_1 far more than any other gate
and sg13g2_mux2_1 only five times, so the group takes an a22oi in place of
a mux2. With an inverter of the group it forms a two-input multiplexer. It
likewise takes sg13g2_xnor2_1 (943 uses) in place of sg13g2_xor2_1 (563).
The clock buffer is sg13g2_buf_4, the cell at 1,961 of the sector's clock
leaves. The two sg13g2_buf_1 serve as taps for scan enable and reset, as
section 12.4 describes.

Every input of a spare cell, the diode's pin included, is tied by a tie
cell of its own group. The flop's ``RESET_B`` is tied high and every other
input low, the flop's ``CLK`` and ``SCE`` included, so the spare flop joins
no clock tree and no scan chain. The 30 low inputs of a group share four
sg13g2_tielo cells (8, 8, 8 and 6 loads), under the fanout limit of 8.
Outputs are left open. A group takes 20 cells and 217.7 um2.

Instances are named ``spare_g<NN>_<role><k>``, with NN the group's number
from west to east, and from north to south in one column, and k counting
from 0 within the role (``spare_g07_nand1`` is group 7's second nand2).
The tie nets are ``spare_g<NN>_tie0`` to ``tie3`` (low) and ``tie4``
(high).

12.2 Grid
---------

Every logic cell must lie within 250 um (Manhattan) of a group's centre.
Each level's standard-cell area is cut into rectangles by query of its
macros and keep-outs, and each rectangle takes the grid with the fewest
points whose cells lie within 220 um of their point, that is half the
pitch across plus half the pitch along. That leaves 10 um under the reach
of 230 um for steering a group off crowded wiring, and 20 um more for
packing it at free sites. The channel takes one row and the narrow strips
one line.

==============  ===================  =======  ===================  ========
Area            Size (um)            Grid     Pitch (um)           Reach
==============  ===================  =======  ===================  ========
Sector west     469.92 x 650.16      2 x 4    234.96 x 162.54      198.75
Sector channel  1,629.44 x 262.44    10 x 1   162.94               212.69
Sector east     464.32 x 650.16      2 x 4    232.16 x 162.54      197.35
Top west strip  20.16 x 2,800.98     1 x 7    400.14               210.15
Top south       419.04 x 583.38      2 x 3    209.52 x 194.46      201.99
Top between     213.06 x 23.18       1 x 1    --                   118.12
Top east        205.98 x 1,632.46    1 x 7    233.21               219.59
Top north       419.04 x 585.14      2 x 3    209.52 x 195.05      202.28
==============  ===================  =======  ===================  ========

The sector takes 26 groups. Its channel is 262.44 um of rows high between
the banks' keep-outs, so a row along its middle reaches 131.22 um across
and leaves 88.78 um along, a pitch of at most 177.6 um and 10 groups. Each
end needs 2 x 4 points, since 2 x 3 reach 225.9 um.

The top takes 27 groups. The readout buffers' keep-outs reach the
sectors' east edge, so the east column's logic lies south of the buffers,
north of them, east of them and in the rows between them. The two blocks
take a grid of 2 x 3 each, the strip east of the buffers one line of 7,
and the rows between them one group. The port-buffer strip on the west
edge takes one line of 7.

Each group then takes its centre within a steering distance of its grid
point. The distance is 230 um less the farthest logic cell that lies
nearest to that point, so that moving a group never takes a cell beyond
230 um. Of the centres within it, a group takes one with 1.5 times its
area free in a footprint of 36 um square (in a narrower area, as tall as
gives the same area), then one whose footprint holds no crowded gcell,
then the least crowded, then the nearest. A gcell is crowded when its
usage over capacity, the mean of Metal2 to Metal5 in the global router's
map, is 0.90 or more. That holds for 1.5 % of the gcells over the sector's
areas and 0.8 % over the top's. Sites under a clock wire on Metal1 or
Metal2, with 1.44 um beside it, are kept free, because a spare cell there
made the router jog a clock trunk around its pins and moved the tree's
arrivals by 17 ps.

12.3 Budget
-----------

The sector's core is 2,563.68 x 650.16 um, 1,666,802 um2, so one point of
utilization is 16,668 um2. Its 26 groups take 5,660 um2, 0.34 point, and
the routed sector goes from 56.42 % to 56.76 %, under the ceiling of 58.0 %
of section 7.1. The top's 27 groups take 5,878 um2, which raises its own
standard-cell area from 143,566 to 149,445 um2, 17.1 % of its 873,922 um2
of rows. The only new nets are the 130 and 135 tie nets, which are routed
alone, and no release net is rerouted but those that the router moves
beside them.

12.4 Use in a metal-only change
-------------------------------

A change takes the group nearest to the logic that it fixes. Before a
spare pin is joined to a net, its tie is cut, and a tie cell whose loads
are all taken is left without a load. A logic cell is then wired into the
path like any gate. The diode is joined to a net that breaks an antenna
rule.

A flop takes more work, because the nets that it must join are buffered
to the fanout limit. The group's sg13g2_buf_4 is driven from a clock net
with room under the limit, as change 1's new leaf was, and the flop's
``CLK`` hangs on it. The flop is stitched into the nearest chain after the
chain's flop nearest to it, and its ``SCE`` becomes a new load of
``scan_en``.

Every sector register takes its reset at a clock edge (section 5), so the
spare flop's ``RESET_B`` stays tied high and the reset enters its D logic.
A nor2 of the group clears D, fed either from an inverted copy of the core
reset that already runs near the group or from the reset through one of
the group's inverters. Change 2 takes the first way (section 13.3).

The scan enable and reset nets near most registers are buffered to the
limit of 8 pins. Where the net that a new pin must join already drives 8
pins, one existing load of that net is moved behind one of the group's
sg13g2_buf_1, which then drives that load and the new pin. The group's
two sg13g2_buf_1 serve the scan enable and such a reset net.

A metal-only change cannot add a cell that no group holds, a second flop in
a group's reach, or a clock gate. It cannot resize, move or remove a cell,
since that changes the base layers, and it cannot change the memories,
the pins or a timing view's drive. A spare cell is up to 250 um from the
logic it serves, so a change on a path with little slack may not close.
The masks from Metal1 up can change, the active, poly and contact masks not.

13 Change 2: empty-segment veto (release 1.3)
=============================================

A station that finds no segment sends a quality of 0 in its field of the
candidate word, and the sagitta and angle difference formed with that
station's fields do not describe a track. Release 1.3 adds a switch that
drops such words before they reach a queue. The change is made in the
metal layers alone, on the spare cells of release 1.2's routed sector, and
every cell of release 1.2 keeps its master, place and orientation.

13.1 Function
-------------

LANE_ENABLE (control-port address 0x1014) gains bit 2, EMPTY_VETO, read and
write. The register resets to 0x3 at every core reset, so the veto is off
after every reset. While EMPTY_VETO is 1, a word of either lane whose inner,
middle or outer quality field is 0 is dropped before its queue, as a word
of a lane that is switched off is, and is counted nowhere. A word whose
three quality fields are all non-zero is treated as before. Bits [1:0] are
unchanged, and bits [31:3] read 0.

At its reset value, or with bit 2 written 0, the sector behaves exactly as
in release 1.2, with the same latency and throughput. Release 1.2 ignored
writes to bits [31:2], so a host could enable both lanes by writing
0xFFFFFFFF. On release 1.3 such a write sets the veto. From this release
bits [31:3] must be written 0, and a host must write bit 2 with the value
that it intends. The register, its write window and the requests and
resets that meet it are given in the Interface Specification, sections 3,
7.2, 7.3 and 8.4.

The sector's pins do not change, and neither does the top's RTL, since
its register file passes every sector address through to the control
port.

13.2 Register and veto
----------------------

EMPTY_VETO is a field of LANE_ENABLE and not a register at an address of
its own, because release 1.2's layout already holds that register's write
decode (the hold enable of change 1's register) and its read select. A new
address would need a new 13-bit decode built from spare gates.

The veto acts on the valid register of address generation stage A
(``g_lane[l].u_addr_gen.stage_a_valid``), one edge after the link register
where bits [1:0] act. There the quality fields come from the link
registers a full cycle (8.3167 ns) ahead. At the link valid register they
would arrive from the sector's pins 3.6 ns into the cycle through the input
hold delay cells, and the spare groups within reach stand 120 to 600 um
from the link registers. A word captured at edge *t* thus meets bits [1:0] at
*t* and EMPTY_VETO at *t* + 1. The write window of the Interface
Specification, section 7.3, opens when ``reg_req`` rises, and the write is
performed only after the request has passed the bridge's synchronizers,
several core edges later, so the window covers the later edge.

A BIST run drops every word at the link register whatever EMPTY_VETO
holds, and the bit keeps its value through the run.

The registers whose next state changes are listed below, with the signal
names of the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - register
     - next state
   * - ``u_control_port.lane_enable[2]`` (new)
     - 0 at a core reset, request data bit 2 at a LANE_ENABLE write, else
       its own value
   * - ``g_lane[l].u_addr_gen.stage_a_valid``, l = 0 and 1
     - release 1.2's next state, and not (EMPTY_VETO and an empty station
       in lane l's link register)
   * - ``u_control_port.ctl_rdata[2]``
     - release 1.2's next state, or EMPTY_VETO when the LANE_ENABLE select
       of a register read is active

13.3 Mapping onto spare cells
-----------------------------

The RTL change is the patch ``eco/empty_veto.patch``, applied after change
1's patch to a copy of the sources. The mapping ``eco/empty_veto.map``
wires it onto 35 spare cells in 8 groups of the sector, one line a pin,
with every name as the routed sector's DEF gives it.

Each lane has an empty-station detect in two groups at the west end, near
its link registers. A 4-bit quality field is 0 when two NOR gates, each
over two of its bits, are both high. The detect of lane 0 takes the cells
below, and that of lane 1 takes the same cells of groups 02 and 01.

* In group 03, two nor2 cover the inner field, and the a21oi and the
  o21ai, with joined or tied-high inputs, act as the two NOR gates of the
  middle field. The a22oi combines them and is high while neither the
  inner nor the middle field is 0.
* In group 04, two nor2 cover the outer field and a nand2 is high while
  that field is not 0.
* In group 03, a nand2 of these two forms the lane's empty signal, and the
  group's sg13g2_buf_4 repeats it east to the veto gate.

The veto gate of each lane is the inverter and the a21oi of the group
beside that lane's stage A valid register, group 09 for lane 0 and group
10 for lane 1. The a21oi forms next = valid and not (EMPTY_VETO and empty),
with release 1.2's valid input through the inverter.

The register takes group 12's flop. Its D is nor2(a22oi(hold, Q, write,
data 2), reset), built as follows.

* An inverter turns change 1's hold enable ``net5256``, high while
  LANE_ENABLE is neither written nor reset, into the write term.
* The a22oi selects the flop's own value or request data bit 2.
* A nor2 inverts the result and clears it at reset. Its reset input is
  ``net2066``, an inverted copy of the sector reset that already runs in
  the reset tree near group 12, so the reset needs neither an inverter
  nor a tap buffer. ``RESET_B`` stays tied high (Lenana-MTP Design Review,
  section 7).

The read-back forms next(``ctl_rdata[2]``) = old or (select and EMPTY_VETO
and gate) from a nand2, an inverter, the o21ai and a buf_1 of group 12.
The select is change 1's LANE_ENABLE select ``eco1_net8``, and the gate is
``eco1_net57``, which is low for a register hit outside a table read's
return, as for bits 1 and 0.

The flop's clock and scan connections are listed below.

* Clock. Group 12's sg13g2_buf_4 is driven from ``clknet_5_11__f_core_clk``,
  a branch of the ``core_clk`` tree one level above the leaves, which
  drives 7 loads in release 1.2 and 8 with the buffer. The flop thus sees
  a leaf's arrival. The leaves near group 12 already drive 8 loads each.
* Chain. The flop is stitched between ``full_counter[1][13]`` and
  ``full_counter[1][11]`` of the control port, so chain 1 holds 680 flops
  and the other three chains 679.
* Scan enable. ``SCE`` joins ``net1055``, the scan enable of
  ``full_counter[1][11]``, which drives 6 loads in release 1.2 and 7 with
  the flop, so no tap buffer is needed.

EMPTY_VETO runs west to both veto gates through group 12's buf_1 and
group 11's sg13g2_buf_4, used as repeaters. Every net between groups
leaves from a nand2, an inverter or a buffer. No output of a nor2, a21oi,
o21ai or a22oi runs to another group, and each veto gate's a21oi drives
only the stage A valid register beside it, under 100 um away.

The cells used and left in each group are listed below. A group holds 15
spare cells besides its 5 tie cells (section 12.1).

=====  =================================================  ====  ====
Group  Cells used                                         Used  Left
=====  =================================================  ====  ====
01     2 nor2, 1 nand2                                    3     12
02     2 nor2, a21oi, o21ai, a22oi, 1 nand2, buf_4        7     8
03     2 nor2, a21oi, o21ai, a22oi, 1 nand2, buf_4        7     8
04     2 nor2, 1 nand2                                    3     12
09     1 inv, a21oi                                       2     13
10     1 inv, a21oi                                       2     13
11     buf_4                                              1     14
12     flop, buf_4, 2 buf_1, 2 inv, 1 nand2, 1 nor2,      10    5
       o21ai, a22oi
Total                                                     35    85
=====  =================================================  ====  ====

The other 18 groups of the sector and the top's 27 groups are untouched.
Group 12 keeps a nand2, a nor2, the a21oi, the xnor2 and the diode, and
has no flop left. Groups 02, 03 and 11 have given their clock buffer to a
data net, so a later change can use their flop only on a clock net that
has room for one more load.

13.4 Timing of the new paths
----------------------------

Every new path is a single-cycle ``core_clk`` path, and none takes an
exception. The stage computes the worst setup and hold slack through each
new or re-pinned net at both corners, and the slew of its pins at the slow
corner, from the router's own timing on the extracted wires. Its figures
of run r63 are listed below for each group of paths, with the largest slew
on the group's new nets. The sign-off figures are those of the run
record.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - paths
     - setup, slow (ns)
     - hold, slow (ns)
     - hold, fast (ns)
     - slew, slow (ns)
   * - link data through the empty-station detect to stage A valid, lane 0 and lane 1
     - +6.135, +6.028
     - +1.221, +1.251
     - +0.474, +0.487
     - 0.177
   * - release 1.2's valid input through the veto gate, lane 0 and lane 1
     - +3.262, +3.183
     - +0.846, +0.909
     - +0.316, +0.339
     - 0.227
   * - EMPTY_VETO to the veto gates
     - +6.286
     - +1.277
     - +0.493
     - 0.247
   * - write, hold enable, data and reset to the EMPTY_VETO flop
     - +2.018
     - +0.830
     - +0.309
     - 0.146
   * - read-back to ``ctl_rdata[2]``
     - +2.003
     - +1.047
     - +0.396
     - 0.254
   * - EMPTY_VETO flop to the next flop of chain 1
     - +6.286 or more
     - +0.522
     - +0.178
     - 0.172

The worst setup slack of the stage, +1.531 ns at slow, lies on a release
path through change 1's LANE_ENABLE select and hold enable, which gained
loads, and on no new net. The worst hold slack is the +0.178 ns of the
scan link at fast. The largest slew at slow is 0.254 ns on a new net.
Among the release nets that gained a load, it is 0.378 ns on a link data
bit and 0.672 ns on ``eco1_net8``, all under the limit of 1.0 ns.

13.5 Metal-only ECO method
--------------------------

The change may alter the metal and via layers from Metal1 up. It must not
add, remove, move or resize a cell, fill included, change a cell's
orientation, or change a pin or the outline of either level.

The RTL and the testbench stay as released, and ``eco/empty_veto.patch``
is applied after ``eco/lane_enable.patch`` to a copy of both, each hunk
exactly. The patched RTL is synthesized as the releases were, and the
final netlist is proved against that synthesis by the equivalence check.

The base that the stage starts from is release 1.2 as the build makes it
again. ``checks/base_digest.py`` writes a digest of every instance of both
levels, fill included, with its master, place and orientation, from the
rebuilt DEFs of release 1.2. The digest of release 1.2 is kept as
``eco/release1.2_base.digest``, and the stage refuses to start when the
rebuild differs from it.

The sector stage ``flow/eco2_sector.tcl`` then takes the steps below on
release 1.2's routed sector.

1. Apply the mapping: cut each used spare pin from its tie, join the nets
   and re-pin the release nets that the mapping breaks. A tie cell whose
   loads are all taken is left without a load.
2. Destroy the wires of the touched nets only, and route them by
   incremental global and detailed route.
3. Check router violations and antennas, check that every cell of the
   start keeps its master, place and orientation, and report the timing of
   every touched net. Place, resize, buffer, fill and repair nothing.
4. Write the database, DEF, netlist and SPEF. The GDS, the LEF and the
   Liberty view at each of the three corners are then written, each in a
   session of its own.

The top runs its final stage again on release 1.2's routed top with the
new sector views, and its GDS is merged with the new sector GDS.

Each level has a sign-off configuration of its own, ``mtp_sector_eco2``
and ``mtp_top_eco2``. Their frozen tables compare release 1.2's final DEF
with no exception. The sector keeps its pins, pin order, outline and base
layers, and the top keeps those, its placement and its clock tree. The
goals were set before the first run and are listed below with the sector
stage's figures of run r63. The top's figures are sign-off's, given in the
run record.

==========================================  ==========  ====================
Figure                                      Goal        Stage, run r63
==========================================  ==========  ====================
Sector cells added or removed               0           0
Sector cells moved or resized               0           0
Sector nets rerouted                        124         93 touched, 0 moved
Top cells added, removed, moved or resized  0           --
Top nets rerouted                           0           --
==========================================  ==========  ====================

The sector's goal on nets rerouted counts the 93 nets that the mapping
touches, 35 new nets and 58 release nets whose pins move, and allows 31
neighbours that the router moves, one for every three touched nets, as in
release 1.2's routes.

The release comparison ``checks/layer_diff.py`` lists every GDS layer that
differs between releases 1.2 and 1.3 and fails on any layer below Metal1.

13.6 Release 1.3
----------------

Release 1.3 is release 1.2 with change 2. The pins, the outline, the
cells and the places of both levels are those of release 1.2. The
sector's GDS differs in its metal and via layers alone, and its LEF,
Liberty at three corners, netlist and SPEF are new. The top's merged GDS
and timing take them. Since the RTL and the testbench are kept as
released, releases 1.2, 1.1 and 1.0 can still be rebuilt and collected,
and change 2 starts from the rebuild of release 1.2.

14 Release 2.0: power revision
==============================

Release 2.0 is the next mask set, a full-layer revision of release 1.3
whose aim is power. It has release 1.3's function, ports, registers,
latency and throughput exactly, and the same floorplan and outline. The
target is at least 10% less power at the peak workload at both levels: a
sector at most 37.1 mW and the top at most 162.6 mW, measured as release
1.3 is measured (sign-off's power figure at the typical corner, with the
activity of the testbench's sustained run between its start and end
figures). Every other limit of release 1.3 holds in every mode and at both
corners, with the same uncertainty and OCV.

14.1 Release 1.3's power
------------------------

Release 1.3 draws 41.27 mW a sector and 180.73 mW in all. The power of
each instance of release 1.3's sign-off runs was split into six groups
(``make power-breakdown``, run r67). The clock network is every buffer
and clock gate reached from a clock port, with the wires that they drive.
A register's clock pin share is its internal power with every pin but the
clock held still, and the rest of its power is counted as register data.
The groups of each level are given below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - group
     - sector (mW)
     - share
     - top's own (mW)
     - share
   * - clock network
     - 3.678
     - 8.9%
     - 1.847
     - 11.8%
   * - register clock pins
     - 7.474
     - 18.1%
     - 3.396
     - 21.7%
   * - register data
     - 6.965
     - 16.9%
     - 1.325
     - 8.5%
   * - combinational logic
     - 6.478
     - 15.7%
     - 1.701
     - 10.9%
   * - memories
     - 16.671
     - 40.4%
     - 7.365
     - 47.1%
   * - leakage
     - 0.006
     - 0.0%
     - 0.003
     - 0.0%
   * - total
     - 41.272
     -
     - 15.637
     -

The memories' power is set by the workload's reads, so the sector must
find its 4.2 mW in the 24.6 mW outside them, 17%. A register clock pin
costs 4.1 uW at the peak workload whether its register changes or not,
and a leaf clock net with its buffer about 9 uW for eight registers. The
units that hold most registers are listed below with their registers that
load at every edge and those that hold.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 14 34

   * - unit
     - registers
     - clock pins (mW)
     - total (mW)
     - loading
   * - sector, read crossbar
     - 290
     - 1.187
     - 3.315
     - every edge
   * - sector, sorter
     - 301
     - 1.202
     - 3.109
     - sets and outputs hold
   * - sector, lane queues
     - 774
     - 0.685
     - 2.892
     - entries gated, pointers hold
   * - sector, bank read registers
     - 256
     - 1.053
     - 2.317
     - every edge
   * - sector, each interpolator
     - 199
     - 0.798
     - 3.718
     - every edge
   * - sector, address generation
     - 126
     - 0.518
     - 2.160
     - every edge
   * - sector, link input
     - 158
     - 0.622
     - 1.884
     - crossing registers hold
   * - sector, control port
     - 366
     - 0.387
     - 0.630
     - counters hold, the rest gated
   * - top, merge
     - 402
     - 1.615
     - 4.531
     - every edge
   * - top, readout
     - 200
     - 0.496
     - 1.079
     - pointers and status hold
   * - top, register file
     - 121
     - 0.370
     - 0.531
     - every register holds
   * - top, MBIST controller
     - 54
     - 0.278
     - 0.384
     - state holds when idle

14.2 Clock gates
----------------

A gate goes only on registers that hold their value in release 1.3 when
they are not loaded. Its enable is the OR of every condition under which
any of its registers can change in release 1.3, in every mode: the load,
the synchronous reset (every sector register takes its reset at a clock
edge), BIST loads, the realignment by ``ttc_bc0`` and register writes. The
enable must hold from the RTL alone. When it is 0, every register behind
the gate computes its own value for every state and input, so that no
register's next-state function changes and each final netlist can be
proved equal to release 1.3's synthesis with the gates taken as enables.
A register that loads at every edge gets no gate, even where its input
seldom changes, since a gate would change its next state. That leaves out
the bank read registers and the merge stages (Lenana-MTP Design Review,
finding 43), the pipelines of the read crossbar, the interpolators and
address generation, and the link registers. A group is gated where its
saving is at least 6 uW, three times a gate's own clock pin.

Every gate is the wrapper ``mtp_clock_gate`` with ``scan_en`` on its test
input, so that scan shift clocks every register. The RTL change is
``eco/clock_gates.patch``, applied after change 2's patch, and each hunk
names the line of the breakdown that gives its reason. The sector's gates
are listed below. The fraction is that of the peak workload's cycles in
which the enable is 0, counted over the bench's sustained run on the
patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 26 26 34 6 8

   * - gate
     - registers
     - enable
     - fraction
     - saving (mW)
   * - ``u_sorter.g_set[s].u_data_gate``, one a set
     - ``best_valid[s]``, ``second_valid[s]``, ``best_data[s]``, ``second_data[s]``, 60 a set
     - reset, the close of set s, an insertion of either lane into set s, or set s not full (an empty slot lets a lane's word through the compare even without an insertion)
     - 0.42
     - 0.40
   * - ``u_sorter.u_result_gate``
     - ``result0_valid``, ``result1_valid``, ``result0_fields``, ``result1_fields``, 60
     - reset or a close
     - 0.67
     - 0.16
   * - ``u_link_input.u_crossing_gate``
     - ``started``, ``crossing_tag``, ``crossing_last_grant``, 8
     - reset or a crossing start
     - 0.67
     - 0.02
   * - ``g_lane[l].u_queue.u_pointer_gate``, one a lane
     - ``read_select``, ``write_select``, ``count``, 17 a lane
     - reset, a store into the queue's storage, or an entry leaving the storage by pop or expiry
     - 1.0
     - 0.18
   * - ``u_control_port.u_lane_enable_gate``
     - ``lane_enable``, 3
     - reset or a write to LANE_ENABLE
     - 1.0
     - 0.02
   * - ``u_control_port.g_counter[l].u_stale_gate``, one a lane
     - ``g_counter[l].stale_value``, 16, read as ``stale_counter[l]``
     - reset, a write to the lane's STALE counter, or a stale discard
     - 1.0
     - 0.16
   * - ``u_control_port.g_counter[l].u_full_gate``, one a lane
     - ``g_counter[l].full_value``, 16, read as ``full_counter[l]``
     - reset, a write to the lane's FULL counter, or a full discard
     - 1.0
     - 0.16
   * - ``u_bist_collar.u_fail_gate``
     - ``bist_fail``, 4
     - reset, or a BIST clear or read at the compare stage
     - 1.0
     - 0.02

The top's gates are listed below. Every one of them is clocked by
``core_clk`` except the TAP's, which are clocked by ``tck`` and whose
registers take an asynchronous reset, so their enables carry no reset.

.. list-table::
   :header-rows: 1
   :widths: 26 26 34 6 8

   * - gate
     - registers
     - enable
     - fraction
     - saving (mW)
   * - ``u_crossing.u_crossing_gate``
     - ``crossing``, 12
     - reset, an orbit start (``ttc_bc0`` realignment or the orbit's end) or the last phase of a crossing
     - 0.67
     - 0.03
   * - ``u_crossing.u_close_gate``
     - ``close_crossing``, 12
     - reset or the close of a crossing
     - 0.67
     - 0.03
   * - ``u_readout.u_pointer_gate``
     - ``write_pointer``, 9
     - reset or a buffer write
     - 0.67
     - 0.02
   * - ``u_readout.u_fill_gate``
     - ``fill_count``, 10
     - reset, BIST active, or a buffer write while the buffer is not full
     - 1.0
     - 0.05
   * - ``u_readout.u_bcid_gate``
     - ``ro_bcid``, ``ro_filled``, 13
     - reset or an accept served
     - 0.67
     - 0.04
   * - ``u_readout.u_fail_gate``
     - ``bist_fail``, 2
     - reset, a BIST clear or a BIST compare
     - 1.0
     - 0.01
   * - ``u_reg_file.u_sequence_gate``
     - ``state``, ``ctl_req``, ``access_done``, 7
     - reset, an access start, an access in progress, or a done to clear
     - 1.0
     - 0.04
   * - ``u_reg_file.u_rdata_gate``
     - ``access_rdata``, 32
     - a read of a top register, or a sector's acknowledge
     - 1.0
     - 0.16
   * - ``u_reg_file.u_latency_gate``
     - ``accept_latency``, 9
     - reset or a write to ACCEPT_LATENCY
     - 1.0
     - 0.05
   * - ``u_reg_file.u_discard_gate``
     - ``discard_status``, 8
     - reset, a write to DISCARD_STATUS, or any stale or full discard
     - 1.0
     - 0.04
   * - ``u_reg_file.u_overrun_gate``
     - ``accept_overrun``, 16
     - reset, a write to ACCEPT_OVERRUN, or a lost accept
     - 1.0
     - 0.08
   * - ``u_mbist.u_sequence_gate``
     - ``state``, ``background``, ``element``, ``address``, ``second``, ``drain_count``, 19
     - reset, a start, or a run in progress
     - 1.0
     - 0.10
   * - ``u_mbist.u_status_gate``
     - ``running``, ``done``, ``fail_flags``, 20
     - reset, a start, or the last drain cycle of a run
     - 1.0
     - 0.10
   * - ``u_bridge.u_core_gate``
     - ``core_low_seen``, ``core_busy``, ``core_ack``, 3
     - either reset, an access start, the done of a busy access, or a change of the request seen
     - 1.0
     - 0.02
   * - ``u_tap.u_dr_gate``
     - ``dr_shift``, 32
     - Capture-DR or Shift-DR
     - 1.0
     - 0.03
   * - ``u_tap.u_ir_gate``
     - ``instruction``, ``ir_shift``, 8
     - Test-Logic-Reset, Capture-IR, Shift-IR or Update-IR
     - 1.0
     - 0.01

14.3 Gate monitors
------------------

A gate that opens too often saves less and changes no port, so the bench
cannot see it. The bench patch ``eco/gate_monitors.patch`` adds one
monitor for each gate of section 14.2. A monitor fails when the gate's
enable is 1 in a cycle in which none of the conditions of its row holds,
and when the enable is 0 in a cycle in which one does. Each condition is
read from the signal of release 1.3's design that carries it (a sorter
insertion's valid and tag, a register write's decode, the TAP's state),
never from the gate's own enable logic. The patch only adds monitors, and
changes no run, stimulus, check or figure. Sign-off's bench may not read
inside the design, so the monitors run in ``make rev2-bench`` and ``make
rev2-gate-mutants`` and not in sign-off's own bench.

14.4 Layout
-----------

Floorplan, macro places and orientations, pins and their order, the power
grid, the taps and the outline are release 1.3's. Placement, the clock
tree and routing are new, and so are the spare groups, which the spare
stage places again with the rules and inventory of section 12.

The clock tree is built for power at the skew that the port budgets need.
Each gate is placed at the centre of its registers, and the tree builds
the gated branch below it. Leaf buffers drive close to the fanout limit
of 8, and the tree has the fewest levels that meet a slew of 0.15 ns at
slow. The memories keep their clock lead of about 0.8 ns. The leaf net
nearest each spare group keeps one free load (Lenana-MTP Design Review,
finding 42). The top's trunk to the four sector pins keeps
``sg13g2_buf_16``.

The plan copied each gate once for every cluster of up to eight
registers. ``sg13g2_slgcp_1`` is the kit's only gate with a test input,
and it drives no such cluster within the slew aim, so the tree put a
buffer behind each of the sector's 197 copies and drove their clock pins
from the free part of the tree. The sector's clock network then drew
3.97 mW, against 2.82 mW with every gate whole (runs r69 and r70), and
release 2.0 keeps the gates whole.

The plan also downsized cells on paths with setup slack above a recovery
margin, after the clock tree and after global route. At margins of 0.40
and 0.80 ns the sector drew 39.31 and 39.22 mW and kept +0.08 ns of
setup after routing, against 39.17 mW and +0.36 ns without recovery
(runs r70 to r72). Synthesis already gives the smallest cells on most
paths, and the downsized paths read about 1 ns worse once globally
routed, whatever the margin. Recovery is therefore off in release 2.0.
No step may leave a negative slack or a slew, capacitance or fanout
violation. Hold is repaired at both corners in every step, so each
corner's own need is met (Lenana-MTP Design Review, finding 39).

14.5 Expected savings
---------------------

The expected saving of each measure is derived from the breakdown of
section 14.1 and is an estimate until a run measures it.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - measure
     - sector (mW)
     - top's own (mW)
     - derivation
   * - clock gates of section 14.2
     - 1.1
     - 0.8
     - registers times their fraction times 4.1 uW
   * - gated leaf nets and buffers
     - 0.3
     - 0.2
     - about 1.1 uW a register behind a gate, at the same fraction
   * - clock tree for power
     - 0.4
     - 0.2
     - a tenth of the clock network's buffers and wires
   * - sizing recovery
     - 0.3
     - 0.1
     - 5% of the combinational group
   * - total
     - 2.1
     - 1.3
     -

The estimate falls short of the sector's goal by about 2 mW and leaves
the top at about 171 mW, because the registers that load at every edge
(section 14.2) hold 60% of the sector's clock pins and may not be gated
in this revision.

14.6 Release 2.0
----------------

Release 2.0 draws 39.23 mW a sector and 171.64 mW in all at the peak
workload (run r76), 5.0% under release 1.3 at both levels, and misses the
goals of 37.1 and 162.6 mW. The clock network fell from 3.68 to 2.82 mW
in the sector and from 1.85 to 1.74 mW at the top, and the register clock
pins from 7.47 to 6.28 mW and from 3.40 to 2.59 mW, as section 14.5
expects of the gates. The memories, the register data and the
combinational logic stayed within 0.2 mW of release 1.3. Both levels
keep release 1.3's pins, pin order and outline, and meet timing at both
corners in every mode, with setup slack of +1.047 ns in the sector and
+0.599 ns at the top and flat, and hold slack of at least +0.100 ns.

14.7 Release 2.1
----------------

Release 2.1 is release 2.0 with each lane's stale and full discard
counters written as registers of that lane's own scope, read back
through the arrays ``stale_counter`` and ``full_counter`` (section 14.2).
Written as elements of one array from two gated clocks, they were read by
sign-off's RTL reader as one memory with two write clocks, which it
cannot map to registers. Function, registers, gates and enables are
release 2.0's, and both levels were laid out again by release 2.0's flow.
On the re-laid sector the top's registers stood late against the mean
clock arrival of both levels, so the top's ECO stage now trims each
sector clock pin to the sector's own mean register insertion, 1.232 ns
at slow, measured on its parasitics. A sector draws 39.16 mW and the chip
171.68 mW at the peak workload (runs r98 and r99), and the goals of 37.1
and 162.6 mW stay missed. Setup slack at slow is +0.147 ns in the sector
and +0.594 ns at the top, and hold slack at fast +0.101 and +0.074 ns,
with +0.099 ns in flat timing.

15 Release 3.0: deep-readout derivative
=======================================

Release 3.0 is a derivative chip for a trigger whose accept latency is
longer than the 512 crossings (12.8 us) that release 1.3's readout keeps.
Its readout holds 1024 crossings (25.6 us). The four sectors are release
1.3's sector, unchanged: its GDS, abstract, timing views, netlist and own
sign-off run. Only the top is changed and laid out anew, and it carries
the top-level repair of section 17. Release 2.0's
sector has the same pins, pin order and outline, so the top's wiring would
take it, but release 3.0 is built and signed off with release 1.3's sector
only.

Every limit of release 1.3 holds in every mode and at both corners, with
the same uncertainty and OCV: timing, hold, slew, capacitance and fanout,
the latency of 22 cycles, 24 candidates a crossing, 2% static drop a rail
at 1.25 times the workload's power as the sum of both levels, current
density under 70% of the LEF limit, the TopMetal2 spacing rule, channels
of at most 30 um, DRC and LVS without waivers, memory BIST of all 18
memories in parallel on the final netlist, and full scan. The die area
goal is at most 9,340,000 um2.

15.1 Function
-------------

Only the readout, the ID and the memory BIST change. The sectors, the
merge, the trigger output, the register port's protocol and every latency
and throughput are release 1.3's. The changes seen at the ports and
registers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - release 1.3
     - release 3.0
   * - readout buffers
     - two RM_IHPSG13_1P_512x64_c2_bm_bist
     - two RM_IHPSG13_1P_1024x64_c2_bm_bist
   * - crossings kept
     - 512
     - 1024
   * - write pointer
     - 9 bits
     - 10 bits
   * - count of written entries
     - saturates at 512
     - saturates at 1024
   * - ACCEPT_LATENCY
     - [8:0], *L* = 0 to 511
     - [9:0], *L* = 0 to 1023
   * - ID
     - 0x4D545031
     - 0x4D545044
   * - BIST run
     - 10,240 march cycles
     - 20,480 march cycles
   * - JTAG IDCODE
     - 0x14D54001
     - 0x14D54001

The rule of the Interface Specification's readout section is unchanged:
the read takes the entry written *L* writes before the latest one, and
``ro_data`` appears one edge after the read slot. Bits of ACCEPT_LATENCY
above bit 9 read 0. An entry not written since the last core reset or the
start of the last BIST run reads as four empty slots at any *L*, so after
a reset the readout fills for 1024 crossings before every entry is live.

The memories sit behind a wrapper of their own, ``mtp_sram_1024x64``, with
the delay select tied high as the datasheet asks. The chip still holds 18
memories, 16 in the sectors and 2 at the top.

15.2 Memory BIST over two depths
--------------------------------

One run still tests all 18 memories at once with March C- and both
backgrounds, in release 1.3's element order. The controller's address
counts to 1023 for the readout buffers. The sectors keep their 9-bit BIST
port and collar, so the controller issues no sector operation at
addresses 512 to 1023: the sectors are idle there and take the low nine
address bits elsewhere. A sector that received an upper address would
alias it to a lower one, and the second visit within one element would
read the value that the first one wrote and fail. Idling works in both
directions: an upward element gives the sectors addresses 0 to 511 and
then 512 idle cycles, a downward one 512 idle cycles and then 511 to 0,
and each sector sees a complete March C- over its own 512 addresses.

A background takes 1024 + 4 x 2048 + 1024 = 10,240 cycles, so a run takes
20,480 march cycles, one clear cycle and the drain, twice release 1.3's.
MBIST_CTRL, MBIST_STATUS and the TAP's view of them are unchanged.

15.3 Read path and clock lead
-----------------------------

The read path from a readout buffer to the readout's read register has
been the top's worst setup path since the first full pass (+0.496 ns in
run r50, +0.599 ns in run r76). The 1024x64 takes longer from clock to
output than the 512x64, as its slow Liberty gives below at the smallest
clock slew and output load.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - slow corner (1.08 V, 125 C)
     - 512x64
     - 1024x64
     - difference
   * - clock to output, rise
     - 6.42 ns
     - 7.27 ns
     - 0.86 ns
   * - clock to output, fall
     - 6.31 ns
     - 7.16 ns
     - 0.86 ns
   * - with 5% OCV on the launch
     - 6.74 ns
     - 7.64 ns
     - 0.90 ns

Without a change the path would fail by about 0.3 to 0.4 ns at slow. The
read register stays at the memories' output pins with nothing between,
and the two buffers are clocked ahead of the column's registers by their
own branch, as the sector's banks are (section 8). The lead is bounded on
both sides by the Liberty tables of both corners:

* Read path, slow. The lead must cover the 0.90 ns lost, less run r76's
  +0.599 ns, with margin: at least 0.5 ns. A lead of 0.8 ns gives about
  +0.5 ns.
* Input setup, slow. Address, data and enables are launched by registers
  that the lead makes late. The memories' input setup is at most 0.97 ns
  (A_MEN at 0.6 ns slew) and at most 0 ns on address and data, so with a
  lead of 0.8 ns and 0.25 ns of uncertainty more than 6 ns remain for the
  register, its logic and the wire.
* Input hold. The memories ask for up to 0.91 ns of hold on the enables
  and up to 1.38 ns on the address at the slow corner's largest slews, and
  up to 0.64 ns at fast. The lead adds to the hold slack of every input
  path, so 0.8 ns covers the typical 0.85 ns at slow with the register's
  own clock to output, and leaves hold repair only the slowest slews.
* Read path hold, fast. The fast clock to output of 2.64 ns less the lead
  leaves more than 1.8 ns of hold at the read register.

The lead is therefore 0.8 ns at the slow corner, with a tolerance of
0.2 ns, the sector's value. The trunk to the four sector clock pins keeps
release 1.3's balance to the sector's timing view. ``make
deep-lead-report`` reports each buffer's lead and the worst setup and hold
slack of its read and input paths at both corners from the sign-off run's
netlist and parasitics.

15.4 Floorplan
--------------

The top keeps release 1.3's floorplan but for the east column, which
grows by the readout buffers' extra width. Turned R90, a 1024x64 stands
336.46 um wide against the 512x64's 191.34 um, and the column grows by
the difference rounded up to the 0.48 um site::

    399.84 + 145.44                                   =   545.28 um column
    15.36 + 20.16 + 2,597.28 + 19.20 + 545.28 + 15.36 = 3,212.64 um die width
    3,212.64 x 2,906.82 um                            = 9,338,566 um2

The sector stack, the 26.46 um channels, the west port strip and the
margins are release 1.3's. The buffers stand one on each side of the
core's middle with their pins facing east, ``u_robuf1`` from y = 646.38
to 1,430.86 um and ``u_robuf0`` from 1,474.20 to 2,258.68 um, both from
x = 2,652.00 um, and 206.30 um of rows lie between their pins and the
east edge for the readout logic. Each output pin's read register is
placed at that pin. The signal pins keep release 1.3's edges and order,
and the 418 pins of the east edge move 145.44 um east with it.

The TopMetal2 tap pairs stay at 1/6, 1/2 and 5/6 of the wider core's
north and south edges, each with one pin on a TopMetal1 strap of its own
net. Their positions are listed below in the top's coordinates.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - tap
     - VSS pin x (um)
     - VDD pin x (um)
     - moved from release 1.3
   * - 1/6
     - 522.24 to 550.24
     - 556.24 to 584.24
     - 7.56 um
   * - 1/2
     - 1,575.60 to 1,603.60
     - 1,609.60 to 1,637.60
     - 0.28 um
   * - 5/6
     - 2,635.96 to 2,663.96
     - 2,669.96 to 2,697.96
     - 0

The column's straps continue the sectors' pitch of 150.48 um and cross
every VDDARRAY! and VSS! bar of both buffers, and the four VDD! bars that
span the macro, as on the 512x64. The 5/6 tap now stands over the
column's west edge. The top takes 31 spare groups by the rules of
section 12, since each block of rows north and south of the buffers now
needs a grid of 2 x 4.

15.5 Clock
----------

The trunk to the sectors is built as in release 1.3 and balanced to the
sector's timing view. The buffers' clock pins are fed by a branch of
their own: an sg13g2_buf_16 beside the clock port drives one
sg13g2_buf_16 east of each buffer's clock pins, behind
sg13g2_dlygate4sd1_1 delay cells. The tree is built on placement
estimates, and routing and the repair then move the registers' mean
arrival by 0.3 to 0.4 ns but the branch and the trunk by less than
0.1 ns (Design Review, finding 48). After the repair on extracted wires
the ECO stage therefore brings each buffer pin to its lead of
0.80 +/- 0.20 ns and each sector pin to 1.38 +/- 0.10 ns ahead of the
registers' mean arrival, release 1.3's offset, one cell at a time, and
repairs hold again.

15.6 Power and drop
-------------------

Each readout buffer is written once and read once in every crossing of
the peak workload. Over the workload test's sustained run (15,030 core
cycles) each buffer sees 5,010 writes and 5,010 reads at its rising clock
edges and no edge with both enables (run r84). At the typical Liberty's
clock-pin energies this is 5.97 mW a 512x64 and 8.13 mW a 1024x64
(110.9 pJ a write and 91.8 pJ a read).

The power analysis at sign-off gives less. It weights each ``when`` state
of the clock pin by the product of the pins' own probabilities, as if MEN
(high in two cycles of three) were independent of WEN and REN (one in
three each). MEN is high exactly when WEN or REN is, so the weighting
gives writes and reads 4/27 of the cycles each instead of 1/3, and
3.48 mW for the 512x64's clock pin (Design Review, finding 46). The
project's drop and current-density figures of the top therefore take
each buffer's power from its counted accesses wherever that exceeds
sign-off's figure, keep sign-off's power of its other pins, and solve the
top's grid again with it (``make buffer-current``). The same solve at
sign-off's own powers reproduces sign-off's worst drop and current
density to 0.01%.

The figures of release 3.0 (runs r100 and r102) are listed below, with
release 1.3's. The drop is the sum of both levels' worst drops, scaled to
1.25 times the workload's power.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.3, sign-off
     - release 3.0, sign-off
     - release 3.0, corrected
   * - each readout buffer
     - 3.68 mW
     - 4.88 mW
     - 8.33 mW
   * - top's own cells and buffers
     - 15.64 mW
     - 18.24 mW
     - 25.13 mW
   * - in all, four sectors of 41.27 mW
     - 180.73 mW
     - 183.32 mW
     - 190.21 mW
   * - VDD drop, both levels, 1.25 times
     - 0.79%
     - 1.061%
     - 1.062%
   * - VSS drop, both levels, 1.25 times
     - 0.92%
     - 0.932%
     - 0.932%
   * - worst supply current density
     - 22.8%
     - 23.6% (VSS Metal1)
     - 29.0%, 36.2% at 1.25 times

Both rails stay under 2% and every supply wire and via under 70% of its
limit. The corrected figures of releases 1.2 to 2.1 are given in their
records and the README.

15.7 Release 3.0
----------------

Release 3.0 meets every limit of release 1.3 at both corners in every
mode with the top-level repair of section 17 (run r138). Setup slack at
slow is +0.335 ns at the top and +0.345 ns in flat timing with release
1.3's sector, the read path from the buffers +0.750 ns, and hold slack at
fast +0.110 ns at the top and +0.113 ns flat (run r140). The buffers lead
the column's registers by 0.84 and 0.83 ns at slow and 0.37 and 0.36 ns
at fast, and the sector pins stand 1.33 to 1.36 ns ahead at slow. The die
is 9,338,566 um2, the bench checks entries up to *L* = 1023, and the top
draws 183.25 mW at the peak workload by sign-off's figure and 190.14 mW
with the buffers' counted power. Static drop at 1.25 times that power is
1.062% on the worse rail as the sum of both levels, and current density
at most 30.9% of the LEF limit (38.2% at 1.25 times).

16 Release 4.0: speed grade
===========================

Release 4.0 is a speed grade of release 1.3. It keeps release 1.3's
function, RTL, ports, registers, pins and outline at both levels, with the
top-level repair of section 17 that it shares with release 3.0, and both
levels are placed, clocked and routed anew for a core clock of 7.5606 ns
(132.264 MHz), 10% above the mission's 8.3167 ns. A crossing is three core
cycles, so a part of this grade serves a crossing clock of up to
44.09 MHz, and at the mission's 120.24 MHz it keeps 10% of frequency
margin.

Every limit of release 1.3 holds in every mode and at both corners, with
the same uncertainty (0.25 ns for setup, 0.05 ns for hold) and 5% OCV.
The latency stays 22 cycles, 166.3 ns at 7.5606 ns against 183.0 ns in
release 1.3, and a sector still takes 24 candidates a crossing. The
register clock (40 MHz), the test clock (20 MHz) and scan shift (20 MHz)
are unchanged.

16.1 Function and what stays
----------------------------

What stays and what changes are listed below against release 1.3.

=================================  ========================  ==========================
Item                               Release 1.3               Release 4.0
=================================  ========================  ==========================
RTL, registers, ID, JTAG IDCODE    changes 1 and 2           release 1.3's, repaired (17)
Ports, pins, pin order, outline    as placed                 release 1.3's
Floorplan, macros, grid, taps      sections 7 and 9          release 1.3's
Core clock, ``func`` and ``bist``  8.3167 ns (120.24 MHz)    7.5606 ns (132.264 MHz)
Crossing clock served              40.08 MHz                 up to 44.09 MHz
Latency                            22 cycles, 183.0 ns       22 cycles, 166.3 ns
Placement, trees, routes, spares   release 1.2's             new at both levels
Memories' lead in the sector       about 0.8 ns              0.5 to 1.3 ns, 1.0 measured
Readout buffers' clock             the column's tree         own branch, 0.80 ns ahead
Sector clock pins at the top       balanced to the view      trimmed to the insertion
Sector result budget               6.0 ns                    5.3 ns
Candidate input hold               repaired at the top       padded in the sector
Power at the peak workload         180.73 mW                 about 199 mW
=================================  ========================  ==========================

The spare groups of both levels are placed again by the rules of
section 12.

16.2 Budgets at 7.5606 ns
-------------------------

Every one-cycle ``core_clk`` path loses 0.756 ns against release 1.3.
Release 1.3's sector, timed at the new period with this grade's
constraints, keeps +0.324 ns at slow on its worst path, from interpolator
0's first stage into its second, and release 2.1's misses by 0.438 ns
(run r111). Release 1.3's top, with +0.404 ns at the mission clock (run
r63), would miss by about 0.35 ns. Both levels are therefore laid out
again, and the paths are closed by placement with the RTL unchanged.

No register may be added on the sectors' results into the merge, because
it would make the latency 23 cycles (section 3.4), so that path closes by
placement alone. The control port's acknowledge and read data into the
register file may take at most one added register: ``mtp_control_port``
refuses a new request only while ``ctl_ack`` or the cycle after it is
high, and one register makes ``ctl_req`` fall at the second edge after
the acknowledge, which uses that cycle exactly, while a second would let
the port take the same request again and answer the next access with
stale read data. Release 4.0 adds none, and its RTL is release 1.3's
with the top-level repair of section 17, which adds no register on
either path.

The budget of each class of one-cycle path is listed below. It is the
time between the launching and the capturing edge less the setup
uncertainty, 7.31 ns, with the memories' clock lead added on a read from
a memory and taken off on a path into one.

.. list-table::
   :header-rows: 1
   :widths: 24 34 14 28

   * - class
     - from, to
     - budget
     - note
   * - bank read
     - bank clock pin, read register at its output pin
     - 8.11 ns
     - 7.23 ns of memory and register (section 16.3)
   * - grant into the banks
     - head, grant and request registers, memory inputs
     - 5.54 ns
     - less the lead and 0.97 ns of enable setup, across up to 1.6 mm
   * - address generation
     - stage A, stage B
     - 7.31 ns
     - west end
   * - crossbar into the interpolator
     - lane registers, interpolator stage 1
     - 7.31 ns
     - inside the lane's region
   * - interpolator stages
     - stage 1, stage 2, result
     - 7.31 ns
     - inside the lane's region
   * - sorter
     - interpolator result, sets, output registers
     - 7.31 ns
     - east end
   * - results into the merge
     - sector output registers, first merge stage
     - 2.01 ns in the sector, 5.3 ns at the top
     - no register may be added
   * - control acknowledge and read data
     - control port, register file
     - 3.31 ns in the sector, 4.0 ns at the top
     - at most one added register
   * - readout read
     - buffer clock pin, read register at its output pin
     - 8.11 ns
     - with the buffers' lead of 0.80 ns (section 16.4)

The sector's port budgets are listed below, each counted from the mean
clock arrival at the sector's registers (section 3.9) and derived from
release 1.3's top floorplan, which the grade keeps. The top's wires keep
their lengths, so the inside of the sector gives up the 0.756 ns on every
port but the results.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 40

   * - ports
     - release 1.3
     - release 4.0
     - inside
     - derivation
   * - ``cand*`` in, maximum
     - 3.6 ns
     - 3.6 ns
     - 3.71 ns
     - the top's 3.3 ns plus about 0.3 ns for its port buffer and 20 um of wire
   * - ``cand*`` in, minimum
     - 0 ns
     - -0.2 ns
     -
     - the sector pin is trimmed to within 0.15 ns of the sector's insertion (section 16.4)
   * - ``bx_first``, ``ctl_*`` in, ``bist_*`` in, ``core_rst_n``
     - 2.5 ns
     - 2.5 ns
     - 4.81 ns
     - top registers up to 0.4 mm away: about 0.6 ns clock to output, 1.2 ns of buffered wire and 0.7 ns of skew between the levels
   * - ``res_*``
     - 6.0 ns
     - 5.3 ns
     - 2.01 ns
     - the merge's first stage stands beside its two sectors' pins and compares ranks for about 4.4 ns after about 0.5 ns of wire
   * - ``ctl_ack``, ``ctl_rdata``, ``bist_fail``, ``stat_*``
     - 4.0 ns
     - 4.0 ns
     - 3.31 ns
     - captured in the east column after the same wire
   * - ``scan_in``, ``scan_out``, func and bist
     - 4.5 ns
     - 4.5 ns
     - 2.81 ns
     - the top's 2.5 ns plus up to 2 ns of wire
   * - ``scan_in``, ``scan_out``, shift
     - 10 ns
     - 10 ns
     - 39.75 ns
     - the top's scan budget at 50 ns

At 6.0 ns the results would leave 1.31 ns inside the sector, where its
output registers at the east edge need about 1.5 ns. The top instead
places each first merge stage beside its sectors' pins (section 16.4) and
takes 5.3 ns.

The candidate links come straight from the top's ports with a minimum
delay of 0 ns, while each sector clock pin is trimmed only to within
0.15 ns of the sector's insertion. Link data can therefore reach the
sector's pins up to 0.2 ns before its mean clock arrival. The sector
constrains these inputs from -0.2 ns and pads their hold paths itself in
its west end. In run r113 the top padded them in its port strip, which
then held 34 hold delay cells west of sector 2 against 13 in release 3.0,
and spare group 05 found no room beside them. Padding in the sector keeps
the strip free for the top's spare cells.

16.3 Sector
-----------

The memories' clock lead is derived again from the Liberty of the
RM_IHPSG13_1P_512x64_c2_bm_bist and of the read register's cell,
sg13g2_sdfrbpq_1, at both corners. The figures used are listed below.
Memory tables are read at the smallest clock and input slews (0.008 ns at
slow, 0.004 ns at fast) unless a slew is given, and the flop's at its
smallest slews (0.0186 ns) and a load of 1 fF.

=========================================  ====================  ====================
Figure                                     Slow (1.08 V, 125 C)  Fast (1.32 V)
=========================================  ====================  ====================
Memory clock to output, 0.8 to 64 fF       6.42 to 6.56 ns       2.35 to 2.41 ns
The same with 5% OCV, late and early       6.74 to 6.88 ns       2.23 to 2.29 ns
Enable setup (A_MEN, A_WEN), 0.107 ns      0.53 to 0.54 ns       --
Enable setup (A_MEN, A_WEN), 0.595 ns      0.97 ns               --
Address and data setup, every point        0 ns or less          --
Address hold (A_ADDR)                      0.85 ns               0.34 ns
Data and mask hold (A_DIN, A_BM)           1.05 ns               0.41 ns
Enable hold (A_MEN, A_WEN, A_REN)          0.37 to 0.42 ns       0.16 to 0.19 ns
Read register setup (D)                    0.32 to 0.34 ns       0.13 ns
Register clock to output (Q)               0.27 to 0.28 ns       0.12 ns
=========================================  ====================  ====================

The lead is bounded by these figures as follows.

* Read path, slow. The memory and the read register at its pins take
  6.88 + 0.34 = 7.23 ns, 7.48 ns with the uncertainty. At 7.5606 ns that
  leaves 0.08 ns with no lead and before any skew between the memory's
  clock pin and the register's, so the read no longer sets a large lead
  but cannot go without one. A lead of 0.80 ns gives it about +0.88 ns.
* Input hold, slow. A launching register's clock to output is 0.26 ns
  with OCV, so with 0.05 ns of uncertainty and no cell between, the
  address asks for a lead of 0.64 ns and the data for 0.84 ns. At 0.80 ns
  the data need 0.04 ns more, which hold repair adds where the path does
  not.
* Input hold, fast. The lead shrinks with the tree at fast (release 3.0's
  buffers led by 0.27 ns at fast for 0.68 ns at slow, run r104), while
  the data ask for 0.41 ns. Hold is therefore repaired at both corners in
  every step (Design Review, finding 39).
* Grant setup, slow. The grant's registers launch 0.80 ns after the
  memories capture, and the enables need 0.53 to 0.97 ns of setup, so
  5.54 to 5.98 ns remain for the registers, the grant and up to 1.6 mm of
  wire. Each 0.1 ns of lead is taken from this path.

The tree therefore aims the banks 0.80 ns ahead at slow, release 1.3's
value. Routing and the repairs move the registers' mean arrival later, and
on sign-off's parasitics the banks lead by 0.84 to 0.89 ns (run r115).
The lead report judges the window of 0.5 to 1.3 ns. At its low end the
read path keeps about 0.45 ns of the +0.83 to +0.88 ns measured at a lead
of 0.84 to 0.89 ns, and at its high end the enables keep over 2.1 ns of setup; the
inputs' hold gains with the lead and is repaired at both corners. The
read path's hold at fast, 2.23 ns less the lead, is met by far.

Each bank's 64 read registers stand on the two rows along the bank's pin
edge, each beside its own output pin. Placement repair still puts one
buffer on each output pin's short net before its register, which the
lead report counts and does not forbid at this level. The channel runs on whole rows from y = 211.68 to
468.72 um. Each lane's crossbar registers (the 64 bits of its cell, 25 of
payload, 3 of tile and its valid) and its whole interpolator are placed in
one half of these rows from x = 1,440 to 2,240 um, over the east bank pair
and next to the sorter, lane 0 from y = 219.24 to 340.20 um and lane 1
from 340.20 to 461.16 um. The bank words reach the lane registers through
the bank select alone, and every multiply of the interpolator starts and
ends inside its region.

The regions follow from the trials of run r111, judged at global route at
slow. Left to the placer, a lane's payload registers (fx and fy) spread
over 1.4 mm and the first stage's multiplies carried the strip's length,
as in release 2.1. A band for the read registers let them drift along the
bank (+0.093 ns), and regions of 520 and 380 um congested the channel.
Regions of 800 um with the read registers at their pins gave +0.786 ns
with little overflow. The wire delay of every class stays under 0.1 ns,
and the regions save the cell delay that the load of long wires adds: the
worst multiply from a payload register takes 5.48 ns against 6.66 ns in
release 2.1 (run r111).

The clock tree takes release 2.0's settings over release 1.3's own clock
gates (clusters of 8, sg13g2_buf_2 to sg13g2_buf_8, skew and slew aims of
0.15 ns). The leaf nearest each spare point keeps one free load (Design
Review, finding 42), and power recovery is off. A reroute stage after the
spare stage routes spare group 11's tie net again, because sign-off's
extraction found two of its inputs open where the router took them as
joined (run r112).

16.4 Top
--------

The readout buffers get a clock branch of their own, as in release 3.0,
with a lead derived for the 512x64 at 7.5606 ns. The 512x64 and the
1024x64 have the same input setup tables at slow, so release 3.0's
measured input paths carry over. The window is bounded as follows.

* Read path, slow. Release 2.0's read path had +0.599 ns with no lead at
  8.3167 ns (run r76), so it would have -0.16 ns at 7.5606 ns, and the
  lead must be at least 0.16 ns. Release 2.0 carried a repair buffer on
  each read path (Design Review, finding 47), which this grade takes off
  as release 3.0 does, so the bound errs safe.
* Input setup, slow. Release 3.0's worst input path, the address into
  ``u_robuf0``, kept +1.351 ns at a lead of 0.680 ns (run r104). With no
  lead that is +2.03 ns, and +1.27 ns at 7.5606 ns, so the lead must stay
  under 1.27 ns.

The buffers' input hold gains slack with the lead, and the read path's
hold at fast is met by far, so the window is 0.16 to 1.27 ns at slow. The
lead is 0.80 +/- 0.20 ns, which leaves the read path about +0.64 ns and
the address about +0.47 ns by these figures. The branch is built as in
section 15.5, 0.21 ns short of the lead for the gain that routing adds,
and the ECO stage trims each buffer pin into its window after the repair
on extracted wires (Design Review, finding 48). Each read register stands
at its buffer's output pin with no repair buffer before it.

The readout buffers fill the column from y = 636.30 to 2,268.76 um behind
their keep-outs, beside sectors 1 and 2. The merge's first stage and the
register file's sector side are placed in regions of their own around
them, listed below in the top's coordinates.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - region
     - box (um)
     - members and place
   * - merge pair 0
     - 2,652.00, 2,275.56 to 3,000.00, 2,411.64
     - the first stage of sectors 0 and 1 (``u_merge.stage1_lists`` bits 0 to 123), just north of the upper buffer, below sector 0's result pins and 0.4 to 0.6 mm from sector 1's
   * - merge pair 1
     - 2,652.00, 498.96 to 3,000.00, 631.26
     - the first stage of sectors 2 and 3 (bits 124 to 247), just south of the lower buffer in the same way
   * - control
     - 2,846.40, 1,300.14 to 3,036.00, 1,600.02
     - the register file's ``access_rdata``, ``state``, ``ctl_req`` and ``access_done``, east of the buffers at the middle of the four sectors' control pins, so that no control path crosses more than half the stack

The trunk to the four sector clock pins is built as in release 1.3. After
the repair on extracted wires each sector pin is trimmed so that it leads
the top's registers by the release 4.0 sector's own mean register
insertion at slow, which the sector's flow measures on its final
parasitics, within 0.15 ns. The trim steps by sg13g2_buf_1 in up to five
rounds. The window is wider than release 3.0's 0.10 ns because the trunk
is first built to the latest register of the sector's view (1.97 ns at
slow), about 0.5 ns beyond the mean, and one trim step moved a pin by
0.24 to 0.34 ns (run r113). Flat timing across both levels judges the
result, and the candidate inputs' hold budget (section 16.2) allows for
the window.

16.5 Power and drop
-------------------

At the peak workload the design does the same work in every cycle and
leakage is negligible (5.9 uW a sector at typical, run r63), so power
scales with the clock by 8.3167 / 7.5606 = 1.10. The estimates below
scale release 1.3's figures, with the readout buffers' power counted from
their accesses (Design Review, finding 46).

=============================================  ====================  =======================
Figure                                         Release 1.3           Release 4.0, estimate
=============================================  ====================  =======================
Sector                                         41.27 mW (r63)        45.4 mW
Chip, sign-off's buffer power                  180.73 mW (r63)       199 mW
Chip, counted buffer power                     185.69 mW (r85)       204 mW, 170 mA a rail
Chip, counted, 1.25 times                      232.1 mW              255 mW
VDD drop, both levels, 1.25 times, counted     1.060% (r85)          1.17%
VSS drop, both levels, 1.25 times, counted     0.917% (r85)          1.01%
Worst current density (sector, Metal1)         27.2% (r63)           30%, 37% at 1.25 times
=============================================  ====================  =======================

Drop and current density are linear in current, so by these estimates
both rails stay under 2% and every supply wire and via under 70% of its
limit. Sign-off run r112 measured 45.713 mW for the sector, 0.7% above
the estimate, and a static drop of 0.12% on VDD and 0.19% on VSS, within
the sector's share of 0.6%.

16.6 Test
---------

The chains are those of section 6, 20 in all and each within one clock.
Flops are swapped after the floorplan and stitched anew by location after
the first global placement, so each chain's order and end are new. Every
chain ends on a register that every core reset sets, so that each scan
output is known after reset.

* In the sector, each chain ends on one of release 2.0's chain-end
  registers, given in release 1.3's names. They stand near the east edge
  and are the sorter's valid, result and ``res_valid`` registers, the
  control port's discard counters and ``stat_*`` registers, and the BIST
  collar's fail flags and stage registers.
* At the top, each core chain ends on the last register of its band among
  those that every core reset sets, in the register file, the merge's
  valid registers, the readout's pointers, fill count and pending request,
  the BIST controller's state and flags, and the crossing counter. The
  ``reg_clk`` chain ends on a flop with an asynchronous reset, as before.

Shifting runs at 20 MHz in the ``shift`` mode at both levels. Memory BIST
runs at the core clock, so the ``bist`` mode is timed at 7.5606 ns, and a
run takes release 1.3's 10,240 march cycles, 77.4 us at that clock.

The bench runs release 1.3's runs at ``+period_ns=7.5606`` (``make
speed-bench`` and ``make speed-bench-four-state``). The build takes
release 1.3's RTL and bench with the patches of changes 1 and 2, the
top-level repair of section 17, and then ``eco/speed_bench.patch``, which it refuses if it changes a file outside
``tb/``. The bench aims each register write at a phase and quarter of the
core cycle half a ``reg_clk`` period ahead. At 7.5606 ns an aim can fall
within a few picoseconds of a core edge, where the simulator's order of
the two clocks decides the phase, and the first pass of run r112 failed
``veto_all`` that way. The patch skips every aim within 10 ps of a core
edge and changes no other stimulus, check or figure. The design under
test is unchanged. The patch also adds release 3.0's ``full_queue`` run
with the bench model's bank cycle for each table access, so that lane
1's queue fills from the ports. Sign-off takes at most twelve runs in a
design file, which release 1.3's runs fill, so it runs ``full_queue`` as
an extra bench.

16.7 Release 4.0
----------------

Release 4.0 is signed off as the levels ``mtp_sector_speed`` and
``mtp_top_speed``. The sector was synthesized from release 1.3's RTL at
7.5606 ns (16,388 cells) and laid out on release 1.3's outline and pins
(run r111); it holds 21,301 cells and 347,735 um2 of cells. The top-level
repair of section 17 leaves its netlist unchanged. Its sign-off run r136
passed all 30 checks with +0.341 ns of setup at slow, from
``u_interp1.result_fields[18]`` into the sorter, +0.106 ns of hold at
fast and 46.21 mW at the peak workload. The repaired top holds 10,426
cells and 154,014 um2 of cells, and its run r137 passed all 31 checks
with +0.366 ns of setup at slow, from sector 0's acknowledge into the
register file's read data, +0.067 ns of hold at fast, on the scan input
of sector 3's first chain, and 202.87 mW, 208.33 mW with the readout
buffers' counted power. Flat timing across both levels gives +0.341 ns of
setup and +0.090 ns of hold in every mode (run r139). The banks lead by
0.84 to 0.89 ns and the readout buffers by 0.700 and 0.699 ns on sign-off's
parasitics. At 1.25 times the workload's power, with the counted buffer
current, the rail sums are 1.311% on VDD and 1.110% on VSS, and the worst
current density is 56.0% of the LEF limit, under 70% but above the 37%
that section 16.5 estimates from release 1.3's figures. The estimate
scaled the sector's worst rail, while the worst wire of release 4.0 lies
at the top: a 0.44 um Metal1 VSS rail beside a strap's via stack at
(2650.01, 2283.12) among the merge's first-stage cells, which stand in a
placement region of their own (section 16.4). It carries 36.4% at
sign-off and 44.8% with the counted buffer current, against 28.3% on the
sector's worst rail (run r139).

17 Top-level repair (releases 3.0 and 4.0)
==========================================

Releases 3.0 and 4.0 carry four repairs of the top's RTL, applied as one
patch after each release's own RTL changes. The patch changes only modules
that the top holds and the sector does not, so release 3.0 keeps release
1.3's sector and release 4.0's sector netlist is unchanged. Each release's
top is synthesized and laid out anew by its own flow. Releases 1.0 to 2.1
are not repaired, and the Interface Specification gives their outcomes as
known faults. The repairs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - module
     - repair
     - outcome (Interface Specification)
   * - crossing counter
     - a guard is set when a ``ttc_bc0`` is taken and cleared at the end of
       crossing 2, and clear after reset; a ``ttc_bc0`` is taken only while
       it is clear
     - an orbit is aligned after every core reset (section 4.2)
   * - register bridge
     - a register-side flag with no reset is set while ``reg_ack`` is high
       and cleared once ``reg_req`` is seen low; idle takes no request
       while it is set
     - a request whose acknowledge the host has seen is not performed
       again after a reset (section 8.2)
   * - top
     - ``trst_n`` drives the TAP's resets straight from its pin
     - the TAP moves at the first ``tck`` edge after the release
       (section 8.3)
   * - TAP
     - the 20 synchronized status bits are registered once more, and the
       captured status is loaded only when both copies agree
     - every capture shows a status that the core held (section 10)

The guard counts crossings from the taken ``ttc_bc0``, so it keeps three
full crossings between two shortened ones, as the crossing-number test did,
and the sorter's four sets still suffice (section 3.7). The bridge's flag
has no reset because both resets return the handshake to idle while
``reg_req`` may still be high. It still lets the held request of a transfer
that a core reset cut short, which was never acknowledged, be performed
after the reset. At power-up the flag holds an unknown value until a rising
``reg_clk`` edge sees ``reg_req`` low, and while it is set no request is
taken, so the host keeps ``reg_req`` low at one such edge before its first
request (Interface Specification, section 5).

The TAP's release needs no synchronizer. IEEE 1149.1 holds TMS at 1 while
TRST* rises, and in Test-Logic-Reset with TMS at 1 the next state of every
TAP register is its reset value, apart from the status synchronizers' first
stages, whose metastability the second stages absorb. Sign-off lists
``trst_n`` to the TAP as a crossing of scheme other with that reason. Its
path is bounded by the maximum delay that the constraints set on every
reset pin, and hold is not checked (section 3.9).

The status filter relies on the arrival of the 20 bits. The core changes
them at one edge, and the constraints bound each first stage's input to
one core period, so every bit reaches its synchronizer within a core
period of the others. With a 50 ns ``tck`` period at most one ``tck`` edge can see some
bits changed and others not, and a first stage that resolves late adds at
most that edge. At most one sample is therefore mixed, and two successive
samples that agree are either the old status or the new one. Status changes
must be at least three ``tck`` periods apart for this to hold.
