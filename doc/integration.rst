================================
luangwa-fde Integration Notes
================================

1 Block
=======

``fde_top`` is delivered to chip integration as one hardened block. It holds
four hardened ``fde_antenna`` partitions and the top's own logic with five
``fakeram_256x128``, 53 SRAM macros in all, in an L-shaped outline. The core
clock ``clk_core`` runs at 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, and the
register port clock ``clk_cfg`` at 100 MHz. Signals are routed on M1 to M7,
and M8 and M9 carry power only. The ports and their protocol are specified in
the Interface Specification, and the function in the Specification.

The block is signed off at revision 1.1 (section 10). Both levels of its
layout gave SIGNOFF PASS in their recorded whole runs (runs/revision_1_1.rst),
and figures in these notes come from those runs unless another run is
named. Section 9 lists the items that remain open. Release 1.0 is commit
da5d2f3. Paths into the SRAMs rest on
their typical-only views, so their timing, power and IR drop are estimates.

2 Outline
=========

The outline is the bounding box of 476.28 x 317.52 um less its northeast
corner, which belongs to the symbol demapper. The table gives the corners of
the L, with (0, 0) at the southwest corner.

===================  ======  ======
Corner               x (um)  y (um)
===================  ======  ======
Southwest            0       0
Southeast            476.28  0
Notch, east edge     476.28  158.76
Notch, inner corner  317.52  158.76
Notch, north edge    317.52  317.52
Northwest            0       317.52
===================  ======  ======

The notch spans x 317.52 to 476.28 um and y 158.76 to 317.52 um. Inside the
block it is blocked on every layer and has no rows. The core is inset 1.08 um
from the die edge. The bounding box covers 151,228 um², within the
specification's goal of 151,229 um² (Specification, section 8.4).

The table gives the partitions as placed in the routed database, since they
draw most of the block's current (section 7).

==============  ===========  ==================  ==================
Instance        Orientation  Lower left (um)     Upper right (um)
==============  ===========  ==================  ==================
``u_antenna0``  R0           (6.750, 5.952)      (150.120, 149.322)
``u_antenna1``  MY           (326.862, 5.952)    (470.232, 149.322)
``u_antenna2``  R0           (162.108, 161.280)  (305.478, 304.650)
``u_antenna3``  R0           (6.750, 161.280)    (150.120, 304.650)
==============  ===========  ==================  ==================

3 Pins and port budgets
=======================

Every signal pin lies on the edge of the outline. The table gives each
group with its edge, layer and span in the routed database, and the external
delay assumed in mode ``func``. The time left inside the block is the period less that
delay and the 35 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 18 7 20 9 8 8

   * - Ports
     - Edge
     - Layer
     - Span (um)
     - Clock
     - Outside
     - Inside
   * - ``smp_valid[3:0]``, ``smp_data[95:0]``, ``smp_ready[3:0]``
     - West, x = 0
     - M4, M6
     - y 149.46 to 161.36
     - clk_core
     - 530 ps
     - 611 ps
   * - ``est_valid``, ``est_antenna[1:0]``, ``est_addr[7:0]``,
       ``est_data[127:0]``, ``est_ready``
     - South, y = 0
     - M5
     - x 219.80 to 233.15
     - clk_core
     - 590 ps
     - 551 ps
   * - ``clk_cfg``, ``clk_core``, ``rst_cfg_n``, ``rst_core_n``
     - South
     - M5
     - x 241.02 to 241.31
     -
     -
     -
   * - ``scan_cfg_in``, ``scan_cfg_out``
     - South
     - M5
     - x 241.40 to 241.50
     - clk_cfg
     - 4.0 ns
     - 5.97 ns
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - South
     - M5
     - x 241.60 to 243.13
     - clk_core
     - 588 ps
     - 553 ps
   * - ``cfg_*``
     - South
     - M5
     - x 255.42 to 262.33
     - clk_cfg
     - 4.0 ns
     - 5.97 ns
   * - ``eq_valid``, ``eq_ready``, ``eq_data[31:0]``, ``eq_first``,
       ``eq_last``
     - Notch, inner vertical edge, x = 317.52
     - M4
     - y 160.76 to 167.48
     - clk_core
     - 470 ps
     - 671 ps

The same delay applies to the inputs and the outputs of a group. The minimum
delay is 0 on every port. In mode ``shift`` every port has 4.0 ns each way on
its clock. Every input is modeled as driven by a ``BUFx2_ASAP7_75t_R`` and
every output as loaded by 4.0 fF. The scan budgets in mode ``func`` are the
project's own (half the core period), and the others are the
specification's (constraints/fde_top.sdc, Interface Specification,
section 3). The reset pins are bounded to one core period from the pin to
their synchronizers and have no hold check.

4 Clocks
========

The two clocks are asynchronous to each other. ``clk_cfg`` can stop while no
access is in flight and neither reset is asserted. The table gives their periods
and the mean arrival of each clock at the block's registers, which is its
insertion delay, with the spread of the port registers about that mean.

============  ===========  ===========  ===========  ===========  ==========  ==========  ==========
Clock         Period       Period       Arrival, SS  Arrival, FF  Port skew,  Port skew,  Skew limit
              (func)       (shift)                                SS          FF
============  ===========  ===========  ===========  ===========  ==========  ==========  ==========
``clk_core``  1.176 ns     10 ns        681 ps       356 ps       30.0 ps     23.8 ps     58.8 ps
``clk_cfg``   10 ns        10 ns        93 ps        49 ps        2.0 ps      1.9 ps      500 ps
============  ===========  ===========  ===========  ===========  ==========  ==========  ==========

The figures come from the top's recorded whole run.
Setup uncertainty is 35 ps and hold uncertainty 10 ps, with 5% OCV derates
and 10% on the SRAM macros. The worst slew at the block's clock pins is
27.9 ps at TT against 60 ps.

The port budgets of section 3 count from the mean arrival, not from the clock
pin. The latency to declare for each clock pin of the block is therefore its
mean arrival at the corner, 681 ps for ``clk_core`` at SS and 356 ps at FF,
and 93 ps and 49 ps for ``clk_cfg``. The chip's tree must treat the pin as a
sink with that insertion delay, so that the registers on the other side of
each interface are clocked with the block's registers. The Liberty views
also carry the block's own clock-tree paths as arcs of each clock pin.
Inside, each partition's clock pin is driven by a chain of buffers that sets
its registers level with the top's boundary registers at SS and FF
(Specification, section 7.1).

5 Resets
========

Both resets are active low and asynchronous at the pin. Each feeds a reset
synchronizer of its own domain, which asserts at once and releases on its
clock. The table gives their minimum lengths (Specification, section 7.4).

==============  ==========  ================================  ==============================
Reset           Domain      Minimum length                    Clears
==============  ==========  ================================  ==============================
``rst_core_n``  clk_core    4 ``clk_cfg`` periods (40 ns)     Every ``clk_core`` register
``rst_cfg_n``   clk_cfg     3 ``clk_cfg`` periods (30 ns)     The register port's own side
==============  ==========  ================================  ==============================

Both clocks must run during a reset, because the lengths are counted in
their periods. A core reset lasts 4 ``clk_cfg`` periods, although its own
domain needs only 3 ``clk_core`` cycles (3.5 ns), so that the register side
sees it. The two resets need no order. Either can be asserted alone or with
the other, and no register access is acknowledged until both are released
and the register side sees the core out of reset. SRAM contents survive a
reset. After power-up the host writes the 256 twiddle entries and every
estimate word before it sets RUN (Interface Specification, section 6.2).

6 Scan
======

Scan flops (SDFH, with a QN output) are stitched by location after placement
into nine chains. Chain c (0 to 7) runs from ``scan_in[c]`` through chain c
of ``u_antenna0`` to ``u_antenna3`` in turn and the top's own chain c to
``scan_out[c]``, all on ``clk_core``. The register port's ``clk_cfg`` flops
form a chain of their own. The table gives the lengths, from the chain lists
of both levels' layouts (``scan_chains.txt`` of the revision 1.1 build).

===========  ================  =================  ========  ============================
Chains       Input             Output             Clock     Flops
===========  ================  =================  ========  ============================
0, 2, 4, 6   ``scan_in[c]``    ``scan_out[c]``    clk_core  2,052 (4 x 432 + 324)
1, 3, 5, 7   ``scan_in[c]``    ``scan_out[c]``    clk_core  2,057 (4 x 433 + 325)
cfg          ``scan_cfg_in``   ``scan_cfg_out``   clk_cfg   75
===========  ================  =================  ========  ============================

Shift runs at 100 MHz (10 ns) on both clocks with ``scan_en`` at 1, and
``scan_en`` is 0 in functional operation. The ten flops of the top's
synchronizers stay out of the chains. Every scan flop inverts and every
chain has an odd length, so each chain returns its input inverted. The
project's shift simulation (``scripts/scan_shift_sim.py`` on the final top,
README table) passed through all nine chains. In mode ``shift`` the scan
flops' SE pins are held at 1 and ``scan_en`` stays free, so that every
register, the ones behind the clock gates included, is clocked. Setup is
then met by 308.7 ps at SS and hold by 4.0 ps at FF in the top's recorded
run. The hand-off SDCs of mode ``shift`` carry the same case on the scan
flops' SE pins.

7 Power
=======

7.1 Power at the workload
-------------------------

The top's recorded run gives 322.8 mW at TT on the testbench's workload run
(OFDM and then single carrier at 1,024 points), with each partition at the
72.3 mW of its own recorded run. The four partitions draw 289.3 mW and the
top's own cells and macros 33.5 mW. At 0.70 V (TT) this is 461 mA on each
rail. The activity comes from a simulation without cell delays, so
glitch power is left out, and the SRAM power rests on the specification's
per-macro figures, so these figures are estimates.

7.2 Bumps
---------

The block is fed from flip-chip bumps on its M9 straps, which are 2 um wide
with a VDD and a VSS strap every 6 um (the supply pins of the LEF). The IR
analysis places bumps 50 um apart on each rail, tied to the partitions: each
partition has 3 x 3 bumps of each rail on its centre lines and 50 um to
either side, and gaps over 60 um are filled evenly. Each bump is a 16 um pad
that joins every strap of its rail wholly under it, modeled as three feed
points on each of those straps. The ground bumps share the supply bumps'
columns 25 um further north, and none is over the notch. The map is written
by ``scripts/bump_sources.tcl`` into signoff/fde_top.toml, ``make
check-bump-sources`` holds it to the grid, and it is the one that the whole
run used. The table gives it (Specification, section 9.1).

=====  ==========================================  ====================  =====  ============
Rail   Columns, x (um)                             Rows, y (um)          Bumps  Mean current
                                                                                per bump
=====  ==========================================  ====================  =====  ============
VDD    28, 78, 128, 184, 234, 284, 316, 349, 399,  28, 78, 128, 183,     51     9.0 mA
       448, each on the nearest VDD strap          233, 283 (none over
                                                   the notch)
VSS    the same, on the nearest VSS strap          53, 103, 153 (150     51     9.0 mA
                                                   beside the notch),
                                                   208, 258, 308
=====  ==========================================  ====================  =====  ============

7.3 IR budget
-------------

The static drop of 2.5% per rail (17.5 mV at 0.70 V) is counted from ideal
supplies at the bump feed points, so the package and the bumps belong to the
chip's own budget. Inside the block it is shared as 0.5% in a partition and
2.0% at the top, because the drops add (Specification, section 9.2). The
table gives the measured drops.

=====================================  ======  ===================  ============================
Level                                  Budget  Measured             Run
=====================================  ======  ===================  ============================
Partition, own grid                    0.5%    0.34% on each rail   Partition's recorded run,
                                                                    revision 1.1
Top, at the partitions' supply pins    2.0%    VDD 1.33%, VSS       Top's recorded run,
                                               1.60%                revision 1.1
Top, own cells                         2.0%    VDD 0.40%, VSS       ``scripts/ir_levels.py`` on
                                               0.81%                that run
=====================================  ======  ===================  ============================

8 Views
=======

``make views`` (the default target) builds both levels' final layouts, needs
both levels' sign-off runs of those layouts, and writes the views into
``build/handoff/``. ``make check-views`` checks them, and ``make
check-views-faults`` shows that each of those checks fails on a damaged
copy of its input. The table gives each view and how it is built.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - Files
     - Built by
   * - GDS
     - ``fde_top.gds``
     - KLayout streams the top's final DEF with the ASAP7 cell GDS and merges
       the partition's own GDS into it, without placement blockages. The fake
       SRAMs (``fakeram_256x128``, ``fakeram7_128x64``, ``fakeregfile_128x64``)
       have no layout and stay empty cells, so their layout must come from
       the real memories. The check finds the partition placed four times and
       nothing in the notch.
   * - LEF abstract
     - ``fde_top.lef``
     - ``flow/handoff_lef.tcl`` on the final database: the L as two
       obstruction rectangles on every routing layer M1 to M9, so that the
       notch is free, the M9 straps as the VDD and VSS pins, and the signal
       pins on their edges. The check reads it into a fresh OpenROAD
       database, places it and compares pins, notch and layers with the
       layout.
   * - Liberty per corner
     - ``fde_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``write_timing_model`` on the final database, one corner a session,
       with the sign-off parasitics, propagated clocks and the partitions'
       views of that corner, from constraints without a driving cell.
   * - Netlists
     - ``fde_top.v``, ``fde_antenna.v``, ``fde_top_hier.v``
     - The final netlist of each level, and both in one file that links in
       ``sta`` from the cell and SRAM Liberty alone.
   * - SPEF per corner
     - ``fde_top_CORNER.spef``, ``fde_antenna_CORNER.spef``,
       ``spef_instances.txt``
     - The sign-off runs' extractions. The partition's file serves each of
       the instances that ``spef_instances.txt`` lists (``read_spef -path``).
   * - SDC by mode and corner
     - ``fde_top_MODE_CORNER.sdc``
     - ``write_sdc`` after the constraints are read with the mode's case
       analysis, so that every port budget's reference register is resolved
       to a plain command. The reference register is the one nearest the
       mean clock arrival at that corner, so each corner has its own file.
       In a fresh ``sta`` session with the top's netlist and SPEF and the
       partitions' views, each gives the signed-off worst setup and hold
       slack within 1 ps. The hierarchical netlist is timed by ``make
       flat-timing`` instead.
   * - Vt reports
     - ``fde_top_vt.txt``, ``fde_antenna_vt.txt``
     - ``scripts/vt_report.py`` on each final database: counts by Vt and by
       cell class, no SLVT, the RVT share.

9 Open items
============

Both levels pass the whole sign-off command in their recorded runs of
revision 1.1, flat timing passes in every mode and corner, and the
project's own checks pass, so signoff/pending holds no row. The table lists
what remains open with its figure.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Item
     - Figure
     - Run
   * - Release
     - No ``make release`` has been run on revision 1.1, so the layouts of
       these notes are a build, not a release. Release 1.0 (commit da5d2f3)
       is the last release.
     - runs/revision_1_1.rst, section 5
   * - Top setup margin
     - +9.1 ps at SS, from the staging buffer (typical view only) into
       ``u_combiner.stage_sum0``, after one LVT swap on the routed layout.
     - Top's recorded run
   * - Hold repair at global route
     - The repairs at global route leave the top's scan links about 20 ps of
       hold, which routing can take below zero. The final stage mends up to
       20 such endpoints with hold buffers (10 in this build) and stops on
       more.
     - runs/revision_1_1.rst, section 2
   * - SRAM views
     - The fake SRAMs have typical views and no layout, so paths into them,
       their power and their IR drop are estimates, and their cells stay
       empty in the GDS.
     - Every run

10 Revision 1.1
===============

Revision 1.1 adds the antenna enable register ANT_EN at 0x09 and reads ID
0x46444532 (Specification, section 11; Interface Specification, sections 6.4
and 9.5). With ANT_EN at its reset value the ports behave as in release 1.0,
so software written for 1.0 needs no change, except that a CTRL write during
a drain no longer ends it and a completed fill is never cancelled
(Specification, section 5.5). The partitions' RTL, the pins, outline, power
grid and bumps are those of release 1.0, but both levels are laid out anew,
so every view of section 8 must be taken from revision 1.1 and not mixed
with release 1.0's.
