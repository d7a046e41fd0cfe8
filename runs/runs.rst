.. ============================================================================
.. runs.rst : table of the implementation runs
.. ============================================================================

Run table
=========

Each row is one run of a level, on the commit given. Slacks are at SS for
setup and FF for hold, from the flow's own timing of the stage named
(placement parasitics, ideal clocks before the tree). Area is standard-cell
area with macros. Overflow and DRC count are empty until routing.

.. table:: Runs

   ===========  ==========  =============  =========  ==========  =========  ========  =====  ==========
   level        commit      stage reached  WNS (ps)   TNS (ps)    hold (ps)  overflow  DRC    area (um2)
   ===========  ==========  =============  =========  ==========  =========  ========  =====  ==========
   fde_antenna  cc4d67d     4_place        -3.10      -4.7        -9.9                         10,133
   fde_top      cc4d67d     4_place        +4.53      0           -13.4                        90,966
   fde_antenna  2fe58a0     4_place        -1.76      -7.4        -6.6                         10,142
   fde_top      2fe58a0     4_place        +4.00      0           -10.2                        90,960
   fde_antenna  cc4d67d     6_final        -33.2      -353.7      +5.0       0         0      10,473
   fde_antenna  56306b1     6_final        -2.6       -2.6        +15.8      0         0      10,536
   fde_antenna  4cc5798     6_final        +23.2      0           +13.9      0         0      10,614
   fde_antenna  b4fe45c     6_final        +49.7      0           +8.9       0         0      10,582
   fde_top      b4fe45c     5_grt          +18.8      0           +12.6      0                92,668
   fde_top      b4fe45c     6_final        +4.1       0           +7.8       0         0      92,668
   fde_top      2803e91     6_final        +18.5      0           -9.0       0         0      92,670
   fde_top      4fb07de     6_final        +10.8      0           -7.8       0         0      92,664
   fde_antenna  3c349ca     6_final        +34.0      0           +13.3      0         0      10,661
   fde_top      5139e46     5_grt          -1.6       -1.6        +7.1       0                92,590
   fde_top      e2e6fed     6_final        +6.1       0           +7.7       0         0      92,295
   fde_top      7b46689     5_grt          +14.5      0           +8.4       0                92,658
   fde_top      7b46689     6_final        +15.2      0           +10.1      0         0      92,658
   fde_antenna  bf535c1     6_final        +50.7      0           +13.9      0         0      10,803
   fde_top      bf535c1     5_grt          -3.1       -3.1        +18.9      0                92,665
   fde_antenna  aa748f8     6_final        +2.1       0           +14.3      0         0      10,773
   fde_top      aa748f8     5_grt          +5.7       0           +11.6      0                92,667
   fde_top      aa748f8     6_final        +12.0      0           +8.2       0         0      92,667
   fde_antenna  b6a9635     6_final        -8.1       -8.1        +13.3      0         0      10,592
   fde_top      b6a9635     5_grt          +25.7      0           +16.6      0                92,678
   fde_antenna  da5d2f3     6_final        +19.6      0           +13.7      0         0      10,629
   fde_top      da5d2f3     5_grt          +16.0      0           +19.3      0                92,678
   fde_top      da5d2f3     6_final        +18.0      0           +6.7       0         0      92,678
   fde_top_eco  cd5b45b     5_eco          -112.8                 +4.6       0         0
   fde_top_eco  248af94     5_eco          -39.9      -71.5       -11.1      0         0
   fde_top_eco  34b23ae     5_eco          -17.8      -17.8       +1.2       0         0
   fde_top_eco  8df9f47*    5_eco          -66.1      -244.1      +4.1       0         0
   fde_top_eco  5b477a5     5_eco          +15.7      0           -2.8       0         0
   fde_top_eco  5b477a5     6_final        +10.9      0           +1.7       0         189    92,723
   fde_antenna  52b8902     5_grt          -1.76      0           +19.35     0                10,516
   fde_antenna  52b8902     6_final        +28.5      0           +13.5      0         0      10,629
   fde_top      4fbfa23     6_final        +2.48      0           -8.27      0         0      92,768
   fde_top      f9a8404     5_grt          -9.19      -58.8       +18.81     0                92,733
   fde_top      f9a8404     6_final        +9.10      0           +3.95      0         0      92,734
   ===========  ==========  =============  =========  ==========  =========  ========  =====  ==========

The fde_top_eco rows are trials of the ECO stage (eco_ant_en.rst, section
4); their 5_eco rows are the hold stage's timing on the extracted route.
The row marked 8df9f47* is trial 8, which ran commit 8df9f47 with the ECO
logic's strong ORs and one-gate read data that commit 5b477a5 holds, but
not yet that commit's split of the dropped and cut flags. Trial 9's 6_final
row is its whole sign-off run, which failed (DRC is the routing check's
count).

The 6_final rows are the whole sign-off runs of the routed partition (slack
from the command's own timing with extracted parasitics, area as cells plus
macros); both start from the placement of commit cc4d67d, the second with the
routing stages of commit 56306b1. The third is the stitched layout built by
``make final-antenna`` on commit 4cc5798, whose run passed, and the last is
the same build with the frozen outline on commit b4fe45c, which passed too
(``antenna_signoff.rst``). Runs on 2fe58a0 have the scan chains stitched between global and detailed
placement. The top's area counts each partition as a macro of its full outline. Earlier
runs on uncommitted RTL are described in ``placement.rst`` and have no row.

The 7b46689 rows are the trial top with the port-buffer, leaf and boundary
hold stages, rebuilt from its placement on the partition of 3c349ca and
judged by a whole run on a copy of the configuration that names its folder
(``closure.rst``, section 7). The bf535c1 rows come from ``make release`` in
a fresh clone (``release.rst``): the partition's recorded whole run, and the
top at global route, where the build stopped at the detailed-route gate.
The aa748f8 rows are the third release build: both levels' recorded whole
runs and the top at global route. The b6a9635 rows are trials rebuilt from
the placement of that release build with the stages of commit b6a9635
(``closure.rst``, section 8): the partition with every delay cell free for
its hold repair, judged by a whole run pointed at its folder, and the top
with the 15 um leaf rule on the release build's partition views, whose
routed layout was judged by the command's clocks check alone.
The da5d2f3 rows are the fourth release build, release 1.0
(``release.rst``, section 4): both levels' recorded whole runs and the top
at global route.

The three rows before them are the closure round (``closure.rst``): the partition's
recorded whole run, and the top at global route and in its recorded whole
run, finished from its routed database. The fde_top rows are taken from the flow at global route and from the whole
sign-off run on the final layout, where the top is timed through the
partition's Liberty views. The 2803e91 layout (new floorplan, old grid) was
timed by the command without drc and ir. Its area and the next one's count
each partition as a macro of its full outline.

The records below explain the runs that decided something.

- ``first_synthesis.rst``: cell counts and the channel-inverse lane count.
- ``placement.rst``: the placed timing of both levels and the fixes that got there.
- ``antenna_first_signoff.rst``: the first two whole runs of the partition.
- ``antenna_signoff.rst``: the passing whole runs of the stitched partition.
- ``top_signoff.rst``: routing, ECO and whole runs of the top, and flat timing.
- ``closure.rst``: the closure round of both levels: SRAM hold margin, the
  IR decomposition and the new grid and bump map, the partitions' clock-pin
  buffers, the ECO stage left out, and both levels' whole runs; the last
  three items of the top and their trial.
- ``release.rst``: the release builds from an empty build folder.
- ``eco_ant_en.rst``: the antenna-enable ECO of revision 1.1 on the routed 1.0 top, not finished: its trials and bounds.
- ``revision_1_1.rst``: revision 1.1 laid out anew, the top's clock-tree and ECO closure, and both levels' recorded runs.
