======================================
r11  First routed sector and sign-off
======================================

1. Run
======

The sector of run r10 was taken through global route, detailed route,
fill, extraction, the GDS merge and its views with the flow of commit
e2b51b5 (``make sector-gds sector-views``), and the whole sign-off of the
sector was run on the result in all three modes.

2. Routing
==========

Before global route each of the 216 input ports got an antenna diode
beside its pin, since the top routes against an abstract and cannot see
the sector's gates. Global route on Metal2 to TopMetal1 converged in six
rounds::

    [INFO GRT-9038] Overflow of the first routes: 2770 tracks on 1109 gcell edges, 295 edges short of tracks.
    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1872.0, 345.6) (1900.8, 374.4) um: 93% of what detailed routing can fill; 0.0% of the die is above 100%.

Repair on the global routes took setup from -0.41 ns to +1.079 ns at slow,
and antenna repair left no violation. Detailed route ended with no router
violation after seven passes (213, 44, 10, 3, 3, 0 markers), 1,244,014 um
of wire and 158,446 vias. Plain fill cells were placed, and no decap cell.

3. Flow figures
===============

The figures below are from the flow's extraction, at the slow and fast
corners.

===================  ==========  ==========
Figure               Slow        Fast
===================  ==========  ==========
Setup WNS            +1.044 ns   +1.734 ns
Hold WNS             +0.305 ns   +0.105 ns
===================  ==========  ==========

The sector holds 20,179 cells of 339,082 um2 besides the banks and fill,
and the ECO stage found nothing to repair.

4. Sign-off
===========

Sign-off passed every check of the layout, both decks and timing in all
modes: setup slack +0.988 ns (func, slow), hold slack +0.087 ns (func,
fast), port skew 0.063 ns, clock latency 1.315 ns, drop 0.095 %, power
30.7 mW. Three checks failed:

* ``electrical``: 23 ports met logic with no buffer between, such as
  bist_fail[2], bx_first, ctl_req and 14 bits of ctl_rdata.
* ``gatesim``: every run from random or all-ones register values stops on
  the top register file's assertion ``a_one_sector`` at 4 ns, for the
  synthesized and the routed netlist alike.
* ``record``: no row in runs/signoff.csv yet.

Every other row of the sector in the pending list stood over nothing
failing.

5. Not checked
==============

The scan chains were traced through the routed DEF by a script that is not
part of the flow. All four end on their scan_out ports (679, 679, 679 and
677 flops) with none on a synchronizer first stage. The floorplan check
stops on chains 0 and 1 after 217 and 202 flops, because it does not follow
the inverter pairs that repair put on two scan paths. The timing views
were written from the nominal extraction, not from sign-off's maximum and
minimum RC.
