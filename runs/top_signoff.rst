.. ============================================================================
.. top_signoff.rst : routing and whole sign-off runs of the top
.. ============================================================================

Routing and whole sign-off runs of fde_top
==========================================

The top is timed against the frozen partition's views (LEF, and Liberty
written one corner per session from an SDC without a driving cell), and its
tree is balanced to the partition's insertion delay of about 396 ps at SS.

1 Global route before the fixes
-------------------------------

The top trial of the previous pass stopped at global route with setup at
-343 ps (flow view, SS). Two causes were read from its paths.

- The flow's clk_core-to-clk_cfg bound of 1,176 ps caught scan_en, which the
  flow leaves free, at the scan enable pins of the clk_cfg flops (-338 ps).
  The flow now gives that path the eight periods of its multicycle path.
- The sample ports ran straight to each partition's east-edge pins (-122 ps
  on 51 endpoints). A west-edge register was added (Design review, F5).

With both fixes global route reached -39 ps, and the rest came from one late
leaf of the register tree (bin_data_q clocked at 891 ps against a median of
about 760 ps). Its branch point stood 90 um from the leaves in the channel,
so the tree now gets a buffer every 50 um along its trunk. The table gives
the flow's own figures (two corners loaded, SS setup, FF hold).

.. table:: Top stages on commit b4fe45c (frozen outline)

   ==========  ==========  ==========  ==========  ========  =====
   stage       WNS (ps)    TNS (ps)    hold (ps)   overflow  DRC
   ==========  ==========  ==========  ==========  ========  =====
   5_cts       +2.0        0           +13.5
   5_grt       +18.8       0           +12.6       0
   5_route                                                   0
   6_final     +4.1        0           +7.4
   ==========  ==========  ==========  ==========  ========  =====

Global route used at most 14.4% of any layer (M3) with no overflow, so the
channel along the notch routes (Design review, R7).

2 First whole run
-----------------

``signoff run signoff/fde_top.toml -j 14 --record`` on that layout took
36 minutes (31 of them in drc) and gave SIGNOFF FAIL with 26 checks passed:
setup +4.1 ps, hold +7.8 ps, power 324 mW, drc and lvs clean, levels passed
on the partition's run. Three checks failed.

- crossings: 1,023 crossings with no ``[[crossing]]`` entry. The register
  port's request and acknowledge synchronizers, its held address, data and
  read data, and both reset synchronizers are now listed, and a crossings run
  on the same layout passed 8 of 8 items.
- clocks: 190.7 ps of slew at TT (limit 60) on two clock pins that the tree
  builder had left on a trunk net. The clock-tree stage now moves such
  registers to the nearest leaf buffer of the same net.
- ir: VDD 11.1% and VSS 6.2% against 1.8%. Solver runs on that layout
  separated two parts. The bump current crowded into single 1.6 um M9 straps
  with M8 crossings only every 25 um, which put 28 mV of drop on the whole
  top. At the widest M8 and M9 the LEF allows (2 um) every 10 um, with M7
  every 5.4 um, the average drop fell to 2.7 mV. The worst drop stays at each
  partition's centre, because the analysis draws a partition's whole current
  from the middle of each of its M6 supply pins, and that current then runs
  along the 0.288 um pin to the nearest M7 strap.

The floorplan check also failed on this layout: rounding the outline up to
the 1.08 um grid had left 12.80 um between partition 2 and the notch. The
west margin now takes the rounding.

3 Layout with the fixed floorplan and the old grid
--------------------------------------------------

A second layout with the floorplan and tree fixes but the old grid was timed
by the command (``--only timing,crossings,placement,routing``). It missed on
37 slew pins (441 ps against 320), three hold endpoints at -9 ps and two
ports (``scan_cfg_out``, ``scan_out[4]``) driven straight from their chain's
last flop. These are mended by the scripted ECO stage on the routed database
(``flow/eco.tcl``), which runs before the final stage.

4 Final layout and whole run
----------------------------

The final layout has the wider M8/M9 and denser M7 grid, the fixed floorplan
and tree, and the ECO stage (``make final-top`` on commit 4fb07de). Before
the ECO the flow read setup +14.9 ps and hold -6.1 ps. The ECO buffered
``scan_cfg_out``, mended one slew net, added four hold buffers and rerouted
12 nets to 0 router violations. The whole run
(``signoff run signoff/fde_top.toml -j 12 --record``) gave SIGNOFF FAIL with
27 checks passed, and its figures are the fde_top row of
``signoff.csv``.

.. table:: Figures of the final run

   ========================  ============================================
   figure                    value
   ========================  ============================================
   setup slack               +10.8 ps at SS, +158 ps at TT, +234 ps at FF
   hold slack                -7.8 ps at SS, -5.1 ps at TT, -2.3 ps at FF
   static IR drop            VDD 3.12%, VSS 3.24% (limit 1.8%)
   power, workload at TT     324.4 mW, each partition at its own 72.5 mW
   clock slew at TT          59.7 ps (limit 60 ps)
   drc, lvs, routing         0 judged drc markers (308 of 1,536 windows), lvs clean by tracing, 0 router violations
   ========================  ============================================

Two checks fail. Hold misses on up to ten endpoints, all from
``u_antenna0/bin_data`` to the top's ``bin_data_q`` registers, as timed
through the partition's Liberty view. The ECO repaired hold at FF with 5 ps
of margin, and the misses are largest at SS. The ir check fails for the
reason given in section 2: each partition's whole current enters at the
middle of its M6 pins, and the drop peaks there (``ir/VDD.current.csv``
shows 2 to 4 mA in each pin between the partition's centre and the nearest
M7 strap). The project's ``ir_levels.py`` reads the same solver's voltages
for the top's own cells and fails as well, at 2.04% and 2.37% on fillers
beside partition 0's centre. Both stand in ``signoff/pending``.

5 Flat timing
-------------

``make flat-timing`` reads both levels' netlists and the parasitics of their
whole runs in OpenSTA, one mode and corner a session, with each partition's
SPEF on its own instance. The table gives the worst slacks.

.. table:: Flat timing of both levels

   =======  =======  ==========  =========
   mode     corner   setup (ps)  hold (ps)
   =======  =======  ==========  =========
   func     SS       +30.0       +2.2
   func     TT       +172.4      +5.5
   func     FF       +230.6      -2.5
   shift    SS       +310.3      +21.3
   shift    TT       +593.2      +24.1
   shift    FF       +748.4      +12.2
   =======  =======  ==========  =========

The one miss is inside ``u_antenna1``, from the engine's write data to the
wdata pins of bank 4, which the partition's own run timed at +8.9 ps. With
the top's tree in front of it the bank's clock arrives later against its
flops, and 11 ps of the partition's margin are lost, against the 4 to 6 ps
that were expected. At SS the top's boundary registers are clocked at 718 ps
on average (699 to 777 ps) and the partitions' at 658 to 701 ps, so the
top's tree runs 17 to 60 ps behind the partitions. At FF the two agree
within 30 ps (381 ps at the top, 378 to 411 ps in the partitions).
The script fails on a missing input, which was seen once with a partition
folder that held no run.
