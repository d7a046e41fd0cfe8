# luangwa-fde

luangwa-fde is the four-antenna frequency-domain equalizer engine of a handset
modem, implemented on ASAP7 with RVT and LVT cells only at 850 MHz (SS,
0.63 V, 100 C). Four copies of the hardened partition `fde_antenna` each fill,
transform (64 to 1,024-point radix-4/radix-2 FFT and IFFT with block floating
point) and weight one antenna's samples. The top `fde_top` holds the
register port, the sequencer for OFDM and single-carrier modes, the estimate
buffers, the channel-inverse unit, the combiner with its staging buffer, and
the four partitions in an L-shaped outline. The design has 53 SRAM macros.

![fde_top after routing](runs/fde_top_routed.png)

The routed top of release 1.0 (`make release` on commit da5d2f3 from an
empty build folder, runs/release.rst section 4): the four partitions
(orange squares), the five estimate and staging macros in the top-logic
square, the top's own cells (blue) and the demapper's notch (grey).

## Status

**Release 1.0 is commit da5d2f3.** The RTL is frozen, and so are the
outlines: 143.37 um for the partition and 476.28 x 317.52 um for the top
(doc/specification.rst, section 8.4).

The release build, `make release` in a fresh clone of commit da5d2f3 with no
build folder (runs/release.rst, section 4), built both levels from RTL to
GDS and judged each by the whole sign-off command with its figures recorded:

- `fde_antenna`: **SIGNOFF PASS**, 27 checks. Its own checks pass, with
  utilization at 53.3% of the core (target 54%).
- `fde_top`: **SIGNOFF PASS**, 28 checks, the partition's run included by
  the levels check. Its own checks pass.
- Flat timing of both levels passes in every mode and corner.
- The release runs (`signoff run --release`) that end `make release`:
  **SIGNOFF PASS** on both levels (partition 29 checks, top 30, the lock
  compared and the figures matching the record); `make release` exited 0
  after 191 minutes.

**Revision 1.1** (antenna enable, doc/specification.rst section 11) is a
patch in `eco/` and an ECO on the routed 1.0 top (`make final-eco`,
runs/eco_ant_en.rst). Its bench passes with the 1.0 workload figures
unchanged, and coverage and mutants reach 1.0's. The ECO level `fde_top_eco`
is **not signed off**. Trial 9 of runs/eco_ant_en.rst (scripts of commit
5b477a5) closed timing in the ECO's hold stage (setup +15.7 ps at SS, hold
+5.0 ps at FF after 12 hold buffers) and reached GDS; the whole sign-off
run on its layout, in the working tree, passed 25 checks (frozen with 407
cells added, 0 moved and 1,365 nets rerouted, equiv, rtl, slack with setup
+10.9 ps and hold +1.7 ps, bench, coverage, mutants, power 323.0 mW) and
failed grid and IR (late cells' supply pins on no net, fixed in commit
993c709), and routing, DRC and LVS: the route of the touched nets with the
1.0 wires held left 189 routing violations, nearly all corner spacing
against held wires, and 2 shorts. The route stage checks each attempt's
layout and reroutes the nets of every marker against a held net (commit
7dd5248); with the held wires as special wiring it did not converge in
eight attempts (trial 11: 364 down to 23 markers). It now holds the 1.0
wires as routed nets without guides, which ended with 0 markers on one set
of inputs (commit af44765, runs/eco_ant_en.rst section 3); the whole
stage that way (trial 12) fell from 5,137 to 64 router markers in its
first attempt's eight passes and was stopped there. Release 1.1 has not been made; `make signoff` signs off 1.0's two
levels as before, and its ECO level has not yet reached a layout that
passes.

`signoff/pending` holds no row, since the ECO level has no layout that
passes to list. What remains open (the ECO level's route and sign-off,
release 1.1, and the hold repair at global route, which keeps no setup
margin) is listed in doc/integration.rst, section 9. Every figure below
comes from the release build of 1.0 unless the run column says otherwise.

| target | required | measured | run |
|---|---|---|---|
| OFDM symbol period at 1,024 points | at most 1,335 cycles | 1,335 | whole `signoff run --record` of each level in the release build, commit da5d2f3 |
| single-carrier block period at 1,024 points | at most 1,670 cycles | 1,668.8 | same runs |
| bench runs passing, top and partition | all | 16 of 16 at the top, 15 of 15 for the partition (tested in place) | same runs |
| coverage of the bench | 90% of lines and branches | top 98.8% and 96.9%, partition 97.9% and 95.2% | same runs, and in CI |
| mutants caught | 26 of 30, 14 of 20 control | top 29 of 30 and 20 of 20, partition 28 of 30 and 18 of 20 | same runs |
| partition, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | partition's recorded run |
| partition setup / hold, every mode and corner | not negative | +19.6 ps at SS / +13.7 ps at FF | same run |
| partition static IR drop | at most 0.5% | 0.34% on each rail | same run |
| partition clock slew at TT | at most 60 ps | 22.9 ps | same run |
| partition utilization (routed) | 54% | 53.3% | `make checks-antenna` in the release build |
| partition Vt | no SLVT, RVT at least 30% | no SLVT, RVT 95.0% | same |
| partition scan shift, four-state reset | pass | 8 of 8 chains; 6 of 6 outputs known after reset | same |
| top, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | top's recorded run |
| top setup, every mode and corner | not negative | +18.0 ps at SS | same run |
| top hold, every mode and corner | not negative | +6.7 ps at FF, +38.7 ps at SS, +25.0 ps at TT | same run |
| top static IR drop | at most 2.0% | VDD 1.33%, VSS 1.61% (at the partitions' M6 pins) | same run |
| top clock slew at TT | at most 60 ps | 29.9 ps | same run |
| top port skew of clk_core at SS | at most 58.8 ps | 29.9 ps (26.9 ps at FF) | same run |
| top output ports buffered | every switching port | all | same run |
| top DRC, LVS, routing | clean | 0 judged drc markers, LVS clean by tracing, 0 router violations, levels pass | same run |
| top global route | no overflow | 0 on every layer; setup +16.0 ps at its end | `make release`, top global-route stage |
| flat timing, both levels | not negative | every mode and corner passes: func setup +19.5 ps at SS, hold +6.7 ps at FF and +38.7 ps at SS; shift, every register clocked, setup +333.1 ps at SS and hold +6.7 ps at FF | `make flat-timing` in the release build; its shift runs left 12,530 clk_core register clock pins without a clock, so shift was run again on the release build's sign-off runs with `scripts/flat_timing.tcl` of commit 27db748, which clocks them all (runs/release.rst, section 4) |
| plain channels between partitions, notch channel | at most 12 um; 12 um | 11.96 and 11.99 um; 12.04 um to the notch | `make checks-top` in the release build |
| top Vt | no SLVT, RVT at least 30% | no SLVT, RVT 95.6% | same |
| scan shift through both levels | every chain | 9 of 9: 8 chains of 2,049 to 2,053 flops (321 at the top, one chain of each partition), and the clk_cfg chain of 75 | same |
| four-state reset, top | no control output unknown | 7 of 7 known | same |
| IR budget across levels | top cells within 2.0%, sum within 2.5% | top cells 0.40% and 0.81%, sums with the partition's 0.34% 0.74% and 1.15% | `scripts/ir_levels.py` in `make checks-top` |
| hand-off views | built and checked | every view of doc/integration.rst section 8; GDS, LEF, Liberty checks pass; hand-off SDC gives 12 of 12 signed-off worst slacks within 0.01 ps | `make` and `make check-views` in the release build's checkout |
| power, workload at TT | reported | 322.9 mW (each partition at its own 72.3 mW) | top's recorded run |

## Using the repository

The tools are those of the machine: the `signoff` command (the project's
sign-off, `signoff help`), OpenROAD and OpenROAD-flow-scripts, OpenSTA (`sta`),
Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| command | what it does |
|---|---|
| `.ci/run` | the test command: runs `make ci` |
| `make ci` | function checks of both levels and of revision 1.1 with coverage and mutants, the partition's flow through placement with its setup, macro and supply checks, early sign-off of both levels, and the floorplan and scan target check |
| `make place-antenna`, `make place-top` | synthesis, floorplan, power grid, scan-flop swap and placement of a level, a database per stage under `build/` |
| `make final-antenna`, `make final-top` | the same through clock tree, global and detailed routing, fill, extraction and GDS |
| `make final-eco` | revision 1.1 as an ECO on the routed 1.0 top in `build/fde_top_eco`: the revised RTL (`eco/rtl.patch` on a copy in `build/eco_src`) synthesized with the release's settings, the ECO logic placed beside its loads with clock leaves and scan stitching, the touched nets routed with every other wire held, hold repair on the extracted wires, fill, extraction and GDS (runs/eco_ant_en.rst) |
| `make signoff` | both levels and the ECO level `fde_top_eco` from a clean checkout to GDS, the whole sign-off command on each, and the project's own checks: scan shift, four-state reset, Vt report and floorplan targets on the final databases (`checks-antenna`, `checks-top`, `checks-eco`), and flat timing across both levels in every mode and corner (`flat-timing`, `flat-timing-eco`) |
| `make release` | the release build: `make -k -j 2 signoff SIGNOFF_FLAGS=--record` (every level's whole run written to `runs/signoff.csv`), then `signoff run --release` on the three configurations, which compares the figures with that record; for release 1.0 from an empty build folder 191 minutes (commit da5d2f3, runs/release.rst) |
| `make` or `make views` | the hand-off views in `build/handoff/` from the final databases and both levels' sign-off runs: merged GDS, LEF abstract that follows the L, Liberty per corner, netlists (one hierarchical), SPEF per corner and instance, plain SDC by mode and corner, Vt reports (doc/integration.rst, section 8); the same for revision 1.1 in `build/handoff_eco/` (`make views-eco`), with its LEF compared to release 1.0's |
| `make check-views`, `make check-views-faults` | checks of the hand-off views (GDS, LEF read back into OpenROAD, Liberty, slack of the hand-off SDC in a fresh `sta` within 1 ps of sign-off), and each check's failure on a damaged input |
| `make check-bump-sources` | the IR analysis's bump feed points in `signoff/fde_top.toml` against those that `scripts/bump_sources.tcl` writes from the top's grid |
| `python3 scripts/ir_levels.py build/signoff/fde_top build/signoff/fde_antenna` | the static drop of the top's cells and the partition's own run against their shares of the budget (part of `make checks-top`) |
| `python3 scripts/ir_path.py` | the worst static IR drop split by layer along the current's path, from the analysis's current file and a SPICE deck of it |
| `python3 scripts/unit_size.py LEVEL --out DIR` | cells by unit from a hierarchical synthesis, and placed cells by origin (specification, section 8.5) |
| `python3 model/test_model.py` | self-tests of the bit-accurate reference model |
| `python3 tests/cases/gen_vectors.py` | regenerates the committed vectors in `tests/cases/` |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes |
| `eco/` | revision 1.1: the RTL, model and bench patches, the ECO logic, and the scripts that find the lane's estimate nets and align register names |
| `model/` | bit-accurate reference model and slot-schedule model |
| `rtl/` | hand-written Verilog, one module per file; `rtl/models/` holds the SRAM behavioral models |
| `tb/` | self-checking top-level testbench |
| `tests/` | vectors and their generator (`tests/cases/`), unit benches (`tests/unit/`) |
| `constraints/` | SDC of each level, by mode |
| `flow/` | technology set-up, synthesis settings and the project's Tcl stages |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | records of the runs that decided something |
