==============================
luangwa-fde Specification
==============================

1 Design
========

luangwa-fde is the four-antenna frequency-domain equalizer engine of a handset
modem. It is implemented on ASAP7 with RVT and LVT cells only and runs at
850 MHz (1.176 ns) at SS, 0.63 V, 100 C. The modem carries two engines, one
per carrier group.

The design has two levels. Four instances of one hardened partition,
``fde_antenna`` (``u_antenna0`` to ``u_antenna3``), each transform the samples
of one antenna and weight the resulting bins. The top, ``fde_top``, holds the
channel-inverse unit, the combiner, the crossbar with its staging buffer, the
sequencer and the register port, and places the four partitions in an
L-shaped outline.

In OFDM mode a block of N samples (N = 64 to 1,024) from each antenna is
transformed, every bin is scaled by its MMSE weight, and the four antennas are
summed into one equalized symbol per bin. In single-carrier mode the
equalized bins are also returned to a partition and transformed back to time
samples. The output is 16-bit I and Q in Q2.13 in both modes and at every
size. The ports and registers are specified in the Interface Specification.

Revision 1.1 adds an antenna enable, so that an antenna can be left out of
the combination without a new tape-out. It is built from the same source and
laid out anew (section 11). Sections 2 to 10 hold for both, except where
section 5.5 and section 11 state otherwise.

2 Units
=======

2.1 Partition fde_antenna
-------------------------

Each partition contains twelve SRAM macros, each behind a project wrapper. The
table lists them.

==============  ======================  ==========================  =====
Function        Macro                   Wrapper                     Count
==============  ======================  ==========================  =====
Sample buffer   ``fakeregfile_128x64``  ``fde_sram_1r1w_128x64``    8
Twiddle table   ``fakeram7_128x64``     ``fde_sram_sp_128x64``      3
MMSE weights    ``fakeram_256x128``     ``fde_sram_sp_256x128``     1
==============  ======================  ==========================  =====

The sample buffer macros are 1R1W (8.36 x 33.6 um) and form two halves of
four banks, with two samples per 64-bit word. The twiddle macros are single
port (16.72 x 21.6 um), one per complex multiplier, each holding 256
quarter-wave entries. The weight macro is single port (16.72 x 84 um) and
holds 1,024 complex weights, four per word. The kit ships no usable
simulation model for the first two, so the project provides behavioral
models of all three.

The ping-pong buffer holds two halves. In every slot the transform engine
works in place on one half while the other half is read out and then
refilled behind the readout. The engine issues one radix-4 butterfly per
cycle (two radix-2 butterflies in the radix-2 pass) and owns the three
twiddle banks and its clock gate. The readout reads the finished half in
address order at one bin per cycle, multiplies each bin by its weight from
the weight macro at the same address, and sends the result to the top. The
refill either accepts samples from ``smp_`` (fill) or equalized values from
the top (load, single carrier only).

2.2 Top fde_top
---------------

The top's own logic is estimated at 16,000 cells and contains five
``fakeram_256x128`` macros. The table lists its units.

======================  =====================================================
Unit                    Function
======================  =====================================================
Register port           ``fde_cfg_port`` on ``clk_cfg`` and ``fde_regs`` on
                        ``clk_core``. Four-phase request and acknowledge,
                        crossing by a synchronized request and acknowledge
                        with held data.
Sample registers        ``fde_sample_skid``, one per antenna at the west
                        edge. Two entries, so that ``smp_ready`` leaves a
                        flop and the rate stays one sample per cycle.
Sequencer               ``fde_sequencer``. Slot timing, OFDM and
                        single-carrier schedules, transform size, drain,
                        mode changes at block boundaries.
Estimate buffers        Four ``fakeram_256x128`` (``fde_estimates``), one per
                        antenna, 1,024 complex estimates each.
Channel-inverse unit    ``fde_chinv`` with one lane (LANES = 1). Turns
                        estimates into weights and writes them to every
                        partition's weight macro.
Combiner and crossbar   ``fde_combiner``. Up to three streams per slot: two
                        groups that sum the terms of their partitions, each
                        to the output, the staging buffer or a partition,
                        and one partition's IFFT result to the output.
Staging buffer          One ``fakeram_256x128`` holding one partial
                        single-carrier block.
Output                  ``fde_eq_out``. Output FIFO and ``eq_`` handshake,
                        with the stall to the readouts.
======================  =====================================================

The lane count is the sizing parameter of the top, and the parameter accepts
1 to 3 lanes. The first synthesis brought the top's own logic nearest
16,000 cells with one lane (runs/first_synthesis.rst), so ``fde_top`` sets
LANES = 1.

3 Transform
===========

3.1 Passes and cycle count
--------------------------

The engine runs decimation in frequency, in place, on N = 2^n points with
n = 6 to 10. An FFT makes floor(n/2) radix-4 passes and then one radix-2 pass
when n is odd. Radix-4 pass p has stride S = N / 4^(p+1), and butterfly j of
a group touches the logical addresses base + j + {0, S, 2S, 3S}. The radix-2
pass of the FFT has stride 1.

The IFFT is the same decimation-in-frequency engine with the radices in the
opposite order, the inverse butterfly and conjugate twiddles. When n is odd
the radix-2 pass comes first with stride N/2, and the radix-4 passes follow
with strides N/8, N/32 and so on down to 1. Every logical address i is mapped
to the physical address drF^-1(i), where drF is the output permutation of the
FFT (Interface Specification, section 5.4). The IFFT therefore reads its input
in the FFT's output order and leaves time samples in natural physical address
order. It counts butterflies and twiddle angles in logical addresses exactly
as the FFT does, and the map applies to the addresses only.

Every pass issues N/4 cycles of butterflies and then drains the memory loop
of 11 cycles, because the next pass reads what the last butterflies write.
A transform therefore takes T(N) = passes x (N/4 + 11) cycles, from the
engine's start to its last write-back. The table gives T(N) at each size.

=====  ======  =================  ======
N      Passes  Butterfly cycles   T(N)
               per pass
=====  ======  =================  ======
64     3       16                 81
128    4       32                 172
256    4       64                 300
512    5       128                695
1,024  5       256                1,335
=====  ======  =================  ======

The OFDM symbol limit is 1,335 cycles at 1,024 points, so the loop has no
margin. One more loop cycle would add a cycle to each of the five passes and
give 1,340.

3.2 Memory loop
---------------

The loop runs from the bank read address to the write-back and is fixed at
11 cycles, the SRAM read and its register included. The table gives the
work of each cycle.

=====  ======================================================================
Cycle  Work
=====  ======================================================================
0      Read address to the banks
1      SRAM access (218 ps clock to output) and read register
2      4:1 bank crossbar, sample select, block-exponent shift
3, 4   Radix-4 butterfly, one adder level per cycle
5      Twiddle multiply: radix-4 Booth partial products reduced to about six
       rows
6      Twiddle multiply: reduction to carry-save form
7      Twiddle multiply: final add
8      Rounding, saturation, headroom detect for the next pass
9, 10  Write crossbar, write register and SRAM write. The second butterfly of
       a pair takes the spare cycle.
=====  ======================================================================

No register holds raw partial products, which would cost about 3,000 flops
for the three multipliers. The twiddle read and its quarter-wave
reconstruction run in parallel with cycles 0 to 2. The headroom of pass k is
complete when its last write-back is done, which is before the first read
data of pass k+1 reaches cycle 2.

3.3 Bank map
------------

A physical address a (0 to 1,023) in one half selects word w = a >> 1 and
lane a & 1. The word is held in one of four banks at row w[8:2]:

* bank bit 0 = w0 ^ w2 ^ w4 ^ w6 ^ w8
* bank bit 1 = w1 ^ w3 ^ w5 ^ w7

The engine reads four words every two cycles for two butterflies, paired as
follows:

* a radix-4 butterfly whose two varying address bits lie above bit 0 touches
  one lane of four words and is paired with the butterfly at address ^ 1,
  which uses the other lane
* a radix-4 butterfly on address bits 0 and 1 touches two whole words and is
  paired with the butterfly at address ^ 4
* radix-2 butterflies each fill one word and go four at a time, at
  address ^ {0, 2, 4, 6}, over two cycles

Every such group of four words differs in one even and one odd word-address
bit, so the four words lie in four different banks in every pass, at every
size and in both directions. The reference model checks every group
exhaustively. The fill, load and readout use the same map.

3.4 Twiddle table
-----------------

The table holds 256 entries of one quarter wave at 1,024 points. Entry m is
(C[m], S[m]) with C[m] = round(16384 cos(2 pi m / 1024)) and
S[m] = round(16384 sin(2 pi m / 1024)), rounded half away from zero, as
16-bit signed values (C[0] = 16384). Every one of the three banks holds the
whole table, entry m in word m >> 1 at lane m & 1 ({S, C} at bits
32 lane + 31 to 32 lane).

Angle t (in 1/1024 of a turn, 0 to 1,023) is rebuilt from q = t >> 8 and
m = t & 255 as (cos t, sin t) = (C, S), (-S, C), (-C, -S) or (S, -C) for
q = 0, 1, 2 or 3. Butterfly j of a pass with sub-size M (4S for radix 4,
2S for radix 2) uses t = j x 1024 / M, and its three multipliers use the
angles t, 2t and 3t, all below 768. Every size uses the same table.

The table is written by the host through the register port (Interface
Specification, section 6). Its content survives a reset.

4 Number formats
================

The reference model implements this section bit for bit, and the testbench
compares the design with it.

4.1 Notation
------------

sat16(x) clamps x to [-32768, 32767] and sat13(x) to [-4096, 4095].
asr(x, s) is an arithmetic shift right (floor). rnd(x, s) rounds half up and
is asr(x + 2^(s-1), s) for s > 0. rnd_even(x, s) rounds half to even and is
asr(x + 2^(s-1) - 1 + b, s) with b = (x >> s) & 1. Both return x for s = 0.

4.2 Buffer values and block floating point
------------------------------------------

Samples are 12-bit signed I and Q. The fill writes each sample to the buffer
as a 16-bit value shifted left by 3, which is exact. A load writes the 16-bit
Q2.13 value from the combiner unchanged.

The headroom of a 16-bit value is the number of bits after the sign bit that
equal the sign bit (0 to 15, with 0 and -1 giving 15). The block headroom H is
the minimum over every I and Q value at addresses 0 to N-1 written by the
fill or load (for the first pass executed) or by the previous pass. A
radix-4 pass needs G = 3 bits of headroom and a radix-2 pass G = 2, so each
butterfly input component x becomes rnd_even(x, s) with s = max(0, G - H).
Rounding half to even keeps the shift from building up a bias along the DC
path. A half carries its size n and the sum of s over its passes
(``shifts``) to the readout. A transform reads and writes addresses 0 to N-1
only.

4.3 Butterflies
---------------

The radix-4 butterfly on the shifted inputs x0 to x3 forms
a0 = x0 + x2, a1 = x0 - x2, a2 = x1 + x3 and a3 = x1 - x3, then
y0 = a0 + a2 and y2 = a0 - a2. The forward butterfly gives
y1 = a1 - j a3 and y3 = a1 + j a3, and the inverse butterfly
y1 = a1 + j a3 and y3 = a1 - j a3. The outputs are z0 = sat16(y0) and
zm = tw(ym, m t) for m = 1 to 3, written back to the four input addresses
(zm to base + j + m S). The radix-2 butterfly gives z0 = sat16(x0 + x1) and
z1 = tw(x0 - x1, t).

For y = a + j b, c = cos t and s = sin t, the forward multiply is
re = a c + b s and im = b c - a s, the inverse multiply is re = a c - b s and
im = b c + a s, and tw(y, t) = (sat16(rnd(re, 14)), sat16(rnd(im, 14))). At
t = 0 the multiply by 16384 is exact, so the radix-2 pass of the FFT is
exact. The guard bits keep every butterfly and twiddle output below 23,200
in magnitude, so sat16 never acts on them, but it is kept.

4.4 Alignment to the output format
----------------------------------

Every antenna's block has its own ``shifts``, and every weight its own
exponent f, so each readout term is shifted to one common format before the
antennas are added. The readout forms a product p and a shift k:

* weighted readout of an FFT result: p = M mu (complex, M the 16-bit buffer
  value, mu the 13-bit weight), k = shifts + 19 - f
* unweighted readout of an IFFT result: p = M, k = shifts + 6 - ceil(n/2)

The term is p x 2^k for k >= 0 and asr(p, -k) for k < 0, saturated to 24-bit
signed. It carries 19 fraction bits of the output unit (Q5.19). A
single-carrier IFFT result passes the combiner as a group of one term.

The shifts follow from the scales of the operands. The fill adds three bits,
so a bin is M x 2^(shifts - 3) in FFT-output units. A weight is
mu x 2^(3 - f) in their inverse (section 4.5). Their product is therefore
p x 2^(shifts - f), which is p x 2^k in units of 2^-19. The unscaled IFFT
of a loaded block is M x 2^(shifts - 13) in output units, and the readout
scales it by 2^floor(n/2) / N, which is 2^-ceil(n/2). This gives
k = shifts + 6 - ceil(n/2). For even n the scaling is that of the unitary
IFFT, so the time samples keep the level of the equalized spectrum.

A combiner group adds the terms of its partitions and, when it reads the
staging buffer, the staged Q2.13 value v as 64 v. The result is
sat16(rnd(sum, 6)), a Q2.13 value, which goes to ``eq_``, to the staging
buffer or to a partition's load port. The output unit is one equalized
symbol (OFDM) or time sample (single carrier).

4.5 Channel inverse
-------------------

For each bin the unit reads the four antennas' estimates (hi_a, hq_a), 16-bit
signed, and computes w_a = conj(h_a) / (sum of \|h_a\|^2 + NOISE_VAR) as a
13-bit mantissa pair and a 6-bit exponent:

* P = sum over a of (hi_a^2 + hq_a^2) and D = P + NOISE_VAR
* if D = 0, every weight of the bin is 0 with f = 0
* L is the index of the leading one of D, and m = D << (15 - L) for
  L <= 15 or D >> (L - 15) otherwise (truncating), so 2^15 <= m < 2^16
* r = floor((2^31 - 1) / m)
* mu_i = sat13(rnd(hi_a r, 19)) and mu_q = sat13(rnd(-hq_a r, 19))
* f = L + EST_SHIFT, clamped to 63

In revision 1.1 the estimates of a masked antenna are read as zero, so the
sum runs over the enabled antennas only (section 11.1).

One estimate LSB equals 2^EST_SHIFT FFT-output units, and NOISE_VAR is given
in squared estimate LSBs. Since m is D x 2^(15 - L) before truncation, r is
close to 2^(16 + L) / D, and the weight is mu x 2^(3 - f) in inverse
FFT-output units. The table gives the range of each quantity, which sets
the width of its datapath.

============  ======================  ====  ============================================
Quantity      Range                   Bits  Reason
============  ======================  ====  ============================================
hi^2          0 to 2^30               31 u  (-32768)^2 = 2^30
P             0 to 2^33               34 u  Eight squares of at most 2^30
D             0 to 2^33 + 2^32 - 1    34 u  P plus the 32-bit NOISE_VAR
L             0 to 33                 6 u   Leading one of a 34-bit value
m             2^15 to 2^16 - 1        16 u  Normalized
r             32,768 to 65,535        16 u  (2^31 - 1) / m
hi r, -hq r   -(2^31 - 2^15) to       32 s  A magnitude of at most 2^15 times r
              2^31 - 2^15
mu            -4,096 to 4,095         13 s  \|mu\| <= \|h\| 2^L / (8 D) <= 4,096
                                            because D >= 2^L, so sat13 acts at
                                            +4,096 only
f             0 to 48                 6 u   33 + 15, so the clamp to 63 never acts
shifts        0 to 15                 5 u   s <= G in every pass, 3 x 5 at 1,024
                                            points
k, weighted   -29 to 34               7 s   shifts + 19 - f
k, IFFT       1 to 16                 5 u   shifts + 6 - ceil(n/2)
============  ======================  ====  ============================================

5 Schedule
==========

5.1 Slots
---------

A slot is one transform time T(N). In every slot the engine of every
partition transforms one half, while the other half is read out and then
refilled. The halves swap at the start of every slot.

The sequencer starts a slot only when every job of the previous slot is done
in all four partitions and in the staging buffer: transform, readout, fill or
load, and staging access. The next slot starts in the cycle after every
partition and the combiner show done, and never earlier than T(N) cycles
after the previous slot start when that slot had a transform. Without that
timer a partition with no transform would begin its slot at once while the
others wait for their engines, and the bin streams would leave lockstep. Done is ignored for three cycles after
a slot start, so a unit with a job must have dropped it by then. A partition
reports its engine done early and queues the next command, so with a source
that always has samples and ``eq_ready`` high the turnaround adds no cycle
and the slot stays at T(N). Otherwise the slot waits, so a size change, a
gap in ``smp_valid`` or a low ``eq_ready`` delays blocks and never corrupts
them.

A low ``eq_ready`` stalls the readouts of all four partitions together, in
slots that send something to ``eq_`` only. The output FIFO has 13 entries
and keeps 11 of them free for the bins that can still arrive after it raises
the stall: the partition's stall input register (1), the readout from issue
to ``bin_valid`` (5), the channel register (1), the combiner (2), the stall
register (1) and one spare. The two further entries let ``eq_`` pass one bin
per cycle with ``eq_ready`` high and no stall.

5.2 OFDM
--------

All four partitions run in lockstep. In each slot every partition transforms
block b, reads out block b-1 and fills block b+1. The combiner adds the four
weighted streams of block b-1 and sends each sum to ``eq_`` one bin per
cycle, in physical address order. A symbol from all antennas therefore
completes every T(1024) = 1,335 cycles.

5.3 Single carrier
------------------

Each block needs four FFTs and one IFFT, so five slots serve four blocks.
This gives 5/4 x 1,335 = 1,668.75 cycles per block at 1,024 points, against
the limit of 1,670, a margin of 1.25 cycles per block. The slot turnaround
must therefore add no cycle in this mode either.

The schedule repeats in rounds of five slots with one staging buffer and two
halves per partition. The fill of a block spans two slots, three partitions
in the first and the fourth in the next. The table shows the round that
handles blocks 4 to 7. The next round is the same with block numbers raised
by four. In each partition cell the engine's job comes first and the readout
second.

====  ==========  ==========  ==========  ==========  ===============================  ======
Slot  Partition   Partition   Partition   Partition   Combiner                         Output
      0           1           2           3
====  ==========  ==========  ==========  ==========  ===============================  ======
0     IFFT 2,     FFT 4,      FFT 4,      FFT 4,      Completes 3 from partitions 0    1
      read 3      read 3      read 3      output 1    to 2 and staging, loads it into
                                                      partition 1.
1     FFT 4,      IFFT 3,     FFT 5,      FFT 5,      Partial 4 from partitions 1 to   2
      output 2    read 4      read 4      read 4      3 into staging.
2     FFT 5,      FFT 5,      FFT 6,      FFT 6,      Completes 4 from partition 0     3
      read 4      output 3    read 5      read 5      and staging, loads it into
                                                      partition 2. Partial 5 into
                                                      staging.
3     FFT 6,      FFT 6,      IFFT 4,     FFT 7,      Completes 5 from partitions 0,   none
      read 5      read 5      read 6      read 6      1 and staging, loads it into
                                                      partition 3. Partial 6 into
                                                      staging.
4     FFT 7,      FFT 7,      FFT 7,      IFFT 5,     Completes 6 from partitions 0,   4
      read 6      read 6      output 4    read 7      1 and staging, loads it into
                                                      partition 0. Partial 7 into
                                                      staging.
====  ==========  ==========  ==========  ==========  ===============================  ======

Every readout, staging access and load runs in address order at one bin per
cycle from the start of the slot. A load writes each address just after the
receiving partition's own readout has read it. The staging buffer is read
before it is written at each address. It holds four bins per word, so it
needs one read and one write every four cycles.

Block b of the mode (b = 0 being the first block after the mode is entered
or after any drain)
takes the place of block 4 + (b mod 4) in the table. The mode is entered at
slot 4 of the round before, in which partitions 1 to 3 fill block 0 and
every job on a block below 0 is empty. After a core reset the round stands
at slot 3, so the first single-carrier slot is slot 4.

Each block is combined in two groups. The first group's sum is rounded to
Q2.13 and staged, and the second group adds it in the next slot. The split,
and so the last bit of the result, depends on b mod 4. The table gives it.

=======  =================  ======================  ============
b mod 4  Staged partial     Completion              IFFT in
=======  =================  ======================  ============
0        Partitions 1 to 3  Partition 0, staging    Partition 2
1        Partitions 2, 3    Partitions 0, 1,        Partition 3
                            staging
2        Partitions 2, 3    Partitions 0, 1,        Partition 0
                            staging
3        Partition 3        Partitions 0 to 2,      Partition 1
                            staging
=======  =================  ======================  ============

A partition whose refill in a slot is a load accepts no samples in that slot.
Each antenna is therefore refused for one slot in five, at a slot of its own
(partition 1 in slot 0, partition 2 in slot 2, partition 3 in slot 3 and
partition 0 in slot 4). At 1,024 points samples arrive at 1,024 / 1,668.75 =
0.614 per cycle, so about 1,335 x 0.614 = 820 samples per antenna arrive
during one slot. With the four antennas sampled together, a source holds up
to two slots of arrivals, one for its own refused slot and one because the
fills of a block are spread over two slots. The Interface Specification,
section 9.2, gives the figure.

Outputs leave in slots 0, 1, 2 and 4 of a round, so the single-carrier block
period is measured over whole rounds only. The figure ``sc_block_cycles`` is
the number of cycles from the first output of block k to that of block
k + 4m, divided by 4m, with m at least 2, starting after the first full round
that follows a mode change.

5.4 Weight refresh
------------------

Each channel-inverse lane refreshes one bin per eight cycles. A sweep covers
physical addresses 0 to N-1 in order and repeats at once, so one sweep takes
N x 8 / LANES cycles. The unit sweeps while RUN is set or blocks are still
inside. A bin's weights are written 30 cycles after its first estimate read,
so the first weight word leaves 31 + 24 / LANES cycles (55 with the one lane
built) after a sweep starts. Every completed word of four bins is written to
all four partitions' weight macros at the same word address. The table gives
the sweep time of the one lane built.

=====  ===========
N      Sweep
=====  ===========
64     512
128    1,024
256    2,048
512    4,096
1,024  8,192
=====  ===========

A sweep at 1,024 points lasts longer than six symbols, so a symbol can use a
mix of old and new weights. Each bin reads its estimate word twice, 19
cycles apart, and samples NOISE_VAR when its sum is formed and EST_SHIFT
when its exponent is formed.

STATUS.WEIGHTS_VALID is cleared by a core reset, a rising RUN and a change of
the sweep size, and in revision 1.1 also by a change of the applied antenna
mask (section 11.2). It is set by the first sweep completed after that. A slot
with a weighted readout waits while WEIGHTS_VALID is clear or the sweep size
differs from the size of the block read out. When the next weighted readout
has a new size, the sequencer lets the current slot finish, restarts the
sweep at the new size and holds that readout for one whole sweep.

5.5 Flush, size and mode changes
--------------------------------

In OFDM mode a size written to CTRL.LOG2N applies to the next block that a
fill starts, and every half carries its own size through its transform and
readout. In single-carrier mode a round cannot mix sizes, so a size change
drains first.

Because every slot waits for a new fill, the last blocks of a burst would
never leave. A drain solves this. It is started by a write of CTRL.FLUSH, by
clearing RUN, by a change of MODE and by a size change in single-carrier
mode, and in revision 1.1 by a write that changes ANT_EN. STATUS.FLUSHING is
set while it runs. During a drain:

* no new block is started
* a block that has taken at least one sample on any antenna is completed
  from the source
* a fill that has not completed and whose block has taken no sample is
  cancelled, so the antenna takes no sample, the partition's fill is padded internally and the
  block is marked empty (no transform, no readout, no output, not counted)
* a fill that has completed, padded or not, is never cancelled, so its block
  is completed and, with ANT_EN = 0, delivered as a zero block
* slots run until no valid job is left

The pending mode or size, and in revision 1.1 the pending antenna mask, is
then applied, and new blocks are allowed again if RUN is set. A CTRL write
during a drain never ends it, even one that returns MODE, the single-carrier
size or RUN to the value in force. Release 1.0 ends the drain in the cycle
after such a write with blocks still inside, and its single-carrier round
then goes on from where it stood.

6 Registers
===========

The register port is on ``clk_cfg`` and every register lives in the
``clk_core`` domain, except STATUS.CORE_RESET, which lives in the ``clk_cfg``
domain. An access is carried across by a synchronized request and
acknowledge with the address and data held. The register map of both
revisions, its fields and the outcome of an access that meets a reset are
given in the Interface Specification, sections 6 and 7. Revision 1.1 adds
ANT_EN at 0x09 and changes the value of ID.

7 Clocks, resets and scan
=========================

7.1 Clocks
----------

The design has two clocks, which are asynchronous to each other. The table
gives them.

============  ========  ============================================
Clock         Period    Domain
============  ========  ============================================
``clk_core``  1.176 ns  Partitions, every top unit except the
                        register port's own side
``clk_cfg``   10 ns     Register port side
============  ========  ============================================

Setup uncertainty is 35 ps and hold uncertainty 10 ps, with 5% OCV derates
and 10% on the macros, which have typical views only. Setup is checked at SS
and hold also at FF. In mode ``shift`` both clocks run at 10 ns.

The top's ``clk_core`` tree is balanced to the partitions' internal insertion
delay, and the SRAM clock pins hang on the register tree. Each partition's
clock pin is driven by a chain of BUFx12 beside it, as long as brings the
top's boundary registers and the partition's port registers closest at SS
and FF together. The table gives the insertion delay and its spread over the
``clk_core`` registers and SRAMs of each level, from flat timing of the
revision 1.1 layouts in mode ``func`` (runs/revision_1_1.rst). The
partition's figures count from its own clock pin, and the clock pin's
arrival is that of the top's tree.

=======================  ===============  ===============
Figure                   SS               FF
=======================  ===============  ===============
Top, insertion           725 ps mean,     379 ps mean,
                         686 to 828 ps    359 to 437 ps
Top, spread              142 ps           78 ps
Partition, insertion     345 ps mean,     189 ps mean,
                         307 to 418 ps    166 to 236 ps
Partition, spread        111 ps           70 ps
Partition clock pins     338 to 413 ps    191 to 237 ps
=======================  ===============  ===============

The spreads include the SRAM clock pins, which arrive up to 90 ps after the
flops that drive their inputs. Clock gates with a
test enable (the ASAP7 ICG behind ``fde_clock_gate``) gate the engine's
datapath with its twiddle banks, the readout pipeline and each
channel-inverse lane. The wrapper ORs the domain's reset into the gate's
enable, so every gate is open and its registers are clocked while the core
is in reset.

No register behind a gate has a reset. The state that a reset must clear
(the engine's pass control and stage valid bits, the readout's valid bits and
the lane occupancy of the channel-inverse unit) is on the ungated clock and
takes the synchronous reset there. The gated registers hold only data and
flags that these bits qualify, and the twiddle banks are enabled only by
them. The open gate therefore clears nothing and adds nothing to the minimum
reset length (section 7.4). Its only effect is that the gated registers load
their inputs during a reset, and no function depends on it.

7.2 Reset structure
-------------------

Each reset pin (``rst_core_n``, ``rst_cfg_n``, active low) feeds a reset
synchronizer ``fde_reset_sync`` of two flops with an asynchronous clear in its
own domain. It asserts asynchronously and releases synchronously, and it
stays outside the scan chains. In each domain one distribution register
turns its output into the active-high ``reset`` of the top's units. Each
partition takes the synchronizer output directly and registers it at its
boundary, so the two registers lie on parallel paths. Datapath registers
have no reset, and control registers use the synchronous ``reset``, because
ASAP7 has no scan flop with an asynchronous reset.

The handshake outputs ``smp_ready``, ``est_ready``, ``eq_valid`` and
``cfg_ack`` are forced inactive by their domain's synchronizer output
directly, so no port accepts a transfer from the cycle in which its reset
asserts.

7.3 Reset of one domain
-----------------------

A core reset alone (``rst_core_n``) returns every ``clk_core`` register to its
reset value, the register fields included. Every block in flight is lost,
and ``smp_ready``, ``est_ready`` and ``eq_valid`` are low until the reset has
been released and the control registers have left reset. SRAM content is not
cleared, so the twiddle table and the estimates stay as written, and the
weights are rebuilt by a whole sweep before the first readout. A core reset
empties the register side's twiddle buffer and every partition's buffer, so
an entry that waits in either is never written. An entry that an engine has
already taken is written into all three of its banks or into none
(Interface Specification, section 10.2). An entry in flight can therefore
reach only some partitions, so a reset during a table write requires the
table to be written again. The register side sets STATUS.CORE_RESET and
completes any access in flight (Interface Specification, section 7.2).

A register-port reset alone (``rst_cfg_n``) clears the ``clk_cfg`` side, holds
``cfg_ack`` low and sets STATUS.CORE_RESET, because the register side cannot
know whether the core was reset meanwhile. The core and its traffic are not disturbed, and the core registers
keep their values. A write that the core had already taken is still
performed, so a write in flight at a register-port reset can take effect or
not, and the host must repeat it.

7.4 Minimum reset lengths
-------------------------

A reset must last until it has passed every register stage on its way to
the registers that it clears, and until every handshake between the clocks
that it interrupts has been withdrawn. Each stage costs one edge of the
domain's clock. The table gives the stages of each domain.

==========================================================  ===========  ===========
Stage                                                       clk_core     clk_cfg
==========================================================  ===========  ===========
Reset synchronizer, two stages                              2            2
Distribution register (top) or boundary register            1            1
(partition), on parallel paths
Total within the domain                                     3 (3.5 ns)   3 (30 ns)
==========================================================  ===========  ===========

The clock gates add no stage, because no register behind them has a reset
(section 7.1). The minimum length of ``rst_cfg_n`` is therefore 3
``clk_cfg`` periods (30 ns).

``rst_core_n`` must also be seen by the register side, which samples the
synchronized core reset through a two-stage synchronizer on ``clk_cfg``.
The first stage samples it up to one ``clk_cfg`` period after it asserts, and
the second stage one period later. At the next edge, at most three periods
after the assertion, the register side completes the access in flight and
withdraws its request. The withdrawn request reaches the core side within
about three ``clk_core`` periods (3.5 ns), inside a fourth ``clk_cfg``
period. The minimum length of ``rst_core_n`` is therefore 4 ``clk_cfg``
periods (40 ns), well above the 3.5 ns that the core domain needs. A shorter
core reset could fall between two ``clk_cfg`` edges and go unseen. The core side also ignores a
request until it has seen it low after its own reset, so a request left high
across a core reset is never performed.

7.5 Scan
--------

Scan is inserted by the project's own script after synthesis. Scan flops
(SDFH, inverting) are swapped in and the chains are stitched by location.
Chains never mix clock domains and never end on the first stage of a
synchronizer. Each partition has eight chains, and chain c of the top runs
through chain c of each partition in turn and the top's own chain c, between
``scan_in[c]`` and ``scan_out[c]``. The register port's ``clk_cfg`` flops form
a ninth chain of the top, between ``scan_cfg_in`` and ``scan_cfg_out``. The
flops of the synchronizers stay out of the chains. In mode ``func``
``scan_en`` is held at 0 by case analysis. In mode ``shift`` the SE pins of
the scan flops are held at 1 and ``scan_en`` stays free, because a clock gate
whose SE pin is held at 1 passes no clock edge in the timer. Every register
is then clocked in shift, and ``scan_en`` is timed into the clock gates' SE
pins.

8 Floorplan
===========

8.1 Partition
-------------

A partition is about square, with side S. Its twelve macros cover
8 x 281 + 3 x 361 + 1,404 = 4,735 um². Its standard cells, estimated at
28,000, cover about 4,400 um², since the 3,000 flops of 1,100 um² that the
memory loop does without would have been a quarter of them. At 54%
utilization this gives S = sqrt((4,735 + 4,400) / 0.54), about 130 um.

Inside a partition the eight bank macros stand in back-to-back pairs around
the butterfly and multiplier logic, the twiddle macros sit next to the
multipliers, and the weight macro sits by the readout and the east pin band.
Every macro has its signal pins on its west edge on M4, so each is placed R0
or MY with its pins toward its logic. Utilization is counted as standard
cells including taps plus macros over the core area, on the routed database.
All top-level pins of a partition lie on its east edge, in the lower half.

8.2 Top outline
---------------

The top's bounding box is W x H with W : H = 3 : 2. Its northeast corner, x
from 2W/3 to W and y from H/2 to H, belongs to the symbol demapper and is
blocked on every layer, with no rows. The L holds five squares of side S
with 12 um channels between them. Partition 2's pins face the notch, so a
12 um routing channel runs between partition 2 and the notch's inner
vertical edge. The north row therefore sets the width: partition 3, a
channel, partition 2 and the channel to the notch give
2W/3 = 2S + 2 x 12 um = 284 um, plus the core margin at the west edge. With a
4 um margin this is W = 432 um and H = 2W/3 = 288 um. The height then holds
two rows and a channel (2S + 12 um = 272 um) with 16 um to spare. The south
row (3S + 2 x 12 um = 414 um) leaves 18 um, which goes to the top-logic
square and the channel beside partition 1.

The table gives the placement of the squares, with (0, 0) at the southwest
corner.

========================  ===============================================  ===========
Square                    Content                                          Orientation
========================  ===============================================  ===========
South-west                Partition 0                                      R0
South-middle              Top logic, four estimate buffers and the         Macros R0
                          staging buffer                                   or MY
South-east, under the     Partition 1                                      MY
notch
North-west                Partition 3, at the end of the short leg, the    R0
                          farthest from the estimate buffers and the
                          crossbar
North-middle, against     Partition 2                                      R0
the notch
========================  ===============================================  ===========

With these orientations every partition's pin band lies within one channel
of the top logic. Partition 2's band reaches it down the channel along the
notch, and partition 3's band through the crossing of the channels. The five
``fakeram_256x128`` of the top-logic square cover 7,022 um², about 42% of
the square.

The plain channels between partitions are at most 12 um wide and hold only
top-level buffers and pipeline registers. Every partition port is registered
on the partition side, and the crossbar paths to partition 3 get a pipeline
register in the channel, matched on the other partitions so that the schedule
stays the same for all four.

8.3 Pins
--------

Samples enter on the west edge at the height of the channel between the rows
and are registered there by ``fde_sample_skid``. Without that register the
sample ports ran straight to the partitions' east-edge pins, across a whole
partition, and missed setup by 122 ps after global route (Design review,
F5). Estimates, the register port and scan use the south edge under the top
logic. ``eq_`` leaves on the notch's inner vertical edge,
x = 2W/3, close to its lower end.

8.4 Frozen outlines
-------------------

The RTL is frozen, and the outlines below are fixed with it. They are derived
from the routed partition of the first full pass (stitched scan chains,
commit 4cc5798), whose standard cells with taps plus macros cover
10,704 um², 54.3% of its 140.4 um core. The side is chosen on the row grid
(0.27 um) with a core margin of 1.08 um. The table gives the candidates.

=========  ============  =================================
Side S     Core side     Utilization at 10,704 um²
=========  ============  =================================
142.56 um  140.40 um     54.3%, above the target
143.10 um  140.94 um     53.9%, 20 um² short of the target
143.37 um  141.21 um     53.7%, 60 um² short of the target
=========  ============  =================================

S = 143.37 um is frozen, since repair and hold buffers move the routed area
by more than 20 um² from one run to the next. The top follows from S as in
section 8.2: H = 6 um + 2S + 2 x 12 um, rounded up to 1.08 um, is 317.52 um,
and W = 1.5 H = 476.28 um, with the notch from (317.52, 158.76). Partition 2's
east edge then lies at 304.74 um, 12.78 um from the notch. The floorplan
scripts set these outlines, and the floorplan check holds every placed and
routed database to them. The sign-off limits also hold them as goals on the
die area: at most 20,556 um² for the partition (143.37 um square, 20,555 um²)
and at most 151,229 um² for the top's bounding box (476.28 x 317.52 um,
151,228 um²). From this freeze on, an RTL change needs a reason from a
report, a review finding or a failing test.

8.5 Size
--------

The plan estimated 28,000 cells for a partition and 16,000 for the top's own
logic, about 128,000 for the whole design. The frozen design is larger. The
table gives the planned size that replaces the estimate, in standard cells
without the 53 SRAM macros. Cells at synthesis are those of the flow's flat
synthesis (``1_synth_stat.txt`` of each level, the ``synth_cells`` figure of
its whole sign-off run), and placed cells are those of the routed database
without taps, fill and decap (``placed_cells`` of the same run and the Vt
report). The partition figures come from the layout of commit b4fe45c
(runs/antenna_signoff.rst) and the top's from that of commit 4fb07de
(runs/top_signoff.rst).

=================  ========  =========  =======  ==========
Level              Estimate  Synthesis  Placed   Placed
                                                 against
                                                 estimate
=================  ========  =========  =======  ==========
``fde_antenna``    28,000    38,338     45,659   +63%
``fde_top``, own   16,000    17,193     23,193   +45%
Whole design       128,000   170,545    205,829  +61%
=================  ========  =========  =======  ==========

The whole design counts four partitions and the top's own cells.

The sign-off size check counts 35,199 cells in a partition and 15,919 at the
top with buffers and ties left out, against the specification's planned
sizes of 56,000 and 32,000.

The breakdown by unit comes from a hierarchical synthesis of each level with
the flow's settings, in which only the units keep their boundaries
(``python3 scripts/unit_size.py LEVEL --out DIR``, one thread). Combinational
cells lose their unit's name in the flat netlist, so the routed database is
not counted by unit. The table gives the partition's units. Their total of
38,335 is within 3 cells of the flat synthesis.

===============  =================  ======  =====  =====
Instance         Module             Cells   Flops  Share
===============  =================  ======  =====  =====
``u_engine``     ``fde_engine``     25,977  2,729  67.8%
``u_readout``    ``fde_readout``    8,236   415    21.5%
``u_pingpong``   ``fde_pingpong``   2,423   3      6.3%
``u_fill``       ``fde_fill``       562     41     1.5%
``u_slot_ctrl``  ``fde_slot_ctrl``  223     34     0.6%
Port registers   ``fde_antenna``    914     250    2.4%
Total                               38,335  3,472
===============  =================  ======  =====  =====

A second run that also keeps the engine's blocks (``--also fde_twiddle_mult
fde_butterfly fde_twiddle_table fde_addr_gen``) gives the engine 28,154
cells, of which the three twiddle multipliers take 14,547 (4,849 each), the
butterfly 2,358, the three twiddle tables 1,473 and the two address
generators 660. The remaining 9,116 are the engine's pipeline registers,
bank crossbars and control.

The table gives the top's units. Their total of 18,648 is 8% above the flat
synthesis, since synthesis can't optimize across the kept boundaries, so
each unit's share is the better figure.

==========================  ===================  ======  =====  =====
Instance                    Module               Cells   Flops  Share
==========================  ===================  ======  =====  =====
``u_chinv``, one lane       ``fde_chinv``        8,066   1,029  43.3%
``u_combiner``              ``fde_combiner``     4,532   339    24.3%
``u_eq_out``                ``fde_eq_out``       2,449   460    13.1%
``u_regs``                  ``fde_regs``         1,030   197    5.5%
``g_sample[*].u_skid``, 4   ``fde_sample_skid``  992     204    5.3%
``u_sequencer``             ``fde_sequencer``    663     104    3.6%
``u_cfg_port``              ``fde_cfg_port``     348     78     1.9%
``u_estimates``             ``fde_estimates``    30      0      0.2%
``u_reset_core``, ``_cfg``  ``fde_reset_sync``   10      4      0.1%
Boundary registers          ``fde_top``          528     242    2.8%
Total                                            18,648  2,657
==========================  ===================  ======  =====  =====

A run that also keeps the lane and the combiner's adders (``--also
fde_chinv_lane fde_combiner_sum``) puts 5,254 cells in the one
channel-inverse lane, in line with the 5,300 per lane of the first
synthesis, and 1,151 in each of the combiner's two group adders.

The partition's estimate was made in area, and the area held: its standard
cells cover about 4,860 um² at synthesis (the standard-cell lines of
``1_synth_stat.txt``) against the 4,400 um² of section 8.1, so the outline
derived from it stands. The count did not hold, because the mapped cells are
smaller than assumed, 0.127 um² per cell against 0.157 um². Two thirds of
them are in the engine, and half of the engine's are in the three
multipliers. The top came within 8% of its estimate, since its lane count
was chosen for that (runs/first_synthesis.rst). It rose from 16,509 cells at
the first synthesis to 17,202 on the frozen RTL (macros and partitions
counted as one cell each), which added the west-edge sample registers
(Design review, F5).

Placement and repair add 19% to the partition's cells and 35% to the top's.
The flow names every cell that it adds after the OpenROAD command that added
it, which gives the count by origin on the routed database (``--database
build/LEVEL/6_final.odb``). The table gives it. Of the synthesized cells,
3,139 in the partition and 1,272 at the top are gone from the routed
database, nearly all of them the buffers of synthesis (3,138 and 1,272),
which the flow removes ahead of placement.

===================================  ===========  =========
Origin                               fde_antenna  fde_top
===================================  ===========  =========
Synthesis                            35,199       15,921
Hold repair                          4,516        2,671
Gain buffering ahead of placement    3,987        1,807
Slew, capacitance and timing repair  705          1,703
Clock tree                           948          756
Port buffers                         304          335
Placed                               45,659       23,193
===================================  ===========  =========

Hold buffers are the largest addition at both levels. The flow repairs hold
in both modes at once, since it leaves ``scan_en`` free, so the scan
connections between neighbouring flops take their share of them.

9 Power
=======

Partitions route signals on M1 to M6 and carry their grid to M6, with M5
straps over the macros and supply pins on M6. The top routes signals on M1 to
M7, joins the partitions' M6 pins with M7 straps, and uses M8 and M9 for power
only. The table gives the top's straps above M6.

=====  =========  ========  ==========================================
Layer  Width      Pitch     Purpose
=====  =========  ========  ==========================================
M7     0.544 um   5.4 um    Joins the partitions' M6 supply pins
M8     2.0 um     6 um      Spreads the bump current
M9     2.0 um     6 um      Carries the bumps
=====  =========  ========  ==========================================

The pitch is that of one VDD and one VSS strap. M8 and M9 are as wide as the
LEF allows (2.0 um) and as close as its wide-metal spacing allows (1.0 um),
because at 0.4 ohm a square they carry the bump current sideways.

9.1 Bumps
---------

The top is fed from flip-chip bumps with 16 um pads on M9, 50 um apart for
each rail. Each partition draws about 104 mA of the rail's 464 mA (72.5 mW
at 0.7 V over 143 x 143 um, 3.5 W/mm²), so the bump map is tied to the
partitions. Every partition has the same 3 x 3 bumps of each rail, on its
centre lines and 50 um to either side, and gaps over 60 um between them are
filled evenly. The VSS bumps share the VDD bumps' columns and sit 25 um
higher, so that pads of the two rails stay more than a pad apart. A pad joins
every strap of its rail that lies wholly under it (two or three M9 straps),
and a pad that would overhang the end of a strap at the notch is moved back
onto it. The IR analysis models each pad as three feed points on each of
those straps, 4 um apart. ``scripts/bump_sources.tcl`` writes them from the
top's power grid, and ``make check-bump-sources`` holds the sign-off
configuration to them.

The table gives the currents and the drop of each part of the worst path of
the grid above, from a trial on the routed top of commit 4fb07de with this
grid and bump map built in its place, and split by ``scripts/ir_path.py``
(runs/closure.rst).

===========================  ==============  ==============
Quantity                     VDD             VSS
===========================  ==============  ==============
Bumps, feed points           51, 441         51, 450
Current per bump             9.1 mean,       9.1 mean,
                             33.6 max mA     35.4 max mA
Current per feed point       1.05 mean,      1.03 mean,
                             8.9 max mA      7.7 max mA
M7 strap on the worst path   1.0 mA          0.75 mA
Drop in M9, V8, M8           0.40 mV         0.81 mV
Drop in V7, M7               0.45 mV         0.34 mV
Drop in V6                   0.99 mV         0.85 mV
Drop in the M6 pin segment   7.50 mV         9.26 mV
Worst drop                   9.35 mV, 1.34%  11.26 mV, 1.61%
===========================  ==============  ==============

The analysis draws each partition's current at the middle of each of its M6
supply pins, so four fifths of the worst drop fall in the 1.6 to 2.3 um of M6
between that point and the nearest M7 strap. Everything above M6 adds under
1.2 mV. The first grid had M8 and M9 straps every 10 um and one fed strap
under each pad, and dropped 21.8 mV (3.11%) on VDD, half of it in M8 where
the bump current ran up to 74 um sideways to the partition's centre.

9.2 IR-drop budget
------------------

The static IR drop of 2.5% per rail is shared out between the levels, because
their drops add. The table gives the split.

==========  ======  ============================================================
Level       Budget  Current sources
==========  ======  ============================================================
Partition   0.5%    Its own cells, 1.6 mW per ``fakeregfile_128x64``, 1.0 mW per
                    ``fakeram7_128x64``, 2.8 mW per ``fakeram_256x128``
Top         2.0%    Its own cells, 2.8 mW per ``fakeram_256x128``, and each
                    ``fde_antenna``'s measured total power drawn at its supply
                    pins
==========  ======  ============================================================

The first split gave 0.7% to the partition and 1.8% to the top. The frozen
partition dropped 0.34% on its own grid (runs/antenna_signoff.rst), so 0.2%
of its share was moved to the top, where the drop of the partitions' current
through the top's grid is taken. The sum stays 2.5%.

The partition's power at the top is its own measured total power, 72.5 mW
at TT on the workload.

10 Threshold voltages
=====================

The technology set-up script removes SLVT from every cell list, and nothing
else in the kit changes. Synthesis maps to RVT and LVT with RVT first, so
flops, clock buffers, ties and fill are RVT.

The Vt report counts each level's standard-cell instances by flavor, leaving
out taps, fill and decap. It fails on any SLVT instance or an RVT share under
30% at either level.

11 Revision 1.1: antenna enable
===============================

A handset must be able to leave an antenna out of the combination when its
RF chain is powered down or its estimates are unusable. Revision 1.1 adds
this as the register ANT_EN and changes the value of ID (Interface
Specification, section 6). The partitions, the combiner and the schedule are
unchanged. With all four antennas enabled, which is the state after a core
reset, revision 1.1 behaves as release 1.0 apart from the ID and the drain
rules of section 5.5.

11.1 Antenna mask
-----------------

ANT_EN holds one enable bit per antenna (bit a for antenna a) in the
``clk_core`` register file. The sequencer keeps a second copy of four flops,
the applied mask, which every unit uses. Both reset to 4'b1111 at a core
reset, and a register-port reset leaves both unchanged. The applied mask
takes the value of ANT_EN only in the cycle in which a drain ends, so every
block and every weight sweep sees one mask. The table lists where the
applied mask acts on a masked antenna a.

=====================  ======================================================
Unit                   Effect of a masked antenna a
=====================  ======================================================
Sample port            ``smp_ready[a]`` is held low, so no sample is taken
                       from its source (``smp_ready`` = west-edge register
                       ready, core out of reset and mask).
Fill                   The partition's fill is fed in every cycle in which it
                       is open, with partition ``smp_valid[a]`` =
                       ((sample_valid[a] | ~mask[a]) & fill_open[a]) |
                       fill_pad[a]. Up to two samples taken before the mask
                       was applied still wait in the west-edge register and
                       enter the padded fill first. The padding takes what
                       the register then loads from the antenna's
                       ``smp_data`` lane, which never reaches ``eq_``.
Channel inverse        The estimate of antenna a is forced to zero at the
                       lane's estimate input, in both reads of a bin.
Partition, combiner    Unchanged. The partition transforms and weights its
                       block as before, with a weight of zero.
=====================  ======================================================

With the estimates of masked antennas at zero, the steps of section 4.5 give
for each bin

    w_a = conj(h_a) / (sum of \|h_b\|^2 over the enabled antennas b + NOISE_VAR)

for an enabled antenna a, and w_a = 0 (mu_i = mu_q = 0) for a masked one. P,
D, L and with them the block exponent f are formed from the enabled antennas
only, and a masked antenna's weight carries the bin's f with a zero mantissa.
The ranges of section 4.5 hold under any mask. The combiner's sum therefore
holds the enabled antennas only. With ANT_EN = 0 every weight is zero (with
f = 0 when NOISE_VAR is also 0), and blocks still leave on ``eq_`` at the
schedule's rate with every value zero.

Estimates can still be written for a masked antenna. They are ignored while
it is masked and used by the sweep that restarts when it is enabled again.

11.2 Change of mask
-------------------

A write to ANT_EN whose bits 3:0 differ from the value ANT_EN holds raises the
same one-cycle drain request as CTRL.FLUSH, and the drain runs as in section
5.5. A write of the value already held does nothing. The drain ends in the
first cycle in which every block has left and no new drain request arrives.
The applied mask takes ANT_EN in the next cycle, from the registered state
of the drain, and new blocks are allowed from the cycle after. A pending
MODE or size is taken in the cycle in which the drain ends.

A padded fill takes no sample. In single-carrier mode a block whose first
fills all fall on masked antennas has therefore taken no sample when its slot
ends, and its second fills wait for the enabled sources. If a drain starts
while an enabled second fill of such a block has taken no sample, the block
is dropped there: its second fills are padded and cancelled, and the readout
of its padded first fills is cancelled, so the block gives no output and is
not counted, as a block dropped at its first fill. A block whose second fills
have taken a sample is completed from the source. With every antenna enabled
no block is dropped this way, and the drain is that of section 5.5.

If the applied mask changes there, WEIGHTS_VALID is cleared and the weight
sweep restarts as at a rising RUN: the sweep is stopped, the channel-inverse
unit empties, and a new sweep starts from address 0 at the current sweep
size. The first weighted readout waits for that whole sweep, so no weight of
the old mask is used after the drain. A drain that ends with ANT_EN equal to
the applied mask, for example after the old value was written back during
the drain, restarts nothing, and the weights stay valid. A CTRL.FLUSH with
ANT_EN unchanged behaves as in release 1.0.

When a MODE or size change and a mask change wait for the same drain, both
are taken at its end. The mask's restart runs at the old sweep size. The
size change then restarts the sweep again at the new size when the first
weighted readout is due (section 5.4), so the weights wait for a whole sweep
at the new size. When RUN is clear at the end of the drain, no sweep runs
until RUN is set, and the rising RUN restarts the sweep as in section 5.4.

The time from the end of the drain to WEIGHTS_VALID follows from the
sequencer and the channel-inverse unit. Cycle D is the cycle in which the
drain ends.

* The applied mask and the restart flag are set from D+2, and the sweep
  request to the unit falls in D+3. The one lane issues a bin at frame 7 of
  the free-running 3-bit frame counter, so its last bin of the old mask
  issues in a cycle t from D-4 to D+3.
* A bin stays in the lane for four frames of 8 cycles. The unit is empty from
  t+33, and the restart flag clears at the end of that cycle.
* The sweep request rises again in t+35. A sweep starts only at frame 6,
  which is t+39, and it issues its first bin at t+40.
* The last of the N bins issues 8(N-1) cycles later, and its weights are
  transferred 31 cycles after its issue, the cycle in which ``sweep_done`` is
  high. WEIGHTS_VALID is set from the next cycle, t + 8N + 64.

WEIGHTS_VALID is therefore set 8N + 60 to 8N + 67 cycles after the end of the
drain when the unit was sweeping, and earlier when it was idle. The sweep
itself takes 8N of them with the one lane built, and the restart latency the
other 60 to 67.

With more lanes the steps are the same, with the lane offsets {0, 4} for two
lanes and {0, 1, 2} for three. The last bin of the old mask issues in the
last issue cycle t up to D+3, and the new sweep starts at the first frame 6
from t+35. For every lane count that start falls in D+35 to D+42, and lane 0
issues the first bin in the next cycle. The table gives the last bin's issue
and the resulting interval from D to WEIGHTS_VALID, which is set 32 cycles
after that issue.

======  ==========================================  ================================
LANES   Last bin issues after the start             Drain end to WEIGHTS_VALID
======  ==========================================  ================================
1       8N - 7                                      8N + 60 to 8N + 67
2       4N - 3                                      4N + 64 to 4N + 71
3       1 + 8 floor((N-1)/3) + ((N-1) mod 3)        ceil(8N/3) + 65 to ceil(8N/3) + 72
                                                    at 64, 256 and 1,024 points,
                                                    ceil(8N/3) + 63 to ceil(8N/3) + 70
                                                    at 128 and 512
======  ==========================================  ================================

Every lane count therefore sets WEIGHTS_VALID at most ceil(8N / LANES) + 72
cycles after the end of the drain. The Interface Specification, section 9.5, states the outage
for each size as the sources see it.

11.3 Implementation
-------------------

Revision 1.1 is built from ``rtl/`` as release 1.0 was, and both levels are
laid out anew with the flow of release 1.0. The partitions' RTL is that of
release 1.0. The table lists the modules that differ from release 1.0
(commit da5d2f3).

=================  ==========================================================
Module             Change
=================  ==========================================================
``fde_regs``       ANT_EN at 0x09 with its decode and readback, the drain
                   request on a change, ID 0x46444532
``fde_sequencer``  Applied mask, taken at the end of a drain, and the sweep
                   restart on a change. A drain holds until every block has
                   left, and a completed fill is never cancelled (section 5.5)
``fde_chinv``      Estimate of a masked antenna forced to zero at the lane's
                   input
``fde_top``        Mask on ``smp_ready`` and on the partitions' fill valid,
                   connections
=================  ==========================================================

The change was first made as an ECO on the routed top of release 1.0. Its
scripts stay in ``eco/`` and ``flow/eco*`` with ``signoff/fde_top_eco.toml``,
outside the build, and run at commit 93b28d3 (runs/eco_ant_en.rst).
