.. ============================================================================
.. placement.rst : placed timing of both levels
.. ============================================================================

Placement of both levels at the real clock
==========================================

Both levels were taken through synthesis, floorplan, power grid, scan-flop
swap, global and detailed placement (``make place-top``, which builds the
partition and its abstract first) on commit cc4d67d. Timing is OpenSTA at SS
with placement parasitics and ideal clocks, with scan flops, clock gates, 5%
derates (10% on the SRAM macros), and 35 ps setup and 10 ps hold uncertainty.
The top is timed against the partition's abstract written from its placed
database, so its figures are estimates until the views come from the routed
partition.

.. table:: Placed timing

   ===========  =========  ==========  ================  ===========
   level        WNS (ps)   TNS (ps)    hold at FF (ps)   bar (ps)
   ===========  =========  ==========  ================  ===========
   fde_antenna  -3.10      -4.7        -9.9              -59
   fde_top      +4.53      0           -13.4             -59
   ===========  =========  ==========  ================  ===========

Both levels meet the bar of 5% of the period. The hold misses are at the SRAM
data pins and the register-port inputs before the clock tree, where hold is
repaired.

Top: an unregistered input into a counter
-----------------------------------------

An earlier top placement, on RTL that was not committed, missed by 172 ps. The
report showed the path from the ``eq_ready`` input to ``BLOCKS_OUT``::

    Startpoint: eq_ready (input port clocked by clk_core)
    Endpoint: u_regs.blocks_out[28]$_SDFFE_PP0P_
                          470.0  470.0 ^ input external delay
    ... 16 OR gates of the increment's carry ...
                            -172.1   slack (VIOLATED)

The output handshake fed a 32-bit increment in the same cycle, after 470 ps of
input budget. ``fde_regs`` now registers the block events before the counters
(commit 5dd1949), and the top meets timing with 4.5 ps to spare.

Partition: outline and utilization
----------------------------------

The first outline (side 138.24 um) was derived for 54% from the synthesized
area, and placement reached 54.6%, above the target, because the gain
buffering that the placement stage runs ahead of the placer adds about 8% of
the cell area. The outline is now sized for cells 12% above the synthesized
area (side 142.56 um), and the placed partition reaches 51.4%. The clock tree
and hold repair are expected to bring it near 54% on the routed database; the
outline is fixed from the routed figure at RTL freeze.

The partition's worst paths after placement run through the weight multiply
of the readout (``u_readout.product_*``), about 28 logic levels, and from the
registered weight write port.

Not checked here: routing, extracted parasitics, the clock tree and every
sign-off check beyond the early run.
