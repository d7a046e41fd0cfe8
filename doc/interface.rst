====================================
luangwa-fde Interface Specification
====================================

1 Overview
==========

``fde_top`` has two clocks, two resets, three valid/ready streams on
``clk_core`` (samples in, estimates in, equalized values out), a four-phase
register port on ``clk_cfg`` and eight scan chains. The arithmetic and the
schedule behind the ports are given in the luangwa-fde Specification.

Revision 1.1 adds the antenna enable register ANT_EN and a new ID, and has
the same ports. Where the revisions differ, both are stated.

2 Ports
=======

The table lists every port of ``fde_top``. Bit 0 of every vector is its least
significant bit, and every signed field is two's complement.

================  ===  =====  ==========  ==============================================
Port              Dir  Width  Clock       Function
================  ===  =====  ==========  ==============================================
``clk_core``      in   1                  Core clock, 1.176 ns
``clk_cfg``       in   1                  Register port clock, 10 ns, asynchronous
                                          to ``clk_core``
``rst_core_n``    in   1      async       Core reset, active low
``rst_cfg_n``     in   1      async       Register port reset, active low
``smp_valid``     in   4      clk_core    Sample valid, bit a for antenna a
``smp_ready``     out  4      clk_core    Sample ready, bit a for antenna a
``smp_data``      in   96     clk_core    Samples, antenna a at bits 24a + 23 to 24a
``est_valid``     in   1      clk_core    Estimate word valid
``est_ready``     out  1      clk_core    Estimate word ready
``est_antenna``   in   2      clk_core    Antenna of the estimate word
``est_addr``      in   8      clk_core    Word address of the estimate word
``est_data``      in   128    clk_core    Four estimates
``eq_valid``      out  1      clk_core    Output valid
``eq_ready``      in   1      clk_core    Output ready
``eq_data``       out  32     clk_core    Equalized value, {Q, I} in Q2.13
``eq_first``      out  1      clk_core    First value of a block (address 0)
``eq_last``       out  1      clk_core    Last value of a block (address N-1)
``cfg_req``       in   1      clk_cfg     Register request
``cfg_we``        in   1      clk_cfg     1 for a write, 0 for a read
``cfg_addr``      in   6      clk_cfg     Register word address
``cfg_wdata``     in   32     clk_cfg     Write data
``cfg_rdata``     out  32     clk_cfg     Read data, valid while ``cfg_ack`` is high
``cfg_ack``       out  1      clk_cfg     Register acknowledge
``scan_en``       in   1                  Scan enable, 1 while shifting
``scan_in``       in   8                  Scan chain inputs
``scan_out``      out  8                  Scan chain outputs
``scan_cfg_in``   in   1      clk_cfg     Scan input of the register port's chain
``scan_cfg_out``  out  1      clk_cfg     Scan output of the register port's chain
================  ===  =====  ==========  ==============================================

Chain c runs from ``scan_in[c]`` through chain c of every partition in turn
and the top's own chain c to ``scan_out[c]``. The register port's ``clk_cfg``
flops form a chain of their own from ``scan_cfg_in`` to ``scan_cfg_out``, so
that no chain mixes the clocks. The chains are stitched after placement, so
``scan_out`` and ``scan_cfg_out`` are tied low in the RTL. Each scan flop
inverts (SDFH has only QN), so a bit shifted in leaves a chain of L flops
inverted when L is odd.

3 Port timing
=============

Every port is timed to its own clock at the top's boundary. The table gives
the external delay assumed on each group in mode ``func``. In mode ``shift``
every port has 4.0 ns each way. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output drives 4.0 fF.

==========================================  ========  ======  ===========================
Ports                                       Clock     Delay   Edge
==========================================  ========  ======  ===========================
``smp_valid``, ``smp_data``, ``smp_ready``  clk_core  530 ps  West
``est_*``, ``est_ready``                    clk_core  590 ps  South
``eq_ready``, ``eq_valid``, ``eq_data``,    clk_core  470 ps  Notch, inner vertical edge
``eq_first``, ``eq_last``
``cfg_*``                                   clk_cfg   4.0 ns  South
``scan_en``, ``scan_in``, ``scan_out``      clk_core  588 ps  South
``scan_cfg_in``, ``scan_cfg_out``           clk_cfg   4.0 ns  South
==========================================  ========  ======  ===========================

The reset pins reach only their reset synchronizers and are bounded to one
core period. No hold check applies to them.

4 Stream protocol
=================

``smp_``, ``est_`` and ``eq_`` are valid/ready streams on ``clk_core``. A word
is transferred at a rising edge at which both valid and ready are high. The
rules below hold for both sides. The design meets them on ``eq_``, and the
source must meet them on ``smp_`` and ``est_``.

* Valid never waits for ready.
* Once valid is high, it stays high and the data stays unchanged until the
  word is transferred. A core reset is the one exception, at which
  ``eq_valid`` falls and the sources may withdraw their words.
* Ready can rise and fall in any cycle, independent of valid.

Every ready and ``eq_valid`` is low from the cycle in which ``rst_core_n``
asserts until the core has left reset, so no transfer happens in that time.

``est_ready`` is low in every cycle in which the channel-inverse unit reads
the estimate buffers, and high in every other cycle once the core is out of
reset. While it sweeps, each lane reads in 2 of every 8
cycles, so with the one lane built ``est_ready`` is high in at least 6 of 8
cycles.
``eq_valid``, ``eq_data``, ``eq_first`` and ``eq_last`` leave from registers,
and ``eq_ready`` drives only the load of the output register.

5 Formats
=========

5.1 Samples
-----------

Each antenna has its own lane of ``smp_data``, its own ``smp_valid`` bit and
its own ``smp_ready`` bit. A lane holds one complex sample as
{Q[11:0], I[11:0]}, 12-bit signed, I in the lower half. A block is the next N
samples of one antenna, where N = 2^LOG2N is the size in force when the block
is started (section 6.2). A block has started once the port has accepted its
third sample (section 9.4).

5.2 Estimates
-------------

An estimate word holds four complex estimates, for four consecutive physical
addresses 4 ``est_addr`` + b, b = 0 to 3. Estimate b lies at bits 32b + 31 to
32b as {hq[15:0], hi[15:0]}, 16-bit signed. ``est_antenna`` selects the
antenna's buffer, so 4 x 256 words fill all four buffers.

Physical address a carries bin drF(a) of the current size (section 5.4), so
the host writes the estimate of bin drF(4 ``est_addr`` + b) in position b.
At sizes below 1,024 only words 0 to N/4 - 1 are read. The weight of address
a is computed from the estimates at address a alone, whatever the size, but
drF and the bins themselves change with N, so the estimates must be
rewritten for a new size unless they are equal over the bins. One estimate
LSB equals 2^EST_SHIFT FFT-output units, in which the FFT output is the
unnormalized DFT of the 12-bit samples. NOISE_VAR is in squared estimate
LSBs. In OFDM mode ``eq_`` then carries the sum over the antennas a of
X_a conj(H_a), divided by the sum of \|H_a\|^2 plus sigma^2, in Q2.13. X_a is
the DFT of antenna a's samples, H_a its estimate times 2^EST_SHIFT, and
sigma^2 = NOISE_VAR x 2^(2 EST_SHIFT). In revision 1.1 both sums run over the
enabled antennas only (section 6.4).

5.3 Equalized output
--------------------

``eq_data`` holds one equalized value as {Q[15:0], I[15:0]}, each a 16-bit
signed Q2.13 value, at every size and in both modes. A block is N transfers in
sequence, which can be spread over time by ``eq_ready``. ``eq_first`` is high
with the first (address 0) and ``eq_last`` with the last (address N-1), and
both are low otherwise. The values are those of the Specification, sections
4.4 and 4.5. In single-carrier mode each block is combined in two groups whose
split follows the block index counted from the start of the mode or from
the end of the last drain (Specification, section 5.3), and the output
depends on that split through the rounding of the staged partial sum.

5.4 Output order
----------------

Values leave in physical address order, address 0 to N-1, in both modes. In
OFDM mode this is digit-reversed bin order, and ``eq_`` transfer a of a
block carries bin drF(a). In single-carrier mode it is natural time order,
and transfer a carries time sample a.

drF is the mixed-radix digit reversal of the FFT with radices 4, ..., 4, 2.
For N = 4^k, write a with the base-4 digits d(k-1) ... d1 d0, so that a is
the sum of d(i) x 4^i. Then drF reverses the digits:

    drF(a) = sum over i = 0 to k-1 of d(i) x 4^(k-1-i)

For N = 2 x 4^k, with rev4 the k-digit reversal above applied to a >> 1:

    drF(a) = rev4(a >> 1) + (N/2) x (a & 1)

The table gives the first eight values at the two smallest sizes.

=====  ===============================
N      drF(0) to drF(7)
=====  ===============================
64     0, 16, 32, 48, 4, 20, 36, 52
128    0, 64, 16, 80, 32, 96, 48, 112
=====  ===============================

6 Registers
===========

6.1 Register map
----------------

``cfg_addr`` is a word address, and every register is 32 bits wide. Reads of
unmapped addresses return 0, and writes to them are ignored. The table gives
the map of both revisions. Release 1.0 has no ANT_EN, so 0x09 is unmapped
there and reads 0.

=======  ==============  ======  =============================================
Address  Name            Access  Function
=======  ==============  ======  =============================================
0x00     ID              RO      Reads 0x46444531 in release 1.0 and
                                 0x46444532 in revision 1.1
0x01     CTRL            RW      Run, mode, size and flush
0x02     STATUS          RO/W1C  Reset flag and state
0x03     NOISE_VAR       RW      Noise variance of the channel inverse
0x04     EST_SHIFT       RW      Exponent of the estimates
0x05     TWD_ADDR        RW      Next twiddle entry
0x06     TWD_DATA        WO      Twiddle entry data, reads 0
0x07     BLOCKS_IN       RO      Blocks accepted
0x08     BLOCKS_OUT      RO      Blocks delivered on ``eq_``
0x09     ANT_EN          RW      Antenna enable, revision 1.1 only
=======  ==============  ======  =============================================

6.2 Fields
----------

The table gives the fields of every register with their reset values. Bits
not listed read as 0 and are ignored when written. Every field except
STATUS.CORE_RESET returns to its reset value at a core reset and keeps its
value at a register-port reset.

==========  =====  ==============  =====  ==============================================
Register    Bits   Name            Reset  Function
==========  =====  ==============  =====  ==============================================
CTRL        0      RUN             0      1 runs the schedule. Clearing it drains.
CTRL        1      MODE            0      0 OFDM, 1 single carrier. A change drains.
CTRL        7:4    LOG2N           10     Size n, N = 2^n. A write is stored clamped
                                          to 6 to 10 and reads back clamped.
CTRL        8      FLUSH           0      Writing 1 starts a drain. Reads 0.
STATUS      0      CORE_RESET      1      Set while the register side sees the core
                                          in reset, and by a register-port reset.
                                          Writing 1 clears it unless a core reset is
                                          seen at the same time.
STATUS      1      IDLE            1      No accepted sample is inside, the output
                                          FIFO included, and no block, padded or
                                          not, is inside beyond its first fill.
STATUS      2      WEIGHTS_VALID   0      A whole weight sweep at the current size
                                          has completed.
STATUS      3      FLUSHING        0      A drain is running.
NOISE_VAR   31:0   NOISE_VAR       0      Unsigned, in squared estimate LSBs
EST_SHIFT   3:0    EST_SHIFT       0      One estimate LSB is 2^EST_SHIFT FFT-output
                                          units.
TWD_ADDR    7:0    TWD_ADDR        0      Entry written by the next TWD_DATA write.
                                          It wraps from 255 to 0.
TWD_DATA    31:0   {S, C}          none   S[15:0] at 31:16, C[15:0] at 15:0. Writes
                                          entry TWD_ADDR in all three banks of every
                                          partition, then TWD_ADDR increments.
BLOCKS_IN   31:0   BLOCKS_IN       0      Blocks whose four antenna fills have
                                          completed. A cancelled block is not
                                          counted.
BLOCKS_OUT  31:0   BLOCKS_OUT      0      Transfers on ``eq_`` with ``eq_last`` high
ANT_EN      3:0    ANT_EN          1111   Revision 1.1. Bit a enables antenna a. A
                                          write that changes the value starts a
                                          drain, and the mask is applied when it ends
                                          (section 6.4). Reads the value last
                                          written.
==========  =====  ==============  =====  ==============================================

The twiddle entries are C[m] = round(16384 cos(2 pi m / 1024)) and
S[m] = round(16384 sin(2 pi m / 1024)) for m = 0 to 255 (Specification,
section 3.4). After power-up the host writes all 256 entries and every
estimate word before it sets RUN. The table and the estimates survive a core
reset.

6.3 Twiddle writes
------------------

An entry passes two buffers of one entry on its way to the tables. A
TWD_DATA write is acknowledged when the entry enters the register side's
buffer in the core. That buffer offers the entry to the four partitions, and
each partition takes it at once into a buffer of its own when that buffer is
empty (section 10.2). The partition writes the entry into its three twiddle
banks in a cycle in which its engine is idle, with no transform running and
none starting. A transform in progress therefore always uses the old entry.

A further TWD_DATA write waits, without acknowledge, until every partition
has taken the previous entry from the register side's buffer. With the
engines idle this takes a few core cycles, so a table written with the
engines idle never holds the port. While the engines transform, the first
write fills every partition's buffer, and the second is acknowledged and
waits in the register side's buffer. The third holds the register port until
every engine has had an idle cycle. When slots follow each other at T(N), as
in steady traffic, every engine takes its next start in the last cycle of its
transform and is never idle, so the third write waits until the traffic
pauses or a drain ends. At most two entries can therefore be written while
blocks are inside, and the table is written with RUN clear and STATUS.IDLE
set.

6.4 Antenna enable
------------------

ANT_EN exists in revision 1.1 only. It lives in the ``clk_core`` register file
like every other field, so a core reset returns it to 4'b1111 and a
register-port reset keeps it. Bits 31:4 are ignored when written and read
as 0. Software written for release 1.0 never writes 0x09, so all four
antennas stay enabled and revision 1.1 behaves as release 1.0 apart from ID
and the drain rules of section 9.3.

The mask in use is a copy of ANT_EN that takes its value at the end of a
drain (Specification, section 11.2). A write whose bits 3:0 differ from the
value that ANT_EN holds starts a drain, as CTRL.FLUSH does. When the drain
ends the new mask is applied, and if it differs from the mask in use the
weight sweep restarts. A write of the value already held does nothing. A
read returns the value last written, during a drain too, and not the mask
in use.

A masked antenna affects the ports as follows:

* its ``smp_ready`` bit is low, and no sample is taken from its source
  (section 9.5)
* its estimates are ignored and its weights are zero, so ``eq_`` carries the
  sum of section 5.2 over the enabled antennas only
* its partition still runs, so the schedule, the block counts and the output
  rate do not change.

With ANT_EN = 0 blocks still leave on ``eq_`` at the schedule's rate, and
every value is zero. ``est_`` words can be written for a masked antenna at any
time. They are used by the sweep that restarts when the antenna is enabled,
so an antenna's estimates are written before the write that enables it.

The host follows a change through STATUS. Once the ANT_EN write has been
acknowledged, STATUS.FLUSHING reads 1 until the drain ends, and the new mask
is in use from the next cycle. STATUS.WEIGHTS_VALID then reads 0 until a whole
sweep under the new mask has completed. A STATUS read that the core performs
in the cycle in which the drain ends or the next shows FLUSHING clear
together with the WEIGHTS_VALID of the old mask, so the host reads
WEIGHTS_VALID in an access after the one that shows FLUSHING clear.

7 Register port
===============

7.1 Handshake
-------------

The port is a four-phase request and acknowledge on ``clk_cfg``. Every input
is sampled and every output changes at a rising edge of ``clk_cfg``. One
access runs as follows.

1. With ``cfg_ack`` low, the host sets ``cfg_we``, ``cfg_addr`` and, for a
   write, ``cfg_wdata``, and raises ``cfg_req``. It holds all four steady
   until it has seen ``cfg_ack`` high.
2. The register side takes the request when it is idle, the core's
   acknowledge is low and it sees the core out of reset. It holds the
   address and data, and the request crosses into ``clk_core`` through a
   two-stage synchronizer. The core performs the access in one cycle and
   returns its acknowledge, which crosses back through a two-stage
   synchronizer. The register side then raises ``cfg_ack``. For a read,
   ``cfg_rdata`` is valid from the edge at which ``cfg_ack`` rises until
   ``cfg_ack`` falls.
3. The host drops ``cfg_req`` after it has seen ``cfg_ack`` high.
4. The block drops ``cfg_ack`` after it has seen ``cfg_req`` low. The host
   starts the next access only after it has seen ``cfg_ack`` low.

Edges are counted from the ``clk_cfg`` edge that raises ``cfg_req`` (edge
0). The register side takes the request at edge 1. The core side sees it
after two ``clk_core`` edges and acknowledges at the third, and the
acknowledge passes two ``clk_cfg`` synchronizer stages before the register
side raises ``cfg_ack`` at the next edge. ``cfg_ack`` is therefore seen high
at edge 5 at the earliest, whatever the two clock periods.

After ``rst_cfg_n`` rises, edges are counted from the first ``clk_cfg`` edge
after the release (edge 1). The register side stays in reset for the two
stages of its reset synchronizer and its distribution register, takes a
request at edge 4 at the earliest and raises ``cfg_ack`` three edges later,
so ``cfg_ack`` is seen high at edge 8 at the earliest. A request raised while
``rst_cfg_n`` is low and held by the host is taken after the release and
performed once.

The table gives the edge at which ``cfg_ack`` is seen high for a request
that is taken at once, with Tcore and Tcfg the two clock periods. For
Tcore < Tcfg / 3, which includes the design's 1.176 ns against 10 ns, the
typical figure is also the latest.

============================  ===============================  ===============================
Clocks                        After ``cfg_req`` rises          After ``rst_cfg_n`` rises
============================  ===============================  ===============================
Any, bound                    Not before edge 5                Not before edge 8
``clk_core`` faster,          Edge 5                           Edge 8
Tcore < Tcfg / 3, typical
``clk_core`` slower, typical  Edge 5 + floor(2 Tcore / Tcfg)   Edge 8 + floor(2 Tcore / Tcfg)
                              to 5 + floor(3 Tcore / Tcfg)     to 8 + floor(3 Tcore / Tcfg)
============================  ===============================  ===============================

The register side takes a new request only once it sees the core's
acknowledge of the previous access low. It can take one from edge
3 + floor(3 Tcore / Tcfg) after the edge at which ``cfg_ack`` rose for the
previous access, or earlier. With the design's clocks that edge comes before
any host can raise its next request. With a slower ``clk_core`` an access
that follows at once can wait until that edge before it is taken. After a
register-port reset the register side likewise waits for the core's
acknowledge of an access that was in flight at the reset.

A TWD_DATA write can be held for longer (section 6.3), and a core reset
completes an access early (section 7.2). These are the figures of the RTL.
In silicon a synchronizer stage that samples its input as it changes can
resolve at either edge, so the host waits for ``cfg_ack`` and does not count
edges.

7.2 Access meeting a reset
--------------------------

A register access can meet a reset of either domain in any cycle of the
handshake. The outcome is the following.

``rst_core_n`` asserted, the register side out of reset:
  The register side sees the synchronized core reset and sets
  STATUS.CORE_RESET. An access whose acknowledge reaches the register side
  before the reset completes as usual, and a read returns the value read
  before the reset. Any other access in flight is completed at once with
  ``cfg_ack``, and a read returns 0. A write has no lasting effect, because
  the core registers return to their reset values, and a write of 1 to
  STATUS.CORE_RESET leaves the flag set. A new access made while the register
  side still sees the core in reset is not acknowledged until the core has
  left reset, and it is then performed normally. After its own reset the core
  side ignores a request until it has seen it low, so a request left high
  across a core reset is never performed.

``rst_cfg_n`` asserted, the core out of reset:
  ``cfg_ack`` is forced low at once, the register side's request is cleared
  and STATUS.CORE_RESET is set. A write whose request the core had already
  sampled is still performed with the held data, so a write in flight takes
  effect or not depending on the phase, and the host must repeat it after the
  reset. The next access waits until the core's acknowledge is low.

Both asserted:
  Every core register returns to its reset value and STATUS.CORE_RESET is
  set. No access is acknowledged until both resets have been released and
  the register side sees the core out of reset.

In revision 1.1 ANT_EN follows the same rules. A write of ANT_EN that meets a
core reset has no lasting effect, because ANT_EN and the mask in use return
to 4'b1111 and the drain is lost. A write in flight at a register-port reset
takes effect or not. The mask in use and a drain in progress are not
disturbed, and the host repeats the write, which is safe because a write of
the value already held does nothing. With both resets asserted, ANT_EN and
the mask return to 4'b1111.

An access in the first cycle after a reset ends waits as stated above: after
a core reset until the register side sees the core out of reset, after a
register-port reset until edge 4 (section 7.1), and after both until both
conditions hold. A read of ANT_EN then returns 0x0000000F after a core reset, alone or
with a register-port reset, and the value held before after a register-port
reset alone. A write of ANT_EN then that differs from the value held starts
a drain, which ends within a few cycles when no block is inside, and the new
mask applies from its end.

The minimum lengths are 4 ``clk_cfg`` periods (40 ns) for ``rst_core_n`` and
3 ``clk_cfg`` periods (30 ns) for ``rst_cfg_n``. The Specification,
section 7.4, derives them.

8 Requests that meet
====================

Wherever two requests can meet on one address or resource, the outcome is
fixed, or the order is free and either result is correct. The table gives
every case.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Requests
     - Outcome
   * - Weight refresh against a readout of the same weight word
     - A weight word of four bins is written whole, and a weight write waits
       for a cycle in which the readout does not read the weight macro. The
       readout therefore uses the old or the new word, never a mix within a
       word, and which one is free. A sweep lasts several symbols
       (Specification, section 5.4), so one block can use weights of two
       sweeps.
   * - ``est_`` write against a channel-inverse read
     - A read has priority, and ``est_ready`` is low in every cycle in which
       the unit reads. A bin whose estimate word is written between its two
       reads can combine old and new estimates, as it can across antennas.
       Every sweep that starts after the last accepted ``est_`` word gives
       exactly the weights of the new estimates.
   * - NOISE_VAR or EST_SHIFT write during a sweep
     - A bin uses the value in force when its sum (NOISE_VAR) or its exponent
       (EST_SHIFT) is formed. Every sweep that starts after the write uses
       the new value throughout.
   * - TWD_DATA write during a transform
     - Each partition takes the entry into its own buffer and writes it when
       its engine is idle (section 6.3). The transform in progress uses the
       old entry. A third write during back-to-back transforms holds the
       register port.
   * - Register access against a reset of either domain
     - Section 7.2.
   * - CTRL write while blocks are inside
     - A new LOG2N applies to the next block filled in OFDM mode and drains
       first in single-carrier mode. A new MODE, a cleared RUN and FLUSH
       drain first (Specification, section 5.5).
   * - Staging buffer read and write of one word
     - The read comes first and returns the word before the slot's write.
       This is internal and is seen at ``eq_`` only through the block split
       of the Specification, section 5.3.
   * - Load into a partition against its own readout
     - The load writes each address only after the readout has read it.
   * - Fill against the readout of the same half
     - The fill writes each address only after the readout has read it. A
       sample offered ahead of the readout waits in the west-edge register.
   * - Samples of the four antennas
     - Each antenna is accepted on its own ``smp_ready``. The source must not
       assume that the four antennas are accepted together (section 9).
   * - ``eq_ready`` low
     - All readouts of a slot that sends to ``eq_`` stall together. No value
       is lost or repeated, and the slot ends later.
   * - First readout against the weights
     - After a core reset, a rising RUN or a size change, the first weighted
       readout waits until one whole sweep at its size has completed
       (STATUS.WEIGHTS_VALID). In revision 1.1 a change of the mask in use
       does the same (section 9.5).
   * - ANT_EN write during a drain started by CTRL.FLUSH, a cleared RUN, a
       change of MODE or size, or an earlier change of ANT_EN
     - The drain in progress goes on, and the write adds none of its own. The
       mask applied at its end is the value that ANT_EN holds then. If that
       equals the mask in use, nothing restarts and the weights stay valid.
   * - ANT_EN write and a change of MODE or size before the same drain ends
     - Both are taken at the end of the drain. The sweep restarts at the old
       size for the mask, and again at the new size when the first weighted
       readout is due, which waits for a whole sweep at the new size
       (Specification, section 11.2).
   * - ANT_EN write of the value it holds
     - Nothing happens: no drain, no restart, and the weights stay valid.
       During a drain the value held is the one last written, which can
       differ from the mask in use.
   * - ANT_EN read during a drain
     - Returns the value last written, not the mask in use.
   * - ANT_EN access against a reset of either domain, and in the first
       cycle after it
     - Section 7.2.
   * - STATUS read in the cycle in which the drain of a mask change ends
     - FLUSHING reads 0 with the old mask's WEIGHTS_VALID, which is cleared
       in the next cycle (section 6.4).
   * - ANT_EN = 0
     - Every ``smp_ready`` is low, every fill is padded, and blocks leave on
       ``eq_`` at the schedule's rate with every value zero.
   * - ``est_`` write for a masked antenna
     - Accepted as for an enabled antenna, and ignored while it is masked.

9 Sample acceptance
===================

9.1 Fill
--------

A partition takes samples only while its refill in the current slot is a
fill, fewer than N samples of the block have been taken, and the fill
address is behind the readout address. It takes none otherwise, nor while a
drain has cancelled its fill, and the port's ``smp_ready`` then falls once
the west-edge register holds two samples (section 9.4).

In OFDM mode the four partitions fill in the same slots. Each antenna's fill
closes when its N samples are in, and the next slot starts only when all four
are in.

9.2 Single carrier
------------------

In single-carrier mode each partition takes a load instead of samples in one
slot of five, at a slot of its own, and takes no sample in that whole slot.
The table gives the refused slot of each antenna within the round of the
Specification, section 5.3.

=======  =============
Antenna  Refused slot
=======  =============
0        4
1        0
2        2
3        3
=======  =============

At 1,024 points the single-carrier rate is 0.614 samples per cycle per
antenna, about 820 per slot. With the four antennas sampled together, each
antenna's source must hold up to two slots of arrivals and 8 samples more
(1,647 samples at 1,024 points), for a source that starts once
STATUS.WEIGHTS_VALID is set. One slot covers its own refused slot and the
other the spread of a block's fills over two slots. The hold after a rising RUN, a size change
or a change of mask adds to it (section 9.5). The four antennas are accepted
up to a block apart.

9.3 Drain
---------

A drain (Specification, section 5.5) starts no new block. A block that has
taken a sample on any antenna is still completed from the source, so the
source must deliver the rest of every started block on all four antennas, or
in revision 1.1 on every enabled antenna. A fill that has not completed and
whose block has taken no sample is cancelled, and its antenna takes no
sample until the drain has ended. A fill that has completed, padded or not,
is never cancelled, so its block is completed and, with ANT_EN = 0,
delivered as a zero block. STATUS.FLUSHING is clear when no job is left, and
a CTRL write during the drain does not end it (in release 1.0 a write that
returns MODE, the single-carrier size or RUN to the value in force does).
The last values can still wait in the output FIFO, and STATUS.IDLE is set
once they have left. After a drain the single-carrier round starts again
with its first block.

In revision 1.1 a masked antenna's padded fill takes no sample, so in
single-carrier mode a block whose first fills are all on masked antennas has
taken no sample until its second fills. A drain that starts while an enabled
second fill of such a block has taken no sample drops the block: it gives no
output, it is not counted in BLOCKS_IN, and the enabled sources keep its
samples (held by ``smp_ready``) for the first block after the drain. Once one
of those second fills has taken a sample, the block is completed from the
source.

9.4 West-edge register
----------------------

Each antenna's samples pass a two-entry register at the west edge before
they reach the sequencer and the partition. ``smp_ready`` shows room in that
register, not the state of the fill, so it stays high for up to two samples
after a fill has closed, and those samples open the next block. Every rule of
sections 9.1 to 9.3 applies to the samples as they leave the register. A
sample that waits there counts as accepted, so STATUS.IDLE is clear while one
does. A drain that cancels a fill leaves them in the register for the first
block after the drain. The register adds one cycle from the port to the fill.

9.5 Masked antenna and change of mask
-------------------------------------

In revision 1.1 ``smp_ready[a]`` is low while antenna a is masked, from the
cycle after the drain that applies the mask ends, and the source of a masked
antenna can stay silent. The rules of section 4 still hold on its port, so a
word that the source offers while the antenna is masked stays offered and is
taken once the antenna is enabled again. Up to two samples that wait in the
west-edge register when the mask is applied enter the antenna's first padded
block and never reach ``eq_``. When the antenna is enabled again, its
``smp_ready`` rises from the cycle after the drain ends, and its next block is
filled from its source.

A change of mask holds the sources of the enabled antennas twice. The drain
holds them as in section 9.3. After the drain the fills take samples at
once, until the first slot with a weighted readout, which waits for
WEIGHTS_VALID. Up to then each antenna takes at most two blocks in OFDM mode
and one or two in single-carrier mode, and the two samples of its west-edge
register. WEIGHTS_VALID is set at most 8N + 67 cycles after the drain ends
(Specification, section 11.2), and the first weighted slot can start in that
cycle. A source must therefore hold at most the samples that arrive during
the drain and this interval, on top of what it already holds when the write
arrives (section 9.2 in single-carrier mode). The table gives the interval for each size with
the one lane built, and the samples that arrive in it at one block per
T(N), the OFDM rate.

=====  =====  ==========  ===========================  ======================
N      T(N)   Sweep (8N)  Drain end to WEIGHTS_VALID,  Arrivals in that time
                          at most                      at N per T(N)
=====  =====  ==========  ===========================  ======================
64     81     512         579                          458
128    172    1,024       1,091                        812
256    300    2,048       2,115                        1,805
512    695    4,096       4,163                        3,067
1,024  1,335  8,192       8,259                        6,336
=====  =====  ==========  ===========================  ======================

The interval is at least 8N + 60 cycles when the channel-inverse unit was
sweeping at the end of the drain, and shorter when it was idle. With
LANES = 2 it is 4N + 64 to 4N + 71 cycles, and with LANES = 3 at most
ceil(8N / 3) + 72 (Specification, section 11.2). The interval of the table
also applies from the write that sets RUN. When
RUN is clear at the end of the drain, no sweep runs until RUN is set, and
the first weighted readout then waits for one whole sweep after the rising
RUN (section 8).

10 Partition interface
======================

10.1 Ports
----------

Each ``fde_antenna`` connects only to the top, on ``clk_core``. Every input is
registered once on the partition side and every output comes from a flop.
The table lists its ports.

=================  ===  =====  ====================================================
Port               Dir  Width  Function
=================  ===  =====  ====================================================
``clk_core``       in   1      Core clock
``rst_core_n``     in   1      Synchronized core reset, active low, registered at
                               the boundary
``scan_en``        in   1      Scan enable
``scan_in``        in   8      Scan chain inputs
``scan_out``       out  8      Scan chain outputs, tied low in the RTL
``smp_valid``      in   1      Sample valid
``smp_ready``      out  1      Sample ready
``smp_data``       in   24     Sample {Q[11:0], I[11:0]}
``wgt_valid``      in   1      One weight word, at most one every 4 cycles
``wgt_addr``       in   8      Weight word address
``wgt_data``       in   128    Four weights
``twd_valid``      in   1      One twiddle entry for all three banks
``twd_addr``       in   8      Twiddle entry m
``twd_data``       in   32     {S[15:0], C[15:0]}
``twd_ready``      out  1      High while the entry can be taken
``seq_start``      in   1      One-cycle pulse that begins a slot
``seq_transform``  in   1      The engine has a job in this slot
``seq_inverse``    in   1      The engine job is an IFFT
``seq_readout``    in   2      0 none, 1 weighted (FFT result), 2 unweighted
                               (IFFT result)
``seq_refill``     in   2      0 none, 1 fill from ``smp_``, 2 load from ``ld_``
``seq_log2n``      in   4      Size of the block that the refill writes
``seq_stall``      in   1      Readout issue hold, in the same cycle in every
                               partition
``seq_done``       out  1      Every job of the current slot has finished
``bin_valid``      out  1      Readout term valid
``bin_data``       out  48     {term_im[23:0], term_re[23:0]}, Q5.19
``bin_first``      out  1      Term of address 0
``bin_last``       out  1      Term of address N-1
``ld_valid``       in   1      Load value valid
``ld_data``        in   32     Load value {Q[15:0], I[15:0]}, Q2.13
=================  ===  =====  ====================================================

10.2 Weight and twiddle words
-----------------------------

A weight word holds four consecutive physical addresses. Weight b (address
4 ``wgt_addr`` + b) lies at bits 32b + 31 to 32b as {f[5:0], mu_q[12:0],
mu_i[12:0]}, with f unsigned in bits 31 to 26 and mu_q and mu_i signed. A
word offered in cycle w is written at the end of cycle w+1, or of w+2 if a
readout read of the weight macro takes w+1, and words must be at least 4
cycles apart. The readout reads each weight word once, with the bin at
address 4q, so a write to word q changes the bins of q only if it is written
before that read.

A twiddle entry is transferred in a cycle with ``twd_valid`` and
``twd_ready`` high. It waits in a buffer of one entry in the partition until
the engine is idle, and ``twd_ready`` stays low until then. With the engine
idle the partition takes one entry every 3 cycles, because the engine writes
each entry by read-modify-write. Entry m is stored in word m >> 1 of each of
the three banks, at lane m & 1.

A core reset empties the buffer, so an entry that waits there is never
written. An entry that the engine has already taken is written into all three
banks, or into none of them when the partition's internal reset is high in
the cycle in which the engine reads the word for its read-modify-write.

10.3 Slot protocol
------------------

The halves swap at every slot. The engine transforms the half that was
refilled in the previous slot. The readout reads the half that the engine
transformed in the previous slot, and the refill writes that same half
behind the readout, writing address a only after address a has been read.
The size travels with the half from its refill, and the readout takes the
``shifts`` of the previous slot's transform. A job requested on a half that
was not refilled or transformed in the previous slot works on stale data.
``ld_`` values arrive in address order, each after the partition's own
readout has read that address. The table gives the timing at the
partition's ports, where cycle t is the period in which a signal is high.

==========================================  ==============================================
Event                                       Timing
==========================================  ==============================================
``seq_start`` in cycle t                    Taken with the other ``seq_`` fields of cycle
                                            t. The jobs start in t+2, or in the first
                                            cycle after the engine's previous transform.
``seq_done`` after ``seq_start`` in t       Stale in t+1, low from t+2 until every job of
                                            the slot has finished. High with no job.
Engine part of ``seq_done``                 Rises 6 cycles before the engine can take the
                                            next start. A ``seq_start`` 1 to 4 cycles
                                            after ``seq_done`` rises gives back-to-back
                                            transforms, T(N) from start to start.
Readout part of ``seq_done``                Can rise in the cycle after ``bin_last``
Fill or load part of ``seq_done``           Can rise 3 cycles after the last transfer
First bin after ``seq_start`` in t          Cycle t+8, with the engine free and no stall
``seq_stall`` high in cycle s               Issue held from s+1. Up to 5 more bins in
                                            s+1 to s+5, none from s+6.
``seq_stall`` low again in cycle u          Next bin in cycle u+6
``rst_core_n`` low in cycle t               Internal reset from t+1. ``smp_ready``,
                                            ``twd_ready``, ``seq_done`` and
                                            ``bin_valid`` low from t+2.
``rst_core_n`` high again, first cycle r    A ``seq_start`` in r is lost and one from r+1
                                            is taken. ``seq_done`` and ``twd_ready`` high
                                            from r+2.
==========================================  ==============================================

Every partition given the same ``seq_start`` and ``seq_stall`` produces its
bins in the same cycles. ``rst_core_n`` must be low for at least 2 cycles at
the partition's port. The partition's own ``smp_ready`` can still be high in
the first cycle after the port goes low, which the top's forcing covers only
while its synchronizer output is low. The clock gates are open while the
partition's reset is high.
