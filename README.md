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

The routed top (`make final-top` on commit 4fb07de): the four partitions
(orange squares), the five estimate and staging macros in the top-logic
square, the top's own cells (blue) and the demapper's notch (grey).

## Status

The RTL is frozen, and so are the outlines: 143.37 um for the partition and
476.28 x 317.52 um for the top (doc/specification.rst, section 8.4). The
partition passes the whole sign-off command on its frozen layout (SIGNOFF
PASS, 27 checks). The top is routed on the frozen outline with no overflow
and no router violation, through a scripted ECO stage, and its whole run
passes 27 checks. It is **not signed off**. Hold misses by up to 7.8 ps on
ten partition-to-top endpoints as timed through the partition's Liberty view
(flat timing passes them), and the static IR check reads 3.1% and 3.2%
against 1.8% at the partitions' centres, where the analysis draws each
partition's current (a `tool:` row). Flat timing of both levels misses hold
by 2.5 ps at FF inside one partition. The table gives the targets against the
measured figures, each with the run that made it. `signoff/pending` lists
every open item with its figure.

| target | required | measured | run |
|---|---|---|---|
| OFDM symbol period at 1,024 points | at most 1,335 cycles | 1,335 | whole `signoff run` of each level, commit b4fe45c and later |
| single-carrier block period at 1,024 points | at most 1,670 cycles | 1,668.8 | same runs |
| bench runs passing, top and partition | all | 16 of 16 at the top, 15 of 15 for the partition (tested in place) | same runs |
| coverage of the bench | 90% of lines and branches | top 98.8% and 96.9%, partition 97.9% and 95.2% | same runs, and in CI |
| mutants caught | 26 of 30, 14 of 20 control | top 26 of 30 and 18 of 20, partition 27 of 30 and 17 of 20 | same runs |
| partition, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff run signoff/fde_antenna.toml --record` on the layout of commit b4fe45c (runs/antenna_signoff.rst) |
| partition setup / hold, every mode and corner | not negative | +49.7 ps at SS / +8.9 ps at FF | same run |
| partition static IR drop | at most 0.7% | 0.34% on each rail | same run |
| partition utilization (routed) | 54% | 53.6% | same run, and `make checks-antenna` |
| partition Vt | no SLVT, RVT at least 30% | no SLVT, RVT 93.5% | `make checks-antenna` on that layout |
| partition scan shift, four-state reset | pass | 8 of 8 chains; 6 of 6 outputs known after reset | same |
| top, whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 passed, slack (hold) and ir open | `signoff run signoff/fde_top.toml --record` on the layout of commit 4fb07de (runs/top_signoff.rst) |
| top setup, every mode and corner | not negative | +10.8 ps at SS | same run |
| top hold, every mode and corner | not negative | -7.8 ps at SS on 10 of 7,008 endpoints (partition view) | same run |
| top static IR drop | at most 1.8% | VDD 3.12%, VSS 3.24% (partition centres); top cells 2.04% and 2.37% | same run, and `scripts/ir_levels.py` |
| top global route | no overflow | 0 on every layer, at most 14.4% used | `make final-top`, commit b4fe45c and later |
| top DRC, LVS, routing | clean | 0 judged drc markers (308 of 1,536 windows), LVS clean by tracing, 0 router violations | same whole run |
| top clock slew at TT | at most 60 ps | 59.7 ps | same run |
| top utilization (partitions as macros) | reported | 74.5% | `make checks-top` (floorplan check), commit 4fb07de |
| plain channels between partitions, notch channel | at most 12 um; 12 um | 11.96 and 11.99 um; 12.04 um to the notch | same |
| top Vt | no SLVT, RVT at least 30% | no SLVT, RVT 94.6% | `scripts/vt_report.py` on the final top |
| scan shift through both levels | every chain | 9 of 9 (8 of 2,049 to 2,053 flops, and the clk_cfg chain of 75) | `scripts/scan_shift_sim.py` on the final top (and on the first routed one) |
| four-state reset, top | no control output unknown | 7 of 7 known | `scripts/four_state_reset.py` on the final netlists |
| flat timing, both levels | not negative | setup +30.0 ps at SS; hold +2.2 ps at SS, -2.5 ps at FF inside u_antenna1 | `make flat-timing` on both levels' whole runs |
| power, workload at TT | reported | 324.4 mW (each partition at its own 72.5 mW) | top's whole run |

## Using the repository

The tools are those of the machine: the `signoff` command (the project's
sign-off, `signoff help`), OpenROAD and OpenROAD-flow-scripts, OpenSTA (`sta`),
Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| command | what it does |
|---|---|
| `.ci/run` | the test command: runs `make ci` |
| `make ci` | function checks of both levels with mutants, the partition's flow through placement with its setup, macro and supply checks, early sign-off of both levels, and the floorplan and scan target check |
| `make place-antenna`, `make place-top` | synthesis, floorplan, power grid, scan-flop swap and placement of a level, a database per stage under `build/` |
| `make final-antenna`, `make final-top` | the same through clock tree, global and detailed routing (the top also through its ECO stage), fill, extraction and GDS |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off command on each, and the project's own checks: scan shift, four-state reset, Vt report and floorplan targets on the final databases (`checks-antenna`, `checks-top`), and flat timing across both levels in every mode and corner (`flat-timing`) |
| `make` | the hand-off views in `build/handoff/`: GDS, LEF, Liberty per corner, netlists, SPEF and constraints of the top, and the partition's views |
| `python3 scripts/ir_levels.py build/signoff/fde_top build/signoff/fde_antenna` | the static drop of the top's cells and the partition's own run against their shares of the budget |
| `python3 model/test_model.py` | self-tests of the bit-accurate reference model |
| `python3 tests/cases/gen_vectors.py` | regenerates the committed vectors in `tests/cases/` |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface specification, design review |
| `model/` | bit-accurate reference model and slot-schedule model |
| `rtl/` | hand-written Verilog, one module per file; `rtl/models/` holds the SRAM behavioral models |
| `tb/` | self-checking top-level testbench |
| `tests/` | vectors and their generator (`tests/cases/`), unit benches (`tests/unit/`) |
| `constraints/` | SDC of each level, by mode |
| `flow/` | technology set-up, synthesis settings and the project's Tcl stages |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | records of the runs that decided something |
