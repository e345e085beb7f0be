===================================================
r03  Sector placement: unconstrained scan port ends
===================================================

1. Run
======

The sector flow was run through placement at commit 3df2a67 on the
development netlist, with the team's functional constraints (Lenana-MTP
constraints, sector, functional mode) in place of the earlier local file.

2. Failure
==========

The placement stage stopped at its constraint check::

    Warning: There are 8 unconstrained endpoints.
      scan_out[0]
      scan_out[1]
      scan_out[2]
      scan_out[3]
      bist_addr_q[0]$_DFF_P_/SCD
      ctl_q_data[27]$_DFF_PP0_/SCD
      out1[9]$_DFFE_PP0P_/SCD
      out_v$_DFF_PP0_/SCD

The four SCD pins are the first flops of the four chains, which the
stitching joins to scan_in. The functional constraints give scan_in no
input delay and put a false path on scan_out, so these ends are untimed
in that mode, and sign-off's ``constrained`` check reports the same
ports in the early run on the placed DEF::

    fail input_delay/func: 4 inputs have no set_input_delay: scan_in[0], scan_in[1], scan_in[2], scan_in[3]
    fail output_delay/func: 4 outputs have no set_output_delay: scan_out[0], scan_out[1], scan_out[2], scan_out[3]

3. Fix
======

The flow is right to stop here, and the fix belongs in the constraints.
The ports need delays in the functional and BIST modes too, for example
the shift mode's 10 ns, with ``scan_en`` held at 0 by case analysis.
Until then CI fails at this check. The flow was carried on (r04) with a
local copy of the functional constraints that adds those delays, and
nothing else changed.

=====================  ==================  ==================
Figure                 r03 (team file)     r04 (local copy)
=====================  ==================  ==================
Unconstrained ends     8                   0
Placement WNS (slow)   not reported        -0.715 ns
Placement TNS (slow)   not reported        -2.497 ns
=====================  ==================  ==================
