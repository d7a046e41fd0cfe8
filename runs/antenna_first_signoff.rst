.. ============================================================================
.. antenna_first_signoff.rst : first whole sign-off run of the partition
.. ============================================================================

First whole sign-off run of fde_antenna
=======================================

The partition was taken through clock tree, global and detailed routing, fill
and GDS (``make final-antenna``) from its placed database of commit cc4d67d,
which predates the scan stitch stage. The whole sign-off command then ran on a
copy of that layout::

    signoff run signoff/fde_antenna.toml -D build=build/snap/fde_antenna -j 6

It took 11 minutes and gave SIGNOFF FAIL with 23 checks passed. The partition
RTL is unchanged since that placement, so the function checks judge the same
design. The table gives the main figures.

.. table:: Figures of the run

   ========================  ======================================
   figure                    value
   ========================  ======================================
   setup slack, SS           -33 ps on 21 of 4,971 endpoints
   hold slack, FF            +5.0 ps
   utilization (routed)      53.6% (target 54%)
   static IR drop            0.34% VDD, 0.34% VSS (limit 0.7%)
   power, workload at TT     72.2 mW
   clock slew at TT          20.0 ps (limit 60 ps)
   port register skew, SS    28 ps (limit 58.8 ps)
   router violations         0
   cells at synthesis        38,338
   ========================  ======================================

Passed: lock, design, bench, coverage, mutants, gatesim (24 runs on the
synthesized and final netlists), size, equiv, rtl, crossings, placement,
macros, grid, routing, power, ir, drc, lvs, corners, parasitics, clocks, sdc
and exceptions. Not applicable: frozen, antenna (ASAP7 has no antenna rules),
rebuilt, levels, goals, faults.

Failed, each listed in ``signoff/pending``:

- structure and constrained: the layout has no scan chains, because it was
  placed before the stitch stage existed. The 8 ``scan_in`` ports are unread,
  the 8 ``scan_out`` ports constant and 3,460 SI pins undriven. The flow now
  stitches eight chains between global and detailed placement.
- slack: setup misses by 33 ps at SS on 21 endpoints, all from
  ``u_slot_ctrl.engine_half`` to the read addresses of the banks, the select
  of the half that the engine works on, which fans out to every bank's
  address mux. The figure after global route was -0.5 ps, so the loss came
  with detailed routing.
- electrical: 118 pins over the 320 ps slew limit at SS (worst 466 ps).
- record: ``runs/signoff.csv`` has no row yet.

Not judged by this run: the partition's place in the top, flat timing, the
scan shift simulation on this layout, and the top level.

Second run, with slew margin in repair
--------------------------------------

The electrical misses came from nets that the global route's estimate
under-loaded. The global-route stage now repairs slew and capacitance with
40% and 20% margin, and the flow was run again from the same clock tree
(``5_grt`` onwards, same placement). The whole run on the new layout gave 23
checks passed, electrical among them, and the rest open on the pending list
(SIGNOFF FAIL only because the electrical row was no longer needed).

.. table:: First and second run

   =========================  ==============  ==============
   figure                     first run       second run
   =========================  ==============  ==============
   setup slack, SS            -33 ps, 21 end  -2.6 ps, 1 end
   hold slack, FF             +5.0 ps         +15.8 ps
   slew misses at SS          118             0
   utilization (routed)       53.6%           53.9%
   static IR drop             0.34%           0.34%
   power at TT                72.2 mW         72.3 mW
   router violations          0               0
   =========================  ==============  ==============

The last setup miss is the same path, from the engine's half select to a
bank's address pin. It is left for an ECO on the stitched layout.
