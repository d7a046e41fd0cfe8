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

The routed top of revision 1.1 (runs/revision_1_1.rst): the four
partitions (orange squares), the five estimate and staging macros in the
top-logic square, the top's own cells (blue) and the demapper's notch
(grey).

## Status

The tree is **revision 1.1**: the antenna enable register ANT_EN
(doc/specification.rst, section 11) and the drain repairs of section 5.5
(a CTRL write never ends a drain, and a completed fill is never cancelled).
It is laid out anew from `rtl/`, and both levels are signed off in their
recorded whole runs (runs/revision_1_1.rst). The outlines are frozen:
143.37 um for the partition and 476.28 x 317.52 um for the top
(doc/specification.rst, section 8.4).

- `fde_antenna`: **SIGNOFF PASS**, 28 checks (flow of commit 52b8902, run on
  commit 7c15549). Its own checks pass, with utilization at 53.3% of the
  core (target 54%).
- `fde_top`: **SIGNOFF PASS**, 29 checks, the partition's run included by
  the levels check (commit f9a8404). Its own checks pass.
- Flat timing of both levels passes in every mode and corner, with every
  register clocked in shift.
- The hand-off views are built and checked (`make views check-views`).
- No `make release` has been run on revision 1.1, so it is not a release.

**Release 1.0 is commit da5d2f3** (runs/release.rst, section 4). Its RTL is
frozen, so it keeps the drain fault that revision 1.1 repairs: a CTRL write
that returns MODE, the single-carrier size or RUN to its value ends a drain
with blocks inside. Its shift sign-off timed no register behind a clock
gate (runs/revision_1_1.rst, section 3).

Revision 1.1 was first built as an ECO on the routed 1.0 top; that ECO was
not finished (runs/eco_ant_en.rst). Its patches and scripts stay in `eco/`,
`flow/eco*.tcl`, `flow/eco.mk`, `flow/eco_route.py` and
`signoff/fde_top_eco.toml`, outside the build and CI, and run at commit
93b28d3.

`signoff/pending` holds no row. Open items, none failing a check, are in
doc/integration.rst, section 9. Every figure below comes from the recorded
whole runs of runs/revision_1_1.rst unless the run column says otherwise.

| target | required | measured | run |
|---|---|---|---|
| OFDM symbol period at 1,024 points | at most 1,335 cycles | 1,335 | whole `signoff run --record` of each level (partition on commit 7c15549, top on f9a8404) |
| single-carrier block period at 1,024 points | at most 1,670 cycles | 1,668.8 | same runs |
| bench runs passing, top and partition | all | 16 of 16 at the top, 15 of 15 for the partition (tested in place) | same runs |
| coverage of the bench | 90% of lines and branches | top 98.9% and 97.1%, partition 98.1% and 95.6% | same runs, and in CI |
| mutants caught | 26 of 30, 14 of 20 control | top 29 of 30 and 20 of 20, partition 28 of 30 and 18 of 20 | same runs |
| partition, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | partition's recorded run |
| partition setup / hold, every mode and corner | not negative | +28.5 ps at SS / +13.5 ps at FF; shift +5.03 ns / +13.5 ps | same run |
| partition static IR drop | at most 0.5% | 0.34% on each rail | same run |
| partition clock slew at TT | at most 60 ps | 22.8 ps | same run |
| partition utilization (routed) | 54% | 53.3% | `make checks-antenna` on that layout |
| partition Vt | no SLVT, RVT at least 30% | no SLVT, RVT 95.0% | same |
| partition scan shift, four-state reset | pass | 8 of 8 chains; 6 of 6 outputs known after reset | same |
| top, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | top's recorded run |
| top setup, every mode and corner | not negative | +9.1 ps at SS (shift +308.7 ps) | same run |
| top hold, every mode and corner | not negative | +4.0 ps at FF, +43.7 ps at SS, +20.2 ps at TT (shift +4.0 ps at FF) | same run |
| top static IR drop | at most 2.0% | VDD 1.33%, VSS 1.60% (at the partitions' M6 pins) | same run |
| top clock slew at TT | at most 60 ps | 27.9 ps | same run |
| top port skew of clk_core at SS | at most 58.8 ps | 30.0 ps (23.8 ps at FF) | same run |
| top output ports buffered | every switching port | all | same run |
| top DRC, LVS, routing | clean | 0 judged drc markers, LVS clean by tracing, 0 router violations, levels pass | same run |
| top global route | no overflow | 0 on every layer; setup -9.19 ps at its end | top global-route stage of commit f9a8404 |
| flat timing, both levels | not negative | every mode and corner passes: func setup +9.1 ps at SS, hold +4.0 ps at FF and +36.8 ps at SS; shift, 0 of 16,574 register clock pins unclocked, setup +308.7 ps at SS and hold +4.0 ps at FF | `scripts/flat_timing.tcl` on both recorded runs |
| plain channels between partitions, notch channel | at most 12 um; 12 um | 11.96 and 11.99 um; 12.04 um to the notch | `make checks-top` steps on that layout |
| top Vt | no SLVT, RVT at least 30% | no SLVT, RVT 96.2% | same |
| scan shift through both levels | every chain | 9 of 9: 8 chains of 2,052 and 2,057 flops (324 and 325 at the top, one chain of each partition), and the clk_cfg chain of 75 | same |
| four-state reset, top | no control output unknown | 7 of 7 known | same |
| IR budget across levels | top cells within 2.0%, sum within 2.5% | top cells 0.40% and 0.81%, sums with the partition's 0.34% 0.74% and 1.15% | `scripts/ir_levels.py` on both recorded runs |
| hand-off views | built and checked | every view of doc/integration.rst section 8; GDS, LEF, Liberty checks pass; hand-off SDC gives 12 of 12 signed-off worst slacks within 0.01 ps, the shift files with the case on the top's 2,671 scan flop SE pins | `make views check-views` on those layouts |
| power, workload at TT | reported | 322.8 mW (each partition at its own 72.3 mW) | top's recorded run |

## Using the repository

The tools are those of the machine: the `signoff` command (the project's
sign-off, `signoff help`), OpenROAD and OpenROAD-flow-scripts, OpenSTA (`sta`),
Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| command | what it does |
|---|---|
| `.ci/run` | the test command: runs `make ci` |
| `make ci` | function checks of both levels with coverage and mutants, the partition's flow through placement with its setup, macro and supply checks, early sign-off of both levels, the floorplan and scan target check, and the shift-clock and repair-uncertainty checks of the constraints (`make ci-constraints`), each also on a planted fault |
| `make place-antenna`, `make place-top` | synthesis, floorplan, power grid, scan-flop swap and placement of a level, a database per stage under `build/` |
| `make final-antenna`, `make final-top` | the same through clock tree, global and detailed routing, fill, extraction and GDS; the top's final stage also puts hold buffers on its last hold misses and LVT swaps on its last setup misses (`flow/hold_eco.tcl`, `flow/vt_swap.tcl`) |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off command on each, and the project's own checks: scan shift, four-state reset, Vt report and floorplan targets on the final databases (`checks-antenna`, `checks-top`), and flat timing across both levels in every mode and corner (`flat-timing`) |
| `make release` | the release build: `make -k -j 2 signoff SIGNOFF_FLAGS=--record` (every level's whole run written to `runs/signoff.csv`), then `signoff run --release` on both levels, which compares the figures with that record; for release 1.0 from an empty build folder 191 minutes (commit da5d2f3, runs/release.rst) |
| `make` or `make views` | the hand-off views in `build/handoff/` from the final databases and both levels' sign-off runs: merged GDS, LEF abstract that follows the L, Liberty per corner, netlists (one hierarchical), SPEF per corner and instance, plain SDC by mode and corner, Vt reports (doc/integration.rst, section 8) |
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
| `eco/` | the unfinished ECO of revision 1.1 on the routed 1.0 top: RTL, model and bench patches against release 1.0, the ECO logic, and its scripts; outside the build, run at commit 93b28d3 |
| `model/` | bit-accurate reference model and slot-schedule model |
| `rtl/` | hand-written Verilog, one module per file; `rtl/models/` holds the SRAM behavioral models |
| `tb/` | self-checking top-level testbench |
| `tests/` | vectors and their generator (`tests/cases/`), unit benches (`tests/unit/`) |
| `constraints/` | SDC of each level, by mode |
| `flow/` | technology set-up, synthesis settings and the project's Tcl stages |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | records of the runs that decided something |
