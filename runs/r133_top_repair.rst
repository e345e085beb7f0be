=======================================================================
r133 to r145  releases 4.0 and 3.0: top-level repair, layouts, sign-off
=======================================================================

1. Causes
=========

Four faults of the top's RTL were found in releases 3.0 and 4.0 after
their hand-off, each shared with releases 1.0 to 2.1 (Design Review,
findings 61 to 64), together with a bench check that had been eased to fit
one of them (finding 65).

* The crossing counter ignored a ``ttc_bc0`` with
  ``bc0_taken = ttc_bc0 && (crossing > 12'd2)``. The crossing number
  passes 0 to 2 after every reset and every wrap, so an orbit whose
  ``ttc_bc0`` fell in crossing 2, phase 0 after a reset was never taken.
* The register bridge's idle state took any high ``reg_req`` as a new
  request. A core or register-port reset after ``reg_ack`` returned it to
  idle while the host still held ``reg_req``, and the request was taken
  again with the fields then on the port.
* ``u_tap_reset_sync`` held the TAP in Test-Logic-Reset for two rising
  ``tck`` edges after ``trst_n`` rose, and the bench's tracker skipped the
  same two edges.
* The 20 MBIST_STATUS bits crossed into ``tck`` each on its own, so a
  capture one edge after a run's end or start could mix the two states.

2. Repair and first layout (r133, r134)
=======================================

``eco/top_repair.patch`` is applied last to the RTL of both releases and
touches only ``mtp_crossing_counter``, ``mtp_reg_bridge``, ``mtp_tap`` and
``mtp_top`` (Specification 17). The first version of the TAP repair took
the fail flags without synchronizers, loaded under the synchronized done.
Release 4.0's top then stopped at its check stage (run r133):

.. code-block:: text

    check_log: build/speed/mtp_top/logs/check.log: tcl-error: Error:
    rev2_check.tcl, 62 final: setup -2.995 ns at slow; setup -1.384 ns at fast

Placement timed the new ``u_tap.held_fail`` D pins as a core-to-``tck``
path (-0.98 ns). Such a path needs a maximum delay in the SDC that
releases 1.0 to 2.1 share, so that version was dropped. The second keeps
the 20 synchronizers and loads the captured status only when two successive
synchronized samples agree, which needs no new constraint (run r134).

==========================  =========================  =========================
Figure (flow, final)        release 4.0 top            release 3.0 top
==========================  =========================  =========================
Synthesized cells           4,994 (4,764 before)       4,948
Setup at slow               +0.626 ns                  +0.709 ns
Hold at fast                +0.080 ns                  +0.135 ns
Cells, cell area            10,426, 154,014 um2        10,067, 151,034 um2
Pins against release 1.3    outline and pins, PASS     1002 pins in order, PASS
==========================  =========================  =========================

The sector of release 4.0 was synthesized again, since its file list
holds the top's modules, and its netlist and every later stage were
unchanged. Sign-off's crossing check passed 12 of 12 items on both
repaired tops once ``trst_n`` to the TAP was listed as scheme other. Its
first pass on release 3.0 failed with 126 crossings from ``trst_n`` unlisted
and the shared configuration's synchronizer entry matching nothing, so
that entry moved into each configuration of releases 1.0 to 2.1. The
project's scan check then failed on release 4.0 with 40 flops off the
chains (``u_tap.status_last`` and ``u_tap.status_held``), which are TAP
registers on ``tck`` and are now listed as off the chains by design. The
reset output, scan shift and MBIST checks passed on both tops.

3. Benches (r135)
=================

The benches of both releases add the tests of Verification section 8.
Each fails on the unrepaired RTL and passes on the repaired, in both
simulators:

.. code-block:: text

    ERROR ttc_bc0 at edge 9 after reset, in phase 0 of crossing 2: trig_valid 0 trig_bcid 2 at edge 31, expected crossing 0
    ERROR ID read 00000800 after a core reset 3 ns after reg_ack, fields kept, reg_req held 4 cycles
    ERROR register 300d read 0000e51a after the held write, expected 00004040
    ERROR IDCODE 00000000 from the first tck edge after trst_n, expected 14d54001
    ERROR TAP MBIST_STATUS f3b58 at the end of run 4, offset 3, a status the core never held (flags 3ffff)

The last line is from ``make tap-status-crossing-bad`` on release 1.3's RTL.
The runs on the repaired sources are listed below.

=======================================  ==============  ==============
Run                                      release 4.0     release 3.0
=======================================  ==============  ==============
Bench, four-state simulator              21 of 21        25 of 25
Bench, Verilator (``make *-bench``)      21 of 21        25 of 25
``make tap-status-crossing``             pass            pass
=======================================  ==============  ==============

The added runs lengthen ``bc0`` by about 82 us of simulated time, mostly
one quiet orbit, ``resets`` by 39 us and ``bist`` by 2 us.

4. Sign-off (r136 to r141)
==========================

The machine had been replaced, so every layout was built again from the
committed files and every sign-off run was made again on the working
build. The runs are listed below.

=====  ====================  ===============  =====================  ==========  ===========
Run    Configuration         Verdict          Setup / hold (ns)      Power (mW)  Time
=====  ====================  ===============  =====================  ==========  ===========
r136   ``mtp_sector_speed``  PASS, 30 passed  +0.341 / +0.106        46.21       35 min
r137   ``mtp_top_speed``     PASS, 31 passed  +0.366 / +0.067        202.87      23 min
r138   ``mtp_top_deep``      PASS, 31 passed  +0.335 / +0.110        183.25      30 min
r141   ``mtp_sector_eco2``   PASS, 31 passed  +0.985 / +0.096        41.27       16 min
r141   ``mtp_sector_rev2``   OPEN, 30 passed  as before              as before   15 min
=====  ====================  ===============  =====================  ==========  ===========

The three runs of the repaired releases were made with ``--record``. The
sector's figures equal those in ``runs/signoff.csv`` and the tops' were
written there. The tops' worst setup paths are the control path into the
register file's read data, as before the repair (+0.532 ns in release
4.0's run r116, +0.348 ns in release 3.0's run r104). Release 4.0's worst
hold path at fast is the scan input of sector 3's first chain in
``func`` (+0.067 ns, +0.110 ns before). The mutant draw of both tops moved
with the new RTL: survivors 21 (a threshold gate's clock inverted), 96 and
109, of the kinds that Verification section 3 lists, with 96.7 % and 90 %
caught. The project checks of both releases passed (runs r139 and r140),
with the figures below.

=========================================  ==================  ==================
Figure                                     release 4.0 (r139)  release 3.0 (r140)
=========================================  ==================  ==================
Flat setup / hold, every mode              +0.341 / +0.090 ns  +0.345 / +0.113 ns
Readout buffers' lead at slow              0.700, 0.699 ns     0.840, 0.833 ns
Rail sums at 1.25 times, counted power     1.311 / 1.110 %     1.062 / 0.932 %
Current density, counted at 1.25 times     56.0 %              38.2 %
Top power, counted buffers                 208.33 mW           190.14 mW
=========================================  ==================  ==================

Release 4.0's worst current density is a VSS Metal1 rail at (2650.01,
2283.12) among the merge's first-stage cells, 8 um from the worst rail of
run r117 (2649.19, 2290.68), at 36.4 % on sign-off's figures against
31.7 % then.

``signoff run --release`` on the working build gave SIGNOFF PASS on
``mtp_sector_speed`` (31 passed, 1343 s) and ``mtp_top_speed`` (32
passed, 1226 s), with the twelve runs alone catching 93.3 % and 95 % of
the sector's mutants (survivors 13, 16 and 108) and 96.7 % and 90 % of
the top's (21, 96 and 109), as before the repair (run r145). The release
run of ``mtp_top_deep`` was stopped, to leave the machine to ``make
signoff`` in the clean clone.

5. Clean clone and CI (r142 to r144)
====================================

CI in a clean clone of commit bd7416d with an empty HOME passed in
31 min 45 s, with three sign-off runs and two bench builds beside it (run
r142).
CI in a clean clone of commit 4c0159f passed in 32 min 3 s beside ``make
signoff`` (run r144). ``make deep-bench-bad`` still fails each of release
3.0's bench checks on its bad case with the new bench (42 min), and ``make
speed-bench-full-bad`` and ``make deep-bench-src-bad`` pass as before.

``make signoff RUN=r143`` was started in a clean clone of commit b341139
with an empty build folder and the lock beside it. Its layouts of
releases 4.0, 3.0 and 2.1 equal the working build's byte for byte (the
GDS and DEF of both release 4.0 levels and of release 3.0's top, release
4.0's slow Liberty view, release 1.3's sector GDS and release 2.1's top
GDS were compared). Its sign-off runs of the two repaired releases gave
SIGNOFF PASS with their record checks against the committed figures:
``mtp_sector_speed`` and ``mtp_top_speed`` with 31 and 32 passed,
``mtp_sector_eco2`` with 31 and ``mtp_top_deep`` with 32. ``mtp_sector_rev2`` and
``mtp_top_rev2`` gave SIGNOFF OPEN on their pending rows, as before. Of
the project steps, the first 15 of release 4.0 had passed 2 h 40 min into
the run (flat timing, clock skew, scan shift, reset outputs, MBIST, current
density, TopMetal2 spacing, outline, abstract antenna, hand-off SDC, spare
check, lead report, buffer current and both benches). The strict antenna
deck, the status crossing check, the power reports and every step of
releases 3.0 and 2.1 had not finished when this record was written, so
the clean clone's verdict on them is not recorded here; the working
build's runs of those steps passed (runs r139 and r140).

6. Not checked
==============

The status filter's argument (at most one mixed sample) rests on the
constraints' bound of one core period on each first stage's input and on
a ``tck`` period of at least 50 ns. The metastability model draws one extra
edge at random, so whether a mix is captured without the repair depends
on its seed and the clock phases. Releases 1.0 to 2.1 are not repaired.
