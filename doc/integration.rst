=====================================
Lenana-MTP Integration Notes
=====================================

1 Deliverables
==============

``make handoff`` collects the views below in ``build/handoff/`` once both
levels are built and signed off with ``make signoff``. Nothing in the list
is kept in the repository, since every view is rebuilt from it.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - File
     - Content
   * - ``mtp_sector``
     - ``mtp_sector.gds``
     - routed and filled layout with the four banks
   * -
     - ``mtp_sector.lef``
     - abstract: outline, pins, supply straps and obstructions
   * -
     - ``mtp_sector_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, each
       written with only its own corner loaded
   * -
     - ``mtp_sector.v``, ``mtp_sector.spef``
     - routed netlist and its parasitics
   * -
     - ``mtp_sector.{func,shift,bist}.sdc``
     - the sector's constraints by mode, with ``mtp_sector.common.sdc``
   * - ``mtp_top``
     - ``mtp_top.gds``
     - the top with the sector's own layout in each of the four instances
   * -
     - ``mtp_top.v``, ``mtp_top.spef``, SDC by mode
     - routed netlist, parasitics and constraints of the top's own logic
   * - both
     - ``ir/``
     - static drop and supply currents at the peak workload

2 Sector partition
==================

The sector is 2,597.28 x 680.40 um. Every instance is placed in R0, because
its candidate pins lie on the west edge and all other pins on the east
edge. Its routing uses Metal1 to TopMetal1, and nothing of the sector lies
on TopMetal2. The supply pins are the TopMetal1 straps of ``VDD`` and ``VSS``,
which run north to south over the whole sector. The top joins them from
TopMetal2 straps laid on top of them, with vias only.

The abstract carries no antenna values. The top must place an antenna
diode beside every input pin of each sector and beside every gate that a
sector output drives, before global routing.

``core_clk`` enters at the middle of the east edge. The sector's clock
latency is 1.379 ns at the slow corner (run r12), and the port registers
lie within 0.052 ns of each other. The top's tree is balanced to the
latency that the Liberty views give. ``core_rst_n`` is taken by the
sector's registers at a clock edge, so it must come from a register of the
top's reset synchronizer within the input budget.

The port budgets, counted from the mean clock arrival at the registers,
are derived in the specification's section on sector port budgets. Every
switching port has a buffer at its pin, and each constant output its own
tie cell.

The sector holds four scan chains of 679, 679, 679 and 677 flops between
``scan_in[3:0]`` and ``scan_out[3:0]``, each on ``core_clk``, with ``scan_en``
and ``test_mode`` from the top.

At the peak workload the sector draws 30.9 mW, with a static drop of
0.108 % against its share of 0.6 % (run r13).

3 Top level
===========

The top's die, grid, taps and channels follow the specification's
floorplan and power sections. The die is 3,067.20 x 2,906.82 um, with the
four sectors stacked north to south in R0, channels of 26.46 um between
them, and the east column with the two readout buffers and the shared
logic. In run r50 the top's own logic took 10,151 placed cells and
149,142 um2, the clock reached the ``core_clk`` registers of the whole die
between 1.879 and 2.146 ns at slow, and the static drop at the peak
workload was 0.468 % on VDD and 0.457 % on VSS, against the top's share of
1.0 %, at 136.2 mW. Every supply wire and via carries at most 22.8 % of
its DC limit.

4 Fill and density
==================

Neither level draws metal or Activ fill, and the sign-off deck does not
check density. The kit's density rules were run on both GDS files of run
r50 (``run_drc.py --density_only``). No maximum is exceeded, and each rule
that fails is a minimum, which fill at chip assembly can meet. The global
densities are listed below.

==========  ==============  ==========  ==========
Layer       Rule            Sector      Top
==========  ==============  ==========  ==========
Activ       35 to 55 %      31.3 %      29.0 %
GatPoly     15 % at least   23.6 %      22.6 %
Metal1      35 to 60 %      25.6 %      23.3 %
Metal2      35 to 60 %      15.8 %      14.4 %
Metal3      35 to 60 %      20.3 %      18.1 %
Metal4      35 to 60 %      18.1 %      16.9 %
Metal5      35 to 60 %      10.4 %      8.8 %
TopMetal1   25 to 70 %      7.9 %       12.1 %
TopMetal2   25 to 70 %      0.0 %       27.1 %
==========  ==============  ==========  ==========

At the top, the local fill-window minimums of Metal1 to Metal5 (M1Fil.h to
M5Fil.h) also fail in 23 to 49 windows each. The sector holds no
TopMetal2, which belongs to the top's grid.

5 Status
========

Both levels pass their whole sign-off run, and the project's own checks
pass across the hierarchy (run r50). The pending list is empty.
