.. ============================================================================
.. antenna_signoff.rst : whole sign-off runs of the stitched partition
.. ============================================================================

Whole sign-off runs of fde_antenna
==================================

The partition was built twice with stitched scan chains (eight chains of 432
to 433 flops) from synthesis to GDS, and both layouts passed the whole
command. Compared with the earlier runs (``antenna_first_signoff.rst``), the
scan structure and the constraints of the SI endpoints pass now that the
chains are stitched, and the setup miss at the bank write address is gone
since the repair at global route takes its margin from the stitched
placement.

The first layout, on commit 4cc5798 with the side of 142.56 um derived from
the netlist, gave SIGNOFF PASS with 27 checks::

    signoff run signoff/fde_antenna.toml -j 6 --record

Its routed area set the frozen outline (Specification, section 8.4). The
second layout is the frozen one, with a side of 143.37 um, built by
``make final-antenna`` on commit b4fe45c and run the same way with
``--out build/signoff/fde_antenna``. It took 13 minutes and also gave
SIGNOFF PASS with 27 checks, and its figures are the row in ``signoff.csv``.
Frozen, antenna (ASAP7 has no antenna rules), rebuilt, levels, goals and
faults do not apply. The table gives both.

.. table:: Figures of the two runs

   ========================  ===================  ===================
   figure                    side 142.56 um       side 143.37 um
   ========================  ===================  ===================
   setup slack, func, SS     +23.2 ps             +49.7 ps
   setup slack, func, TT     +179 ps              +178 ps
   hold slack, func, FF      +13.9 ps             +8.9 ps
   setup slack, shift, SS    +5.50 ns             +5.60 ns
   utilization (routed)      54.3%                53.6%
   static IR drop            0.34%                0.34% (limit 0.7%)
   power, workload at TT     72.5 mW              72.5 mW
   clock slew at TT          19.2 ps              24.0 ps (limit 60)
   clock insertion, SS       392 ps               396 ps
   port register skew        33 ps                20 ps
   router violations         0                    0
   drc judged markers        0                    0
   placed instances          46,113               45,659
   ========================  ===================  ===================

Utilization is the command's own figure. The project's floorplan check counts
53.6% on the frozen layout as well. The drc check samples 45 of the die's 225
windows. Paths into the SRAMs rest on their typical-only views, so their
slack, power and IR drop are estimates. The bench runs through the top level,
where the partition is tested in place. Three mutants of all kinds and three
control mutants survive in both runs, the same weaknesses as before (twiddle
write handshake, clock gate enable under reset, fill ready reset value).

The project's own checks on the frozen layout all pass (``make
checks-antenna``): scan shift through 8 of 8 chains on the final database in
529 cycles, every control output known 400 cycles after reset in the
four-state simulation of the final netlist, RVT 93.5% with no SLVT, and the
floorplan targets with the frozen outline.
