============================================================
r109  release 2.1's bench: full_queue with the gate monitors
============================================================

1. Change
=========

Release 2.1's bench had no ``full_queue`` run, so no run of it filled a
lane queue and mutants 14, 16 and 93 of run r81 stayed undecided
(Lenana-MTP Design Review, finding 45). The patch drafted for that bench
applies exactly to the triply patched tree. The gate monitors' patch
adds 263 lines ahead of the bench's test dispatch, and the draft's last
hunk, the ``full_queue`` entry of that dispatch, then applies only at an
offset of 263 lines, which the bench copy refuses.

``eco/rev21_bench.patch`` is the draft with that hunk's header moved to
line 3915 (4137 after the patch). Its other five hunks and every changed
line are the draft's, and the tree it gives equals the draft applied at
the offset. It changes ``tb/mtp_model_pkg.sv`` and ``tb/mtp_tb.sv`` only.

The bench copy ``build/rev2/src`` now applies it as its fifth patch,
after ``eco/gate_monitors.patch``, and refuses a bench patch that names a
file outside ``tb/`` or no file at all. ``REV2_BENCH_RUNS`` is release
1.3's 20 runs and ``full_queue``. The layout copy ``build/rev2/rtl_src``
does not take the patch, and its stamp did not change, so the layout
stands.

2. Runs
=======

The runs below were made on the working tree at 81c0586, with two
threads.

==============================  ========================================  ==========
Command                         Result                                    Time
==============================  ========================================  ==========
``make rev2-bench``             21 passed, 0 failed                       8 min 30 s
``make rev2-bench-four-state``  21 passed, 0 failed                       24 s
``make rev2-full-queue-bad``    full_queue fails on the stuck counter     9 min 8 s
``make rev2-bench-patch-bad``   the three broken patches are refused      0.1 s
==============================  ========================================  ==========

The Verilator bench and the bad case each spend about 8 minutes on their
build. The time of each run is given below, from Verilator's own report
and, for the four-state simulator, timed one run at a time on the
compiled image after the make run.

===============  ===========  ===========
Run              Verilator    Four-state
===============  ===========  ===========
workload         0.42 s       1.29 s
collisions       0.24 s       0.87 s
tables           0.65 s       1.31 s
resets           3.15 s       4.26 s
bist             0.79 s       1.25 s
bc0              0.29 s       0.77 s
readout          0.17 s       0.72 s
saturation       1.92 s       1.59 s
random.1         0.29 s       0.89 s
random.2         0.31 s       1.02 s
lane             1.84 s       1.65 s
lane_random.1    0.74 s       1.20 s
veto.1           0.35 s       0.76 s
veto.2           0.35 s       0.84 s
veto_switch      0.78 s       1.08 s
veto_readback    0.27 s       0.71 s
veto_resets      0.72 s       1.02 s
veto_bist        0.51 s       0.97 s
veto_random.1    0.91 s       1.47 s
veto_all         2.40 s       1.45 s
full_queue       0.75 s       0.85 s
total            17.8 s       26.0 s
===============  ===========  ===========

Every run ends BENCH PASS, and none of the 42 logs holds an error line,
so no gate monitor failed. In Verilator ``full_queue`` gives the lines
below.

.. code-block:: text

    full_queue: sector 0, 41 reads of bank 2, FULL1 15
    full_queue: sector 1, 45 reads of bank 3, FULL1 10
    full_queue: sector 2, 40 reads of bank 0, FULL1 8
    full_queue: sector 3, 34 reads of bank 1, FULL1 8
    FIGURE full_queue_discards 41.00
    FIGURE full_queue_read_windows 160
    FIGURE full_queue_model_copies_max 8
    mtp_tb: 21852 core edges, 570 register accesses, 0 errors

The four-state run counts 10, 12, 10 and 10 (42 in all), with the same
160 read windows. These are the first runs of release 2.1's bench in
which a FULL counter gate opens on a full event. In every other run the
gates of both lanes open equally often (resets and clears), while in
``full_queue`` lane 1's gates open 61 times against lane 0's 20, which is
the 41 full discards, and their monitors pass.

3. Bad cases
============

``make rev2-full-queue-bad`` runs the plain bench's ``full_queue``, which
passes, and then builds the bench again with
``tests/cases/full_counter_stuck.sv``, which holds sector 2's lane-1 FULL
counter at 0. That run must end BENCH FAIL with the counter's reads at
register 5013 and the missing discard as its only errors. It gave six
read errors, one each round from the third, and the final check.

.. code-block:: text

    [104691 ns] ERROR register 5013 read 00000000, model 00000001
    [170516 ns] ERROR no full-queue discard in sector 2 lane 1
    full_queue: sector 2, 40 reads of bank 0, FULL1 0
    mtp_tb: 21852 core edges, 570 register accesses, 7 errors

``make rev2-bench-patch-bad`` gives the bench copy three broken patches.
The draft's hunk header, 263 lines early, is refused for its offset, a
copy that names ``rtl/mtp_control_port.sv`` is refused as no bench file,
and an empty patch is refused as naming no file.

4. Sign-off's bench
===================

Sign-off runs twelve runs of each of ``designs/mtp_sector_rev2.json`` and
``designs/mtp_top_rev2.json``, the same list at both levels, and all
runs of a design file must take under 40 s together. They were timed with
``full_queue`` added, on a Verilator build with sign-off's options
(``--x-initial unique``, ``-O1``) of the layout copy's sources with the
draft patch, which applies there exactly and has no monitors. The kit's
SRAM models stood in for sign-off's own.

===========================  ==========
Runs                         Time
===========================  ==========
the twelve runs of the file  10.2 s
``full_queue``               0.4 s
total                        10.6 s
===========================  ==========

Sign-off's own twelve runs took 12.8 s for the sector and 12.2 s for
the top (run r105), so with ``full_queue`` both files stay near
13 s, well under 40 s. Time does not limit the change, but two other
things do, and the design files were not changed:

* The design check allows at most twelve runs a design, so a thirteenth
  fails it, as in run r100. ``full_queue`` must take the place of a run,
  as it took that of ``readout`` in release 3.0.
* The files' bench sources are ``build/rev2/rtl_src/tb``, the layout
  copy, which has no ``full_queue``, and that run would end on an
  unknown test. The bench copy cannot stand in, because its monitors
  reach inside the sectors, which sign-off's bench may not do
  (Lenana-MTP Verification Summary, section 4). A third copy with the
  patch and without the monitors is needed, since patching the layout
  copy would change its stamp and redo the layout.

5. Not checked
==============

* Mutants 14, 16 and 93 were not run again. Sign-off's mutant check
  takes its runs from the design files, which hold no ``full_queue``.
  The run fills lane 1's queue only, and mutants 16 and 93 also need
  lane 0 to fill, which no run reaches (run r108).
* The stuck counter ran in Verilator only, not in the four-state
  simulator.
* ``make rev2-gate-monitors-bad`` and ``make rev2-gate-mutants`` were not
  run again on the new bench copy.
* The FULL and STALE checks of ``full_queue`` are ranges, because model
  copies that took a read's bank cycle at different edges are merged.
  The firm checks are a full discard in every sector and the full bits
  of DISCARD_STATUS.
* The sign-off times come from the build above, not from a sign-off run,
  on a machine shared with layout runs.
