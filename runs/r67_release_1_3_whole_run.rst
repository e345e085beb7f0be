==========================================================
r66 to r68  release 1.3: whole run in a clean clone
==========================================================

1. Runs
=======

Release 1.3 had no whole ``make signoff`` at its final state. A clean
clone of commit 8a2ba7a, beside the lock, ran ``make signoff RUN=r66``.
Every configuration's lock check failed on its first item::

    FAIL  lock   2 of 3 items passed
          fail files: 2 of 34 locked files are missing or changed:
          signoff/mtp_sector_rev2.limits.toml, signoff/mtp_top_rev2.limits.toml

The lock had gained release 2.0's limits, which ``signoff/`` did not yet
hold. Commit 0233466 copies them unchanged and touches nothing else that
the run reads, and r66 was stopped. A new clean clone of 0233466 with the
lock beside it from the start ran ``make signoff RUN=r67`` in 2 h 26 min,
then the release runs of both change 2 configurations (r68), ``make
handoff`` and ``make checks-bad``.

2. Results
==========

57 of the 58 steps passed. The summary's sign-off lines are given below::

    pass  signoff mtp_sector          SIGNOFF PASS mtp_sector: 30 passed
    pass  signoff mtp_top             SIGNOFF PASS mtp_top: 31 passed
    pass  signoff mtp_sector_eco1     SIGNOFF PASS mtp_sector_eco1: 31 passed
    pass  signoff mtp_top_eco1        SIGNOFF PASS mtp_top_eco1: 32 passed
    pass  signoff mtp_sector_spares   SIGNOFF PASS mtp_sector_spares: 31 passed
    pass  signoff mtp_top_spares      SIGNOFF PASS mtp_top_spares: 32 passed
    pass  signoff mtp_sector_eco2     SIGNOFF PASS mtp_sector_eco2: 31 passed
    FAIL  signoff mtp_top_eco2        SIGNOFF OPEN mtp_top_eco2: 30 passed; open: frozen, goals
    signoff: 57 passed, 1 failed

Every project check passed on the layouts of all four releases, release
1.3's spare check with change 2's mapping, base digest, top nets and layer
comparison among them. The top's two open items are the ``tool:`` rows of
``signoff/pending``. They were tried again in this run, and sign-off
still stops its frozen check with ``frozen.start is the final layout
itself``, since release 1.3's top DEF equals release 1.2's, so the rows
stay. The figures equal those of runs r63 to r65.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - mtp_sector_eco2
     - mtp_top_eco2
   * - setup slack, slow
     - +0.985 ns
     - +0.404 ns
   * - hold slack, fast
     - +0.096 ns
     - +0.104 ns
   * - power at the peak workload
     - 41.272 mW
     - 180.73 mW
   * - flat timing, func slow and fast
     - setup +0.413 ns, hold +0.321 / +0.104 ns
     -

This run's sign-off folders are release 2.0's baseline. ``make
power-breakdown`` on them gives the groups of the Lenana-MTP
Specification, section 14.1, which equal those of run r64 to the last
digit::

    mtp_sector: sum of instances 41.272 mW, sign-off figure 41.272 mW
      clock network 3.678, register clock pins 7.474, register data 6.965,
      combinational 6.478, memories 16.671, leakage 0.006
    mtp_top: sum of instances 15.637 mW, sign-off figure 15.637 mW (own cells)
      clock network 1.847, register clock pins 3.396, register data 1.325,
      combinational 1.701, memories 7.365, leakage 0.003

3. Release runs, hand-off and bad cases
=======================================

In the same clone, ``signoff run --release`` gave SIGNOFF PASS on
``mtp_sector_eco2`` (5 min 22 s) and SIGNOFF FAIL on ``mtp_top_eco2``
(8 min 36 s), failed on frozen and goals alone, the items of its ``tool:``
rows, since a release run allows nothing open (run r68). ``make handoff``
collected release 1.3's 28 files with its mask layer lists, and ``make
checks-bad`` passed, with 17 bad cases that each fail their check. The
new bad case of the hand-off collection is among them::

    handoff: mtp_top sign-off verdict is OPEN, with slack open on no 'tool:' row of signoff/pending
    handoff: FAIL, 1 problems, nothing collected
    handoff refuses an OPEN verdict whose open check has no 'tool:' row as it should
