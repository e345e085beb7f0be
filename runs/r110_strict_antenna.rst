=============================================================
r110  release 3.0: strict antenna deck on the top GDS
=============================================================

1. Deck
=======

The abstract of a hardened sector carries no antenna values for the
router, so a net that crosses the sector's edge can break the antenna
rule in the top's GDS while the router's own check passes. The kit's
antenna deck (``antenna.drc`` of ihp-sg13g2 0.3.0) misses most of these
nets, because it takes a gate whose net reaches any diffusion, on any
layer, as protected and then allows a ratio of 20000 (Ant.e). The strict
copy counts a layer's area only while no diffusion has joined the net up
to that layer, and judges every gate against the limit without a diode
(Ant.b, 200). It is written from the kit's deck at each run by
``make antenna-strict``, which fails when an edit no longer fits the
kit's deck.

The deck writes each marker with its ratios as values: the ratio of each
layer alone (``m1_ratio`` to ``tm2_ratio``, ``v1_ratio`` to
``tv2_ratio``), the cumulative ratio of its rule (``sum_m1_m3`` for
Ant.b_Metal3, ``sum_v1_v2`` for Ant.d_Via2) and ``has_diode``. The
markers of Ant.a, Ant.c, Ant.g, Ant.h and Ant.i carry no ratio, and the
check fails on any of them. The check also fails on a marker of Ant.d
(via limit 20), since no accepted ratio is given for vias, and on any
marker of Ant.e or Ant.f, which the strict copy cannot write. A metal
ratio up to 220 is accepted against the limit of 200.

2. Runs
=======

Both runs read ``build/deep/mtp_top/final.gds`` (top cell ``mtp_top``,
100.8 million polygons in the deck's count) with ``make antenna-strict``.
The second run, with ``ANTENNA_FLOOR=0.5`` and
``OUT=build/antenna_strict/deep_half``, lowered the deck's reporting
threshold to half of each limit, so that it lists every gate from a metal
ratio of 100 and a via ratio of 10 up. The check still judges each ratio
against its limit. The runs are listed below.

==============  ========  ========  ==========  =======  =======
Reported from   Wall (s)  User (s)  Peak (kB)   Markers  Verdict
==============  ========  ========  ==========  =======  =======
limits          638       639       1,970,572   0        PASS
half limits     713       712       1,974,804   3465     PASS
==============  ========  ========  ==========  =======  =======

The deck runs on one core. Its ``threads`` setting serves KLayout's tiled
mode only, and the deck runs in deep mode, so user time equals wall time
with two threads given.

3. Worst ratios
===============

At the limits the strict deck reports no marker on any rule. From half
the limits it reports the metal ratios below. A marker stands for one
gate shape, so a net with two gates gives two markers. Markers in the
sector and the memories are in those cells' own coordinates and stand
for every copy. The memories are the top's 1024x64 (118.23 at most) and
the sector's 512x64 (122.02). No via ratio reached 10.

==================  =======  =========  ==========  ===========
Rule                Markers  mtp_top    mtp_sector  memories
==================  =======  =========  ==========  ===========
Ant.b_Metal1        0        --         --          --
Ant.b_Metal2        44       157.78     115.83      122.02
Ant.b_Metal3        221      199.96     199.05      122.02
Ant.b_Metal4        719      199.96     199.65      122.02
Ant.b_Metal5        819      199.96     199.65      122.02
Ant.b_TopMetal1     831      199.96     199.65      122.02
Ant.b_TopMetal2     831      199.96     199.65      122.02
Ant.d, every via    0        --         --          --
==================  =======  =========  ==========  ===========

The worst gates of the run from half the limits are shown below.

.. code-block:: text

    Ant.b_TopMetal2      199.96  below    mtp_top (3190.16, 889.11) to (3190.29, 889.52)
    Ant.b_TopMetal2      199.96  below    mtp_top (3190.13, 891.07) to (3190.26, 891.49)
    Ant.b_TopMetal2      199.66  below    mtp_top (3012.08, 1864.35) to (3012.21, 1864.77)
    Ant.b_TopMetal2      199.65  below    mtp_sector (1282.73, 310.55) to (1282.86, 311.29)
    worst metal ratio 199.96 (Ant.b_Metal3 in mtp_top at 3190.16, 889.11)
    antenna strict: PASS (3465 markers, none above the accepted ratio 220)

The worst ratio is 199.96, under the limit of 200, and no ratio exceeds
the accepted 220. The top's worst gates lie right of the readout buffers
(x from 3012 to 3190 um), away from the sectors, whose right edge is at
x = 2632.8 um. The top's gates between that edge and the memories
(x from 2632.8 to 2652 um) reach 186.38. On TopMetal2, 44 gate shapes
stand at 190 or more and 8 at 199 or more.

4. Bad cases
============

``make antenna-strict-bad`` passes. Its bad GDS holds a gate whose
driver joins on Metal2 only (301.5 on Metal1), a gate with Metal1 and
Metal2 and no diffusion (271.5) and a gate under 1156 Via1 cuts (20.87).
Three gates must pass: one at 211.5 (accepted), one at 151.5 and one
with 100 um of Metal1 whose driver joins on Metal1. The check fails on
it with 19 of 26 markers. The kit's own deck reports 19 markers on the
same GDS, which are the strict deck's markers less the seven of the gate
whose driver joins on Metal2. The check also fails, each time with its
own message, on a deck run that failed, on a kit deck that the edits no
longer fit, on the kit's own report, and on a report that is cut in
half, without categories, with an unreadable ratio, without a ratio, or
missing.

5. Not checked
==============

* The kit's own deck was not run on the top, so the run does not show
  how many gates the strict edits add on this layout.
* The nets of the top's worst gates were not traced, so it is not shown
  which of them cross the sector's edge.
* The strict copy takes any contacted source or drain diffusion of more
  than 0.16 um2 as a protecting driver, as the kit's deck does.
* Only release 3.0's top was run. The tops of the other releases were
  not.
