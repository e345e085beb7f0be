==========================================================
r111 to r117  release 4.0: speed grade layout at 7.5606 ns
==========================================================

1. Sector layout (r111)
=======================

Release 1.3's RTL was synthesized at 7.5606 ns with the speed grade's
constraints (``make speed-synth``; 16,388 cells, 0.05 ns to spare by
synthesis's own layout estimate) and laid out anew on release 1.3's
outline and pins (``make speed-sector``). Each layout below was judged at
global route on the flow's slack and on ``make
speed-sector-paths-6_groute``, which gives the worst setup path of every
class of start and end registers with its cell and wire delay and the
span of its pins. Times are in ns at slow, on the flow's estimates.

===  ===================================================  ============  ========  ========================================
Try  Placement of the lane registers and interpolators    Global route  Overflow  Worst class
===  ===================================================  ============  ========  ========================================
1    placer alone                                         +0.571        small     lane_payload to stage1_c1fx, 679 um span
2    one region a lane, 800 um; read registers in a band  +0.093        --        stage1_charge to stage2_linear, 1,007 um
3    regions of 520 um; read registers at their pins      +0.330        491       stage1_charge to stage2_linear, 824 um
4    regions of 380 um                                    -0.549        --        stage1 to stage2 (packed, congested)
5    regions of 800 um; read registers at their pins      +0.786        81        stage1_charge to stage2_linear, +0.756
===  ===================================================  ============  ========  ========================================

Try 1 shows release 2.1's fault at the new clock: the placer spreads the
lane's payload registers (fx, fy) over 1.4 mm, so the multiplies of the
interpolator's first stage carry the strip's length. Try 2 kept every
lane register and interpolator register in its half of the channel, but
a band for the read registers let them drift along the bank. Tries 3 and
4 packed the interpolators into a shorter region and congested it. Try 5
is the layout kept: each read register stands on one of the two rows
beside its bank's output pin, and each lane's crossbar registers and
interpolator take one half of the channel over the east bank pair, 800
um long, next to the sorter (Lenana-MTP Specification, section 16.3).

Two stage faults were fixed on the way. The timing repairs after the
tree left four nets of the test paths over the slew limit, which a last
``repair_design`` clears. Legalizing after the global-route repair moved
a tree buffer and so changed the leaf nearest a spare point, which then
held eight loads at the final check; the spare leaves are freed again at
the end of the global-route stage, where the antenna diodes on the clock
nets are not counted as loads.

The sector of try 5 had +0.770 ns of setup at slow and +0.089 ns of hold
at fast in the flow. Three later changes, each forced by a sign-off or
top run (sections 2 and 3), gave the released sector: the candidate
inputs padded for hold in the sector, the regions taken out of the
database after placement, and a diode on one bank input. The released
sector has +0.492 ns of setup and +0.097 ns of hold in the flow, 21,301
cells and 347,735 um2 of cells. The worst paths of each class on the
final parasitics, against release 1.3's and release 2.1's sectors timed
with the same constraints at 7.5606 ns (``flow/speed_paths.tcl`` on each
final database and SPEF):

=======  =======  =====  =====  =======  ==============================================================
Release  Slack    Cell   Wire   Span um  Worst class
=======  =======  =====  =====  =======  ==============================================================
4.0      +0.492   5.852  0.041  504      u_interp1.result_fields to u_sorter.second_data
4.0      +0.495   5.606  0.045  907      lane_cell (lane 0) to u_interp0.stage1_c1fx
4.0      +0.505   5.881  0.067  777      g_lane.u_addr_gen.stage_a_tile to out_fx
1.3      +0.324   6.091  0.029  315      u_interp0.stage1_fy to stage2_cross
2.1      -0.438   6.663  0.045  594      lane_payload (lane 1) to u_interp1.stage1_c1fx
=======  =======  =====  =====  =======  ==============================================================

The wire delay of every class stays under 0.1 ns. What separates the
layouts is the cell delay, which rises with the load of long wires: in
release 2.1 the multiply from a spread payload register takes 6.66 ns,
in release 4.0 at most 5.61 ns from a register in its lane's region.

2. Sector sign-off (r112, r115)
================================

``signoff run signoff/mtp_sector_speed.toml`` on the working build. The
first run (r112) stopped on two faults, both fixed in the flow and the
bench:

* Sign-off's extraction left two inputs of spare group 11 without
  parasitics on their tie net (``spare_g11_tie2``), which the router's
  own check and extraction take as joined. A reroute stage after the
  spare stage (``flow/speed_reroute.tcl``) routes the listed net again;
  ``--only parasitics`` then passed.
* The bench's run ``veto_all`` failed at the new period with ``reg_req
  rose in phase 0 quarter 0, aimed at phase 2 quarter 3``. The bench
  aims each register write at a phase and quarter of the core cycle one
  half reg_clk period ahead, and at 7.5606 ns an aim can fall within a
  few picoseconds of a core edge, where the simulator's order of the two
  clocks decides the phase. ``eco/speed_bench.patch`` skips aims within
  10 ps of a core edge; the design under test is unchanged.

The second pass then failed the record check alone, since the level had
no recorded row yet. After the changes of section 3 the sector was
signed off again with ``--record`` (r115). One more fault came up on the
way: with the regions gone from the database, bank 2's BIST address bit
8 read an antenna ratio of 207 on Metal4 against 200 in sign-off's check,
where the router's own check passes it; the reroute stage gives that pin
a diode of its own. The final run passed all 30 of its checks:

.. code-block:: text

    SIGNOFF PASS mtp_sector_speed: 30 passed; not applicable: rebuilt, levels, faults, record

Its worst path in each mode and corner, in ns:

=====  ======  =======  ===============================================================
Mode   Corner  Slack    Worst path
=====  ======  =======  ===============================================================
func   slow    +0.341   u_interp1.result_fields[18] to u_sorter.second_data[66] (setup)
func   slow    +0.304   bist_addr[5] to u_bist_collar.memory_addr[5] (hold)
func   fast    +1.746   u_sorter.result1_fields[23] to res_word1[23] (setup)
func   fast    +0.106   scan_in[2] to u_sorter.result1_fields[1] (hold)
bist   both    as func  the same paths
shift  slow    +38.478  u_control_port.stat_full[0] to scan_out[0] (setup)
shift  fast    +0.106   hold, as func
=====  ======  =======  ===============================================================

Power at the peak workload is 46.21 mW against release 1.3's 41.27 mW
(1.12 times), static drop with ideal supplies 0.21 % on VDD and 0.18 % on
VSS, and the mutant check caught 93.3 % of all mutants and 95 % of the
control port's, with survivors 13 and 16 (lane queue full) and 108 (the
FULL counter's clear).

3. Top layout (r113)
====================

The top was laid out on release 1.3's floorplan with the release 4.0
sector's views (``make speed-top``). The merge's first stage for sectors
0 and 1 has a region just north of the upper readout buffer, the stage
for sectors 2 and 3 one just south of the lower buffer, and the register
file's sector-side registers one east of the buffers at the middle of
the stack. The read registers stand at the readout buffers' pins with
the repair buffers taken off, as in release 3.0. Global route gave
+0.759 ns of setup at slow and the routed top +0.454 ns in the flow.

The sector trunk is built to the latest register of the sector's view
(1.97 ns), which put each sector pin 1.90 to 1.98 ns ahead of the top's
registers against the sector's mean insertion of 1.42 ns. A trim step
moved a pin by 0.24 to 0.34 ns, over the window of 0.20 ns, so the trim
now steps by ``sg13g2_buf_1`` in up to five rounds within 0.15 ns; the
pins end 1.31 to 1.42 ns ahead.

The spare stage then failed: ``a logic cell lies 411.81 um from the
nearest group``. The port strip west of sector 2 held 34 hold delay
cells of the candidate link inputs, against 13 in release 3.0, because
the new sector's view asks for 0.43 ns of hold at those pins at fast
(0.26 ns in release 1.3's). Spare group 05 found 160 um2 free of the 326
it needs, and its cells were legalized up to the column, which moved the
group's centre. Two changes followed (Design Review, findings 54 and
55):

* The sector constrains its candidate inputs from -0.2 ns, the trim
  window plus margin, and pads them in its west end; its view then asks
  for 0.20 ns.
* The regions are taken out of the database after placement at both
  levels, since the legalizer kept later repair buffers and spare cells
  out of their boxes. In the sector they had pushed spare group 17 off
  its point, so that 221 logic cells lay over 250 um from a group.

The released top has +0.737 ns of setup at slow and +0.117 ns of hold at
fast in the flow, 10,148 cells and 150,305 um2 of cells, and its spare
groups lie at most 223.01 um from every logic cell. The sector pins end
within the trim window of the sector's insertion of 1.28 ns on the
flow's parasitics.

4. Top sign-off (r116) and the release's checks (r117)
======================================================

``signoff run signoff/mtp_top_speed.toml --record`` on the released
layouts, with the sector's run r115 (r116):

.. code-block:: text

    SIGNOFF PASS mtp_top_speed: 31 passed; not applicable: rebuilt, faults, record

Its worst path in each mode and corner, in ns:

=====  ======  =======  ===================================================================
Mode   Corner  Slack    Worst path
=====  ======  =======  ===================================================================
func   slow    +0.532   u_sector1 (ctl_ack) to u_reg_file.access_rdata[1] (setup)
func   slow    +0.304   u_readout.collar_bg[1] to u_robuf0.u_macro (hold)
func   fast    +2.399   u_readout.ro_filled to ro_data[49] (setup)
func   fast    +0.110   scan_in[2] to u_sector0 (hold)
bist   both    as func  the same paths
shift  slow    +14.160  u_tap.tdo to tdo (setup)
shift  fast    +0.110   hold, as func
=====  ======  =======  ===================================================================

The top draws 202.88 mW at the peak workload (each sector at its run's
46.21 mW), 208.34 mW with the readout buffers' counted power, and its
own static drop is 0.57 % on VDD and 0.71 % on VSS. Its mutant check
caught 96.7 % and 90 % of the control mutants (survivors 20, 96 and
109).

Every project check of release 4.0 then ran on the working build with
the release's variables (``CHECK_VARS_release4.0``), named r117. All
passed:

.. code-block:: text

    flat timing   func slow  setup +0.341 ns  hold +0.304 ns; func fast hold +0.110 ns (every mode)
    clock skew    PASS in every mode at both corners; worst clock tree pin slew 0.386 ns at slow
    scan shift    PASS (20 chains, longest 680 flops, 808 cycles), both levels
    reset outputs PASS, control outputs known from cycle 300, ID 0x4D545031
    mbist         MBIST_STATUS 40000000 after 11264 core cycles; 10240 march cycles of 18 memories
    current dens. PASS, worst 31.7 % (top Metal1)
    buffer curr.  PASS: VDD 1.265 %, VSS 1.110 % at 1.25 times with the counted power; density 49.4 %
    lead report   PASS at slow and fast at both levels: banks 0.84 to 0.89 ns, buffers 0.767 and 0.795 ns
    spare check   PASS (sector 26 groups, 222.48 um; top 27 groups, 223.01 um)
    handoff sdc   PASS (18 slacks of each level within 10 ps of sign-off)
    others        TopMetal2 spacing, outline (channels 26.46 um), abstract antenna values, both benches
                  (20 runs at 7.5606 ns in each simulator) and the power reports

The abstract antenna check first failed on the sector's ``scan_en``,
whose abstract states a gate area for each of Metal3 to Metal5 (0.24,
0.66 and 2.12 um2): the check had added them, and now takes the largest,
the area joined up to the top layer. The strict antenna deck on the top
GDS (``make speed-antenna-strict``) is given with ``make signoff``'s run
r118 in the release record.

5. Release run (r118) and CI (r119, r120)
=========================================

``make signoff RUN=r118`` ran in a clean clone of the release commit
8640c9e with an empty build folder and the lock beside it, from 12:59 to
15:29 (2 h 29 min), while CI ran beside it. It built every layout from
the committed files; the release 4.0 layouts equal the working build's
(final metrics and the top's final DEF compared byte for byte). Its
summary:

.. code-block:: text

    pass  signoff mtp_sector_speed   SIGNOFF PASS mtp_sector_speed: 31 passed
    pass  signoff mtp_top_speed      SIGNOFF PASS mtp_top_speed: 32 passed
    pass  signoff mtp_sector_eco2    SIGNOFF PASS mtp_sector_eco2: 31 passed
    pass  signoff mtp_top_deep       SIGNOFF PASS mtp_top_deep: 32 passed
    FAIL  signoff mtp_sector_rev2    SIGNOFF OPEN (goals)
    FAIL  signoff mtp_top_rev2       SIGNOFF OPEN (levels, goals)
    pass  release4.0: all 17 steps; release3.0: all 16 steps; release2.1: 13 of 14
    FAIL  release2.1 buffer-current  cannot run: missing build/rev2/src/rtl/mtp_pkg.sv ...
    signoff: 50 passed, 3 failed

Release 2.1's two OPEN verdicts stand on their pending rows, as in run
r105. Its buffer current step reads release 2.1's bench copy, which the
build list of ``make signoff`` did not build; earlier release runs used a
build folder that already held it. The list now builds ``rev2-src``, and
in the same clone ``make rev2-src`` and the step then passed (VDD rail
sum 1.053 % corrected at 1.25 times).

In the same clone ``signoff run --release`` gave SIGNOFF PASS on
``mtp_sector_speed`` (336 s) and ``mtp_top_speed`` (445 s), run in a
folder of their own while the project steps ran, and ``make handoff
RELEASE=4.0`` collected 26 files.

CI (``.ci/run`` in a clean clone with an empty HOME) passed beside r118
in 22 min 24 s with its groups in sequence (r119, commit 8640c9e) and in
17 min 58 s two at a time (r120, commit 484bb39).

6. Not done
===========

* Release 4.0 was not tried with any other sector, and the top's
  control path (+0.532 ns) keeps its repair buffers.
* The sector's read paths each pass one repair buffer (Design Review,
  finding 56).
* The clock check reports the clock tree pins' slew (0.386 ns worst, at
  the input of a sector trim buffer) but holds it to no limit of its own.
