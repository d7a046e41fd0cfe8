.. ============================================================================
.. revision_1_1.rst : layout and sign-off of revision 1.1
.. ============================================================================

Revision 1.1 layout
===================

Revision 1.1 (antenna enable, with the drain repairs of specification
section 5.5) is laid out anew from ``rtl/`` with the flow of the tree, in
one build folder, stage by stage with ``make`` at 8 threads. The
partition's RTL is that of release 1.0, but its flow changed (the repair
pins' setup uncertainty), so it was laid out again too. Both levels then
ran the whole sign-off command with ``--record``. Release 1.0 (commit
da5d2f3) keeps the old drain behaviour and its own layouts.

1 Build
-------

The partition was built on the flow of commit 52b8902 and signed off on
commit 7c15549. The top was synthesized from the RTL of commit 7c15549 and
laid out three times before it passed. The commits after the partition's
build changed ``flow/cts.tcl``, ``flow/final.tcl`` and ``flow/common.tcl``
only for the top or without changing the commands that the partition runs,
so its databases were kept.

.. table:: Stages (UTC, 27 December, end of each stage's log)

   ===================================  ========  ==================================
   stage                                ended     notes
   ===================================  ========  ==================================
   partition synthesis                  15:29:11  38,338 cells
   partition placement                  15:44:01
   partition global route, repairs      15:59:47  setup -1.76 ps, hold +19.35 ps
   partition final, GDS, views          16:26     setup +28.5 ps, hold +13.5 ps
   partition whole run (record)         16:46     SIGNOFF PASS, 28 checks
   top, first layout, final             17:14     setup +2.5 ps, hold -8.3 ps
   top, first layout, whole run         17:36     SIGNOFF FAIL: slack, electrical
   top, second clock tree, global route 17:44     setup -40.2 ps, stopped
   top, third clock tree, global route  18:00     setup -9.19 ps, hold +18.81 ps
   top, third, detailed route, final    18:23     setup +0.02 ps, hold -2.38 ps
   top, final with hold ECO, LVT swaps  19:15     setup +9.10 ps, hold +3.95 ps
   top whole run (record)               19:40     SIGNOFF PASS, 29 checks
   flat timing, six runs                19:34     every mode and corner passes
   ===================================  ========  ==================================

2 Top closure
-------------

The first layout of the top failed two checks, both on one clock net. The
tree builder had left the lane tree's branch buffers beside the tree's root,
so ``clkbuf_2_1_0`` of ``u_chinv.g_lane[0].u_lane.lane_clk`` drove 26 leaf
buffers 65 um from the centre of its sinks. Its leaves read up to 326 ps of
input slew at SS, and one leaf buffer took 162.6 ps at FF, most of it wire:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 7 pins over; worst clkbuf_own_64/A 0.3261 ns (at most 0.32)
   FAIL  slack        40 of 42 items passed
         fail hold/func/FF: -0.008265 ns (at least 0), u_eq_out.store[1][7]$_DFFE_PP_/QN
         to u_chinv.g_lane[0].u_lane.weights[22]$_DFF_P_/SI; 2 of 7064 endpoints miss

Every branch net of the lane tree read 220 to 326 ps there. The clock-tree
stage now moves each branch buffer of a gated tree that stands more than
30 um from the centre of its sinks to that centre, so that the long wire is
the one ahead of it, which drives one buffer. Judged on the placement
estimate with the routed wires' 26 ohm/um, no clock buffer input is then
over 150 ps (42 were before). A first attempt,
``-branching_point_buffers_distance 30``, cured the slew as well but doubled
the levels of the register tree, and global route stopped at -40.2 ps of
setup; a global route with a hold margin of 30 ps stopped at -62.5 ps.

The third layout missed hold at FF by 2.38 ps on scan links and met setup
by 0.02 ps on the staging buffer's read into ``u_combiner.stage_sum0``. Two
scripted stages on the extracted final layout now finish the top:
``flow/hold_eco.tcl`` puts a hold buffer beside every endpoint within 3 ps
at FF, with every other cell locked, and routes the touched nets again, and
``flow/vt_swap.tcl`` swaps the RVT cells of setup paths within 5 ps at SS
to the LVT cell of the same footprint. Their lines:

.. code-block:: text

   hold_eco: 10 endpoints within 3.0 ps, setup 0.02 ps at SS, hold -2.38 ps at FF
   hold_eco: 0 router violations
   hold_eco: 10 hold buffers, setup 0.25 ps at SS, hold 3.95 ps at FF
   vt_swap: 1 cells swapped to LVT, 0 taken back for hold, setup 9.10 ps at SS, hold 3.95 ps at FF
   vt_swap: u_combiner.stage_sum0\[25\]$_DFF_P_ SDFHx1_ASAP7_75t_R

3 Shift mode and the repair pins
--------------------------------

The shift constraints now hold the scan flops' SE pins at 1 and leave
``scan_en`` free, so every register is clocked in shift and ``scan_en`` is
timed into the clock gates' SE pins. Flat timing of these layouts in shift
at FF, run once with the release 1.0 constraints and once with the new ones,
shows what the old case hid:

.. table:: Flat timing in shift at FF, revision 1.1 layouts

   ==========================  ==================  ============
   constraints                 unclocked pins      hold WNS
   ==========================  ==================  ============
   release 1.0 (port case)     12,530 of 16,574    +15.0 ps
   revision 1.1 (SE pins)      0 of 16,574         +4.0 ps
   ==========================  ==================  ============

The first run ends ``flat_timing: FAIL 12530 register clock pins without a
clock arrival in shift at fast``. The +4.0 ps path
(``u_chinv.g_lane[0].u_lane.weights[14]`` into the SI pin of
``u_chinv.g_slot[1].g_hold.held[25]``) is behind the lane's clock gate, so
the old constraints never timed it. ``make ci-constraints`` shows the same
on the placed partition: 2,972 of 3,472 register clock pins without an
arrival under the old case, 0 under the new.

The repairs' hold-margin pins (``sram_hold_uncertainty``,
``boundary_hold_uncertainty``) now carry the constraints' 35 ps of setup
uncertainty as well. On the placed partition the worst setup slack at the
SRAMs read -3,839.31 ps before and -3,804.31 ps after the old procedure (35
ps optimistic), and is unchanged by the new one.

4 Results
---------

The table gives both levels' recorded whole runs against release 1.0's
(runs/release.rst, section 4).

.. table:: Recorded whole runs, release 1.0 and revision 1.1

   ==============================  ===============  ================
   figure                          release 1.0      revision 1.1
   ==============================  ===============  ================
   partition, verdict              PASS, 27 checks  PASS, 28 checks
   partition setup, SS             +19.6 ps         +28.5 ps
   partition hold, FF              +13.7 ps         +13.5 ps
   partition power                 72.3 mW          72.3 mW
   partition IR drop               0.34%            0.34%
   top, verdict                    PASS, 28 checks  PASS, 29 checks
   top setup, SS                   +18.0 ps         +9.1 ps
   top hold, FF / SS / TT          +6.7 / +38.7 /   +4.0 / +43.7 /
                                   +25.0 ps         +20.2 ps
   top shift, setup SS / hold FF   +333 / +6.7 ps   +308.7 / +4.0 ps
   top IR drop, VDD / VSS          1.33 / 1.61%     1.33 / 1.60%
   top power, TT                   322.9 mW         322.8 mW
   top clock slew, TT              29.9 ps          27.9 ps
   top port skew, SS / FF          29.9 / 26.9 ps   30.0 / 23.8 ps
   top cells in the Vt report      23,855           24,429
   ==============================  ===============  ================

The top's shift figures of release 1.0 timed no register behind a clock
gate, so they are not comparable with revision 1.1's. The top's worst setup
path runs from the staging buffer (``u_combiner.u_staging.u_macro``, typical
view with 10% derate) through 21 logic levels into
``u_combiner.stage_sum0[25]``, whose capture register is the one LVT swap.
The worst hold path is the scan link above.

The project's checks passed on both layouts: scan shift 8 of 8 chains in
the partition and 9 of 9 through both levels (2,052 and 2,057 flops, and
the ``clk_cfg`` chain of 75), four-state reset 6 of 6 and 7 of 7 outputs,
no SLVT with RVT at 95.0% and 96.2%, every floorplan target (partition
utilization 53.3%, channels 11.96 and 11.99 um, notch channel 12.04 um),
and the IR shares (top cells 0.40% and 0.81%, sums 0.74% and 1.15%). Flat
timing passes in every mode and corner (func SS setup +9.1 ps, FF hold
+4.0 ps, hold inside each partition +13.5 ps at FF).

``make views check-views`` then built every hand-off view from these
layouts and runs, and its checks passed. The shift SDCs hold the case on
the top's 2,671 scan flop SE pins and none on ``scan_en``:

.. code-block:: text

   handoff_gds_check: PASS build/handoff/fde_top.gds
   handoff_lef_check: PASS build/handoff/fde_top.lef, 378 pins, supply pins on M9, notch free on every layer
   handoff_timing: abstract func  SS   setup hand-off     9.06 ps  signed-off     9.06 ps  difference    0.00 ps  ok
   handoff_timing: abstract func  FF   hold  hand-off     3.95 ps  signed-off     3.96 ps  difference   -0.00 ps  ok
   handoff_timing: abstract shift SS   setup hand-off   308.68 ps  signed-off   308.68 ps  difference   -0.00 ps  ok
   handoff_timing: abstract shift FF   hold  hand-off     3.95 ps  signed-off     3.96 ps  difference   -0.00 ps  ok

The other eight of the twelve signed-off worst slacks agree within 0.01 ps
as well.

5 Not run or open
-----------------

* No ``make release`` was run on revision 1.1, so it is not a release; the
  build above is the one that the README's figures come from.
* The hold ECO's detailed route took 17 minutes at 8 threads for 10
  buffers, and the route is not bounded by the stage; more misses would
  take longer.
* The top's setup margin is 9.1 ps at SS, on a path that starts at a macro
  with a typical view only.
