.. ============================================================================
.. first_synthesis.rst : first synthesis of both levels and the lane count
.. ============================================================================

First synthesis and the channel-inverse lane count
==================================================

Both levels were synthesized by the project flow (ORFS synthesis, RVT then
LVT, empty adder map, ``-noabc``, WC corner). The top is synthesized with the
four partitions as black boxes, so its count is the top's own logic. Counts are
Yosys's ``synth_stat.txt`` totals, SRAM macros included as one cell each.

The top was synthesized three times, once for each permitted lane count, with
``VERILOG_TOP_PARAMS = LANES n`` from the RTL of commit 3c6086c.

.. table:: Top cell count against the lane count

   =====  ======  ===========
   LANES  cells   area (um2)
   =====  ======  ===========
   1      16,509  8,958.6
   2      21,177  9,573.1
   3      27,156  10,300.0
   =====  ======  ===========

A lane costs about 5,300 cells. One lane brings the top nearest its estimate
of 16,000 cells (3% over), so ``LANES`` defaults to 1 in ``fde_top``. A full
weight refresh then takes 8 x N cycles (8,192 cycles at 1,024 points), which
only lengthens the wait for the first readout after a start or a size change;
the steady-state throughput does not depend on it. The bench passes all twelve
runs with one lane (bench figures symbol_cycles 1335, sc_block_cycles 1668.8).

The partition synthesized to 38,350 cells in its first run of the flow, 37%
over the estimate of 28,000 and within the locked planned size of 56,000. The
engine alone accounts for about 25,000 (a Yosys run of the engine by itself).
Nothing was padded or cut to reach either count.
