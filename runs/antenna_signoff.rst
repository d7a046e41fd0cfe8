.. ============================================================================
.. antenna_signoff.rst : whole sign-off run of the stitched partition
.. ============================================================================

Whole sign-off run of fde_antenna
=================================

The third layout of the partition was built by ``make final-antenna`` on
commit 56306b1's flow, from synthesis through the scan swap, the stitch stage
(eight chains of 432 to 433 flops), placement, clock tree, global and detailed
routing, fill and GDS. The whole command then ran on it and wrote the row of
``signoff.csv``::

    signoff run signoff/fde_antenna.toml -j 6 --record

It took 11 minutes and gave SIGNOFF PASS with 27 checks passed. Frozen,
antenna (ASAP7 has no antenna rules), rebuilt, levels, goals and faults do not
apply. The three misses of the earlier runs (``antenna_first_signoff.rst``)
are gone. Scan structure and the constraints of the SI endpoints pass now that
the chains are stitched, and the setup miss at the bank write address became
+23 ps after the repair at global route took its margin from the stitched
placement. The table gives the main figures.

.. table:: Figures of the run

   ========================  ============================================
   figure                    value
   ========================  ============================================
   setup slack, func         +23.2 ps at SS, +179 ps at TT, +243 ps at FF
   hold slack, func          +13.9 ps at FF, +38.6 ps at SS
   setup slack, shift        +5.50 ns at SS
   utilization (routed)      54.3% (target 54%)
   static IR drop            0.34% on each rail (limit 0.7%)
   power, workload at TT     72.5 mW, 62.2 mW of it in the SRAMs
   clock slew at TT          19.2 ps (limit 60 ps)
   clock insertion, SS       392 ps mean at the registers
   port register skew, SS    33 ps
   clock skew                58 ps
   router violations         0
   drc                       0 judged markers (45 of 225 windows)
   cells at synthesis        38,338
   placed instances          46,113
   ========================  ============================================

Note that the drc check samples windows of the die. Paths into the SRAMs rest
on their typical-only views, so their slack, power and IR drop are estimates.
The bench ran through the top level (the partition is tested where it stands)
with the top RTL of commit 4cc5798. Three mutants of all kinds and three
control mutants survive, the same weaknesses as before (twiddle write
handshake, clock gate enable under reset, fill ready reset value).
