# luangwa-fde

luangwa-fde is the four-antenna frequency-domain equalizer engine of a handset
modem, implemented on ASAP7 with RVT and LVT cells only at 850 MHz (SS,
0.63 V, 100 C). Four copies of the hardened partition `fde_antenna` each fill,
transform (64 to 1,024-point radix-4/radix-2 FFT and IFFT with block floating
point) and weight one antenna's samples. The top `fde_top` holds the
register port, the sequencer for OFDM and single-carrier modes, the estimate
buffers, the channel-inverse unit, the combiner with its staging buffer, and
the four partitions in an L-shaped outline. The design has 53 SRAM macros.

![fde_top after placement](runs/fde_top_placed.png)

The top after detailed placement (commit 2fe58a0, `make place-top
ABSTRACT_SOURCE=4_place`): the four partitions (orange squares), the five
estimate and staging macros in the top-logic square, and the demapper's notch
(grey).

## Status

The design is **not signed off**. Both levels are placed at the real clock on
their designed floorplans with stitched scan chains. The partition has been
taken through clock tree, routing and GDS once, on an earlier placement without
chains, and its second whole sign-off run passes 23 checks; the four that fail
(scan structure and constraints of the unstitched layout, one setup endpoint
at -2.6 ps, and the missing record row) are listed in `signoff/pending`. The top has not been routed and has no whole run yet. The table gives the targets against the measured figures, each with the
run that made it.

| target | required | measured | run |
|---|---|---|---|
| OFDM symbol period at 1,024 points | at most 1,335 cycles | 1,335 | `signoff run signoff/fde_top.toml --only lock,design,bench`, commit 2fe58a0 |
| single-carrier block period at 1,024 points | at most 1,670 cycles | 1,668.8 | same run |
| bench runs passing, top and partition | 12 of 12 | 12 of 12 (the partition is tested where it stands, in the top's bench) | same run, and `.ci/run` on a clean clone of commit 2fe58a0 for both levels |
| mutants caught, top | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 | `--only mutants`, commit 28a6e04 |
| mutants caught, partition | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | `--only mutants`, commit 5dd1949 |
| partition placed WNS / TNS at SS | WNS at least -0.059 ns | -0.0018 ns / -0.0074 ns | `make place-top ABSTRACT_SOURCE=4_place`, commit 2fe58a0 |
| top placed WNS / TNS at SS | WNS at least -0.059 ns | +0.0040 ns / 0 (estimate: partition abstract from its placed database) | same run |
| partition cells at synthesis | planned 56,000 (estimate 28,000) | 38,350 | same run (`1_synth_stat.txt`) |
| top's own cells at synthesis | planned 32,000 (estimate 16,000) | 16,316 with one lane | same run; lane choice in runs/first_synthesis.rst |
| partition utilization | 54% on the routed database | 51.5% placed | `scripts/check_floorplan.tcl` on the placed partition, same run |
| plain channels between partitions | at most 12 um | 12.00 and 11.99 um; 12.26 um to the notch | `make check-floorplan-top`, same run |
| scan chains | 8 per partition, top joined, no mixed clocks | 8 of 432 to 433 flops; top 8 plus the clk_cfg chain of 75 | same script with chains, same run |
| Vt: no SLVT, RVT at least 30% | per level | no SLVT; RVT 97.9% partition, 99.7% top (placed) | `scripts/vt_report.py` on the placed databases, same run |
| early sign-off (constraints, taps) | pass | PARTIAL with no failure, both levels | `.ci/run` on a clean clone, commit 2fe58a0 with the port-order fix of the next commit |
| setup and hold, all modes and corners, routed | no negative slack | partition: setup -2.6 ps on 1 endpoint at SS, hold +15.8 ps at FF; top not routed | second whole `signoff run` of the partition, routed with commit 56306b1's stages from commit cc4d67d's placement (runs/antenna_first_signoff.rst) |
| slew, capacitance, fanout | within limits | partition: no miss | same run |
| static IR drop | 0.7% partition, 1.8% top | partition 0.34% on each rail; top not run | same run |
| DRC, LVS | clean | partition clean (LVS by tracing, the kit has no deck); top not run | same run |
| routed partition utilization | 54% | 53.9% | same run |
| routed partition Vt | no SLVT, RVT at least 30% | no SLVT, RVT 93.7% | `scripts/vt_report.py` on that layout |
| coverage of the bench | 90% of lines and branches | top 98.8% and 96.9%, partition 97.9% and 95.2% | `--only coverage`, commit 677f1fa |

`signoff/pending` lists every miss of the partition's whole run with its
figure, and the open items of the project's own checks.

## Using the repository

The tools are those of the machine: the `signoff` command (the project's
sign-off, `signoff help`), OpenROAD and OpenROAD-flow-scripts, Yosys, Verilator,
Icarus Verilog, KLayout and Python 3 with NumPy.

| command | what it does |
|---|---|
| `.ci/run` | the test command: runs `make ci` |
| `make ci` | function checks of both levels with mutants, the partition's flow through placement with its setup, macro and supply checks, early sign-off of both levels, and the floorplan and scan target check |
| `make place-antenna`, `make place-top` | synthesis, floorplan, power grid, scan-flop swap and placement of a level, a database per stage under `build/` |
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
