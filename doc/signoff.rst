==========================================
Lenana-MTP Sign-off
==========================================

1 Sign-off
==========

Both levels of Lenana-MTP are signed off by the installed ``signoff``
command, one whole run for the sector partition and one for the top level,
each with its own configuration and the specification's locked limits.
Release 1.1 adds two configurations, ``mtp_sector_eco1`` and
``mtp_top_eco1``, for the layouts after the ECO of change 1. Each includes
its level's locked limits and the settings that every release shares
(``signoff/mtp_sector.common.toml``, ``signoff/mtp_top.common.toml``), and
adds a frozen table against release 1.0's database and goals on the
patch's size (Lenana-MTP Specification, section 11.3). Release 1.2 adds
``mtp_sector_spares`` and ``mtp_top_spares`` for the layouts with spare
cells, with frozen tables against release 1.1's final layouts and goals
on the cells and nets that the groups add (Specification, section 12).
Release 1.3 adds ``mtp_sector_eco2`` and ``mtp_top_eco2`` for the
metal-only change 2, with frozen tables that keep the base layers of
release 1.2's final layouts and goals of no cell added, removed, moved or
resized (Specification, section 13.5). Release 2.0 adds
``mtp_sector_rev2`` and ``mtp_top_rev2`` for the power revision, with
release 2.0's locked limits and their power goals, equivalence against
release 1.3's synthesis of each level, and frozen tables that keep the
pins, their order and the outline of release 1.3's final layouts
(Specification, section 14). Release 2.1 keeps both configurations for
its re-laid levels. Release 3.0 adds ``mtp_top_deep`` for the
deep-readout top, with its locked limits (release 1's top limits, a die
area goal of at most 9,340,000 um2 and the bench's readout depth of at
least 1023), release 1.3's sector and that sector's own run, equivalence
against the synthesis of the patched top and a frozen table that keeps
the pins' order of release 1.3's top (Specification, section 15).
Release 4.0 adds ``mtp_sector_speed`` and ``mtp_top_speed`` for the speed
grade, with release 4.0's locked limits (release 1.3's with the core
clock at 7.5606 ns in ``func`` and ``bist``), the speed grade's
constraints and port budgets (``signoff/mtp_sector_speed.common.toml``,
``signoff/mtp_top_speed.common.toml``), the top's sector macro from
``mtp_sector_speed`` and its own run, equivalence against each level's
own synthesis, and frozen tables that keep the pins, their order and the
outline of release 1.3's final layouts (Specification, section 16).
Both configurations run ``full_queue`` as an extra bench beside release
1.3's twelve runs, since sign-off takes at most twelve runs in a design
file, so it counts for coverage and mutants but not at a release. Its
project checks run at the new clock, and it adds the lead report at both
levels, the strict antenna deck on the top GDS and the status crossing
check of the top-level repair (``make tap-status-crossing``), which runs
on releases 4.0 and 3.0 (Specification, section 17). The configurations
of releases 3.0 and 4.0 list ``trst_n`` to the TAP as a crossing of scheme
other, since their TAP takes it without a synchronizer, and those of
releases 1.0 to 2.1 keep its synchronizer entry. The project adds ten checks of its own for what that command does not judge:
timing and clock arrival across the hierarchy, the scan chains, the state of
the control outputs after reset, the memory BIST, supply current density,
TopMetal2 spacing beside wide lines, the floorplan's outline, the antenna
values of the sector's abstract and the hand-off constraints. Release 1.2
adds two more for its own layouts: the spare check and the routed
sector's utilization with its spares. Release 1.3 adds three: the base
digest of both levels against release 1.2's, the top's nets against
release 1.2's, and the comparison of each level's GDS layers with release
1.2's, and runs the spare check against change 2's mapping.

``make signoff`` builds and signs off releases 3.0 and 2.1 from a clean
checkout: release 1.3's layouts and synthesis first, since release 3.0
takes its sector and release 2.1 its pins and is proved against its
synthesis, then release 3.0's top and both levels of release 2.1 to GDS,
the whole sign-off of ``mtp_sector_eco2`` (whose run release 3.0's levels
check reads), ``mtp_top_deep``, ``mtp_sector_rev2`` and ``mtp_top_rev2``,
every project check of section 2 and the spare check on both releases'
layouts, release 3.0's lead report and both benches, the readout buffer
current of both releases, release 2.1's power breakdown and the drop and
current reports. ``make signoff-release1`` rebuilds and signs
off releases 1.0 to 1.3, every step from a clean checkout, in this order:

1. both levels of release 1.0 are built to GDS, with the sector's timing
   views (``sector-gds``, ``sector-views`` and ``top-gds``), the ECO is
   applied to them (``eco-sector-views`` and ``eco-top``), and the spare
   stage to the ECO's layouts (``spares-sector-views`` and
   ``spares-top``), and change 2's metal-only stage to release 1.2's
   (``eco2-sector-views`` and ``eco2-top``), each level's after its base
   digest check;
2. the sign-off command runs whole on ``mtp_sector`` and ``mtp_top`` into
   ``build/signoff``, on ``mtp_sector_eco1`` and ``mtp_top_eco1`` into
   ``build/eco1/signoff``, on ``mtp_sector_spares`` and
   ``mtp_top_spares`` into ``build/spares/signoff``, then on
   ``mtp_sector_eco2`` and ``mtp_top_eco2`` into ``build/eco2/signoff``;
3. each project check of section 2 runs on release 1.0's layouts, then on
   release 1.1's, release 1.2's and release 1.3's, the hand-off
   constraints of section 2.11 written first, with ``spare-check`` and
   ``spares-utilization`` on release 1.2's, and ``spare-check`` with change
   2's mapping, ``eco2-base``, ``eco2-top-nets`` and ``layer-diff`` on
   release 1.3's;
4. the drop and current reports for hand-off are written from each
   release's two runs (Lenana-MTP Integration Notes, section 4), named by
   the make variables ``RUN`` and ``COMMIT``.

A step runs even when one before it failed, except that a build that stops
ends the target at once. One summary line is printed for each sign-off run
and each check, and the target fails if any of them failed. A sign-off run
passes only with the verdict SIGNOFF PASS: OPEN, which means that every
failure stands on the pending list, also exits 0 but counts as a failure
here. A failure of a project check is listed in the pending list under a
key without a colon, with its figure.

Every project check fails where it cannot run: a missing netlist, layout or
parasitics file, a netlist that does not read, a simulation without a
verdict line or a timing session that timed no path ends the check with a
failure that names the cause. Each check has a bad case in ``tests/cases``
and a make target named after the check with ``-bad`` appended, which passes
only if the check fails on that case in the expected way. ``make
checks-bad`` runs all ten, the spare check's and the reports' own bad cases.

2 Project checks
================

2.1 Summary
-----------

The checks, their limits and the source of each limit are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - target
     - limit
     - source
   * - ``flat-timing``
     - setup and hold slack at least 0 ns
     - Lenana-MTP Specification, section 2: three modes at the slow and the
       fast corner, with the uncertainty and variation given there
   * - ``clock-skew``
     - every register's clock within 3 % of the period or 0.5 ns of its
       clock's mean arrival, whichever is larger
     - the sign-off command's window for registers on port paths in a
       design with macros, applied to every register of both levels
   * - ``scan-shift``
     - every chain shifts in exactly its traced length, 4 chains in the
       sector and 20 at the top
     - Lenana-MTP Interface Specification, section 9
   * - ``reset-outputs``
     - control outputs at 0 or 1 from cycle 300 to 500 after reset
     - Lenana-MTP Interface Specification, section 8
   * - ``mbist``
     - a run completes and reports no failing macro of the 18
     - Lenana-MTP Interface Specification, sections 6.2 and 11
   * - ``current-density``
     - 70 % of the technology LEF's DC limit in every supply wire and via
     - Lenana-MTP Specification, section 9
   * - ``topmetal2-spacing``
     - 5 um beside a TopMetal2 line wider than 5 um over a run of more
       than 50 um
     - Lenana-MTP Specification, section 9 (the kit's rule TM2.bR)
   * - ``outline``
     - sector utilization 51.0 to 58.0 %, sector aspect 3.5 to 4.5,
       channels between sectors 0 to 30 um
     - Lenana-MTP Specification, section 7
   * - ``abstract-antenna``
     - each signal pin's gate and diffusion areas in the abstract equal to
       those of the cells on its net, within 0.5 %
     - the kit's antenna rules, through the cell library's own figures
   * - ``handoff-sdc-check``
     - worst setup and hold slack of the hand-off constraints within 10 ps
       of the sign-off run's, in every mode and corner
     - Lenana-MTP Integration Notes, section 6
   * - ``spare-check``
     - every group complete, every spare input on a tie net of its own
       group, no spare output on a net, at most 8 loads a tie cell, every
       logic cell within 250 um of a group's centre; 26 groups in the
       sector and 27 at the top
     - Lenana-MTP Specification, section 12
   * - ``spares-utilization``
     - the routed sector with its spares at most 58.0 %
     - Lenana-MTP Specification, sections 7.1 and 12.3
   * - ``eco2-base``
     - every instance of both levels, fill included, with the master,
       place and orientation that release 1.2's committed digest holds
     - Lenana-MTP Specification, section 13.5
   * - ``eco2-top-nets``
     - no net of the top, clock nets too, with pins or wiring other than
       release 1.2's
     - Lenana-MTP Specification, section 13.5
   * - ``layer-diff``
     - no GDS layer below Metal1 differing from release 1.2's, at either
       level
     - Lenana-MTP Specification, section 13.5

2.2 Flat timing
---------------

The top's final netlist is linked with the sector's final netlist, so that
each of the four instances holds the sector's own gates. The top's
parasitics are read for the top, and the sector's for each instance by its
path (``u_sector0`` to ``u_sector3``). Netlists and parasitics are those that
the sign-off command writes from each level's final layout, one parasitics
file per corner, so that their names agree, and the check needs a whole
sign-off run of both levels before it. Each of the modes
``func``, ``shift`` and ``bist`` is timed with the top's constraints of that
mode at the slow corner (1.08 V, 125 C) and at the fast corner (1.32 V,
-40 C; the memory's fast view is characterized at -55 C), in a session of
its own with one corner loaded. The check fails on a negative setup or hold
slack in any of the six sessions, and on any driver without parasitics
but the open output of a spare cell, which drives no net and is counted
apart.
Worst and total slack are printed for each session, and the worst paths are
written beside the log.

Pulse width and the electrical limits are not judged here, since the
sign-off command judges them on each level. Crosstalk is not analysed.

The bad case is a top with two copies of a small partition between two
registers. With light parasitics on both copies the check must pass. With
3 pF on the second copy's output it must fail on setup, and with the second
copy's parasitics file missing it must fail as one that cannot run. With
an open spare inverter in the partition it must pass and count two spare
outputs, and with an unextracted inverter in its place it must stop.

2.3 Clock arrival and clock slew
--------------------------------

The same sessions give the late arrival of each clock at every register
that its rising edge triggers, in the four sectors and at the top. For each
clock, the mean, least and greatest arrival are printed for each level and
for all registers together, and the check fails if any register lies
further from the mean than the window. The window is the larger of 3 % of
the clock's period in that mode and 0.5 ns, which is the sign-off command's
window for registers on port paths in a design with macros. In the flat
view every register of a sector can meet a top register through the
sector's ports, so the window is applied to all of them. With a core clock
of 8.3167 ns the window is 0.5 ns on each side of the mean. Memories are
listed apart and left out of the mean, because the Lenana-MTP Specification,
section 8, clocks them about 0.8 ns ahead of the registers. Registers on a
falling clock edge (the TAP's ``tdo`` register) are not included.

The constraints of every mode set no clock-path transition limit (no
``set_max_transition -clock_path``), so there is no limit to hold the clock
slew to. The check reports that finding and the worst slew at a register
clock tree pin (ports, tree cells, register and memory clock pins, 16,382
on release 3.0's top), and passes on the slew only for that reason, and
it fails if any tree pin has no slew. Should the constraints set such a
limit, every clock tree pin is held to it. The
general transition limit of 1.0 ns and the clock-pin slew at the typical
corner are judged by the sign-off command on each level.

The bad cases are the same small top with a 2 ns wire on the second copy's
clock, which must fail the window, and the same with a clock-path transition
limit of 0.5 ns, which must fail on the slow clock edge.

2.4 Scan shift
--------------

Each level's final netlist is read and every chain is traced from its
``scan_in`` bit through buffers, inverters, scan flops and, at the top, the
sector instances, to its ``scan_out`` bit. The trace fails on a chain that
ends short of a scan output, forks, loops, ends at another chain's output or
holds no flop. Every flop of each module is then counted: on a chain, a
spare (``spare_*``) on no chain with every input tied, one of the 88 TAP
registers clocked by ``tck`` that stay off the chains by design
(Specification, section 6), or a failure named on its own line. The lengths
are then used in a zero-delay four-state
simulation with the kit's cell models, ``test_mode`` = 1, ``scan_en`` = 1,
the resets released and the core and register clocks at 20 MHz. A random pattern is shifted
into all chains at once for the longest chain's length plus 128 cycles, and
each ``scan_out`` must show, at every cycle, the bit shifted in exactly the
chain's length earlier. An inverting chain is expected inverted.

The shift is not timed here (flat timing does that in ``shift`` mode), and
capture is not tested. The TAP's registers are not on a chain.

The bad cases are copies of the sector's final netlist. In the first,
chain 1's first flop has its scan enable tied low, which the trace cannot
see and the simulation must report on chain 1 alone. In the second, chain
3's first flop has its scan input tied low, which the trace must report as
a chain that ends after no flop. In the third, one flop is taken out of a
chain that stays whole, and in the fourth that flop is tied off like a
spare beside a spare still on the clock, with a latch added in a fifth;
each must fail on its own lines. A tied spare alone must pass.

2.5 Control outputs after reset
-------------------------------

The top's and the sector's final netlists are simulated in four states from
an unknown start, with the kit's cell models and the memories' models. The
three resets are applied for 400 ns, with all other inputs idle, the clocks
at their functional periods and ``tms`` high. From cycle 300 to cycle 500 of
the core clock after the core reset is released, ``trig_valid``,
``ro_valid``, ``reg_ack``, ``tdo`` and ``scan_out[19:0]`` must be 0 or 1 at
every falling core clock edge.

Data outputs (``trig_data``, ``ro_data``, ``reg_rdata``) and the bus
numbers are not checked, and only idle inputs are applied.

The same run reads the ID register through the register port and
compares it with the release's value (``TOP_CHIP_ID``, 0x4D545044 on
release 3.0).

The bad cases are the top's final netlist with ``trig_valid`` cut from its
driver, which must fail at cycle 300 with ``trig_valid`` at Z, and a wrong
expected ID.

2.6 Memory BIST
---------------

The same simulation starts a BIST run by writing 1 to MBIST_CTRL through
the register port's four-phase handshake, and reads MBIST_STATUS, which
must show a run in progress. After the run length (``TOP_BIST_CYCLES``,
10,240 core cycles, or 20,480 on release 3.0) and a margin of 1,024 it
reads MBIST_STATUS until the run is no longer in progress. The run must
have completed (bit 30 set, bit 31 clear) and bits 17 to 0 must all be 0.
Each failing macro is named by its sector and bank or its readout buffer.
Monitors on the 18 memories' BIST ports, found in the final netlists by
``checks/bist_macros.py``, require every word to be read 10 times and
written 10 times, all memories to start in the same cycle, and the span
from the first access to the last to equal the run length.

The fault model of the bad case is one read data bit stuck at 1 on sector
2's bank 1 (``A_DOUT[5]``), which must be reported as bit 9 alone. Other
faults, the TAP's start of a run and the memories' timing are not tested.
Further bad cases are a run expected twice as long, address bit 0 stuck on
readout buffer 1 and a misnamed buffer.

2.7 Current density
-------------------

The current of every supply segment and via that the sign-off command's
drop analysis wrote for each level is divided by the segment's width, or by
the number of cuts, and compared with 70 % of the technology LEF's
``DCCURRENTDENSITY`` for that layer. Widths and cuts are read from the
layout that the same sign-off run wrote, so that both describe one layout.
A via segment is matched to the via whose metal plates hold its nodes,
because the analysis can place a node anywhere on a plate. A segment that
matches no wire or via fails the check. The bad case is a 2 um Metal5 strap
that carries 3.2 mA, 80 % of its limit.

2.8 TopMetal2 spacing
---------------------

On the top's final GDS, every TopMetal2 line wider than 5 um must keep 5 um
from any other TopMetal2 line that runs beside it for more than 50 um. The
bad case holds three pairs of lines of which only one breaks the rule: a
3 um line 4 um beside a 10 um strap over 100 um.

2.9 Outline
-----------

On each level's final layout the sector's utilization, counted as standard
cells and macros over the core area with fillers and decap cells left out,
must lie within 51.0 to 58.0 %, from the bottom of the band at synthesis to
the routed ceiling of the Lenana-MTP Specification, section 7.1, and its
die's aspect within 3.5 to 4.5. At the top, the channels between
consecutive sectors must be 0 to 30 um, and the die must be the
release's (``TOP_DIE_UM``, 3,212.64 x 2,906.82 um on release 3.0) within
0.005 um. The bad cases are a square sector at 15 %, a top with a 40 um
channel and a wrong die. The synthesis band itself (51.0 to
53.0 % on the floorplan) is checked in CI by ``sector-utilization``.

2.10 Abstract antenna values
----------------------------

Each signal pin of the sector's LEF abstract is matched to its net in the
routed sector. The gate areas of the input pins and the diffusion areas of
the output and diode pins on that net are summed from the cell library's
LEF and must equal the pin's ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA``
within 0.5 %. A value that is missing where a cell gives one, or stated
where none does, fails. The bad case is the abstract with the gate area of
``cand0_data[0]`` removed and the diffusion area of ``res_valid`` changed,
which must fail on both pins.

2.11 Hand-off constraints
-------------------------

For each level and mode a plain SDC is written from the final layout
(``flow/handoff_sdc.tcl``): the sign-off constraints are read with the three
corners and the sign-off run's parasitics loaded, and written back with
every port budget resolved to a number and a reference pin. The check then
reads each plain SDC, the level's final netlist, the sign-off run's SPEF of
each corner and the libraries of that corner into a plain timing session
that reads none of the sign-off command's files, and compares the worst
setup and hold slack with the sign-off run's figures of that mode and
corner. The bad cases are the sector's functional SDC with the result
outputs' budget 20 ps longer, which must fail at the typical and fast
corners alone, and the sign-off report with the fast hold slack 20 ps
higher, which must fail on that figure alone.

2.12 Spare cells
----------------

The final DEF of each level is read with the cell library's LEF. Every
group must hold exactly the cells of Specification 12.1 under their names,
every input of a spare cell must lie on a tie net of its own group driven
by a tie cell of that group (high for the flop's reset, low for every other
input), no tie net may drive more than 8 pins or a pin of another group,
and no output of a spare logic cell may lie on a net. The level must hold
the number of groups that its grid gives. The distance from every logic
cell's centre to the nearest group's centre, the mean of the group's cell
centres, must be at most 250 um, and the worst is printed with its cell
and group. The bad cases are four copies of release 1.2's routed sector:
group 01's xnor taken out, its first nand's input joined to a logic net,
its first inverter's output joined to a logic net, and a group moved onto
its neighbour so that twelve cells lie over 250 um from every group. Each
must add its own failure and no other.

The routed sector's utilization with its spares is the check of
Specification 7.1 (``flow/check_utilization.tcl``) on release 1.2's
final DEF, whose bad cases are those of ``sector-utilization-bad``.

With a mapping (``SPARE_MAPPING=eco/empty_veto.map``, as on release 1.3)
every pin that the mapping names must lie on its net, a spare that it
names is used and must have every signal pin in it, every other spare keeps
the rules above, and the spares left in each group are printed. Its bad
cases (``spare-check-mapping-bad``) wire two spares of group 01 by a
mapping of their own on a copy of release 1.2's sector, which must pass,
and then a used pin left on its tie, an unused spare on a logic net, a
used spare with a pin missing from the mapping, an output that the mapping
leaves open, an unparsed line and a missing mapping, each of which must
fail alone.

2.13 Base layers of a metal-only change
---------------------------------------

``checks/base_digest.py`` lists every component of a level's DEF, filler
cells included, with its master, place and orientation, and compares the
list's SHA-256 with ``eco/release1.2_base.digest``, which it wrote from
release 1.2's final DEFs (78,046 sector and 64,717 top instances). The
metal-only stage runs only when release 1.2's rebuilt sector passes, and
the top's final stage of release 1.3 only when its top passes; on release
1.3's layouts the same check holds both levels to release 1.2's base. The
bad case moves the sector's first filler cell by one site, which must be
named as the first difference.

``eco2-top-nets`` counts with ``flow/rerouted_nets.py`` the nets of the
top whose pins or wiring differ between release 1.2's and release 1.3's
final DEF, and passes only on 0. Its bad case, release 1.1's top against
release 1.2's, counts 184. It stands in for the top's frozen table, which
the sign-off command cannot judge on a top equal to its start (section 4).

``checks/layer_diff.py`` compares the GDS of a level in two releases. It
hashes the shapes and instances of every cell to find the windows where
the two cell trees differ, and takes the XOR of the flattened layers in
those windows tile by tile, so that a moved or swapped cell reference
shows on the base layers. Every layer that differs is listed with its
area, and any layer but Metal1 to TopMetal2 (drawing, pin and text) and
their vias fails. ``LAYER_DIFF_OPTIONS=--everywhere`` compares the whole
area, which gave the same areas on every case tried. The bad cases are
release 1.2's sector against itself, against a copy with one Metal2 box
more, which must pass with Metal2 listed, and against that copy with a
standard cell moved one site, which must fail on Activ and GatPoly.

3 Results
=========

``make signoff RUN=r54`` was run from end to end in a clean clone of
commit 82e09c7 (run r54, 31 min 16 s), the commit of release 1.0. Both
whole sign-off runs gave SIGNOFF PASS, every project check passed, and the
hand-off reports were written, on the parasitics, netlists and drop
analyses of those runs. ``signoff run --release`` then gave SIGNOFF PASS on
both levels in the same clone (run r55). The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - check
     - result
     - figures
   * - ``flat-timing``
     - pass
     - setup +0.461 ns at slow and +3.217 ns at fast in ``func`` and
       ``bist``, +14.129 ns in ``shift``; hold +0.321 ns at slow and
       +0.104 ns at fast in every mode
   * - ``clock-skew``
     - pass
     - 11,850 ``core_clk`` registers from 1.877 to 2.145 ns at slow (mean
       1.953 ns, spread 0.268 ns, window 0.5 ns), spread 0.076 ns at fast;
       worst register clock pin slew 0.125 ns, with no clock-path limit set
   * - ``scan-shift``
     - pass
     - sector chains of 679, 679, 679 and 677 flops; the top's 20 chains,
       of which the top's own hold 332, 332, 330 and 89 flops
   * - ``reset-outputs``
     - pass
     - no control output unknown in the 200 cycles checked
   * - ``mbist``
     - pass
     - MBIST_STATUS 0x40000000 after 11,264 core cycles
   * - ``current-density``
     - pass
     - worst 27.2 % of the DC limit in the sector and 22.7 % at the top,
       both on Metal1
   * - ``topmetal2-spacing``
     - pass
     - 48 of the 50 TopMetal2 shapes are wider than 5 um, none too close
   * - ``outline``
     - pass
     - sector at 56.4 % and 3.82:1, channels of 26.46 um
   * - ``abstract-antenna``
     - pass
     - 326 signal pins, 200 with gate area, no value missing or differing
   * - ``handoff-sdc-check``
     - pass
     - 36 slacks of both levels within 1.0 ps of sign-off's

Release 1.1 was signed off by ``make signoff RUN=r58`` in a clean clone of
commit 6397824 (run r58), which ran release 1.0's two configurations and
checks again with the results above, then ``mtp_sector_eco1`` and
``mtp_top_eco1`` and every project check on the ECO's layouts.
``signoff run --release`` then gave SIGNOFF PASS on both ECO
configurations in the same clone (run r59). The same ``make signoff`` at
commit 264cc38 (run r57) had passed every sign-off run and check but
failed to write release 1.1's drop and current reports, since an ECO's run
records two DEF files (``runs/r58_release_1_1.rst``). The checks of
release 1.1 gave:

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - check
     - result
     - figures
   * - ``flat-timing``
     - pass
     - setup +0.414 ns at slow and +3.214 ns at fast in ``func`` and
       ``bist``, +14.129 ns in ``shift``; hold +0.321 ns at slow and
       +0.104 ns at fast in every mode
   * - ``clock-skew``
     - pass
     - 11,858 ``core_clk`` registers from 1.882 to 2.145 ns at slow (mean
       1.957 ns, spread 0.264 ns, window 0.5 ns), spread 0.073 ns at fast;
       worst register clock pin slew 0.131 ns, with no clock-path limit set
   * - ``scan-shift``
     - pass
     - four sector chains of 679 flops; the top's 20 chains, of which the
       top's own hold 332, 332, 330 and 89 flops
   * - ``reset-outputs``
     - pass
     - no control output unknown in the 200 cycles checked
   * - ``mbist``
     - pass
     - MBIST_STATUS 0x40000000 after 11,264 core cycles
   * - ``current-density``
     - pass
     - worst 27.2 % of the DC limit in the sector and 22.7 % at the top,
       both on Metal1
   * - ``topmetal2-spacing``
     - pass
     - 48 of the 50 TopMetal2 shapes are wider than 5 um, none too close
   * - ``outline``
     - pass
     - sector at 56.4 % and 3.82:1, channels of 26.46 um
   * - ``abstract-antenna``
     - pass
     - 326 signal pins, 200 with gate area, no value missing or differing
   * - ``handoff-sdc-check``
     - pass
     - 36 slacks of both levels within 1.0 ps of sign-off's

Release 1.2 was signed off by ``make signoff RUN=r61`` in a clean clone of
commit c8df0f1 (run r61, 1 h 42 min), which rebuilt releases 1.0 and 1.1,
ran their four configurations and checks again with the results above,
then ``mtp_sector_spares`` and ``mtp_top_spares`` and every project check
on the layouts with spare cells, 41 steps in all. ``signoff run
--release`` then gave SIGNOFF PASS on both configurations in the same
clone (run r62). The first whole runs of the two configurations, on the
working build (run r60), had failed the goal on cells added, set from 20
cells a group while the figure counts no antenna diode, and the frozen
clock tree, which counts each spare flop as an added sink
(``runs/r61_release_1_2.rst``). The checks of release 1.2 gave:

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - check
     - result
     - figures
   * - ``flat-timing``
     - pass
     - setup +0.413 ns at slow and +3.214 ns at fast in ``func`` and
       ``bist``, +14.129 ns in ``shift``; hold +0.321 ns at slow and
       +0.104 ns at fast in every mode; 1,834 open spare outputs counted
       apart
   * - ``clock-skew``
     - pass
     - 11,858 ``core_clk`` registers from 1.882 to 2.145 ns at slow (mean
       1.958 ns, spread 0.263 ns, window 0.5 ns), spread 0.073 ns at fast;
       worst register clock pin slew 0.131 ns, with no clock-path limit set
   * - ``scan-shift``
     - pass
     - four sector chains of 679 flops and 26 spare flops on none; the
       top's 20 chains with 27 spare flops of its own on none and the 88
       TAP registers off the chains
   * - ``reset-outputs``
     - pass
     - no control output unknown in the 200 cycles checked
   * - ``mbist``
     - pass
     - MBIST_STATUS 0x40000000 after 11,264 core cycles
   * - ``current-density``
     - pass
     - worst 27.2 % of the DC limit in the sector and 22.8 % at the top,
       both on Metal1
   * - ``topmetal2-spacing``
     - pass
     - 48 of the 50 TopMetal2 shapes are wider than 5 um, none too close
   * - ``outline``
     - pass
     - sector at 56.8 % and 3.82:1, channels of 26.46 um
   * - ``abstract-antenna``
     - pass
     - 326 signal pins, 200 with gate area, no value missing or differing
   * - ``handoff-sdc-check``
     - pass
     - 36 slacks of both levels within 1.0 ps of sign-off's
   * - ``spare-check``
     - pass
     - 26 groups in the sector, worst distance 226.97 um (``input4271`` to
       group 25); 27 at the top, 222.68 um (``rebuffer2172`` to group 27)
   * - ``spares-utilization``
     - pass
     - routed sector at 56.76 % with its spares, under 58.0 %

Release 1.3 was taken through ``make signoff RUN=r63`` in a clean clone of
commit f8fb6ae (run r63, 2 h 15 min), which rebuilt releases 1.0 to 1.2,
ran their six configurations and checks again with the results above, then
applied change 2 and ran ``mtp_sector_eco2``, ``mtp_top_eco2`` and every
project check on release 1.3's layouts, 58 steps in all. Every project
check passed on all four releases. ``mtp_sector_eco2`` failed size, equiv,
gatesim and record because the clean build had not made the doubly patched
synthesis, which the metal-only stage does not read, and ``mtp_top_eco2``
failed levels on the sector's report. Commit 50ccd9b makes the synthesis
part of the sector's views, and in the same clone at that commit both
configurations were run again (run r64) and then with ``--release`` (run
r65) (``runs/r63_release_1_3.rst``). The checks of release 1.3 gave:

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - check
     - result
     - figures
   * - ``flat-timing``
     - pass
     - setup +0.413 ns at slow and +3.214 ns at fast in ``func`` and
       ``bist``, +14.129 ns in ``shift``; hold +0.321 ns at slow and
       +0.104 ns at fast in every mode
   * - ``clock-skew``
     - pass
     - 11,862 ``core_clk`` registers from 1.882 to 2.145 ns at slow (mean
       1.958 ns, spread 0.263 ns, window 0.5 ns), spread 0.073 ns at fast;
       worst register clock pin slew 0.131 ns, with no clock-path limit set
   * - ``scan-shift``
     - pass
     - sector chains of 679, 680, 679 and 679 flops, the EMPTY_VETO flop in
       chain 1, and 25 spare flops on none; the top's 20 chains as in
       release 1.2
   * - ``reset-outputs``
     - pass
     - no control output unknown in the 200 cycles checked
   * - ``mbist``
     - pass
     - MBIST_STATUS 0x40000000 after 11,264 core cycles
   * - ``current-density``
     - pass
     - worst 27.2 % of the DC limit in the sector and 22.8 % at the top,
       both on Metal1
   * - ``topmetal2-spacing``
     - pass
     - 48 of the 50 TopMetal2 shapes are wider than 5 um, none too close
   * - ``outline``
     - pass
     - sector at 56.8 % and 3.82:1, channels of 26.46 um
   * - ``abstract-antenna``
     - pass
     - 326 signal pins, 200 with gate area, no value missing or differing
   * - ``handoff-sdc-check``
     - pass
     - 36 slacks of both levels within 1.0 ps of sign-off's
   * - ``spare-check``
     - pass
     - sector held to change 2's mapping: 35 spares used as its 115 lines
       say, 485 left, worst distance 226.97 um; top as in release 1.2
   * - ``eco2-base``
     - pass
     - 78,046 sector and 64,717 top instances as in release 1.2's digest
   * - ``eco2-top-nets``
     - pass
     - no net of the top changed from release 1.2's
   * - ``layer-diff``
     - pass
     - Metal2 to Metal5 and Via1 to Via4 differ at both levels, no layer
       below Metal1

4 Open items
============

The pending list ``signoff/pending`` holds three rows, all of
``mtp_top_eco2`` and all marked ``tool:``. Release 1.3's top DEF equals
release 1.2's byte for byte, since change 2 changes only the sector inside
the top, and the sign-off command stops its frozen check with
``frozen.start is the final layout itself``. Release 1.2's top ahead of
its final stage is no start either, because the base-layer comparison then
counts the fill that the final stage draws again. The goals on cells added,
removed, moved and resized and on nets rerouted are measured only by that
check, so they are open with it. Two project checks stand in, and both
pass on release 1.3: ``eco2-base`` holds every instance of the top, fill
included, to release 1.2's committed digest, and ``eco2-top-nets`` finds
no net of the top changed from release 1.2's. With these rows the top's
whole run ends in SIGNOFF OPEN, which ``make signoff`` counts as a
failure, and its release run, which allows nothing open, in SIGNOFF FAIL
(run r65).

Release 2.1 closes the two ``tool:`` rows of release 2.0 below: with the
sector's counters as registers of each lane's scope, sign-off's RTL check
reads the sector and its mutant check catches 27 of 30 and 18 of 20
(runs r79, r81, r98). Three rows stay, with release 2.1's figures: the
sector's power goal at 39.16 mW, the top's at 171.68 mW and the top's
levels check on the sector's verdict. Release 3.0 adds none: its whole
run passes every check (run r104).

Release 2.0 added five rows. The sector's power goal is missed: 39.23 mW
against 37.1 mW (run r76), after three layouts measured in runs r69 to
r72, because the memories' reads and the clock pins of registers that
load at every edge, which this revision may not gate, hold 23 mW of it
(Specification, section 14.5). The top's power goal is missed with it,
at 171.64 mW against 162.6 mW, and its levels check stays open on the
sector's verdict. Two
rows of ``mtp_sector_rev2`` are marked ``tool:``. Sign-off's RTL check
reads the control port's counter arrays, each written under the gated
clocks of both lanes, as a memory that it cannot map (``$mem_v2``), and
stops. The proof of the placed sector with its gates against the triply
patched RTL (``rev2-sector-equiv``, in CI with its bad case) stands in,
beside sign-off's own proof of the final netlist against release 1.3's
synthesis. Sign-off's bench may not reach inside the design, so the gate
monitors cannot run in its mutant check, and five mutants of the gates'
enables survive there (25 of 30 caught, against a bar of 85%). The
monitors' own mutant check, ``make rev2-gate-mutants``, stands in: it
forces every gate open and shut and needs its monitor to fail the run.
