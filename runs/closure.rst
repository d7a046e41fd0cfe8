.. ============================================================================
.. closure.rst : closure of both levels after the first full pass
.. ============================================================================

Closure runs
============

The first full pass left the top with hold misses through the partition's
view, a static IR drop of 3.1% and 3.2% against 2.0%, a clock slew 0.3 ps
under its limit, and flat timing 2.5 ps short of hold inside a partition.
Each was traced to its cause and fixed in the flow. The partition was rebuilt
from its clock tree and the top from its floorplan, both with ``make`` on the
commits named below, and each level was judged by a whole run of the
sign-off command.

1 Partition: hold at the SRAM inputs
------------------------------------

Flat timing read 2.5 ps of hold at FF inside ``u_antenna1``, from the
engine's write data to bank 4's ``wdata_in``, where the partition's own run
read +8.9 ps. The SRAMs are clocked about 90 ps after the flops that drive
them, so little pessimism is removed on those paths, and the top's tree in
front of the partition took 11.4 ps of the slack.

The repairs at the clock tree and at global route now give every SRAM clock
pin 30 ps of hold uncertainty, the constraints' 10 ps and 20 more, which
covers the 11.4 ps with room (``sram_hold_uncertainty`` in
``flow/common.tcl``). The sign-off constraints are unchanged. Extraction in
the final stage now also carries the kit's via resistance (17.2 ohm a cut on
V1 to V3), which the LEF leaves out and the sign-off extraction sets, so that
the partition's timing views see the same wires as sign-off.

The table compares the partition's whole runs before and after.

.. table:: Partition, whole sign-off runs

   ===========================  ====================  ====================
   figure                       commit b4fe45c        commit 3c349ca
   ===========================  ====================  ====================
   verdict                      SIGNOFF PASS, 27      SIGNOFF PASS, 28
   setup slack, func, SS        +49.7 ps              +34.0 ps
   hold slack, func, FF         +8.9 ps               +13.3 ps
   hold slack, func, SS         n/a                   +35.3 ps
   static IR drop               0.34%                 0.34% (limit 0.5%)
   power, workload at TT        72.5 mW               72.6 mW
   clock slew at TT             24.0 ps               22.6 ps
   clock insertion at SS        396 ps                393 ps
   placed cells                 45,659                46,734
   mutants, all / control       27 of 30, 17 of 20    28 of 30, 18 of 20
   ===========================  ====================  ====================

The second run is ``signoff run signoff/fde_antenna.toml --record`` on the
layout that ``make final-antenna`` built on commit 8032d24 and rebuilt,
identical to the netlist, on commit 5139e46. It took 17 minutes. Its own
checks pass too (``make checks-antenna``): 8 of 8 scan chains shift in 529
cycles, 6 of 6 control outputs are known after reset, RVT is 93.6% with no
SLVT, and the floorplan targets hold with the frozen outline at 54.0%
utilization.

2 Top: static IR drop
---------------------

The sign-off command read 3.11% on VDD and 3.24% on VSS at the partitions'
centres. ``scripts/ir_path.py`` splits the worst drop along the current's
path, from the command's own ``ir/NET.current.csv`` and a SPICE deck of the
same analysis (OpenROAD's ``write_pg_spice`` on the same database, feed points
and powers). On every run the traced path adds up to the worst drop within
0.01%, and the potentials it rebuilds give all 914,973 instance voltages
within 5.2 uV. The table gives the split, in mV.

.. table:: Worst drop by part of its path, in mV

   ================  ========  ========  ========  ========  ========  ========
   part              old VDD   old VSS   new VDD   new VSS   mixed     mixed
                                                             VDD       VSS
   ================  ========  ========  ========  ========  ========  ========
   M9                0.82      4.69      0         0         0.46      0
   V8                0.02      0.18      0.40      0.06      0.17      0.16
   M8                11.71     11.14     0         0.75      5.15      8.65
   V7                0.50      1.00      0.18      0.12      0.09      1.00
   M7                0         0         0.27      0.22      2.11      0.23
   V6                0.94      1.16      0.99      0.85      0.89      0.63
   M6 pin segment    7.82      4.52      7.50      9.26      5.39      8.01
   total             21.81     22.69     9.35      11.26     14.29     18.69
   total, %          3.11      3.24      1.34      1.61      2.04      2.67
   ================  ========  ========  ========  ========  ========  ========

"Old" is the command's run on the layout of commit 4fb07de: M8 and M9 every
10 um, bumps 50 um apart with three feed points on one strap under each pad.
"New" is the same layout with the grid rebuilt (M8 and M9 2 um every 6 um)
and the bump map tied to the partitions, with feed points on every strap
under each pad, solved by the same analysis before any routing of the new
grid. "Mixed" has the new straps and the old bump map. The feed points
themselves drop nothing, because the solver holds every node inside a feed
box at the supply.

On the old grid half of the drop was in M8, where a bump's current ran up to
74 um sideways from the one fed M9 strap to the partition's centre column.
The new straps alone cut that to 2.0% and 2.7%. Bumps over each partition's
centre lines and feed points on every strap under a pad leave under 1.2 mV
above M6. Four fifths of what remains lies in the 1.6 to 2.3 um of the
partition's M6 pin between its middle, where the analysis draws the
partition's current, and the nearest M7 strap. More straps or bumps do not
reduce that part. The specification (section 9) gives the grid and the bump
currents.

3 Top: clock tree, hold and clock slew
--------------------------------------

At SS the top's boundary registers were clocked 17 to 60 ps after the
partitions' port registers, while the two met at FF, and ten
``bin_data_q`` endpoints missed hold at SS by up to 7.8 ps. The macro tree
reached each partition's clock pin over some 200 um of bare wire (211 ps of
slew at SS). That wire's fixed delay does not scale from FF to SS as the
register tree's buffers do, so a tree balanced at one corner is out of step
at the other.

The clock-tree stage now puts a chain of BUFx12 beside each partition's clock
pin: one to drive the pin, then one more at a time while the larger of the SS
and FF distances between the top's boundary registers and the partition's
port registers shrinks. The partition's views carry the mean clock arrival
of its port registers at each corner (``fde_antenna_CORNER.clock``), so the
top can measure both sides. The trial on the new placement chose 2, 3, 4 and
4 buffers and left the two sets of registers within +12 and -26 ps at SS and
FF, against +42 to +104 ps at SS with a single buffer.

The leaves of the top's tree now hold at most 16 sinks within 40 um, where
the builder had chosen 30 sinks over 50 um for the gated lane trees, to
bring the clock slew at TT from 59.7 ps near 50 ps.

The ECO stage was to repair setup and then hold at SS and FF with a 20 ps
margin, since the first ECO left -7.8 ps at SS in sign-off on paths that it
had timed at +5 ps or better. On the new layout its extracted timing read
+6.7 ps of setup and +7.7 ps of hold, and it added 235 hold buffers and a
port buffer. Its route then stopped twice. The first time the router found
no access point on the D pin of ``u_chinv.g_lane[0].u_lane.square[11]``
beside a new hold buffer (DRT-1231), in its second optimization pass, and
that pin's nets had no wires left to clear. The second time the new cells
were placed with a free site on each side, and the first pass ended with
14,547 violations against 740 before, so the run was stopped. The top is
therefore finished from its routed database (``TOP_ECO = 0``, the default),
where the final stage's own timing on the extracted wires reads +6.7 ps of
setup and +7.7 ps of hold at both corners. The ECO stage stays in the flow
(``TOP_ECO = 1``) and is open.

4 Bench and mutants
-------------------

The survivors of the mutant draws got directed checks, each shown to fail
with its mutant applied to a copy of the RTL and to pass on the design:

* register-port handshake: ``cfg_ack`` not before the 5th ``clk_cfg`` edge
  after ``cfg_req`` rises, with ``clk_core`` faster and slower than
  ``clk_cfg`` (run cfg_reset_sweep)
* register-port reset: ``cfg_ack`` not before the 8th ``clk_cfg`` edge after
  ``rst_cfg_n`` rises, and a request held across a register-port reset is
  performed once (run cfg_reset)
* full-range channel estimates that use every Booth digit code in the
  channel-inverse lane, bit-exact against the model (run ofdm_stress,
  scenario ofdm64_wide)
* twiddle writes during back-to-back transforms, with the outputs around
  them checked (run ofdm_stress)

Four survivors show at no port, and are listed in the bench with the reason:
the clock gate's enable under reset at both levels (no register behind a
gate has a reset), the engine's twiddle update handshake (it rewrites an
entry the table already holds), and two partition control mutants whose
cycles coincide with the sequencer's reset. The bench also fails on two seeds
that CI does not use (``both_reset`` seed 15 and ``core_reset_sweep`` seed
22), where ``rst_core_n`` falls exactly on a ``clk_core`` edge. That race is
in the bench and is not fixed.

5 Top whole run
---------------

The top was rebuilt from its floorplan by ``make final-top`` on commit
5139e46, on the partition's views from the same build, and finished from its
routed database on commit e2e6fed.
Global route had no overflow on any layer. The table compares its whole run
with the last one of the first pass.

.. table:: Top, whole sign-off runs

   ===========================  ======================  ======================
   figure                       commit 4fb07de          commit e2e6fed
   ===========================  ======================  ======================
   verdict                      FAIL, 27 passed         OPEN, 27 passed
   setup slack, func, SS        +10.8 ps                +6.1 ps
   hold slack, func, SS         -7.8 ps                 +26.6 ps
   hold slack, func, TT         -5.1 ps                 +16.3 ps
   hold slack, func, FF         -2.3 ps                 +7.7 ps
   static IR drop, VDD / VSS    3.12% / 3.24%           1.34% / 1.61%
   power, workload at TT        324.4 mW                323.6 mW
   clock slew at TT             59.7 ps                 64.2 ps (limit 60)
   output ports with a buffer   all                     all but scan_cfg_out
   router violations            0                       0
   ===========================  ======================  ======================

The run is ``signoff run signoff/fde_top.toml --record -j 14``, 22 minutes,
of which drc took most. A first run of the same layout read the partitions
at 0 mW, and its static drop of 0.23% was void, because the partition's GDS
had been streamed again after the partition's run (the netlist was the same,
the file was not) and the top counts a partition's power only from a
passing run on the same GDS. The partition's run was repeated on that GDS
(SIGNOFF PASS, figures unchanged), and then the top's. The levels check
passes in the second.

The clock slew rose to 64.2 ps on one of 2,653 clock pins,
``u_chinv.g_lane[0].u_lane.load_stage``, although the leaves are now smaller.
That leaf was not looked at in this round. The port buffer on
``scan_cfg_out`` is the one that the ECO stage adds, and so is missing with
the ECO left out. Both are ECO-sized repairs on the routed database for the
next round.

Flat timing of both levels (``make flat-timing``) passes in mode ``shift`` at every corner and in mode ``func`` at SS (setup +24.7 ps, hold +11.7 ps) and TT (hold +10.1 ps). Hold
inside every partition is now +14.7 ps at FF (-2.5 ps before). The one miss
at FF, -0.8 ps, is a boundary path from ``u_antenna1``'s readout to the
top's ``bin_data_q[85]``, whose clock arrives 95 ps after the launching
flop's there. The ECO stage's hold repair would have covered it.

6 Lower-insertion top tree
--------------------------

The top's registers are clocked 738 ps after its clock port at SS, 63% of the
period, and the partitions' registers about as late, since the top's
boundary registers must meet them. The paths between the two sides diverge at
the root, so the 5% derates act on nearly all of it, about 70 ps of pessimism
between a late launch and an early capture. A trunk on M7 from the clock pin
to the centre of each partition's square and of the top-logic square, with
the balancing delay placed on it ahead of the split to the partition and the
registers around it, would make most of that latency common to both sides
and give most of those 70 ps back to the boundary paths. Closure did not need
it in this round, so it was not built.

7 The last three items of the top
---------------------------------

The top's whole run of section 5 left a port without a buffer and one clock
pin at 64.2 ps, and flat timing missed hold by 0.8 ps. The ECO stage meant
to mend them had stopped in routing, so each was moved to the stage where it
arises, ahead of routing (commits 7b46689 and bf535c1):

* Output ports. ``scan_cfg_out`` is joined to the last flop of the clk_cfg
  chain after placement, with no wire long enough for the repairs to buffer.
  The clock-tree stage now puts a BUFx2 on every switching output port that
  is not driven by a buffer, before its repairs, and both repairing stages
  look again afterwards (``buffer_output_ports`` in ``flow/common.tcl``).
  It found ``scan_cfg_out`` and ``scan_out[3]``.
* Clock slew. ``u_chinv.g_lane[0].u_lane.load_stage`` sat 31 um from its leaf
  buffer, on a leaf of three registers and a dummy load, and its routed wire
  held 17.1 fF against 7.1 fF estimated at placement: 38 ps at the near pins
  and 64.2 ps at the far one at TT. A register more than 25 um from its leaf
  buffer now gets a BUFx4 of its own beside it, driven from the same net as
  the old leaf buffer, so it stays at a leaf's depth and the long wire ends
  at a buffer's input. Seven registers were moved so (26 to 34 um).
* Flat-timing hold. On ``bin_data_q[85]`` at FF the top's own run read
  +13.5 ps through the partition's view and flat timing -0.8 ps: 14.3 ps
  lost, because the view's clock-to-output arc keeps no pessimism to remove
  along the partition's own clock path. The top's 522 registers behind
  partition outputs now carry 30 ps of hold uncertainty in the repairs at
  the tree and at global route (10 ps of the constraints and 20 more), which
  covers the 14.3 ps with 5.7 ps to spare (``boundary_hold_uncertainty``).

A trial rebuilt the top from its placement with these stages on the
partition of section 1 (build folder of the earlier runs, ``make
final-top`` with ``TOP`` set to a folder of its own), and was judged by a
whole run of the sign-off command on a copy of the configuration that names
that folder, and by flat timing:

.. table:: Top, before and after the three fixes

   ===========================  ======================  ======================
   figure                       section 5 (e2e6fed)     trial (7b46689 flow)
   ===========================  ======================  ======================
   setup slack at global route  -1.6 ps                 +14.5 ps
   setup slack, func, SS        +6.1 ps                 +15.2 ps
   hold slack, func, FF         +7.7 ps                 +10.1 ps
   output ports with no buffer  scan_cfg_out            none
   clock slew at TT             64.2 ps                 41.9 ps
   port skew, clk_core, SS      51.8 ps                 61.8 ps (limit 58.8)
   flat timing, hold, func FF   -0.8 ps                 +10.1 ps
   flat timing, setup, func SS  +24.7 ps                +26.1 ps
   router violations            0                       0
   verdict                      OPEN, 27 passed         FAIL, 28 passed
   ===========================  ======================  ======================

The trial failed on two items: the record (its cell area is 2.3% above the
recorded figure, which a recorded run renews) and the port skew of clk_core
at SS, 61.8 ps against 58.8 ps, on ``u_chinv.g_lane[0].u_lane.weights[65]``.
The latest port registers are the channel-inverse lane's weights, on leaves 3
to 5 of the lane's gated tree, about 30 ps behind the lane's other leaves at
SS in the trial (flow timing on its extracted wires). They sit some 150 um
from the lane's logic and are reached through a long branch that the tree
builder buffered (a BUFx24 on a long wire, in both layouts) inside the gated
tree, whose latency is balanced to
the register tree only as a whole (ten delay buffers ahead of the clock
gate). The weights' leaf buffer took 109.2 ps at SS in section 5's layout and
117.8 ps in the trial, on a steep input slew, which moved the skew from
51.8 ps to 61.8 ps; the new stages did not touch that branch. A fix belongs
in the gated tree: balance its leaves among themselves, or split the weights
onto a branch of their own.

8 The top's clock slew and the partition's utilization
------------------------------------------------------

The release build of commit aa748f8 left two items (runs/release.rst,
section 3): clock slew at the top, 71.3 ps at TT on three clock pins, and the
partition's utilization, 54.02% against the 54% target. Both were traced on
that build's routed databases and fixed in the tree stage and the hold
repairs (commits b6a9635 and 8cb3f18).

*Clock slew.* Every register clock pin of the release top was read at TT on
its final database and extracted wires (flow timing, ``openroad`` session
with the typical SPEF), with its distance from the leaf buffer measured
before routing, as the tree stage measures it. The slew that a pin adds to
its leaf buffer's output is small everywhere except on one leaf:

.. table:: Release top, clock pins by distance from their leaf buffer

   ==============  ======  ===========================
   distance (um)   pins    slew added to the buffer's
   ==============  ======  ===========================
   0 to 5          2,035   at most 3.0 ps
   5 to 10         447     at most 11.7 ps
   10 to 15        97      at most 4.1 ps
   15 to 20        53      at most 3.1 ps
   20 to 25        19      36.0 ps on three pins, else small
   25 to 30        2       36.2 ps
   ==============  ======  ===========================

The four far pins all hang on ``clkbuf_leaf_123_clk_core_regs``. Its routed
wire runs 50 um on M3, 20 um on M2 and 15 um on M4 with 56 vias, against a
bounding box of 54 um, and holds 14.0 fF against 6.8 fF on a leaf of the same
fanout. The buffer's output reads 35.1 ps and the pins 23 to 26 um east of it
70.9 to 71.3 ps. Since a branch of that length is enough to double the slew
once it is routed on the lower layers, the top now gives a register a leaf
buffer of its own from 15 um instead of 25 um; the partition keeps 25 um,
where its worst pin read 22.5 ps. At 15 um a branch routed as badly would add
about (15/24)^2 of the 36 ps.

A trial rebuilt the top from the release build's placement with the tree
stage of commit b6a9635, on that build's partition views, and its routed
layout was judged by the command's clocks check (a copy of the configuration
that names the trial's folder, ``--only clocks``):

.. table:: Top, before and after the 15 um leaf rule

   ==============================  ====================  ====================
   figure                          release build         trial (b6a9635)
   ==============================  ====================  ====================
   registers on own leaf buffers   9                     78
   setup at global route, SS       +5.7 ps               +25.7 ps
   clock slew at TT                71.3 ps               28.7 ps
   port skew, clk_core, SS / FF    33.9 / 30.3 ps        32.0 / 27.6 ps
   router violations               0                     0
   ==============================  ====================  ====================

Every item of the clocks check passed but the pending row, which had nothing
left to cover; the row was taken out.

*Utilization.* The partition's hold repairs inserted 5,121 BUFx2 at the tree
stage and 682 at global route; the routed partition held 9,013 BUFx2 in all,
about 660 um2 of its 10,773 um2. The kit's delay cells give more delay per
area, but the platform's ``*xp*`` pattern bars them. With all four freed for
the hold repair alone (commit b6a9635), the repair chose HB4xp67, and a trial
from the release build's placement reached 53.1%; its whole run failed
setup by 8.1 ps at SS, on ``engine_half`` into bank 3's ``wdata_in[0]``,
where the HB4xp67 took 159.6 ps with a 111 ps output slew. HB1xp67 has the
delay of a BUFx2 (22.5 against 24.4 ps at SS, 11.6 against 12.8 ps at FF,
smallest load) in 80% of its area, so commit 8cb3f18 frees that cell only.
Its global-route stage shows a weakness of the flow: the hold repair there
took setup from +33.2 ps, where the setup repair had left it, to +0.5 ps,
since the repair keeps no setup margin and no setup repair follows it. The
detailed route ended at +19.5 ps on the flow's own timing, so the stage was
left as it is; a setup margin for that hold repair is not built.

.. table:: Partition, hold repair by delay cell

   ===========================  ===============  ==============  ===============
   figure                       BUFx2 (aa748f8)  HB4xp67 trial   HB1xp67 (da5d2f3)
   ===========================  ===============  ==============  ===============
   hold cells, tree stage       5,145 BUFx2      1,813           3,816
   area after the tree stage    10,663 um2       10,476 um2      10,516 um2
   routed area                  10,773 um2       10,592 um2      10,629 um2
   utilization (own check)      54.02%           53.1%           53.3%
   setup, func, SS (whole run)  +2.1 ps          -8.1 ps         +19.6 ps
   hold, func, FF (whole run)   +14.3 ps         +13.3 ps        +13.7 ps
   ===========================  ===============  ==============  ===============

The first and last columns are release builds (runs/release.rst, sections 3
and 4). A trial of the last column's stages from the first build's placement
gave the same figures at global route as the second build, so the two start
from the same placement. The HB4xp67 trial is the partition
built from the release build's
placement with the stages of commit b6a9635 and judged by a whole run of the
command pointed at its folder (``-D build=``); apart from setup it failed only
the record, whose cell area it changed. The hold cells of the tree stage are
counted on its database (BUFx2 beyond the placement's 2,985, or delay cells);
the repair's own message reported 78 for the HB4xp67 run.

9 Not done
----------

* The ECO stage on the routed top (its route stopped on DRT-1231). The
  repairs it was to make are built before routing now (section 7).
* A setup margin for the hold repair at global route (section 8).
