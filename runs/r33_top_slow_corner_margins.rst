=================================================
r33  Top margins for sign-off's slow corner
=================================================

1. Cause
========

The first whole sign-off run of the routed top (run r32, commit 9e763d6,
started at 18:04 UTC) was stopped after 56 minutes in DRC, because the
sector's views were rebuilt during it and its LVS found the top's copy of
the sector unlike the sector's own GDS. The groups that had finished
showed the top's own misses::

    fail slew/func/slow_1p08V_125C: 7 pins over; worst rebuffer2087/A 1.028 ns (at most 1)
    fail slew/bist/fast_1p32V_m40C: 2 pins over; worst u_sector3/test_mode 0.6365 ns (at most 0.5425)

A trial layout with the sector's views of 18:11 also missed setup by
0.040 ns on the register file's read select (command_addr[14] to
access_rdata[23]), which the flow's own timing passed with 0.4 ns to
spare. Sign-off extracts the slow corner with 12 % more capacitance than
the extraction rules give, and the flow held scan_en and test_mode
constant, so it neither saw nor repaired the slew of their trees.

2. Fix
======

Commit d923307 has the flow aim at 0.8 ns of slew, keep 0.5 ns of setup
margin after the clock tree and 0.8 ns after routing, and leave scan_en
and test_mode free of case analysis, so that their trees are repaired like
any other net. Sign-off's electrical and slack groups were run on trial
layouts in ``build/mtp_top/trial`` (``-D top=build/mtp_top/trial``).

==============================  ===================  ===================
Item                            r32 (9e763d6)        r33 (d923307)
==============================  ===================  ===================
Slew over 1 ns, slow            7 pins               0
Slew at sector pins, fast       2 pins (test_mode)   0
Register file read, slow        -0.040 ns (trial)    met
Setup WNS, func, slow           -4.619 ns            -4.660 ns
Hold WNS, func, fast            +0.100 ns            +0.112 ns
==============================  ===================  ===================

The setup WNS in both runs is scan_in[19] into the reg_clk chain, timed
against core_clk by the constraints of that time. Commit 0198c1c times the
ports of chain 19 on reg_clk, and the flow's own slow-corner setup WNS
after routing is then +0.587 ns.

3. Not checked
==============

drc, lvs, power and ir of these layouts were not completed; the whole run
of the next layout is run r34.
