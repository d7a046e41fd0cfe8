.. ============================================================================
.. release.rst : release builds from an empty build folder
.. ============================================================================

Release builds
==============

Release 1.0 is to be built and judged by one command, ``make release``, in a
fresh clone with no build folder: both levels from RTL to GDS, the whole
sign-off command on each level with its figures written to
``runs/signoff.csv`` (``--record``), the project's own checks and flat
timing, and then ``signoff run --release`` on both levels, which compares the
figures with that record. ``make views`` then builds the hand-off views in
the same checkout. The fourth attempt, on commit da5d2f3, is release 1.0
(section 4).

1 First attempt, commit 1ded423
-------------------------------

``make signoff SIGNOFF_FLAGS='--release --record'`` in a fresh clone, started
02:00 UTC. The partition's flow ran to GDS and views (setup +50.7 ps, hold
+13.9 ps in its final stage), and its sign-off run stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record and the release bars need two runs. ``make release`` (commit
bf535c1) runs the recorded whole runs first and the release runs after them.

2 Second attempt, commit bf535c1
--------------------------------

.. code-block:: sh

   git clone <repository> luangwa && cd luangwa      # no build/
   make release                                      # 03:11:47 to 05:06 UTC

The build was stopped by the top's detailed-route stage, which refuses to
route a database more than 30 ps short of setup::

   route: setup slack -39.1 ps before detailed route, limit -30.0 ps
   ERROR: setup misses by more than 30.0 ps at global route

.. table:: Stages of the second attempt (UTC, end of each stage's log)

   ================================  ===========  ==============================
   stage                             ended        notes
   ================================  ===========  ==============================
   partition synthesis               03:13:35     start 03:11:47; 38,338 cells
   partition placement               03:31:21     floorplan, grid, scan, place
   partition clock tree              03:34:03
   partition global route, repairs   03:48:05
   partition detailed route          04:15:46     0 router violations
   partition final, GDS, views       04:18:46
   top placement                     04:32:16     on the partition's views
   top clock tree                    04:35:39
   top global route, repairs         04:48:01     setup -3.1 ps at its end
   partition whole run (record)      04:35:12     SIGNOFF FAIL, 26 passed
   top detailed route                04:48        stopped at its setup gate
   release runs, both levels         05:06        FAIL (top: no layout)
   ================================  ===========  ==============================

Findings, each traced to its cause:

* **Top, detailed-route gate.** The global-route stage read -3.1 ps at its
  end, and the detailed-route stage -39.1 ps on the same database. The port
  budgets of the constraints count from the registers' mean clock arrival;
  the global-route stage reads the constraints again on the routed estimate,
  while the detailed-route stage had read them once at loading, with ideal
  clocks. Read again on the routed estimate, the same database gives
  -4.8 ps (a session of the stage's own commands on the attempt's
  ``5_grt.odb``). The gate now reads them again (commit aa748f8). The earlier
  top layout had passed the gate at -27.6 ps for the same reason.
* **Partition, clock slew.** The whole run failed one item:
  ``u_pingpong.out_select[1]`` at 64.3 ps of clock slew at TT (limit 60 ps,
  1 of 3,460 pins). The register was left on a trunk net of the register
  tree, which then also took six SRAM clock buffers over 130 um. The step
  that moves such registers to a leaf ran at the top only; it now runs at
  both levels (commit aa748f8). The earlier partition layout had no such
  register: synthesis from this checkout gives a netlist that differs from
  the earlier build's in a few cells (38,338 cells either way), since the
  partition's file list grew after that build, and the tree differs with it.
* **Partition, utilization.** ``make checks-antenna`` read 54.2% of the core
  (10,803 um² of 19,940 um²) against the 54% target, with scan shift,
  four-state reset and Vt passing. The clock-tree stage's hold repair adds
  5,469 buffers (+3.9% of area), most on scan paths, and global route 723
  more; the first pass read 54.3% and the last layout 54.0%. Open.
* The partition's release run gave the same verdict as its recorded run
  (SIGNOFF FAIL on clocks, 27 passed, the record check passing), and the
  top's failed for want of a layout.

.. table:: Partition, recorded whole run of the second attempt

   ===========================  ======================
   figure                       value
   ===========================  ======================
   verdict                      FAIL, 26 passed (clocks)
   setup slack, func, SS        +50.7 ps
   hold slack, func, FF         +13.9 ps
   hold slack, func, SS / TT    +44.3 / +27.7 ps
   static IR drop               0.34%
   power, workload at TT        72.6 mW
   port skew, clk_core, SS      29.2 ps (limit 58.8)
   clock slew at TT             64.3 ps (limit 60), 1 of 3,460 pins
   placed cells                 47,268
   utilization (own check)      54.2% (target 54%)
   router violations, DRC       0, 0
   ===========================  ======================

3 Third attempt, commit aa748f8
-------------------------------

.. code-block:: sh

   git clone <repository> luangwa && cd luangwa      # no build/
   make release                                      # 05:09:54 to 08:39:04 UTC
   make views check-views                            # after the top's run

The commit adds the tree stage's trunk-register move at both levels and the
detailed-route gate on constraints read again (section 2).

.. table:: Stages of the third attempt (UTC, end of each stage's log)

   ================================  ===========  ==============================
   stage                             ended        notes
   ================================  ===========  ==============================
   partition synthesis               05:11:43     38,338 cells, as in section 2
   partition placement               05:31:05
   partition clock tree              05:33:30     2 registers moved to leaves
   partition global route, repairs   05:47:22     setup +28.0 ps at its end
   partition detailed route          06:13:37     gate +21.1 ps; 0 violations
   partition final, GDS, views       06:15:58
   partition whole run (record)      06:31:24     SIGNOFF PASS, 27 checks
   top placement                     06:28:05     on the partition's views
   top clock tree                    06:31:22     9 registers on own leaves
   top global route, repairs         06:47:26     setup +5.7 ps at its end
   top detailed route                07:14:25     gate +3.7 ps; 0 violations
   top final and GDS                 07:15:43
   top whole run (record)            07:44:03     SIGNOFF FAIL, 27 passed
   flat timing, six runs             07:53:27     every mode and corner passes
   project checks of the top         08:04        all pass
   release runs, both levels         08:39:04     partition PASS, top FAIL
   ================================  ===========  ==============================

.. table:: Partition, recorded whole run of the third attempt

   ===========================  ======================
   figure                       value
   ===========================  ======================
   verdict                      SIGNOFF PASS, 27 checks
   setup slack, func, SS        +2.1 ps
   hold slack, func, FF         +14.3 ps
   hold slack, func, SS / TT    +36.5 / +24.0 ps
   static IR drop, VDD / VSS    0.34% / 0.34% (limit 0.5%)
   power, workload at TT        72.6 mW
   port skew, clk_core, SS      30.7 ps (limit 58.8)
   clock slew at TT             22.5 ps (limit 60)
   placed cells                 46,874
   router violations, DRC       0, 0
   scan shift, four-state       8 of 8 chains; 6 of 6 outputs known
   Vt                           no SLVT, RVT 93.4%
   utilization (own check)      54.02% of 19,940 um² (target 54%): FAIL
   ===========================  ======================

The partition passes the whole command. Its own floorplan check fails on
utilization by 0.02% of the core, about 5 um² of 10,773 um²; the item stays
open in signoff/pending.

.. table:: Top, recorded whole run of the third attempt

   ===========================  ======================
   figure                       value
   ===========================  ======================
   verdict                      SIGNOFF FAIL, 27 passed (clocks)
   setup slack, func, SS        +12.0 ps
   hold slack, func, SS/TT/FF   +24.6 / +16.0 / +8.2 ps
   static IR drop, VDD / VSS    1.34% / 1.61% (limit 2.0%)
   power, workload at TT        323.8 mW
   port skew, clk_core, SS/FF   33.9 / 30.3 ps (limit 58.8)
   clock slew at TT             71.3 ps (limit 60), 3 of 2,653 pins
   output ports with a buffer   all (scan_cfg_out buffered at the tree)
   clock arrival, clk_core      653 ps at SS, 347 ps at FF (port mean)
   placed cells                 23,586
   router violations, DRC, LVS  0, 0, pass
   levels (partition's run)     pass
   ===========================  ======================

The three clock pins over the limit are ``u_combiner.write_word[102]``,
``[110]`` and ``[119]``, on a leaf of fifteen registers and a dummy load
(BUFx8 at 222.6, 86.4 um); the three stand 24 to 26 um east of the buffer,
the rest within 10 um. That is the case of ``load_stage`` in the earlier
layout (runs/closure.rst, section 7): a few registers at the far end of a
leaf whose routed wire is longer than the placement estimate. The tree stage
gives a register a leaf of its own from 25 um, measured before legalization;
these three stood just inside it. The port skew, which the trial top failed
at 61.8 ps, reads 33.9 ps on this tree.

Flat timing of both levels (``make flat-timing``, on the netlists and SPEF
of both recorded runs) passes in every mode and corner:

.. table:: Flat timing, release build of commit aa748f8

   ======  ======  ============  ===========
   mode    corner  setup WNS     hold WNS
   ======  ======  ============  ===========
   func    SS      +2.1 ps       +18.4 ps
   func    TT      +160.3 ps     +16.0 ps
   func    FF      +213.7 ps     +8.2 ps
   shift   SS      +341.6 ps     +15.0 ps
   shift   TT      +615.5 ps     +16.3 ps
   shift   FF      +763.1 ps     +8.2 ps
   ======  ======  ============  ===========

``make views check-views`` in the same checkout, after the top's run, built
every hand-off view in ``build/handoff/`` (merged GDS, LEF, Liberty per
corner, netlists with one hierarchical, SPEF per corner and instance, plain
SDC by mode and corner, Vt tables) and passed its checks: the GDS holds the
partition four times and nothing in the notch, the LEF reads back with the
outline, notch and obstructions, the Liberty of each corner has its 378
pins, and the hand-off SDC in a fresh ``sta`` gives all 12 signed-off worst
slacks within 0.01 ps.

Run in a clone with no ``../shared``, the lock check reads N/A in every run
of this build; ``signoff lock`` in the working checkout passes.

The release runs that end ``make release`` gave SIGNOFF PASS for
``fde_antenna`` (28 checks, its figures matching the record) and SIGNOFF
FAIL for ``fde_top`` (28 passed, failed: clocks), on the same clock slew as
its recorded run. The inner ``make -k signoff`` exited with status 2 (the
top's recorded run and ``checks-antenna`` failed; every other target was
made), and ``make release`` with status 1, after 209 minutes. Release 1.0 is not made: the top's clock slew at TT is the one item that
stops it, with the partition's utilization, a project check, 0.02% over its
target.

4 Fourth attempt, commit da5d2f3
--------------------------------

.. code-block:: sh

   git clone <repository> luangwa && cd luangwa      # no build/
   make release                                      # 10:16:07 to 13:26:54 UTC
   make views check-views                            # after make release

The commit gives a top register a leaf buffer of its own from 15 um, lets
the partition's hold repairs use the delay cell HB1xp67, and empties
signoff/pending (runs/closure.rst, section 8). A first start of this build
on commit b6a9635 was stopped during its placement, once a trial showed that
HB4xp67 cost setup, and a second on commit 8cb3f18 after seventeen minutes,
once the top's trial showed that its pending slew row had nothing left to
cover and would fail the clocks check. The recorded runs read N/A for the
lock check, as in section 3. The locked limits were put beside the clone
before the release runs, so those compare them.

.. table:: Stages of the fourth attempt (UTC, end of each stage's log)

   ================================  ===========  ==============================
   stage                             ended        notes
   ================================  ===========  ==============================
   partition synthesis               10:17:35     38,338 cells
   partition placement               10:31:28
   partition clock tree              10:33:32
   partition global route, repairs   10:49:16     setup +0.5 ps at its end
   partition detailed route          11:13:34     0 router violations
   partition final, GDS, views       11:15:47
   partition whole run (record)      11:28:45     SIGNOFF PASS, 27 checks
   top placement                     11:25:54     on the partition's views
   top clock tree                    11:28:47     64 registers on own leaves
   top global route, repairs         11:41:34     setup +16.0 ps at its end
   top detailed route                12:06:27     gate +14.2 ps; 0 violations
   top final and GDS                 12:07:42
   top whole run (record)            12:32:15     SIGNOFF PASS, 28 checks
   flat timing, six runs             12:40:34     every mode and corner passes
   project checks of the top         12:50:42     all pass
   release runs, both levels         13:26:54     both SIGNOFF PASS
   ================================  ===========  ==============================

.. table:: Partition, recorded whole run of the fourth attempt

   ===========================  ======================
   figure                       value
   ===========================  ======================
   verdict                      SIGNOFF PASS, 27 checks
   setup slack, func, SS        +19.6 ps
   hold slack, func, FF         +13.7 ps
   hold slack, func, SS / TT    +36.7 / +26.3 ps
   static IR drop, VDD / VSS    0.34% / 0.34% (limit 0.5%)
   power, workload at TT        72.3 mW
   port skew, clk_core, SS      29.9 ps (limit 58.8)
   clock slew at TT             22.9 ps (limit 60)
   placed cells                 45,740
   router violations, DRC       0, 0
   scan shift, four-state       8 of 8 chains; 6 of 6 outputs known
   Vt                           no SLVT, RVT 95.0%
   utilization (own check)      53.3% of 19,940 um² (target 54%)
   ===========================  ======================

.. table:: Top, recorded whole run of the fourth attempt

   ===========================  ======================
   figure                       value
   ===========================  ======================
   verdict                      SIGNOFF PASS, 28 checks
   setup slack, func, SS        +18.0 ps
   hold slack, func, SS/TT/FF   +38.7 / +25.0 / +6.7 ps
   static IR drop, VDD / VSS    1.33% / 1.61% (limit 2.0%)
   power, workload at TT        322.9 mW
   port skew, clk_core, SS/FF   29.9 / 26.9 ps (limit 58.8)
   clock slew at TT             29.9 ps (limit 60)
   clock arrival, clk_core      663 ps at SS, 354 ps at FF (port mean)
   placed cells                 23,855
   router violations, DRC, LVS  0, 0, pass
   levels (partition's run)     pass
   ===========================  ======================

Flat timing of both levels (``make flat-timing``, on the netlists and SPEF
of both recorded runs) passes in every mode and corner:

.. table:: Flat timing, release build of commit da5d2f3

   ======  ======  ============  ===========
   mode    corner  setup WNS     hold WNS
   ======  ======  ============  ===========
   func    SS      +19.5 ps      +38.7 ps
   func    TT      +160.2 ps     +22.2 ps
   func    FF      +233.5 ps     +6.7 ps
   shift   SS      +333.1 ps     +40.3 ps
   shift   TT      +612.2 ps     +22.2 ps
   shift   FF      +765.1 ps     +6.7 ps
   ======  ======  ============  ===========

The shift rows of this table left 12,530 clk_core register clock pins
without a clock arrival, and their logs report them as left out. The shift
constraints hold ``scan_en`` at 1 on the port, and OpenSTA passes no clock
through a clock gate whose SE pin is a constant 1, so the registers behind
the nine clock gates were not timed, among them most chain links across the
partition boundary. ``scripts/flat_timing.tcl`` now moves the
shift case from the port to the scan flops' SE pins, so that every register
is clocked, and fails a run that leaves a register clock pin without an
arrival (commit 27db748). Run with the command line of ``make flat-timing``
on the sign-off runs of release 1.0 (``build/flat_shift/release/``), it
passes at every corner:

.. table:: Flat timing of release 1.0, scripts/flat_timing.tcl of commit 27db748

   ======  ======  ==============  ============  ===========
   mode    corner  unclocked pins  setup WNS     hold WNS
   ======  ======  ==============  ============  ===========
   shift   SS      0 of 16,546     +333.1 ps     +38.7 ps
   shift   TT      0 of 16,546     +612.2 ps     +22.2 ps
   shift   FF      0 of 16,546     +765.1 ps     +6.7 ps
   func    SS      0 of 16,546     +19.5 ps      +38.7 ps
   ======  ======  ==============  ============  ===========

The shift hold at SS moves from +40.3 to +38.7 ps, onto a path that ends
behind the top's lane clock gate and was not timed before. The chain links
across the partition boundary hold at least +39.5 ps at FF (from the
``scan_in`` ports into ``u_antenna0``). Func was run again at SS only, with
reports identical to the release run's; func at TT and FF was not run again.

The release runs that end ``make release`` gave SIGNOFF PASS for both
levels, with the lock compared and the figures matching the record:

.. code-block:: text

   make signoff: exit status 0
   release run of fde_antenna: SIGNOFF PASS fde_antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release run of fde_top: SIGNOFF PASS fde_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make release`` exited with status 0 after 191 minutes. Commit da5d2f3 is
release 1.0. Its project checks all passed: scan shift 8 of 8 chains in the
partition and 9 of 9 through both levels, four-state reset 6 of 6 and 7 of
7 outputs known, no SLVT with RVT at 95.0% and 95.6%, the floorplan targets
of both levels (partition utilization 53.3%, channels 11.96 and 11.99 um,
notch channel 12.04 um), and the IR shares (top cells 0.40% and 0.81%, sums
with the partition's 0.34% 0.74% and 1.15%).

``make`` in the same checkout then built every hand-off view in
``build/handoff/`` from the release databases and runs (13:28:48 to
13:34:43 with ``make check-views``): merged GDS, LEF, Liberty per corner,
netlists with one hierarchical, SPEF per corner and instance, plain SDC by
mode and corner, and the Vt tables. ``make check-views`` passed:

.. code-block:: text

   handoff_gds_check: PASS build/handoff/fde_top.gds
   handoff_lef_check: PASS build/handoff/fde_top.lef, 378 pins, supply pins on M9, notch free on every layer
   handoff_liberty_check: PASS build/handoff/fde_top_slow.lib, 378 pins
   handoff_liberty_check: PASS build/handoff/fde_top_typical.lib, 378 pins
   handoff_liberty_check: PASS build/handoff/fde_top_fast.lib, 378 pins
   handoff_timing: abstract func  SS   setup hand-off    18.05 ps  signed-off    18.05 ps  difference   -0.00 ps  ok
   handoff_timing: abstract func  FF   hold  hand-off     6.67 ps  signed-off     6.67 ps  difference   -0.00 ps  ok

The other ten of the twelve signed-off worst slacks (both modes, every
corner) agree within 0.01 ps as well. The top's Vt table
(``build/handoff/fde_top_vt.txt``):

.. code-block:: text

   flavor       cells    share
   RVT          22808    95.6%
   LVT           1047     4.4%
   SLVT             0     0.0%
   total        23855

5 Worst paths of release 1.0
----------------------------

In both levels of release 1.0 the smallest setup slack is at SS and the
smallest hold slack at FF, both in func, and shift gives the same worst hold
paths at FF. The table gives the worst path of each check in the recorded
whole runs of the fourth attempt (section 4):

.. table:: Worst paths, recorded whole runs of commit da5d2f3

   ===========  =========  ========  =====================================  ========================================  =====
   level        check      slack     startpoint                             endpoint                                  cells
   ===========  =========  ========  =====================================  ========================================  =====
   fde_antenna  setup, SS  +19.6 ps  u_slot_ctrl.engine_half                u_pingpong.g_bank[1].u_bank.u_macro       14
   fde_antenna  hold, FF   +13.7 ps  u_engine.u_mult3.u_real.stage7_sum[9]  u_engine.u_mult2.u_real.stage7_carry[14]  0
   fde_top      setup, SS  +18.0 ps  est_addr[0] (input port)               u_estimates.g_antenna[2].u_sram.u_macro   10
   fde_top      hold, FF   +6.7 ps   u_chinv.g_slot[1].g_hold.held[38]      u_chinv.g_slot[1].g_hold.held[35]         5
   ===========  =========  ========  =====================================  ========================================  =====

The clock arrivals and the other checks quoted below come from a timing
session on each run's database, parasitics and constraints
(``build/worst_paths/``), which gives the same four slacks to 0.01 ps.

**Partition, setup at SS.** The half-select register
``u_slot_ctrl.engine_half`` reaches the write-data pin ``wdata_in[0]`` of
the register file ``u_pingpong.g_bank[1].u_bank.u_macro`` through eight
placement buffers, three delay cells (HB1xp67) and three gates (OR2x6,
NOR2x2, AO21x1). The data take 1,142 ps of the 1,176 ps period, and the
register file's clock helps, arriving 34.4 ps after the launch register's
with 36.2 ps of reconvergence credit. The path is limited by the fanout of
``engine_half``: six levels of its buffer tree take 530 ps, and the three
delay cells from hold repair add 178 ps. From the AO21x1 on, the path shares
its last four cells with the write data from ``u_engine.wr_data[64]``, whose
hold at the pin reads +90.1 ps at FF.

**Partition, hold at FF.** The scan link from
``u_engine.u_mult3.u_real.stage7_sum[9]`` to the SI pin of
``u_engine.u_mult2.u_real.stage7_carry[14]`` is a wire, with no cell and no
macro. Both registers are on leaves of the gated datapath clock, and the
capture leaf arrives 34.6 ps after the launch leaf, 16.7 ps after
reconvergence credit. The launch register's clock-to-output delay of
42.1 ps alone covers that skew, the 10 ps uncertainty and the 2.9 ps hold
time.

**Top, setup at SS.** The input port ``est_addr[0]`` reaches the address pin
``addr_in[0]`` of estimate buffer 2
(``u_estimates.g_antenna[2].u_sram.u_macro``) through seven hold buffers,
the port's input buffer ``input42``, one placement buffer (``place7911``)
and one gate, the address select ``_21907_`` (AO21x1). The port's 590 ps
input delay counts from the late clock arrival of its reference register,
``u_chinv.g_lane[0].u_lane.product_h[58]`` at 708.3 ps, and the macro
captures on its early arrival of 620.8 ps, 87.6 ps before, with no
reconvergence credit. The midway arrivals of both agree with the mean of the
clk_core registers: 663.7 ps for the register, 662.4 ps for the macro and
663.4 ps for the mean. The 87.6 ps is therefore the spread between late and
early analysis on two branches of the tree, not an early macro clock. After the 35 ps
uncertainty and the macro's 50 ps setup time, 413.4 ps are left, and the
path takes 395.4 ps, 265.6 ps of them in the hold buffers.

The path is limited by those hold buffers, which answer the port's minimum
input delay of 0 ps. At FF the hold check at the pin needs 99.2 ps from the
port (the macro's late clock 39.2 ps after the reference register's early
one, 10 ps uncertainty and the macro's 50 ps hold time), and the path gives
175.5 ps, 117.2 ps of it in hold buffers, for a hold slack of +76.4 ps. The
13 endpoints of the top within 30 ps of setup at SS are all estimate-buffer
pins fed from the ``est_addr`` and ``est_data`` ports. The path passes, and
the RTL stays frozen for release 1.0. It is the first thing a faster speed
grade would have to change.

**Top, hold at FF.** The scan link from ``u_chinv.g_slot[1].g_hold.held[38]``
to the SI pin of ``u_chinv.g_slot[1].g_hold.held[35]`` crosses five hold
buffers (BUFx2, 59.7 ps) and no macro. The launch register has a leaf
buffer of its own (early arrival 341.0 ps), and the capture register shares
a leaf with ten other sinks (late arrival 440.6 ps). The path is limited by
that skew of 99.6 ps, 67.8 ps after reconvergence credit, which the hold
buffers cover with 6.7 ps left. The flat shift run at FF of commit 27db748
(section 4) reports the same path at +6.7 ps.
