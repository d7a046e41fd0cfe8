.. ============================================================================
.. eco_ant_en.rst : antenna-enable ECO on the routed 1.0 top
.. ============================================================================

Antenna-enable ECO
==================

Revision 1.1 adds ANT_EN (specification, section 11) to the routed top of
release 1.0 without touching the partitions. The RTL change is
``eco/rtl.patch``, the ECO logic between 1.0 nets is ``eco/ant_en_logic.v``,
and the stage is ``make final-eco``: ``flow/eco.tcl`` edits the 1.0
database, ``flow/eco_route.py`` routes the touched nets with every other
wire held, ``flow/eco_hold.tcl`` repairs hold on the extracted wires and
``flow/final.tcl`` finishes the layout. The level is signed off as
``fde_top_eco`` (``signoff/fde_top_eco.toml``).

The ECO was not finished. Revision 1.1, with the drain repairs of
specification section 5.5, is laid out anew from its RTL instead
(runs/revision_1_1.rst). The ECO's scripts stay in the tree outside
the build and CI, and run at commit 93b28d3, where ``rtl/`` is release 1.0
and ``flow/eco.mk`` is included by the Makefile.

1 How the logic goes in
-----------------------

No tool computes a functional patch, and copying the fan-in cones of the
changed registers from the revised synthesis would have copied the 256
estimate shift registers of the channel-inverse lane. The ECO logic is
therefore written against nets that the revised RTL names: register D and
QN pins found by register name, the partitions' ``smp_valid``,
``smp_ready`` and ``seq_transform`` pins, the ``smp_ready`` ports, and the
128 nets that carry ``bin_h`` into the lane. ``eco/estimate_nets.py`` finds
those by their logic function over the estimate buffers' ``rd_out`` pins
and ``data_bin_q``: every one is the complement of ``bin_h`` and feeds
exactly the ``power_h`` and ``product_h`` loads of its bit. Yosys maps the
logic to RVT cells with the flow's cell bars (``flow/eco_logic.tcl``).

The equivalence checks prove the ECO netlist against the revised RTL
synthesized with the release's settings. Two changes were needed on the
way:

* The first fix of the single-carrier drain (below) split the transform
  flag of the sequencer from the partitions' transform command, which 1.0
  holds in one flop. Equivalence failed on the four partition pins. The
  command now clears with the flag, which the partitions have taken at the
  slot start, so the two stay one register.
* Synthesis leaves the four copies of the output FIFO's read address
  unnamed and numbers them in order. ``eco/align_names.py`` gives them
  their 1.0 names in the revised netlist, by the registers around them.

2 The drain with masked first fills
-----------------------------------

The revised bench found that in single-carrier mode a drain never ended
when every first fill of a block was on a masked antenna: the padded fills
took no sample, so the block could not be cancelled at its first fill, and
its second fills waited for sources that had stopped (ANT_EN = 0111,
N = 256, three blocks, then FLUSH). A drain now drops such a block while an
enabled second fill has taken no sample (specification, section 11.2).

The first version rewrote the slot registers on a drop. The routed trial
read -120.3 ps of setup at SS into ``u_sequencer.cur_fill[2]``: the start
path from the partitions' ``seq_done`` already had about 10 ps, and the
override added two gates in front of the flop. The drop now masks the
fill and transform flags at their readers, through flags of its own that a
slot start clears, so nothing is added between the slot start and the slot
registers.

3 Route with the 1.0 wires held
-------------------------------

A trial of ``detailed_route`` on the edited 1.0 database ripped up and
routed every net again: track assignment took all 103,719 vertical wires,
and the first pass ran 30 minutes on four threads. The route stage
therefore reads the edited DEF into a scratch session, holds every other
net's wires, routes the touched nets, and splices their wires into the
ECO's own DEF. Up to trial 11 the held wires were turned into special
wiring, which the router treats as fixed; from trial 12 on they stay
routed nets without guides (below).

Held on their own, the touched nets ended at 7 markers after 26 passes,
shorts and end-of-line spacing on M2 against held wires that ran over the
new cells' pins. A net with a wire on M1, V1 or M2 within 0.1 um of a new
cell is now released and routed with the touched ones; the route then
ends clean. A marker left on a held net releases that net too, and the
route runs again.

Trial 9 ended its route with 0 router markers, yet the sign-off command's
routing check read 189 violations on its final layout, 186 of them between
a rerouted net and a held one (corner spacing on M2 to M4, end-of-line
keep-out on M2), a short on M1 between the new ``command[2]`` net and
``seq_transform[2]``, and a short on M2 between the new flop
``u_sequencer.mask[3]`` and a held wire of ``rd_data[85]``. The held nets'
special wiring had been copied with OpenDB's wire path iterator, which
leaves out the router's patches (``RECT`` in the DEF, 35,173 of them in the
edited top's nets) that fill out short wire ends to the minimum area. The
router saw less held metal than the layout has, and its new wires met the
patches. The patches are now read from the DEF and held with the rest.

Each route attempt is also followed by a check in a session of its own
(``ECO_STEP=check`` in ``flow/eco_route.py``): it reads the spliced DEF
with every net routed, runs the router's DRC (``drt::check_drc``) over
bands 40 um high that span the attempt's wires and the new cells, and names
the nets of every marker between a wire of the attempt (or a new cell) and a
held signal net. The next attempt starts from the spliced DEF and routes
those nets, both sides of each marker, with every other wire held; the
stage ends when no such marker is left, and fails after eight attempts.
Markers among an attempt's own wires are the router's to judge and are
only counted. On trial 9's routed layout (the first attempts of trial 10
repeat it) the check read 839 markers in 6 bands, 368 of them between the
attempt's wires or new cells and held nets (356 corner spacing) and 56
among the attempt's own wires, and named 325 nets to route again: it fails
that layout, as it must. Without the patches the attempts of trial 10
converged slowly (368, 129 and 110 such markers), and the trial was stopped
for the fix above.

With the patches held, trial 11 converged as slowly: 364, 102, 78, 70 and
23 markers against held nets after the checks of its eight attempts (two
attempts went to the marker that the router leaves between ``net14564``
and ``net9430``), and the stage stopped at its cap. On the markers of its
fifth attempt, 68 of 78 touch a patch that the router put on the new net,
and every check met new pairs of nets, none of the pairs before: the router
does not hold its new wires' patches to corner spacing against special
wiring, and each reroute meets new held neighbours. ``-clean_patches`` on
the same inputs gave the same 78 markers.

The same inputs (the fifth attempt's 128 nets on the spliced layout of
the third) were then routed with every held net left a routed net with its
wires and no guide: the router routed only the nets with guides, left the
25,261 held nets exactly as they were (their DEF statements unchanged), and
ended with 0 markers after three passes (997, 174, 0); the check of that
layout found 0 markers against held nets and 0 among the new wires, where
the special wiring had left 78. The route stage now holds the 1.0 wires
that way, and the check loop stays, with at most 16 attempts.

4 Trials and bounds
-------------------

Every trial ran the whole stage on the release 1.0 database of the release
build of commit da5d2f3, each fix going into the next one. The figures of
the routed trials are those of the hold stage's own timing on the
extracted layout (slow corner for setup, fast for hold), before any hold
buffer. The table lists them.

.. table:: Trials of the ECO stage

   =====  =========================================  =====  =====  =======  ==========  =========  ==========================================
   trial  change                                     cells  nets   markers  setup, SS   hold, FF   outcome
   =====  =========================================  =====  =====  =======  ==========  =========  ==========================================
   1      first patch, touched nets routed alone     218    402    7        not read    not read   route stopped after 26 passes
   2      nets over new cells released               327    1,107  0        -375.0 ps   +5.1 ps    mask bits unbuffered (38 loads, 465 ps
                                                                                                    slew) into ``smp_ready[2]``
   3      repair of the touched nets' slew           360    1,166  0        -120.3 ps   +4.9 ps    drop's override at ``cur_fill[2]``
   4      drop masks the flags at their readers      330    1,071  0        -197.8 ps   +6.3 ps    masks gated by the start flop, and
                                                                                                    ``smp_ready`` gates far from the ports
   5      start clears the masks, placement fix      375    1,307  0        -112.8 ps   +4.6 ps    clear mapped after the start
                                                                                                    (``dropped[2]``)
   6      clear by a NOR per flag                    382    1,319  0        -39.9 ps    -11.1 ps   ``smp_ready[2]`` from ``mask[2]``; hold
                                                                                                    on a scan link at FF
   7      mask taken a cycle later, port copies      398    1,367  0        -17.8 ps    +1.2 ps    ``read_data[1]`` through STATUS from the
                                                                                                    masked fill flags; hold +5.4 ps after 10
                                                                                                    hold buffers
   8      sized masked-flag ORs, one-gate read data  392    1,373  0        -66.1 ps    +4.1 ps    ``read_data[1]`` and ``cmd_refill`` from
                                                                                                    ``dropped[2]``: QN and its inverter each
                                                                                                    drive 19 fF across the top; hold +5.3 ps
                                                                                                    after 4 hold buffers
   9      own inverter per dropped and cut flag      395    1,384  0        +15.7 ps    -2.8 ps    closed timing; hold +5.0 ps after 12 hold
                                                                                                    buffers; the whole sign-off run failed on
                                                                                                    grid, IR, routing, DRC and LVS (below)
   10     global connection rules; route check loop  395    1,384  0        not read    not read   check after each attempt: 368, 129 and
                                                                                                    110 markers against held nets; stopped
   11     the router's patches held                  395    1,448  0        not read    not read   checks: 364, 102, 78, 70 and 23 markers
                                                                                                    against held nets; stopped by the cap of
                                                                                                    eight attempts
   12     1.0 wires held as routed nets, no guides   395    1,383  64       not read    not read   first attempt: 5,137, 323, 162, 68, 65,
                                                                                                    65, 64 and 64 markers after the router's
                                                                                                    first eight passes; stopped there
   =====  =========================================  =====  =====  =======  ==========  =========  ==========================================

Trial 2's layout also went through the sign-off command's ``frozen`` check:
327 cells added, none removed, resized or moved, and 1,085 nets rerouted.
The fillers that gave way are not counted, and the fillers that still fit
returned under their 1.0 names.

The bounds come from trial 6, whose logic is the present one
(specification, section 11.4): 382 cells added, of which 23 flops, 289 ECO
logic cells, 2 clock leaf buffers, 64 repair buffers and 4 hold buffers,
and 1,319 nets routed, of which 603 meet a new cell, 715 were released over
new cells and 1 after a marker (its first route attempt ended on that
marker, the second clean). The bounds are 420 cells and 1,450 nets, for
hold buffers on the routed wires and a few more releases. Hold at FF read
+4.6 to +6.3 ps in trials 2 to 5 against +6.7 ps in release 1.0, and the
hold stage adds buffers below 5 ps.

Trial 6's extracted timing, from the hold stage's log:

.. code-block:: text

   eco_hold: routed ECO, extracted
   worst slack max -39.9
   worst slack min -11.1
   -39.9   u_sequencer.mask[2]$_SDFFE_PP1P_ -> smp_ready[2] (output port)
   -17.2   u_antenna0 (seq_done) -> u_sequencer.mask[0]$_SDFFE_PP1P_
   -14.3   u_antenna0 (seq_done) -> u_sequencer.mask[3]$_SDFFE_PP1P_
   -11.1   u_chinv.g_slot[1].g_hold.held[38] -> held[35] (SI), hold at FF

The first is the mask bit's way to the west edge: the mask flops sit among
the 128 estimate gates near the lane, and ``smp_ready`` has the port's 530
ps budget. The next two are the mask's own update at the drain end, which
reads the flush flag's next state behind the slot start. The hold miss is
1.0's worst hold path (+6.7 ps), a scan link whose clock leaves the ECO
loaded. The hold stage, run again after a name lookup was fixed, added 27
hold buffers and read +5.1 ps of hold on the routed wires, with setup
unchanged.

For trial 7 the mask is taken one cycle after the drain ends, from a
registered copy of the flush flag, and the ``smp_ready`` gates read copies
of the four mask flops placed beside them, which share the mask flops' D
net (specification, section 11.2). The edit stage no longer repairs hold on
placement estimates, which had tried to buffer a 1.0 flop's output. Both
misses of trial 6 are gone. One path is left:

.. code-block:: text

   eco_hold: routed ECO, extracted
   worst slack max -17.8
   worst slack min 1.2
   eco_hold: round 0, 10 endpoints, 10 buffers
   eco_hold: with hold buffers, routed wires
   worst slack min 5.4
    110.6   794.1 ^ u_sequencer.cur_fill[2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
    107.9   902.0 v eco_ant_en.cell6/Y (INVx1_ASAP7_75t_R)
    127.1  1029.1 ^ eco_ant_en.cell40/Y (NAND2x1_ASAP7_75t_R)
     ...   (STATUS.IDLE and the read multiplexer of release 1.0)
     42.8  1828.0 ^ eco_ant_en.cell70/Y (OA21x2_ASAP7_75t_R)
   -17.8   slack at u_regs.read_data[1]$_SDFFCE_PP0P_/D

The masked fill flag is driven by an INVx1 and a NAND2x1 into every 1.0
reader of the flag, 235 ps where a sized driver would take well under half,
and the read data of ANT_EN and ID then adds three gates. The trial's
cells (398, and 10 hold buffers) and nets (1,367) exceed the bounds set
from trial 6 once the hold buffers are counted, so the bounds are to be set
again from the trial that closes.

For trial 8 the masked fill and transform flags became one OR2x4 each from
the 1.0 register's QN, the ANT_EN and ID read data one AO21 at the read
register behind selects taken from registers, and the slot start's clear a
BUFx4f and NOR2x2 cells. The read path through the masked fill flag gained
about 250 ps, but the dropped flag that feeds the OR now leads it:

.. code-block:: text

   eco_hold: routed ECO, extracted
   worst slack max -66.1
   worst slack min 4.1
   Fanout    Cap   Slew  Delay   Time   Description
        5   19.1  224.2  195.7  908.5 v u_sequencer.dropped[2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
        5   19.6  212.3  139.3 1054.1 ^ eco_ant_en.cell7/Y (INVx2_ASAP7_75t_R)
        7    6.4   40.8  101.1 1162.4 ^ eco_ant_en.cell287/Y (OR2x4_ASAP7_75t_R)
     ...   (STATUS.IDLE and the read multiplexer of release 1.0)
   -66.1   slack at u_regs.read_data[1]$_SDFFCE_PP0P_/D

The dropped flag's QN and its one inverter both reached loads up to 80 um
apart (the partition's ``smp_valid`` pin among them). Each dropped flag now
reaches its OR through an inverter of its own and the rest of the logic
through a buffer, and each cut flag its OR through an inverter of its own.
The bounds were set from trial 8 and these 10 cells (specification,
section 11.4): 450 cells and 1,550 nets.

Trial 9 (scripts of commit 5b477a5) is the first trial that reached the
final layout and GDS. Its hold stage read, on the extracted wires:

.. code-block:: text

   eco_hold: routed ECO, extracted
   worst slack max 15.7
   worst slack min -2.8
   eco_hold: round 0, 12 endpoints, 12 buffers
   eco_hold: with hold buffers, routed wires
   worst slack max 15.7
   worst slack min 5.0

The worst setup path is one of release 1.0's (``est_data[121]`` into
estimate buffer 3). The whole sign-off run on trial 9's layout
(``signoff run signoff/fde_top_eco.toml -j 6``, in the working tree) passed
25 checks, among them frozen (407 cells added, 0 moved, 1,365 nets
rerouted, within the bounds of 450 and 1,550), equiv and rtl (6 of 6 each),
slack (42 of 42, setup +10.9 ps and hold +1.7 ps in the command's own
timing), bench (16 of 16), coverage, mutants and power (322.95 mW), and
failed these:

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 298 s
           fail pins: 5346 supply pins are on no net of their kind (global_connect ties cells that were added late): FILLER_205_3917/VDD, ...
   ERROR ir           0 of 1 items passed, 827 s
           error run: the current of eco_hold_01, eco_hold_1011, eco_hold_1112 and 9 more cannot be counted, since their supply pins are on no supply net
   FAIL  lvs          6 of 7 items passed, 1076 s
           fail shorts: 2 shorts: eco_ant_en.command_2 to seq_transform[2], the inside of u_sequencer.mask[3]$_SDFFE_PP1P_ to u_estimates.g_antenna[2].u_sram.rd_data[85]
   FAIL  routing      4 of 12 items passed, 1628 s
           fail rules/Corner_Spacing/M3: 127 ...
   FAIL  drc          3 of 5 items passed, 3917 s
           fail rule/M2.S.6: 41 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 126 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL fde_top_eco (not signed off): 25 passed; failed: grid, routing, ir, drc, lvs, record

The grid and IR failures came from the database that the route stage reads
back from the spliced DEF: it had no global connection rules, so the hold
buffers and the fillers that the hold stage and the final stage added kept
their supply pins on no net. ``flow/eco_load.tcl`` now adds the top grid's
rules and connects (commit 993c709). The routing, DRC and LVS failures are
the route's (section 3). The record error asks for the level's recorded
run, which waits for a layout that passes.

5 Before and after
------------------

The sign-off command judged trial 9's layout as a whole and failed it
(section 4), so this table is that trial's, not a signed-off one. Release
1.0's column is the recorded whole run of the release build (commit
da5d2f3); trial 9's is the whole run in the working tree on the layout of
commit 5b477a5's scripts. Its IR analysis ended in an error, so it gives no
drop. Hold at FF fell from +6.7 to +1.7 ps in the command's timing, where
the hold stage's own timing read +5.0 ps.

.. table:: Release 1.0 and trial 9 of revision 1.1, whole sign-off runs

   ===========================  ===========  ================
   figure                       release 1.0  trial 9
   ===========================  ===========  ================
   setup, func, SS              +18.0 ps     +10.9 ps
   hold, func, SS               +38.7 ps     +32.6 ps
   setup, func, TT              +161.3 ps    +161.1 ps
   hold, func, TT               +25.0 ps     +17.7 ps
   setup, func, FF              +243.1 ps    +243.0 ps
   hold, func, FF               +6.7 ps      +1.7 ps
   setup, shift, SS             +333.1 ps    +310.9 ps
   hold, shift, SS              +38.7 ps     +32.6 ps
   setup, shift, TT             +612.2 ps    +593.8 ps
   hold, shift, TT              +25.0 ps     +17.7 ps
   setup, shift, FF             +765.1 ps    +752.1 ps
   hold, shift, FF              +6.7 ps      +1.7 ps
   power, workload at TT        322.9 mW     323.0 mW
   static IR drop (worst rail)  1.60%        n/a
   clock slew at TT             29.9 ps      30.3 ps
   port skew of clk_core        29.9 ps      34.9 ps
   placed cells                 23,855       24,262
   cell area                    3,141.1 um2  3,186.1 um2
   synthesized cells            17,193       17,321
   ``cells_added``                           407
   ``cells_removed``                         0
   ``cells_resized``                         0
   ``cells_moved``                           0
   ``nets_rerouted``                         1,365
   ===========================  ===========  ================

The checks of revision 1.1 run on the way:

.. table:: Checks of revision 1.1 run so far

   ==================================  ================================  ============================================
   check                               result                            run
   ==================================  ================================  ============================================
   bench, 12 runs, 16 items            PASS, workload 1,335 and 1,668.8  ``signoff run signoff/fde_top_eco.toml``
                                       cycles, mask outage 2,112 cycles  ``--only lock,design,bench`` on the present
                                       at 256 points                     patch
   coverage                            lines 98.9%, branches 97.1%       ``--only coverage`` on a clean clone of the final patch
                                       (1.0: 98.8%, 96.9%)
   mutants                             29 of 30, 20 of 20                ``--only mutants`` on a clean clone of the final patch; the
                                       (1.0: the same)                   draw put no mutant in the revision's logic
   equiv, rtl                          PASS, 6 of 6 items each           whole run on trial 9's final layout against
                                                                         the revised synthesis
   frozen                              PASS: 407 added, 0 removed,       whole run on trial 9's final layout
                                       resized or moved, 1,365 rerouted
   router markers after the ECO route  0, but 189 routing violations     every trial from 2 on; trial 9's whole run
                                       judged by the sign-off command    (section 4)
   ==================================  ================================  ============================================

6 Not done or open
------------------

* The ECO level was not signed off, and the ECO is no longer pursued. Timing closed in trial 9 (setup
  +15.7 ps, hold +5.0 ps after 12 hold buffers in the hold stage; +10.9 and
  +1.7 ps in the sign-off command's timing), but its route left corner
  spacing against held wires (189 routing violations, 167 DRC markers, 2
  shorts). The route now holds the 1.0 wires as routed nets without guides,
  which gave 0 markers on one set of inputs (section 3). Trial 12 ran the
  whole stage that way: its first attempt, with all 1,383 nets, fell from
  5,137 markers to 64 in the router's first eight passes and then stayed
  (64 after passes 7 and 8). The rest are most likely against held nets,
  which the router may not rip up; the attempt was stopped there, before
  the stage's release of such nets and its check had run. Next: fewer
  passes per attempt (``-droute_end_iter``), so that an attempt ends once
  its markers stand against held nets and the next attempt reroutes those
  nets; then the hold round the same way, the whole sign-off run with
  ``--record``, and the bounds set again from that trial. None of this was
  run.
* Hold at FF read +1.7 ps in the sign-off command's timing of trial 9 where
  the hold stage's own extraction read +5.0 ps, so the stage's 5 ps margin
  leaves about 2 ps.
* Flat timing of the ECO top, the project's checks on the ECO database
  (``make checks-eco``) and its views (``make views-eco``) were never run.
* The outage of a mask change was measured only at 256 points (2,112
  cycles, bound 2,115); the other sizes are derived (interface
  specification, section 9.5).
* The mutant draw placed no mutant in the revision's own logic, and no
  other seed was drawn.

