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

The routed top (`make final-top`, finished on commit e2e6fed): the four
partitions (orange squares), the five estimate and staging macros in the
top-logic square, the top's own cells (blue) and the demapper's notch (grey).

## Status

The RTL is frozen, and so are the outlines: 143.37 um for the partition and
476.28 x 317.52 um for the top (doc/specification.rst, section 8.4).
**Neither level is signed off, and release 1.0 is not made.**

- The last layouts of both levels built in the working build folder pass
  every check but one each: the partition (layout of commit 8032d24) reads
  SIGNOFF PASS, and the top (finished on commit e2e6fed) SIGNOFF OPEN with
  one clock pin at 64.2 ps of slew and `scan_cfg_out` without a buffer, and
  flat timing missed hold by 0.8 ps (runs/closure.rst, section 5).
- The clock-tree stage now buffers unbuffered output ports, gives a register
  far from its leaf buffer a leaf of its own, and repairs the top's registers
  behind partition outputs with 30 ps of hold uncertainty. A trial top built
  with these stages on the partition of commit 8032d24 passes all of those
  items (clock slew 41.9 ps, every port buffered, flat timing hold +10.1 ps
  at FF) and 28 checks, and fails the port skew of clk_core at SS (61.8 ps
  against 58.8 ps) on the lane's gated tree (runs/closure.rst, section 7).
- `make release` from an empty build folder (runs/release.rst): the first
  two attempts stopped (the flags; the top's detailed-route gate, whose setup
  figure was read on constraints loaded with ideal clocks, fixed). In the
  third, on commit aa748f8, the partition passes the whole command (SIGNOFF
  PASS, 27 checks, setup +2.1 ps at SS, hold +14.3 ps at FF) and misses its
  54% utilization target by 0.02% of the core (54.02%).

The table gives the targets against the measured figures, each with the run
that made it. `signoff/pending` lists the open items with their figures, and
runs/closure.rst and runs/release.rst give the causes and fixes.

| target | required | measured | run |
|---|---|---|---|
| OFDM symbol period at 1,024 points | at most 1,335 cycles | 1,335 | whole `signoff run` of each level, commit 3c349ca and later |
| single-carrier block period at 1,024 points | at most 1,670 cycles | 1,668.8 | same runs |
| bench runs passing, top and partition | all | 16 of 16 at the top, 15 of 15 for the partition (tested in place) | same runs |
| coverage of the bench | 90% of lines and branches | top 98.8% and 96.9%, partition 97.9% and 95.2% | same runs, and in CI |
| mutants caught | 26 of 30, 14 of 20 control | top 29 of 30 and 20 of 20, partition 28 of 30 and 18 of 20 | same runs |
| partition, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `signoff run signoff/fde_antenna.toml --record` on the layout of commit 8032d24, rebuilt identically on 5139e46 (runs/closure.rst) |
| partition setup / hold, every mode and corner | not negative | +34.0 ps at SS / +13.3 ps at FF | same run |
| partition static IR drop | at most 0.5% | 0.34% on each rail | same run |
| partition utilization (routed) | 54% | 54.0%; 54.2% in the release build (open) | `make checks-antenna` on that layout; `make release` on commit bf535c1 (runs/release.rst) |
| partition clock slew at TT | at most 60 ps | 22.6 ps; 64.3 ps on one pin in the release build (tree stage fixed since, commit aa748f8) | partition whole run; recorded run of `make release` on commit bf535c1 |
| partition Vt | no SLVT, RVT at least 30% | no SLVT, RVT 93.6% | same |
| partition scan shift, four-state reset | pass | 8 of 8 chains; 6 of 6 outputs known after reset | same |
| top, whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 passed, clocks and electrical open (pending) | `signoff run signoff/fde_top.toml --record` on the layout finished on commit e2e6fed (runs/closure.rst) |
| top setup, every mode and corner | not negative | +6.1 ps at SS | same run |
| top hold, every mode and corner | not negative | +7.7 ps at FF, +26.6 ps at SS | same run |
| top static IR drop | at most 2.0% | VDD 1.34%, VSS 1.61% (at the partitions' M6 pins) | same run |
| top global route | no overflow | 0 on every layer | `make final-top`, commit 5139e46 |
| top DRC, LVS, routing | clean | 0 judged drc markers, LVS clean by tracing, 0 router violations, levels pass | same whole run |
| top output ports buffered | every switching port | all but `scan_cfg_out`; all in the trial | same run; trial top (flow of commit 7b46689, whole run on a copy of the configuration naming its folder, runs/closure.rst section 7) |
| top clock slew at TT | at most 60 ps | 64.2 ps on one of 2,653 pins; 41.9 ps in the trial | same runs |
| top port skew of clk_core at SS | at most 58.8 ps | 51.8 ps; 61.8 ps in the trial (open) | same runs |
| plain channels between partitions, notch channel | at most 12 um; 12 um | 11.96 and 11.99 um; 12.04 um to the notch | `make checks-top` on that layout |
| top Vt | no SLVT, RVT at least 30% | no SLVT, RVT 95.9% | same |
| scan shift through both levels | every chain | 9 of 9 (8 of 2,049 to 2,053 flops, and the clk_cfg chain of 75) | same |
| four-state reset, top | no control output unknown | 7 of 7 known | same |
| IR budget across levels | top cells within 2.0%, sum within 2.5% | top cells 0.40% and 0.81%, sums with the partition's 0.34% 0.74% and 1.15% | `scripts/ir_levels.py` in `make checks-top` |
| flat timing, both levels | not negative | setup +24.7 ps at SS; hold +11.7 ps at SS, -0.8 ps at FF on one boundary path (u_antenna1 to bin_data_q[85]); shift passes; hold inside each partition +14.7 ps at FF; trial top: every mode and corner passes, hold +10.1 ps at FF | `make flat-timing` on both levels' whole runs; the trial's by `scripts/flat_timing.tcl` on its run |
| power, workload at TT | reported | 323.6 mW (each partition at its own 72.6 mW) | top's whole run |

## Using the repository

The tools are those of the machine: the `signoff` command (the project's
sign-off, `signoff help`), OpenROAD and OpenROAD-flow-scripts, OpenSTA (`sta`),
Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| command | what it does |
|---|---|
| `.ci/run` | the test command: runs `make ci` |
| `make ci` | function checks of both levels with mutants, the partition's flow through placement with its setup, macro and supply checks, early sign-off of both levels, and the floorplan and scan target check |
| `make place-antenna`, `make place-top` | synthesis, floorplan, power grid, scan-flop swap and placement of a level, a database per stage under `build/` |
| `make final-antenna`, `make final-top` | the same through clock tree, global and detailed routing, fill, extraction and GDS; `TOP_ECO=1` adds the top's ECO stage on its routed database (open: its route stopped on a pin without access; the port buffers, clock leaves and boundary hold margin it was to mend are now built before routing) |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off command on each, and the project's own checks: scan shift, four-state reset, Vt report and floorplan targets on the final databases (`checks-antenna`, `checks-top`), and flat timing across both levels in every mode and corner (`flat-timing`) |
| `make release` | the release build: `make -k -j 2 signoff SIGNOFF_FLAGS=--record` (both levels' whole runs written to `runs/signoff.csv`), then `signoff run --release` on both levels, which compares the figures with that record; from an empty build folder about three hours (runs/release.rst) |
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
| `model/` | bit-accurate reference model and slot-schedule model |
| `rtl/` | hand-written Verilog, one module per file; `rtl/models/` holds the SRAM behavioral models |
| `tb/` | self-checking top-level testbench |
| `tests/` | vectors and their generator (`tests/cases/`), unit benches (`tests/unit/`) |
| `constraints/` | SDC of each level, by mode |
| `flow/` | technology set-up, synthesis settings and the project's Tcl stages |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | records of the runs that decided something |
