==============================
luangwa-fde Design Review
==============================

1 Review of the plan
====================

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it. They worked concrete cases through it and
recomputed its budgets, and they reported only faults that they could show
with a failing case. The plan was then corrected. A second review of the
plan found five more failing cases (S1 to S5), which this design
fixes. The table gives every finding with its severity, its fix or the
reason for none, and the test or run that covers it. Names such as
``workload`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - In single-carrier mode each partition takes a load instead of samples
       in one refill slot of five. At 1,024 points about 820 samples of its
       antenna arrive in that slot with nowhere to go, and the backlog is
       cleared only four slots later. The antennas are accepted up to a block
       apart, and no macro is left for a buffer.
     - High
     - Accepted as the behavior of the interface. Each antenna's
       ``smp_ready`` is low for one slot in five, at its own slot. With the
       antennas sampled together, each source holds up to two slots of
       arrivals (1,640 samples at 1,024 points), one for its refused slot and
       one for the spread of a block's fills (Interface Specification,
       section 9.2).
     - ``sc_sources``: a queue per antenna at the single-carrier rate, none
       above 1,640 samples, the antennas accepted apart, every block
       compared bit for bit with the model.
   * - R2
     - Outputs leave in slots 0, 1, 2 and 4 of a round. Measured from the
       first to the last of 4 blocks the period reads 1,780 cycles, and over
       8 blocks 1,716, both above the limit of 1,670 on a correct design. One
       extra turnaround cycle per slot gives exactly 1,670, and two fail.
     - Medium
     - The block period is measured over whole rounds, from block k to
       block k + 4m over 4m blocks with m at least 2, after the first full
       round that follows a mode change. The slot turnaround adds no cycle.
     - ``workload``: ``FIGURE symbol_cycles`` in steady state and ``FIGURE
       sc_block_cycles`` over two or more whole rounds.
   * - R3
     - With a fixed slot of T(N), a change from 1,024 to 64 points ends the
       slot after 81 cycles with 943 bins of the previous block unread. A low
       ``eq_ready`` or a gap in ``smp_valid`` likewise leaves a half unread or
       half filled when the next transform starts.
     - High
     - A slot starts only when every job of the previous slot is done in all
       four partitions and the staging buffer. A low ``eq_ready`` stalls all
       readouts together.
     - ``ofdm_stress`` and ``sc_stress``: size changes, ``eq_ready`` low for
       more than a slot and gaps in ``smp_valid``, compared bit for bit with
       the model.
   * - R4
     - A register behind a closed clock gate never receives its synchronous
       reset. After a reset, stale valid bits in the readout pipeline push up
       to ten random bins onto ``eq_``, and a four-state simulation shows X
       behind the gate indefinitely.
     - High
     - Every valid bit and control register of a gated unit is on the
       ungated clock and takes the synchronous reset there, so no register
       behind a gate needs a reset (Specification, section 7.1).
     - ``idle_reset`` (reset with every gate closed, no ``eq_valid`` after
       it), the four-state reset simulation (Icarus) on both netlists, and
       the testbench on the netlists from random start states.
   * - R5
     - The locked port budgets cover only the interfaces in mode ``func``. The
       driver and load checks find no entry for the clocks, the resets and
       the scan ports, so every top-level sign-off run fails.
     - Medium
     - The locked limits end with a catch-all entry that gives every port its
       driver and load. The scan ports in ``func`` get the project's own
       budget, and the resets are bounded by ``set_max_delay`` in both modes.
     - ``signoff run --early`` on each level in CI, and the sdc and
       constrained checks of each level's whole run (runs/antenna_signoff.rst,
       runs/top_signoff.rst).
   * - R6
     - With a plain synchronous reset, ``smp_ready``, ``est_ready`` and
       ``eq_valid`` stay active for up to five cycles after ``rst_core_n``
       falls. A register write arriving then is acknowledged and lost, or
       performed twice, depending on the phase of ``clk_cfg``.
     - Medium
     - Reset synchronizers assert asynchronously and stay out of the scan
       chains. Every handshake output is forced inactive by its domain's
       synchronizer output. The core reset is synchronized into ``clk_cfg``
       as a status flag, and an access meeting a reset has one stated
       outcome (Interface Specification, section 7.2).
     - ``core_reset``, ``cfg_reset`` and ``both_reset`` in mid-traffic, and
       ``core_reset_sweep`` and ``cfg_reset_sweep`` in each cycle of a
       register transfer, all at the minimum lengths and with an access in
       the first cycle after each reset.
   * - R7
     - With S = 130 um, partition 2 faces the notch across a strip of about
       4 um, while at least 215 of its signals must run south through it.
       That needs over 84% of every vertical track for 65 um.
     - High
     - A 12 um routing channel runs between partition 2 and the notch's inner
       vertical edge, and the width of the outline is derived from it
       (Specification, section 8.2).
     - Floorplan check script in CI (channel widths, pin sides, notch
       keep-out) and the top's global route on the frozen outline, with no
       overflow on any layer and at most 14.4% of any layer's tracks used
       (runs/top_signoff.rst).
   * - R8
     - The cell limits of 56,000 and 32,000 let synthesis reach 84,000 and
       48,000 cells under the size check's factor of 1.5, which would not
       fit the outlines fixed at RTL freeze.
     - Medium
     - None. Each planned size is twice its estimate, because synthesis
       settings alone move the count by about half. The outlines are held by
       the 54% utilization target, which the project's script checks, and by
       the die-area goal added at RTL freeze.
     - Utilization and floorplan check script, failing above the target, and
       the cell count of the first synthesis.
   * - R9
     - Registering the raw partial products of the three twiddle multipliers
       in cycles 5 to 7 costs about 3,000 flops (1,100 um², a quarter of the
       partition's cell area), and cycle 6 then holds eight carry-save levels,
       which miss the 1.141 ns available at SS on RVT.
     - Medium
     - Radix-4 Booth partial products are reduced to about six rows in
       cycle 5, to carry-save form in cycle 6, and added in cycle 7.
     - Placed timing of the partition at SS within 5% of the period, and the
       cell count of the first synthesis.
   * - S1
     - Every slot waits for a new fill, so at the end of a burst the last
       blocks, one in the engine and one awaiting readout, never leave.
     - High
     - A drain, started by CTRL.FLUSH and before every mode change, starts
       no new block, cancels every fill that has taken no sample, and runs
       slots until every accepted block has left (Specification,
       section 5.5).
     - ``flush`` (a burst cut short, then a flush), ``sc_stress`` (size change
       in single carrier) and ``workload`` (mode change), every accepted
       block compared with the model.
   * - S2
     - The first block after power-up or after a size increase is read out
       before its weights exist, with random weights or weights computed for
       fewer bins.
     - High
     - The first readout waits until one whole weight refresh at the new size
       has completed (STATUS.WEIGHTS_VALID).
     - Every run from power-up, and ``ofdm_stress`` (size increase after a
       flush), compared bit for bit with the model.
   * - S3
     - The equalized output has no block exponent and no fixed scale, so its
       meaning changes with the size and from block to block.
     - Medium
     - The output is Q2.13 fixed point at every size and in both modes. The
       final block exponent is applied with rounding and saturation
       (Specification, section 4.4).
     - ``binary_point``: two OFDM blocks with the same symbols in the flagged
       bins, the second with a block exponent two larger, give outputs of
       the same scale there (ratio 1 within 2%). Every scenario at every size and in both modes,
       saturating deep fades included, is compared bit for bit with the
       model.
   * - S4
     - The IR-drop analysis of the top has no current for the four
       partitions.
     - Medium
     - Each ``fde_antenna``'s measured total power, 72.5 mW at TT on the
       workload (runs/antenna_signoff.rst), is drawn at its supply pins in
       the top's IR analysis.
     - Static IR drop of the top in the full sign-off run, which still misses
       its limit (runs/top_signoff.rst).
   * - S5
     - A core reset of minimum length can fall between two ``clk_cfg`` edges
       and go unseen by the register side.
     - Medium
     - The minimum length of ``rst_core_n`` is 4 ``clk_cfg`` periods, and the
       core side ignores a request until it has seen it low (Specification,
       section 7.4).
     - ``core_reset_sweep``: a core reset of minimum length in each cycle of a
       register transfer, and starting anywhere between two ``clk_cfg``
       edges without an access.

2 Cases that held
=================

The reviewers also worked the following cases through and found them
holding:

* the single-carrier round slot by slot, with every transform, readout, load
  and staging access in order
* a conflict-free bank map for every size from 64 to 1,024 points
* the transform cycle counts
* the SRAM read cycle and the bank crossbar at 1.176 ns
* the port budgets against the wire lengths of the L
* the top-logic square with five macros
* the split of the IR-drop budget between the levels, 0.7% in a partition
  and 1.8% at the top in the plan, moved to 0.5% and 2.0% with the same sum
  once the frozen partition measured 0.34% (Specification, section 9)

3 Faults found later
====================

The faults below were found while the design was built and tested. Each was
fixed at its cause, and the table names the test or run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - The engine took a new start only in the cycle after ``busy`` fell,
       so back-to-back transforms were 1,336 cycles apart at 1,024 points
       and the OFDM symbol period missed 1,335.
     - High
     - ``busy`` falls in the last cycle of the last pass and a start in that
       cycle is taken.
     - ``workload`` (symbol_cycles 1335), the partition smoke bench (engine
       starts 1,335 cycles apart) and the engine unit bench.
   * - F2
     - After a flush and a restart in single-carrier mode the round went on
       from the slot where it stopped, so block 0 took another place in the
       round. Its staging split, and with it the last bit of its output,
       differed from the specification.
     - Medium
     - An empty engine restarts the round at slot 4 of the round before, as
       at reset (Specification, section 5).
     - ``sc_stress``: single carrier at 64, 1,024 and 512 points in turn,
       each after a flush, compared bit for bit.
   * - F3
     - With the four antennas sampled together, a source at the
       single-carrier rate queued up to 1,608 samples on one antenna, twice
       the one block stated in R1, because the fills of one block are spread
       over two slots across the partitions.
     - Medium
     - The interface states two slots of arrivals per antenna (1,640 samples
       at 1,024 points) as the source's buffer.
     - ``sc_sources``: the largest queue of each antenna against 1,640.
   * - F4
     - The ``eq_ready`` input fed a 32-bit increment of BLOCKS_OUT in the
       same cycle, after its 470 ps budget, and the placed top missed by
       172 ps at SS.
     - Medium
     - The block events are registered before the counters.
     - Placed timing of the top at SS (runs/placement.rst).
   * - F5
     - The sample ports ran straight to each partition's pins on its east
       edge, so every ``smp_`` path crossed a whole partition after its
       530 ps input delay. The top missed setup by 122 ps on 51 such
       endpoints after global route.
     - Medium
     - A two-entry register per antenna at the west edge
       (``fde_sample_skid``), with ``smp_ready`` from a flop. Up to two
       samples now wait there after a fill closes (Interface Specification,
       section 9.4).
     - ``ofdm_stress`` (size changes timed by the third accepted sample) and
       every other run, bit for bit, and the top's routed timing
       (runs/top_signoff.rst).

   * - F6
     - A CTRL write during a drain that returned MODE, the single-carrier
       size or RUN to its value ended the drain at once with blocks inside.
       FLUSHING read 0, new blocks started, and the single-carrier round did
       not restart at b = 0. Release 1.0 has the fault.
     - High
     - A drain from a cleared RUN, a MODE change or a single-carrier size
       change also sets the flush flag, which holds until every block has
       left (Specification, section 5.5).
     - ``flush``: ``drain_withdrawn`` for MODE and RUN in OFDM and for MODE
       and LOG2N in single carrier, every block compared with the model.
   * - F7
     - With ANT_EN = 0 a padded fill that had completed and been counted in
       BLOCKS_IN was cancelled when a drain began while the next slot waited
       for WEIGHTS_VALID, so BLOCKS_IN ran ahead of BLOCKS_OUT.
     - Medium
     - A fill whose slot has completed is never cancelled, and its block
       leaves as a zero block.
     - ``flush``: ``padded_blocks_in_drain`` (zero blocks compared, BLOCKS_IN
       equal to BLOCKS_OUT).
   * - F8
     - The shift constraints held ``scan_en`` at 1 on the port, and the timer
       passes no clock through a clock gate whose SE is held at 1, so the
       shift sign-off timed no register behind a gate and ``scan_en`` was
       timed in no mode.
     - High
     - In shift the scan flops' SE pins are held at 1 and ``scan_en`` stays
       free.
     - ``make ci-constraints`` (and its planted port case), flat timing in
       shift (runs/revision_1_1.rst, section 3).
   * - F9
     - The flow's hold-margin pins replaced the clocks' setup uncertainty
       with none, so the repairs aimed 35 ps low at every SRAM clock pin of
       the partition and at the top's registers behind the partitions.
     - Medium
     - Those pins carry the constraints' 35 ps of setup uncertainty as well.
     - ``make ci-constraints`` (and its planted fault without the setup
       line).

4 Review of revision 1.1
========================

The antenna enable of revision 1.1 (Specification, section 11) changes the
architecture, so its plan was reviewed in the same way before the change was
made, by a reviewer who had no part in it and who was given the
requirements, the plan and the released design's documents and RTL. The plan
was corrected for every finding. The table gives the findings with their
fixes and the tests or runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - With the mask in CTRL[15:12], a host written for release 1.0 writes 0
       there (CTRL = 0x000000A1 starts a 1,024-point run). That masks every
       antenna, clears WEIGHTS_VALID and makes every output zero.
     - High
     - The mask is a register of its own, ANT_EN at 0x09 with reset 4'b1111.
       0x09 is unmapped in release 1.0 and reads 0 there, so software written
       for it never changes the mask. ID reads 0x46444532 (Interface
       Specification, section 6).
     - The testbench's existing runs on the 1.1 design with all antennas
       enabled, each driving the 1.0 register sequence unchanged and compared
       bit for bit with the model, and the ID and ANT_EN readback check.
   * - E2
     - Antenna 2 is masked with its RF chain off, so ``smp_valid[2]`` stays
       low. Its fill never closes, no slot starts, and a drain cannot end the
       stall.
     - High
     - A masked antenna takes no samples. Its ``smp_ready`` is low and its
       partition's fill is padded internally, as for a fill cancelled by a
       drain (Specification, section 11.1).
     - Bench cases with one antenna masked and its source silent, and with
       three masked, in both modes, every block compared with the model.
   * - E3
     - In single-carrier mode a change of mask during slot 1 leaves block 4
       staged under one mask and completed under another (0.75 of its level
       for 1111 to 1110).
     - Medium
     - A write that changes ANT_EN starts a drain. The mask is applied only
       when the drain ends, and the weight sweep restarts there, so every
       block and every sweep sees one mask (Specification, section 11.2).
     - Bench cases with a mask change mid-round in single-carrier mode and
       mid-burst in OFDM, every block compared with the model under one
       mask, and the outage measured against the Interface Specification.
   * - E4
     - With one lane a sweep takes 8,192 cycles at 1,024 points, so a change
       holds weighted readouts for about 8,260 cycles. Without a stated
       outage, a source sized for the 1,640 samples of single-carrier mode
       overruns.
     - Medium
     - The outage is the drain plus one sweep (8N cycles) plus the restart
       latency of the channel-inverse unit. The sources are held by
       ``smp_ready``, and the Interface Specification, section 9.5, states
       the outage for each size.
     - The bench cases of E3, whose outage is measured in cycles and
       compared with the Interface Specification, section 9.5.
   * - E5
     - Bounds on ``cells_added`` and ``nets_rerouted`` taken from the patch
       alone are exceeded. The new flops must be scan flops in a chain and
       may need leaf buffers. The top's earlier ECO stage left 740 routing
       violations after its first pass, and 14,547 with a free site beside
       each new cell (runs/closure.rst, section 3), so its route reached well
       beyond the nets it touched. A rerouted trunk also moves hold at FF,
       where the top has +6.7 ps in release 1.0 (the top's recorded run in
       the release build).
     - Medium
     - Revision 1.1 is laid out anew from its RTL (Specification, section
       11.3), so its flops are scanned, stitched and clocked by the flow, and
       no ECO bound applies. The ECO trials on the release 1.0 database are
       kept in runs/eco_ant_en.rst.
     - The whole sign-off run of both levels of revision 1.1, the scan shift
       simulation through every chain, and flat timing across both levels
       (runs/revision_1_1.rst).

The reviewer also worked the following cases through and found them
holding:

* the OFDM combination under a mask
* both estimate reads of a bin under one mask
* the exponent and division bounds under any mask
* ANT_EN = 0 with NOISE_VAR = 0, where every weight is zero with f = 0
* bins of the old mask still in flight at a restart
* a change of mask during a drain, or together with a change of size
* resets that meet the ANT_EN write
* the timing of the mask gates at SS on the path from the estimate buffers
  into the lane
* fillers giving way under the frozen placement check
* the lock and equivalence set-up of the ECO configuration
