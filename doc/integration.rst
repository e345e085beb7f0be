=====================================
Lenana-MTP Integration Notes
=====================================

Lenana-MTP is delivered as two hardened levels: the sector partition
``mtp_sector``, placed four times, and the top level ``mtp_top``, which holds
the four sectors, the shared logic and two readout buffers. Both levels
are signed off at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C) corners in the ``func``, ``shift`` and ``bist`` modes. Every
figure below comes from the release runs r54 (``make signoff``) and r55
(``signoff run --release``), made from commit 82e09c7, unless another run
is named. Release 1.1 changes only the sector's views, and section 10
lists what it changes and every figure that it moves. Release 1.2 adds
spare cells to both levels, and section 11 lists every group and what the
release changes. Release 1.3 adds the empty-segment veto in the sector's
metal layers, and section 12 lists what it changes for chip integration.

1 Deliverables
==============

``make signoff`` builds both levels, signs them off and writes the hand-off
constraints and reports, for releases 1.0, 1.1, 1.2 and 1.3. ``make
handoff`` then collects release 1.3's views below into
``build/handoff/release1.3/`` without rebuilding anything, and ``make
handoff RELEASE=1.2``, ``RELEASE=1.1`` and ``RELEASE=1.0`` collect the
earlier releases' into ``build/handoff/release1.2/``,
``build/handoff/release1.1/`` and ``build/handoff/release1.0/``. Each fails
if a view or report is missing, if either sign-off run of that release did
not pass, or if a layout, abstract or timing view differs from the file that
the sign-off runs read.
``MANIFEST`` in each folder lists the sha256 and source of every file. No view
is kept in the repository, since each is rebuilt from it. The views of
release 1.0 were collected from run r54, and the release runs r55 judged
the same layouts. Those of release 1.1 were collected from run r58, and
its release runs r59 judged the same layouts. Those of release 1.2 were
collected from run r61, whose build also gave releases 1.1 and 1.0 again,
and its release runs r62 judged the same layouts. Those of release 1.3 come
from the build of its sign-off runs, which the README names.

.. list-table::
   :header-rows: 1
   :widths: 12 32 36 20

   * - Level
     - File
     - Content
     - Corner
   * - ``mtp_sector``
     - ``mtp_sector.gds``
     - routed layout with the four banks and filler cells
     - all
   * -
     - ``mtp_sector.lef``
     - abstract: outline, signal and supply pins with antenna values,
       obstructions
     - all
   * -
     - ``mtp_sector_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views, each written in a session with its own corner alone
     - slow, typical, fast
   * -
     - ``mtp_sector.v``
     - routed netlist
     - all
   * -
     - ``mtp_sector_<corner>.spef``
     - parasitics extracted by the sign-off run, one file a corner
     - slow, typical, fast
   * -
     - ``mtp_sector.{func,shift,bist}.sdc``
     - plain constraints by mode (section 6)
     - all
   * - ``mtp_top``
     - ``mtp_top.gds``
     - the top with the sector's own layout in each of the four instances
     - all
   * -
     - ``mtp_top.v``, ``mtp_top_<corner>.spef``
     - routed netlist of the top's own logic and its parasitics, the
       sectors as instances of ``mtp_sector``
     - all; slow, typical, fast
   * -
     - ``mtp_top.{func,shift,bist}.sdc``
     - plain constraints by mode (section 6)
     - all
   * - both
     - ``<level>_ir.rst``, ``<level>_drop.png``
     - static drop at the peak workload: power, workload, worst drop of
       each net and where it lies, current at each tap or supply pin, and
       the drop map
     - typical
   * -
     - ``<level>_em.rst``
     - worst supply current density of each layer and via layer of each
       net against 70 % of the technology LEF's DC limit, and where it lies
     - typical
   * -
     - ``<level>_mask_layers.txt``
     - the layer comparison against release 1.2, which lists each GDS
       layer that differs, for release 1.3 alone (section 12)
     - all

The drop maps of both levels are shown below, from run r54 (release 1.0;
release 1.1 moves no drop by more than 0.002 points, section 10).

.. image:: mtp_sector_drop.png
   :width: 640
   :alt: static drop map of mtp_sector

.. image:: mtp_top_drop.png
   :width: 640
   :alt: static drop map of mtp_top

2 Sector partition
==================

2.1 Outline, pins and layers
----------------------------

The sector is 2,597.28 x 680.40 um, and every instance is placed in R0. Its
signal pins are on Metal3, 0.72 um deep and 0.20 um wide, on the two short
edges. The clock pin is at the middle of the east edge. The pins are
listed by edge below.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Pins
     - Ports
   * - west
     - 146
     - ``cand0_data[71:0]``, ``cand0_valid``, ``cand1_data[71:0]``,
       ``cand1_valid``
   * - east
     - 180
     - ``core_clk``, ``core_rst_n``, ``bx_first``, ``res_valid``,
       ``res_word0[31:0]``, ``res_word1[31:0]``, ``ctl_req``, ``ctl_we``,
       ``ctl_addr[12:0]``, ``ctl_wdata[31:0]``, ``ctl_ack``,
       ``ctl_rdata[31:0]``, ``bist_en``, ``bist_op[1:0]``,
       ``bist_addr[8:0]``, ``bist_bg[1:0]``, ``bist_fail[3:0]``,
       ``stat_stale[1:0]``, ``stat_full[1:0]``, ``scan_en``, ``test_mode``,
       ``scan_in[3:0]``, ``scan_out[3:0]``

The sector uses Metal1 to TopMetal1, and its abstract blocks these six
layers over the whole outline. TopMetal2 is free over the sector and
carries the top's supply straps. ``cand0_data[43:36]`` and
``cand1_data[43:36]`` are read by no logic; each has its port diode only.

2.2 Supply pins
---------------

The supply pins are the sector's TopMetal1 straps, 6 um wide and running
north to south from about y = 14.5 to 665.9 um: 17 of ``VDD`` at x = 128.52 +
150.48 k um and 17 of ``VSS`` at x = 53.28 + 150.48 k um (k = 0 to 16, centre
lines). One more pair lies over the gap between the banks, ``VDD`` at x =
1,297.32 um and ``VSS`` at x = 1,306.44 um, each in a north piece (y = 464.3
to 665.9 um) and a south piece (y = 14.5 to 216.1 um). The top joins every
strap from a TopMetal2 strap of its net laid on it, through TopVia2 only.

2.3 Antenna values
------------------

Each signal pin of the abstract carries the antenna values of the cells on
its net: ``ANTENNAGATEAREA`` for the gates that an input drives, its port
buffer or, for ``core_clk``, ``scan_en`` and ``test_mode``, the first cells
of their trees (200 of the 216 inputs, 0.1092 to 2.9016 um2), and ``ANTENNADIFFAREA`` for an input's port
diode (2.0154 um2, every input) or an output's driver (every output, from
0.2992 um2). The abstract also gives the partial metal areas of the wire
between pin and cell. The project's ``abstract-antenna`` check holds every
pin's gate and diffusion areas to the cell library's figures. The top
still places an antenna diode beside every input pin of each sector and
beside every gate that a sector output drives.

2.4 Clock
---------

``core_clk`` reaches the sector's registers at the mean latencies below,
counted from the clock pin, and the registers on port paths lie within the
listed window of that mean. The top's clock tree is balanced to these
latencies, which the Liberty views carry.

=========  ==============  =====================
Corner     Mean latency    Port registers
=========  ==============  =====================
slow       1.379 ns        0.051 ns
typical    0.893 ns        0.037 ns
fast       0.612 ns        0.031 ns
=========  ==============  =====================

The memories' clock pins are clocked 0.80 to 0.83 ns ahead of the registers
at slow, against the specification's about 0.8 ns (``flow/sram_clock_lead.tcl``
on the sector of run r54).

3 Top level
===========

The top's die is 3,067.20 x 2,906.82 um. The four sectors are stacked north
to south in R0 with channels of 26.46 um, behind a 20.16 um strip of port
buffers on the west, and the east column holds the two readout buffers and
the shared logic. Signal pins are on Metal3: each sector's candidate links
on the west edge beside it, and the trigger output, readout, register port,
TAP, ``ttc`` inputs, scan, clocks and resets on the east edge.

Each rail enters at six taps, at 1/6, 1/2 and 5/6 of the north and south
core edges. Each tap is a pair of TopMetal2 supply pins with their labels,
``VDD`` and ``VSS`` side by side, 28 um wide and 48 um tall across the two
TopMetal1 buses of its margin, 6 um apart. Each pin joins its own bus
through an array of 14 x 11 TopVia2 cuts, 154 in all. The pins are listed
below in um, in the top's coordinates, with the current that each delivered
at the peak workload in the drop analysis of run r54 and the current that
each carries when both edges are joined alike (estimate).

===  =====  ===  ====================  ====================  =====  ========
Tap  Side   Net  x                     y                     r54    Estimate
                                                             (mA)   (mA)
===  =====  ===  ====================  ====================  =====  ========
1/6  north  VDD  490.44 to 518.44      2,856.90 to 2,904.90  25.2   21 to 22
1/6  north  VSS  524.44 to 552.44      2,856.90 to 2,904.90  44.1   23 to 30
1/2  north  VDD  1,502.60 to 1,530.60  2,856.90 to 2,904.90  33.1   28 to 33
1/2  north  VSS  1,536.60 to 1,564.60  2,856.90 to 2,904.90  38.2   25 to 32
5/6  north  VSS  2,519.72 to 2,547.72  2,856.90 to 2,904.90  28.2   20 to 21
5/6  north  VDD  2,553.72 to 2,581.72  2,856.90 to 2,904.90  32.2   20 to 26
1/6  south  VDD  490.44 to 518.44      1.92 to 49.92         6.0    21 to 22
1/6  south  VSS  524.44 to 552.44      1.92 to 49.92         9.5    23 to 30
1/2  south  VDD  1,502.60 to 1,530.60  1.92 to 49.92         30.6   28 to 33
1/2  south  VSS  1,536.60 to 1,564.60  1.92 to 49.92         20.1   25 to 32
5/6  south  VSS  2,519.72 to 2,547.72  1.92 to 49.92         10.1   20 to 21
5/6  south  VDD  2,553.72 to 2,581.72  1.92 to 49.92         23.1   20 to 26
===  =====  ===  ====================  ====================  =====  ========

The pair at 5/6 stands 4.96 um east of the exact fraction, so that each pin
covers its own strap whole, as the specification's power section explains.
The currents add to 150.2 mA a rail, the top's 180.2 mW at 1.2 V.

The layout joins both edges alike. In the final DEF of run r54 every
TopMetal2 strap meets the buses of both margins through identical TopVia2
arrays, 11 x 10 cuts under a strap of 20 um, and each edge holds 2,640
cuts of ``VSS`` and 2,530 of ``VDD``. The four sectors draw the same
current, so each edge carries half of each rail. The north-heavy split of
run r54 comes from the network that its drop analysis builds. In that
network no branch joins the south bus to the strap above it on the 17
``VSS`` straps of 20 um over the sectors, nor on the 18 ``VDD`` straps of
20 um that no tap pin covers, three of them over the column, while every
strap is joined at the north. On the ``VSS`` strap at x = 1,142.16 um, for
example, the node at y = 56.92 um joins only the node above it. These
straps reach the south bus only through one long branch that runs from the
south joint to the north joint. Most of each sector's current is therefore
taken north. The north pins deliver 110.5 mA of ``VSS`` and 90.5 mA of
``VDD``, and the worst ``VSS`` drop is put on ``u_sector3``. The point
(1,297.83, 393.12) given for that drop is the node at which the analysis
ties the sector's 19 supply pins together, each fed at its middle, and not
a place on the layout.

The estimates come from a resistive model of the TopMetal1 and TopMetal2
grid of the r54 DEF (a session on r54's layout, ``top_grid_model.py``), and
they are the same for both edges. With each sector's pins tied at their
middles, as in the sign-off analysis, the model agrees within 0.3 mA a pin
with OpenROAD's drop analysis of the same layout run with each TopVia2
array taken as one joint, which joins every strap to both buses
(``top_drop.tcl``). With each pin taking the current that the sector's own
drop analysis of r54 draws from it, the pins at 1/2 carry more. The
sector's own grid shares current between its pins to a degree between
these two feeds, so each estimate is the range between them. With the
straps left unjoined to the south bus, the same model gives the split of
run r54 within 5 mA a pin.

In run r54 every north pin carries at least the high estimate of its
fraction, so the pins of both edges can be sized by the north figures of
the table, 44.1 mA at most. At that current a pin stays far below its limits:
1.6 mA/um of TopMetal2 against 11.2 mA/um, and 0.29 mA a TopVia2 cut
against 7 mA. With both edges joined, the drop to the sectors' pins is
greatest over ``u_sector1`` and ``u_sector2`` near the middle of the die:
3.4 to 3.6 mV with tied pins, and 7.0 mV (``VSS``) and 7.3 mV (``VDD``)
with the sector's own feed, against the 7.54 mV (0.629 %) of run r54. The
model holds no wire below TopMetal1, so it gives no drop for the column's
own cells.

Chip integration connects each pin on TopMetal2 from above its whole area.
No other TopMetal2 shape of either net may be placed within 5 um of a pin
of the other net.

4 Power, drop and current density
=================================

The peak workload is the testbench's sustained run: every sector takes two
non-colliding candidates every cycle, and the readout buffers write every
crossing and read 128 bits every crossing. Power is counted over that run
alone, at the typical corner. The static drop of each level is analysed on
its own: the sector fed at its TopMetal1 supply pins, and the top fed at its
twelve TopMetal2 tap pins with each sector's current at its supply pins.
The drops of the two levels add.

The figures of both levels are listed below. The sum of the two levels'
drops is the drop of a rail from the top's taps to a sector's cell.

==============================  ==============  ==============
Figure                          mtp_sector      mtp_top
==============================  ==============  ==============
Power at the peak workload      41.2 mW         180.2 mW
Worst static drop, VDD          0.136 %         0.494 %
Worst static drop, VSS          0.101 %         0.629 %
Share of 1.2 V at that power    0.6 %           1.0 %
Worst current density, of DC    27.2 %          22.7 %
==============================  ==============  ==============

The top's power counts each sector at the 41.2 mW of its own run. Through
both levels the worst rail (VSS) drops 0.730 %, or 0.913 % at 1.25 times
the workload's power, against 2 %. The sector's worst drop lies at the port
buffer ``input4150`` near its west edge on ``VDD`` and at the memories' clock
root on its east edge on ``VSS``. The top's lies over ``u_sector3`` (VSS) and
at the second readout buffer (VDD). The worst current density of both levels
is on Metal1.

The top's analysis ties each sector's 19 supply pins together and feeds
them at their middles, and it leaves most straps unjoined to their south
bus (section 3), so its tap currents and the place of its worst drop are
not those of the layout. Every supply wire and via of both levels
carries less than 70 % of the technology LEF's DC limit; the worst of each
layer is in ``<level>_em.rst``.

5 Reset, scan and memory BIST
=============================

Each of ``core_rst_n``, ``reg_rst_n`` and ``trst_n`` must be held low for at
least 100 ns, which covers its two-stage synchronizer and, for the core
reset, 12 core cycles. The core reset is synchronized on assertion as well
as on release. The outcomes of resets that meet are given in the Lenana-MTP
Interface Specification, section 8.

Every ``core_clk`` and ``reg_clk`` register is on one of twenty scan
chains. Each sector holds four chains of 679, 679, 679 and 677 flops, and
the top's own logic four chains of 332, 332, 330 and 89 flops, so the
longest chain at the top is 679 flops. Shifting needs ``scan_en`` = 1 and
``test_mode`` = 1 with the core and register clocks at 20 MHz. The TAP's
registers are on no chain.

A memory BIST run tests all 18 macros at once with March C- on two
backgrounds in 10,240 core cycles and a few more. It is started by writing
1 to MBIST_CTRL through the register port, or by raising the TAP's
MBIST_REQ level after it was seen low since the last core reset. The result
is read from MBIST_STATUS (bit 31 running, bit 30 done, bits 17 to 0 a
failing macro each) through the register port, or through the TAP's
MBIST_STATUS data register of 20 bits. The tables must be loaded again
after a run.

6 Constraints
=============

The port budgets of the top are those of the specification: 3.3 ns of
input delay on the candidate links and the ``ttc`` inputs, 3.7 ns of output
delay on the trigger output and 4.2 ns on readout, 11 ns each way on the
register port and 10 ns on the TAP, with 0.25 ns of setup and 0.05 ns of
hold uncertainty and 5 % of variation on cells and wires. The sector's
budgets are derived from the top's in the specification's section on
sector port budgets: 3.6 ns in on the candidate links, 2.5 ns in on the
east inputs, 6.0 ns out on the results, 4.0 ns out on the control, BIST
and discard outputs, and 4.5 ns each way on the scan ports (10 ns in
``shift``). Every budget counts from the mean clock arrival at the level's
registers, so a block placed again keeps its budgets whatever the clock
tree's insertion.

The sign-off constraints in ``constraints/`` find that mean arrival with a
helper of the sign-off tool. The hand-off constraints are plain SDC,
written for each level and mode from the final layout with every budget
resolved to a number against a reference pin: a register whose clock
arrives within 2.7 ps of the mean at all three corners. They time the
routed level only. In a plain timing session on the delivered netlist,
SPEF and libraries they give the sign-off run's worst setup and hold slack
within 1.0 ps in every mode and corner (``handoff-sdc-check``).
Recovery, removal and clock-gating checks are not SDC commands, and the
integrator's timer must have them turned on.

7 Fill and density
==================

Neither level draws metal or Activ fill, and the sign-off deck does not
check density. The kit's density rules were run on both GDS files
(``run_drc.py --density_only``). No maximum is exceeded, and each rule that
fails is a minimum, which fill at chip assembly must meet. The global
densities are listed below.

==========  ==============  ==========  ==========
Layer       Rule            Sector      Top
==========  ==============  ==========  ==========
Activ       35 to 55 %      31.3 %      29.0 %
GatPoly     15 % at least   23.6 %      22.6 %
Metal1      35 to 60 %      25.6 %      23.2 %
Metal2      35 to 60 %      15.8 %      14.4 %
Metal3      35 to 60 %      20.3 %      18.0 %
Metal4      35 to 60 %      18.1 %      16.9 %
Metal5      35 to 60 %      10.4 %      8.8 %
TopMetal1   25 to 70 %      7.9 %       12.1 %
TopMetal2   25 to 70 %      0.0 %       27.2 %
==========  ==============  ==========  ==========

The sector's figures were taken on the GDS of run r50, which is the same
file, byte for byte, as the release's. The top's were taken on the
release's GDS, with its TopMetal2 taps.

At the top, the local fill-window minimums of Metal1 to Metal5 (M1Fil.h to
M5Fil.h) also fail in 23 to 49 windows each. Chip assembly must add Activ
fill and metal fill on Metal1 to TopMetal1, keeping fill out of the supply
pins of section 3. GatPoly and the top's TopMetal2 meet their minimums.

8 Not checked
=============

The following are not checked, for the reasons given.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Reason
   * - crosstalk
     - No noise or crosstalk-delay analysis is part of sign-off or of the
       project's checks.
   * - scan capture
     - Only shifting is simulated on the final netlists; no capture cycle
       or ATPG pattern is applied.
   * - TAP start of a BIST run on the final netlist
     - The final-netlist BIST check starts its run through the register
       port; the TAP's start is tested on the RTL only.
   * - metal density
     - No fill is drawn (section 7).
   * - the sector's own straps in the top's drop analysis
     - The top ties each sector's supply pins together at one node and
       leaves most straps unjoined to the south bus (section 3).
   * - the spare cells that change 2 leaves
     - Change 2's 35 cells are covered by the equivalence check, sign-off's
       gate simulation of the final netlist and the scan shift check. The
       cells left are not simulated in use, and how a later change uses a
       group is given in the Specification, section 12.4.
   * - release 1.3's top against its start
     - The top's DEF equals release 1.2's byte for byte, and sign-off
       cannot compare a layout with itself, so its frozen table and its
       goals on the size of the change are open in the pending list as
       tool rows. The base digest check, the top nets check and the layer
       comparison stand in (section 12).

9 Status
========

Release 1.3 is the current release, and the README gives its commit and
its runs. ``make signoff`` runs the eight configurations of releases 1.0 to
1.3 and the project checks on the layouts of each release, and on release
1.3's also the spare check against the mapping, the base digest check, the
top nets check and the layer comparison. ``make handoff`` delivers release
1.3 with the mask layer lists of both levels. The pending list holds three
tool rows of ``mtp_top_eco2``, on its frozen table and its goals on cells
and rerouted nets, with the checks that stand in for them (section 8).

Release 1.2 is commit c8df0f1. All six configurations of releases 1.0 to
1.2 gave SIGNOFF PASS in the whole runs of ``make signoff`` (run r61),
release 1.2's two under the release bars (run r62), every project check
passed on the layouts of all three releases, and ``make handoff``
delivered every view and report of section 1 for each release from that
build. Release 1.1 is commit 6397824, signed off in runs r58 and r59, and
release 1.0 is commit 82e09c7, signed off in runs r54 and r55. What was not
checked is listed in section 8.

10 Release 1.1
==============

Release 1.1 adds LANE_ENABLE to each sector (Lenana-MTP Specification,
section 11) as an ECO on release 1.0's routed sector. Its views come from
the runs of ``mtp_sector_eco1`` and ``mtp_top_eco1`` in run r58 and the
release runs r59, made from commit 6397824. The sector's pins, its
abstract and the top's layout are release 1.0's. The comparison below is
``make eco-release-diff`` (``flow/release_diff.py``) of the two sector
builds of run r58.

==============================  ==============================================
View                            Change from release 1.0
==============================  ==============================================
LEF abstract                    none: the same 328 pins, layers, shapes and
                                antenna values
Liberty, three corners          the same pins and timing arcs; 7,557 of
                                10,932 values of the slow view changed, the
                                largest the setup time of ``bx_first``, from
                                1.908 to 3.194 ns (1.275 to 1.887 ns at
                                typical; at fast the largest is that of
                                ``bist_en``, 0.262 to 0.578 ns); the slow
                                output transition tables of
                                ``ctl_rdata[16]`` hold 6 load points, not 7,
                                as the view writer merged one
GDS                             cells and wiring within x = 523 to 2,560 um
                                and y = 213 to 463 um; no change elsewhere
Netlist and SPEF                145 cells added (111 gates, 2 flops, a clock
                                leaf buffer, 31 repeaters), 43 removed and
                                373 nets rerouted
Top GDS and netlist             the sector's cell replaced; the top's own
                                cells, wires and vias unchanged
==============================  ==============================================

.. image:: mtp_sector_eco1_layout.png
   :width: 640
   :alt: the ECO's cells on the routed sector, run r58

The picture shows where the ECO's cells stand on the sector of run r58:
added cells in red, the LANE_ENABLE flops in green and the places of the
swept cells in blue.

The figures that release 1.1 moves are listed below. Every other figure
of sections 2 to 7 stands.

==================================  ================  ================
Figure                              Release 1.0       Release 1.1
==================================  ================  ================
Sector setup slack, slow            +1.056 ns         +1.008 ns
Sector hold slack, fast             +0.094 ns         +0.096 ns
Top setup slack, slow               +0.450 ns         +0.405 ns
Flat setup slack, slow              +0.461 ns         +0.414 ns
Top and flat hold slack, fast       +0.104 ns         +0.104 ns
Sector mean clock latency           1.379 ns slow     1.383 ns slow
                                    0.893 ns typical  0.896 ns typical
                                    0.612 ns fast     0.611 ns fast
Port registers' window              0.051 ns slow     0.049 ns slow
                                    0.037 ns typical  0.035 ns typical
                                    0.031 ns fast     0.030 ns fast
Sector clock slew, worst            78.5 ps           81.9 ps
Sector flops and scan chains        2,714: 3 x 679,   2,716: 4 x 679
                                    1 x 677
Sector placed cells                 20,062            20,164
Sector cell area                    339,024 um2       339,955 um2
Sector power, typical               41.15 mW          41.22 mW
Top power, sectors included         180.25 mW         180.53 mW
Sector drop VDD / VSS               0.136 / 0.101 %   0.136 / 0.103 %
Top drop VDD / VSS                  0.494 / 0.629 %   0.494 / 0.630 %
Rail sum x 1.25, VSS                0.913 %           0.915 %
Current a rail at the taps          150.2 mA          150.4 mA
Largest tap (VSS, 1/6 north)        44.1 mA           44.2 mA
Current density, worst              27.2 % sector     27.2 % sector
                                    22.7 % top        22.7 % top
==================================  ================  ================

Each sector chain holds 679 flops in release 1.1: the two LANE_ENABLE
flops follow the 403rd flop of chain 3. Section 2.4 gives release 1.0's
clock latency and port window; release 1.1's are those above, from the
clock checks of the ECO sector's run, and its Liberty views carry them.
The largest Liberty change, the setup time of ``bx_first``, comes from the
ECO's new cone of the link input's valid registers: its gates stand in
free sites and its nets carry repeaters, and the path from ``bx_first`` to
``lane0_valid`` grew from 2.27 to 3.38 ns at slow, leaving +1.643 ns against
the sector's port budget (a timing report of each release's routed sector
at slow, read after run r57). The top's flat timing with the new views
keeps +0.414 ns at slow. A chip that wired
release 1.0 needs no change at the sector's or the top's pins; its timing
takes the new Liberty views, and its layout the new sector GDS.

11 Release 1.2
==============

Release 1.2 places groups of spare cells in both levels (Lenana-MTP
Specification, section 12) on release 1.1's routed layouts. Its views come
from the runs of ``mtp_sector_spares`` and ``mtp_top_spares`` in run r61
and the release runs r62. The function, the pins, the outline, the clock
tree and the place of every cell of release 1.1 are kept. Every group holds
the 20 cells of Specification 12.1, and its centre below is the mean of its
cells' centres in the level's own coordinates, from the spare stage's
report of run r61 (``9_spares.rpt``). The crowding is that of the global
router's map under the group's footprint (Specification 12.2).

The sector's 26 groups are listed below.

======  ==============  ==========  ==========  ======================
Group   Area            x (um)      y (um)      Crowding, mean / worst
======  ==============  ==========  ==========  ======================
01      west end            149.09      584.20  0.41 / 0.49
02      west end            158.69      421.66  0.42 / 0.44
03      west end            149.09      258.74  0.46 / 0.62
04      west end            149.09       96.58  0.41 / 0.49
05      west end            379.20      584.20  0.39 / 0.39
06      west end            332.54      425.25  0.51 / 0.65
07      west end            386.06      259.88  0.61 / 0.70
08      west end            379.20       96.58  0.39 / 0.39
09      channel             550.25      335.29  0.62 / 0.73
10      channel             707.98      339.07  0.59 / 0.70
11      channel             903.74      344.55  0.76 / 0.86
12      channel            1057.61      329.43  0.67 / 0.77
13      channel            1219.63      340.96  0.55 / 0.61
14      channel            1383.10      339.63  0.56 / 0.71
15      channel            1534.39      339.25  0.71 / 0.81
16      channel            1730.21      341.52  0.81 / 1.00
17      channel            1884.74      338.69  0.76 / 0.88
18      channel            2034.72      325.08  0.62 / 0.72
19      east end           2213.09      583.63  0.40 / 0.44
20      east end           2211.65      433.75  0.47 / 0.58
21      east end           2232.46      231.15  0.47 / 0.72
22      east end           2213.09       96.77  0.40 / 0.44
23      east end           2484.00      584.20  0.41 / 0.48
24      east end           2464.13      453.60  0.54 / 0.79
25      east end           2464.61      225.29  0.46 / 0.63
26      east end           2484.00       96.58  0.41 / 0.48
======  ==============  ==========  ==========  ======================

The top's 27 groups are listed below.

======  ==============  ==========  ==========  ======================
Group   Area            x (um)      y (um)      Crowding, mean / worst
======  ==============  ==========  ==========  ======================
01      west strip           20.23     2654.32  0.52 / 0.63
02      west strip           20.23     2253.64  0.51 / 0.61
03      west strip           22.44     1854.66  0.55 / 0.71
04      west strip           19.85     1456.24  0.52 / 0.63
05      west strip           23.57     1051.60  0.57 / 0.71
06      west strip           20.23      653.18  0.52 / 0.65
07      west strip           20.59      252.88  0.52 / 0.65
08      column north       2747.71     2756.19  0.39 / 0.39
09      column north       2747.33     2561.33  0.46 / 0.50
10      column north       2747.26     2365.71  0.45 / 0.47
11      column south       2747.33      539.03  0.46 / 0.50
12      column south       2747.18      343.41  0.42 / 0.45
13      column south       2747.52      149.50  0.39 / 0.39
14      column gap         2743.78     1453.22  0.51 / 0.74
15      column north       2923.82     2755.43  0.40 / 0.44
16      column north       2922.82     2561.14  0.40 / 0.44
17      column north       2923.20     2365.71  0.42 / 0.45
18      column south       2970.82      538.84  0.39 / 0.40
19      column south       2923.82      343.79  0.40 / 0.44
20      column south       2922.82      149.50  0.40 / 0.44
21      column east        2958.72     2152.52  0.47 / 0.69
22      column east        2949.12     1918.54  0.57 / 0.75
23      column east        2947.20     1689.28  0.75 / 0.87
24      column east        2948.74     1455.49  0.77 / 0.86
25      column east        2951.38     1221.13  0.77 / 0.90
26      column east        2948.47      986.01  0.73 / 0.88
27      column east        2950.30      744.47  0.55 / 0.79
======  ==============  ==========  ==========  ======================

.. image:: mtp_sector_spares_layout.png
   :width: 640
   :alt: spare groups on the routed sector, run r61

.. image:: mtp_top_spares_layout.png
   :width: 640
   :alt: spare groups on the routed top, run r61

The pictures (``make spares-pictures``, run r61) show each group's cells in
red, its flop darker, and its grid point as a blue cross, with the gcells
of crowding 0.90 or more shaded. Five groups of the sector (05, 08, 19, 22
and 23) and two of the top (08 and 15) are the nearest group of no logic
cell, since the corners of the sector's ends and the north end of the
top's column hold no logic. They stand on the grid for a later change and
take 0.07 point of the sector's utilization.

A metal-only change uses a group as Specification 12.4 describes. The
spare cells carry no don't-touch property in the delivered views, so a
tool that removes unloaded cells must be kept from the ``spare_*``
instances.

The comparison below is ``make spares-release-diff``
(``flow/release_diff.py``) of the sector builds of releases 1.1 and 1.2 in
run r61.

==============================  ==============================================
View                            Change from release 1.1
==============================  ==============================================
LEF abstract                    none: the same 328 pins, layers, shapes and
                                antenna values
Liberty, three corners          the same pins and timing arcs; 7,310 of
                                10,932 values of the slow view changed, by
                                at most 15.1 ps (``core_clk``'s own arc,
                                7.368 to 7.383 ns), and by at most 6.1 ps at
                                typical and 3.7 ps at fast (``ctl_rdata[3]``).
                                The views carry no leakage figure
GDS                             the groups' cells, their tie wires and the
                                neighbours that the router moved, within x =
                                137 to 2,580 um and y = 87 to 593 um
Netlist and SPEF                520 cells and 130 tie nets added, nothing
                                removed; 42 release nets rerouted beside them
Top GDS and netlist             the sector's cell replaced; 540 cells and 135
                                tie nets of the top's own added
==============================  ==============================================


The figures that release 1.2 moves are listed below against release
1.1's. Every other figure of sections 2 to 7 and 10 stands.

==================================  ================  ================
Figure                              Release 1.1       Release 1.2
==================================  ================  ================
Sector setup slack, slow            +1.008 ns         +0.993 ns
Sector hold slack, fast             +0.096 ns         +0.096 ns
Top setup slack, slow               +0.405 ns         +0.404 ns
Flat setup slack, slow              +0.414 ns         +0.413 ns
Top and flat hold slack, fast       +0.104 ns         +0.104 ns
Sector mean clock latency           1.383 ns slow     1.384 ns slow
                                    0.896 ns typical  0.896 ns typical
                                    0.611 ns fast     0.611 ns fast
Port registers' window              0.049 ns slow     0.049 ns slow
                                    0.035 ns typical  0.036 ns typical
                                    0.030 ns fast     0.030 ns fast
Sector clock slew, worst            81.9 ps           82.0 ps
Sector placed cells                 20,164            20,684 (520 spare)
Sector cell area                    339,955 um2       345,616 um2
Sector utilization, routed          56.42 %           56.76 %
Top placed cells                    9,584             10,124 (540 spare)
Top cell area                       143,566 um2       149,445 um2
Sector leakage, typical             5.882 uW          5.942 uW
Sector power, typical               41.22 mW          41.23 mW
Top power, sectors included         180.53 mW         180.54 mW
Sector drop VDD / VSS               0.136 / 0.103 %   0.136 / 0.103 %
Top drop VDD / VSS                  0.494 / 0.630 %   0.494 / 0.630 %
Rail sum x 1.25, VSS                0.915 %           0.915 %
Current a rail at the taps          150.4 mA          150.5 mA
Largest tap (VSS, 1/6 north)        44.2 mA           44.2 mA
Current density, worst              27.2 % sector     27.2 % sector
                                    22.7 % top        22.8 % top
==================================  ================  ================

The sector's worst setup path is change 1's read-back, from
``request_addr[0]`` to ``ctl_rdata[0]``, as in release 1.1. It lost 15 ps,
because two of its nets gained capacitance from new wires beside them:
the output of ``eco1_cell17``, which stands 17 um from group 12's centre, gained
0.5 fF and the long output net of ``eco1_repeater136`` 1.2 fF, which the
sign-off extraction counts to ground. No net of the path was rerouted,
and no clock net changed, so the clock tree's arrivals are release 1.1's
within 1 ps. The leakage is sign-off's power
figure at the typical corner, since the timing views carry none. A chip
that wired release 1.1 needs no change at the sector's or the top's pins;
its timing takes the new Liberty views, and its layout the new GDS of
both levels.

12 Release 1.3
==============

Release 1.3 adds change 2, the empty-segment veto (Lenana-MTP
Specification, section 13), as a metal-only change on release 1.2's routed
sector. Its views come from the sign-off runs of ``mtp_sector_eco2`` and
``mtp_top_eco2``, and the README gives the release's commit and runs. Each
cell of both levels, fill included, keeps its master, place and
orientation, and the pins, the outline and the clock tree are release
1.2's. The top's RTL, cells and wires are unchanged, and its final stage
runs again only to take the new sector views.

The views of release 1.3 differ from release 1.2's as listed below.

==============================  ==============================================
View                            Change from release 1.2
==============================  ==============================================
LEF abstract                    none, the file is release 1.2's byte for byte
Liberty, three corners          written again from the new routes, each
                                corner in a separate session
GDS                             Metal2 to Metal5 and Via1 to Via4 only
Netlist and SPEF                35 spare cells joined by 35 new nets, and 58
                                release nets with pins moved, 93 nets routed
                                again in all, with no cell added, removed or
                                moved
Top DEF                         none, the file is release 1.2's byte for byte
Top GDS                         the sector's cell replaced, with Metal2 to
                                Metal5 and Via1 to Via4 changed inside the
                                sector instances alone
==============================  ==============================================

The layer comparison of each level against release 1.2 fails on any layer
below Metal1, and on release 1.3 it finds the eight layers above and no
other. The masks of Metal1, of TopVia1 to TopMetal2 and of the base layers
are therefore those of release 1.2. ``make handoff`` puts each level's
comparison into ``mtp_sector_mask_layers.txt`` and
``mtp_top_mask_layers.txt``. The base digest check holds all instances of
both levels, fill included, to the digest committed from release 1.2's
layouts (``eco/release1.2_base.digest``, 78,046 sector and 64,717 top
instances) with their masters, places and orientations, and the top nets
check finds no net of the top changed from release 1.2's.

LANE_ENABLE (control-port address 0x1014, at ``reg_addr`` 0x1014 + 0x2000 s
for sector s at the top) gains bit 2, EMPTY_VETO. The register's fields are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 62

   * - Bits
     - Name
     - Reset
     - Function
   * - [1:0]
     - lane enable
     - 0x3
     - bit l enables lane l, as in release 1.1
   * - [2]
     - EMPTY_VETO
     - 0
     - while 1, a word of either lane with a quality of 0 in its inner,
       middle or outer field is dropped before its queue and counted
       nowhere
   * - [31:3]
     -
     - 0
     - must be written 0, read 0

Release 1.2 ignored writes to bits [31:2], and a host could enable both
lanes by writing 0xFFFFFFFF. On release 1.3 that write also sets the
veto. A host enables both lanes by writing 0x3, or 0x7 to set the veto as
well. At its reset value, or with bit 2 written 0, the sector behaves as
release 1.2 does, with the same latency and throughput. The write window
and the requests and resets that meet the register are given in the
Interface Specification, sections 7.2, 7.3 and 8.4.

The register's flop is group 12's spare flop, stitched into chain 1 of
each sector. Chain 1 now holds 680 flops and the other three 679, so the
longest chain at the top is 680 flops. Section 5 stands otherwise.

Change 2 uses 35 spare cells in groups 01 to 04 and 09 to 12 of the sector
(Specification, section 13.3). The other 18 groups of the sector and the
top's 27 groups are whole, each with its 15 spare cells besides its 5 tie
cells. The spare check of release 1.3 reads the mapping, holds each used
cell to it and each unused cell to release 1.2's rules, and counts 35
cells used and 485 left of the sector's 520, tie cells included. No cell
moved, so the worst distance from a logic cell to a group is release 1.2's
226.97 um (run r61). The cells left in the groups that change 2 used are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 14 66 12

   * - Group
     - Area
     - Cells left
     - Left
   * - 01
     - west end
     - flop, buf_4, 2 buf_1, 2 inv, 1 nand2, a21oi, o21ai, a22oi, xnor2,
       diode
     - 12
   * - 02
     - west end
     - flop, 2 buf_1, 2 inv, 1 nand2, xnor2, diode
     - 8
   * - 03
     - west end
     - flop, 2 buf_1, 2 inv, 1 nand2, xnor2, diode
     - 8
   * - 04
     - west end
     - flop, buf_4, 2 buf_1, 2 inv, 1 nand2, a21oi, o21ai, a22oi, xnor2,
       diode
     - 12
   * - 09
     - channel
     - flop, buf_4, 2 buf_1, 1 inv, 2 nand2, 2 nor2, o21ai, a22oi, xnor2,
       diode
     - 13
   * - 10
     - channel
     - flop, buf_4, 2 buf_1, 1 inv, 2 nand2, 2 nor2, o21ai, a22oi, xnor2,
       diode
     - 13
   * - 11
     - channel
     - flop, 2 buf_1, 2 inv, 2 nand2, 2 nor2, a21oi, o21ai, a22oi, xnor2,
       diode
     - 14
   * - 12
     - channel
     - 1 nand2, 1 nor2, a21oi, xnor2, diode
     - 5
   * - total
     -
     -
     - 85

Group 12 has no flop left. Groups 02, 03 and 11 have given their
sg13g2_buf_4 to a data net, so their flop can serve a later change only on
a clock net with room for one more load. The timing of the new paths is
given in the Specification, section 13.4, and the sign-off figures of both
levels are recorded with the release's runs. A chip that wired release 1.2
needs no change at the sector's or the top's pins. Its timing takes the new
Liberty views, its layout the new GDS of both levels, and its host the rule
on LANE_ENABLE above.

13 Release 2.0
==============

Release 2.0 keeps release 1.3's function, ports, pins, pin order and
outline at both levels, so a chip that wired release 1.3 needs no change
at the sector's or the top's pins, and the abstracts keep their shapes.
Every layer of both levels is new, so the chip takes release 2.0's GDS of
both levels, the sector's LEF and its three Liberty views, the netlists,
the SPEF and the hand-off constraints (``make handoff``, which collects
release 2.0 by default). The register map and the reset values are
release 1.3's.

The clock gates stop only registers that hold, and each gate's test input
is ``scan_en``, so scan shift clocks every register as before. The chains
keep their count and lengths of 677 to 680 flops in the sector, and each
sector chain ends on a register that every reset sets. The top's own
registers are clocked about 0.25 ns after the sectors' at slow, against
0.05 ns in release 1.3, and the flat timing of both levels together meets
hold with +0.178 ns at slow and +0.104 ns at fast.

Release 2.0 is 5.0% under release 1.3's power at both levels and misses
its power goals (Lenana-MTP Specification, section 14.6). The spare groups
of both levels are placed again by the rules of section 12 of the
specification, and release 1.3's use of groups 01 to 04 and 09 to 12 does
not carry over: every group of release 2.0 is whole.

14 Release 3.0
==============

Release 3.0 is a derivative chip: release 1.3's four sectors under a new
top whose readout keeps 1024 crossings. The sector's GDS, LEF, Liberty
views and netlist are release 1.3's, byte for byte, so a chip that wired
release 1.3's sector keeps that wiring inside the top. A chip that used
release 1.3's top must make the changes listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - release 1.3
     - release 3.0
   * - outline
     - 3,067.20 x 2,906.82 um
     - 3,212.64 x 2,906.82 um, the east column 145.44 um wider
   * - west-edge pins
     - as placed
     - unchanged (584 pins)
   * - east-edge pins
     - as placed
     - moved 145.44 um east with the edge, same order and y (418 pins)
   * - TopMetal2 taps, x of the VSS pins
     - 1/6, 1/2 and 5/6 of the core
     - 522.24, 1,575.60 and 2,635.96 um (Specification 15.4)
   * - ACCEPT_LATENCY
     - [8:0], 0 to 511
     - [9:0], 0 to 1023
   * - ID register
     - 0x4D545031
     - 0x4D545044
   * - memory BIST run
     - about 10,250 core cycles
     - 20,489 core cycles from the start edge to done
   * - power at the peak workload
     - 180.7 mW (185.7 mW corrected)
     - 183.2 mW (190.1 mW corrected, run r138)

The corrected power counts each readout buffer's accesses at the
Liberty's energies (Specification 15.6). Software that reads the ID can
tell the readout's depth, and a host must allow 20,489 cycles
(170.4 us) for a BIST run before it polls MBIST_STATUS. After a core
reset the readout returns empty slots until 1024 crossings have been
written, against 512 in release 1.3. The JTAG IDCODE, the register map
otherwise, the trigger output and every latency are release 1.3's.

Releases 3.0 and 4.0 carry the top-level repair of Specification section
17, which a chip's test program and firmware see in five places. The TAP
moves at the first rising ``tck`` edge after ``trst_n`` rises, as IEEE
1149.1 has it, with ``tms`` held at 1 while ``trst_n`` rises, where release
1.3 needs two more edges in Test-Logic-Reset. The orbit's ``ttc_bc0`` is
taken after every core reset wherever it falls. A register request whose
``reg_ack`` the host has seen is not performed again after a reset, and a
host must still lower ``reg_req`` before its next request. After power-up
``reg_req`` must be low at a rising ``reg_clk`` edge before the first
request is raised. A TAP capture of MBIST_STATUS shows a change at the
fifth rising ``tck`` edge after the core made it, or at the sixth when a
synchronizer's first stage resolves late (Interface Specification,
sections 4.2, 5, 8.2, 8.3 and 10).

Release 2.0's sector has release 1.3's pins, pin order and outline, so
the top's wiring would take it, but release 3.0 was built and signed off
with release 1.3's sector only. The hand-off (``make handoff``, which
collects release 3.0 by default) holds the top's GDS, netlist, SPEF and
hand-off constraints, the drop and current reports at the peak workload,
and release 1.3's sector views.

15 Release 4.0
==============

Release 4.0 is a speed grade of release 1.3, laid out anew at both levels
and signed off at a core clock of 7.5606 ns, 132.264 MHz (Lenana-MTP
Specification, section 16). A chip that used release 1.3 keeps its
wiring. Both levels keep release 1.3's pins, pin order and outline, the
top keeps its TopMetal2 taps (section 3) and its supply grid, and the
sector keeps its supply straps (section 2.2). The register map, the reset
values, the ID and every latency in cycles are release 1.3's, and the top
carries the repair that section 14 describes for release 3.0. Every layer
of both levels is new, so the chip takes release 4.0's views of both
levels. The items that change for the chip are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 34 38

   * - item
     - release 1.3
     - release 4.0
   * - core clock
     - 8.3167 ns (120.24 MHz)
     - 7.5606 ns (132.264 MHz) at most
   * - crossing clock served
     - 40.08 MHz
     - up to 44.09 MHz
   * - latency
     - 22 cycles, 183.0 ns
     - 22 cycles, 166.3 ns at 7.5606 ns
   * - memory BIST run
     - 10,240 march cycles, 85.2 us
     - 10,240 march cycles, 77.4 us at 7.5606 ns
   * - power at the peak workload
     - 180.7 mW, 185.7 mW with the buffers' counted power
     - 202.9 mW, 208.3 mW with the buffers' counted power (run r137)
   * - timing views
     - written with release 1.3's constraints at 8.3167 ns
     - written from the new layouts with the grade's constraints at 7.5606 ns
   * - sector hold on ``cand*``
     - from the mean clock arrival
     - lower in the Liberty views, since the sector pads these inputs itself

The top's port budgets stay in ns: 3.3 ns in on the candidate links and
the ``ttc`` inputs, 3.7 ns out on the trigger output, 4.2 ns on the
readout and 11 ns each way on the register port on its 40 MHz clock, with
release 1.3's uncertainty and variation (section 6). The chip's own paths
to the core's pins therefore keep their times, while the core's share of
each cycle shrinks. At 1.25 times the measured power, with the readout
buffers' counted current, the drop of both levels is 1.311% on VDD and
1.110% on VSS against 2%, and the worst current density 56.0% of the LEF
limit against 70% (run r139).

The sector's Liberty views ask less hold on the candidate inputs than
release 1.3's did. The sector constrains these inputs from 0.2 ns before
its mean clock arrival and pads their hold paths in its own west end
(Specification 16.2), so the top need not pad the links in its port
strip. A chip that places the sector itself meets the sector's
budgets of Specification 16.2, in which the results leave 5.3 ns to the
logic that takes them, against 6.0 ns in release 1.3.

Release 4.0's hand-off holds the views of section 1 for both levels: the
GDS of both levels, the sector's LEF and its Liberty views at the slow,
typical and fast corners written at the new clock, the routed netlists
and SPEF of both levels, the hand-off SDC of each level and mode at
7.5606 ns, and the drop and current-density reports of both levels at the
peak workload, the top's with the readout buffers' counted power
(``make handoff RELEASE=4.0``, 26 files). The sign-off figures are given
in the Specification, section 16.7.
