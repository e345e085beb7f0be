=========================================================
r111 to r114  release 4.0: speed grade layout at 7.5606 ns
=========================================================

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

=====  ====================================================  ========  ========  ==========================================
Try    Placement of the lane registers and interpolators      Global    Overflow  Worst class
                                                              route              
=====  ====================================================  ========  ========  ==========================================
1      placer alone                                           +0.571    small     lane_payload to stage1_c1fx, 679 um span
2      one region a lane, 800 um; read registers in a band    +0.093    --        stage1_charge to stage2_linear, 1,007 um
3      regions of 520 um; read registers at their pins        +0.330    491       stage1_charge to stage2_linear, 824 um
4      regions of 380 um                                      -0.549    --        stage1 to stage2 (packed, congested)
5      regions of 800 um; read registers at their pins        +0.786    81        stage1_charge to stage2_linear, +0.756
=====  ====================================================  ========  ========  ==========================================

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

The final sector of the flow has +0.770 ns of setup at slow and +0.089
ns of hold at fast, 20,873 cells and 342,804 um2 of cells. The worst
paths of each class on the final parasitics, against release 1.3's and
release 2.1's sectors timed with the same constraints at 7.5606 ns
(``flow/speed_paths.tcl`` on each final database and SPEF):

=======  =======  =====  =====  =======  ==============================================================
Release  Slack    Cell   Wire   Span um  Worst class
=======  =======  =====  =====  =======  ==============================================================
4.0      +0.770   5.428  0.052  777      g_lane.u_addr_gen.stage_a_tile to out_fx
4.0      +0.805   5.477  0.076  1,029    lane_payload (lane 1) to u_interp1.stage1_c3fx
1.3      +0.324   6.091  0.029  315      u_interp0.stage1_fy to stage2_cross
2.1      -0.438   6.663  0.045  594      lane_payload (lane 1) to u_interp1.stage1_c1fx
=======  =======  =====  =====  =======  ==============================================================

The wire delay of every class stays under 0.1 ns. What separates the
layouts is the cell delay, which rises with the load of long wires: in
release 2.1 the multiply from a spread payload register takes 6.66 ns,
in release 4.0 5.48 ns from a register in its lane's region.

2. Sector sign-off (r112)
=========================

``signoff run signoff/mtp_sector_speed.toml`` on the working build. The
first run stopped on two faults, both fixed in the flow and the bench:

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

The second run passed every check it reached (lock, design, size,
structure, antenna, parasitics, corners, electrical, slack, grid,
placement, equiv, frozen, macros, bench, coverage, mutants, gatesim, rtl,
power, lvs, ir and the rest). Its worst paths, in ns:

=====  ======  ======  =========================================================================
Mode   Corner  Check   Worst path
=====  ======  ======  =========================================================================
func   slow    +0.706  g_lane[0].u_addr_gen.stage_a_tile[2] to out_fx[6] (setup)
func   fast    +0.091  u_sorter.result1_fields[6] to res_word1[6] (hold)
bist   slow    +0.706  as func
shift  fast    +0.091  hold, as func
=====  ======  ======  =========================================================================

Static drop with ideal supplies is 0.12 % on VDD and 0.19 % on VSS. The
mutant check passed with survivors 13 and 16 (lane queue full) and 108
(control port FULL clear). Sign-off's verdict and the figures of its
report are entered in ``runs/signoff.csv`` once the run has ended; at
the time of this record the DRC step had not finished.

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
nearest group``. The port strip west of sector 2 holds 34 hold delay
cells of the candidate link inputs, against 13 in release 3.0, so spare
group 05 finds 160 um2 free of the 326 it needs, and its cells are
legalized up to the column, which moves the group's centre. The regions
were also taken out of the database after placement, since they kept
repair buffers and spare cells out of their boxes; that cleared the
legalizer's moves but not group 05. The top is therefore not routed to
its final stage and has no sign-off run.

4. Not done
===========

* The top's spare stage fails (section 3). Neither the hand-off nor
  flat timing, the lead report, MBIST, scan, the four-state reset
  simulation, drop, current density or the strict antenna deck ran on
  release 4.0.
* The sector's sign-off run was still in its DRC step when this record
  was written.
* ``make signoff`` does not yet build release 4.0.
