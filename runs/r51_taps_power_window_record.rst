=========================================================
r51  TopMetal2 taps, peak-workload window, recorded runs
=========================================================

1. Run
======

The working checkout at commit 0582808 was built with ``make`` (the top
from its power grid on, after the grid began to draw its taps as TopMetal2
supply pins), and the sign-off command ran whole on the sector and then on
the top, each with ``--record``, so that ``runs/signoff.csv`` took the
figures that the power window had moved. Both configurations now count
power over the bench's sustained run alone, between its
``workload_start_ns`` and ``workload_end_ns`` figures. The sector gave
SIGNOFF PASS (29 passed, the outline goal included). The top failed on one
rule of its DRC::

    FAIL  drc          3 of 4 items passed, 587 s
            fail rule/Slt.c.TM2: 2 of 'Max. TopMetal2 width without requiring a slit = 30.00'
                 at (2565.24, 25.92) in mtp_top, (2565.24, 2880.90) in mtp_top

2. Cause and fix
================

At 5/6 of each edge the ``VDD`` pin of 30 um stood over the west half of its
own 20 um strap, and the two merged into one TopMetal2 shape 32.96 um wide.
The kit allows 30 um without slits. Each pin is now 28 um wide, and the
pair is moved by the least step that lets each pin cover its own strap
whole or keep 5 um clear of it (``flow/top_pdn.tcl``): 4.96 um east at 5/6,
none at 1/6 and 1/2. A DRC of the top alone on the new layout then passed
(3 of 3 items, 484 s).

The top holds 9,584 placed cells of its own. Sign-off applies
``extra_rules = false`` only above 10,000 cells, so its DRC ran the kit's
extra rules on the top, with the sectors as black boxes checked in their
own run, and they passed apart from the rule above. The key was removed
from the top's configuration. A run of the kit's extra-rule deck alone, in
its hierarchical mode on the whole top GDS with the first taps, had been
started beside this one; it was stopped after 37 minutes without a result
once sign-off's own run covered the rules.

The top's global route differed from r50's once the supply pins were in the
database. Before the repair after routing the top's setup slack at slow
was +0.354 ns against +0.021 ns in r50, so the repair added 329 cells
against 837, and the top holds 567 fewer cells, 554 of them buffers and
inverters.

3. Figures
==========

The figures below compare run r50 with this run. The drop is at the
workload's own power, and the top's is with the 30 um pins.

==============================  ====================  ====================
Figure                          r50                   r51
==============================  ====================  ====================
Sector setup / hold             +1.056 / +0.094 ns    +1.056 / +0.094 ns
Top setup / hold                +0.496 / +0.110 ns    +0.450 / +0.104 ns
Sector power                    30.9 mW               41.2 mW
Top power, sectors included     136.2 mW              180.2 mW
Sector drop VDD / VSS           0.108 / 0.099 %       0.136 / 0.102 %
Top drop VDD / VSS              0.468 / 0.457 %       0.496 / 0.623 %
Top placed cells                10,151                9,584
Top cell area                   149,142 um2           143,566 um2
Sector die area                 1,767,189 um2         1,767,189 um2
Top die area                    8,915,798 um2         8,915,798 um2
==============================  ====================  ====================

The power rose because r50 took the mean over the whole bench run, of
which the sustained run covers 64.5 %, reset and idle crossings included.
The sum of the two levels' worst drops times 1.25 is (0.623 + 0.136) x
1.25 = 0.95 % against 2 %.

4. Not run
==========

The project's checks ran on this build (all passed, and the hand-off
constraints agreed with sign-off within 1.0 ps), but the run is not a
``make signoff`` from a clean clone; run r52 is.
