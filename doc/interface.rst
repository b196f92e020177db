Zaffre-CDE slice: interface
===========================

This note specifies what is seen at the slice's ports and registers. Times
are in cycles of the named clock. ``NUM_ENGINES`` is 2 in this revision.

There are three revisions in one outline with the same pins. The base
revision ties ``out_side`` to zero, the final revision adds the timing-error
estimator, and the metal revision is the final revision changed in its metal
layers only, with a sticky ``STATUS`` bit 1 and its revision number in
``ID``. Where this note gives no revision, it holds for all three.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.5 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``smp_data``
     - in
     - 32
     - ``clk``
     - west
     - lane k at ``[16k+15:16k]``, I in the upper byte, Q in the lower,
       two's complement
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - west
     - all lanes carry a sample
   * - ``smp_start``
     - in
     - 1
     - ``clk``
     - west
     - first beat of a block on all lanes
   * - ``out_data``
     - out
     - 40
     - ``clk``
     - east
     - sample j at ``[20j+19:20j]``, I in the upper 10 bits
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - east
     - ``out_data`` carries two samples
   * - ``out_start``
     - out
     - 1
     - ``clk``
     - east
     - first beat of an output block
   * - ``out_side``
     - out
     - 24
     - ``clk``
     - east
     - sideband, zero in the base revision, the timing error and level of
       each block in the final revision (see Sideband)
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     - register port clock, 250 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - south
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - south
     - request, held until acknowledged
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - south
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - south
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - south
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - south
     - read data, valid with ``reg_ack`` and held until the next
       acknowledge
   * - ``scan_en``
     - in
     - 1
     - shift
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - shift
     - south
     - chain inputs; chain 15 is on ``reg_clk``
   * - ``scan_out``
     - out
     - 16
     - shift
     - south
     - chain outputs, low until the chains are stitched

All outputs come straight from flip-flops. ``smp_*`` inputs reach their first
flip-flops through at most a buffer, since the distributor drives them
unregistered with 433 ps of the 667 ps cycle already used.

Sample bus
----------

A block is 320 valid beats from a beat with ``smp_start``; the beats need not
be consecutive. Lane k's samples belong to engine k. The framing rules of the
design plan apply: a start inside a block drops the partial block, and a valid
beat outside a block is dropped. ``smp_start`` is ignored while ``smp_valid``
is low. Each error sets its bit in ``ERRORS`` and increments ``ERROR_COUNT``
once: a cut block counts once, every dropped beat outside a block counts once
(a block sent without a start counts 320), and an overflowing block counts
once.

Output bus
----------

Each input block gives one output block of 192 samples in 96 beats, in the
order in which the blocks arrived: lane 0's block, then lane 1's, for each
pair of blocks that started together. Beat ``b`` of a block carries output
samples ``2b`` (bits 19:0) and ``2b + 1`` (bits 39:20). ``out_start`` is
high on beat 0 only. Beats of one block need not be consecutive.
``out_valid`` is low and ``out_data`` is zero between beats.

Output sample ``i`` of the block from input block ``x`` is

    ``y[i] = SAT_10(R(IFFT256(P(H * FFT320(8 x)))[i + 32], 1))``

with the stage scaling of the design plan applied inside each transform, ``P``
the selection of in-band bins, and ``H`` the coefficients in force (see
collisions below).

At full rate (``smp_valid`` always high, back-to-back blocks) the slice takes
1.5 new samples and sends 1.2 samples per cycle, measured over whole frames
of 320 cycles. The latency from the last beat of an input block to the first
output beat of its block is at most 6 frames (1920 cycles); a block that
completed just after a frame boundary adds one frame to this and to the blocks
behind it until the engines go idle.

Sideband
--------

``out_side`` carries the timing-error estimate of each output block on the
block's first two beats. Beat 0, the beat with ``out_start``, carries the
timing error ``e`` and beat 1 the level ``l``. Both are signed 24-bit values
computed by the engine from the block's own spectrum, as the design plan
specifies in section "Timing-error estimator". Every other beat of the block
and every cycle without a beat carry zero.

.. list-table::
   :header-rows: 1

   * - cycle
     - ``out_valid``
     - ``out_start``
     - ``out_side``
   * - beat 0 of a block
     - 1
     - 1
     - ``e``, two's complement
   * - beat 1 of a block
     - 1
     - 0
     - ``l``, two's complement
   * - beats 2 to 95 of a block
     - 1
     - 0
     - zero
   * - no beat
     - 0
     - 0
     - zero

A value is valid on its beat and belongs to the block that the beat starts or
continues. Beats of one block need not be consecutive, so ``l`` is sent on the
block's second beat whenever that beat comes.

``e`` is the imaginary part and ``l`` the real part of the block's rotated
correlation sum. A signal that arrives ``t`` symbols late against the sample
grid gives ``e`` about ``l tan 2 pi t``, positive for a late signal and zero
on the symbol-aligned grid, with its extremes at ±0.25 symbol. A timing loop
takes ``e`` from every block, one value per 192 output samples. ``l`` scales
with the power in the roll-off band, so it can normalize the loop gain and
shows whether the estimate carries signal. At 32 LSB rms per input component
and the 50 km coefficients with gain 1.5, ``l`` is about 2,100 and ``e``
changes by about 12,400 per symbol near zero.

Special cases:

* Empty frames send no block and therefore no value.
* A core reset drops the values of blocks in flight with the blocks.
  ``out_side`` is zero while the reset is asserted and stays zero until beat
  0 of the first block after it.
* A register reset has no effect on ``out_side``.
* A coefficient write while a block is in flight reaches the estimate in the
  same way as the block's samples, since both come from the same products.
* The base revision drives zero on ``out_side`` at all times, on every beat.

Register port
-------------

``reg_clk`` runs at 250 MHz whenever an access is outstanding or
``reg_rst_n`` is low, and may stop otherwise. Other frequencies are not
supported, because the delay after a core reset before the core takes a
request is sized for this clock.

Handshake
~~~~~~~~~

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds all four until it samples ``reg_ack`` high.
``reg_ack`` is high for exactly one cycle; ``reg_rdata`` is valid in that
cycle and holds until the next acknowledge. In the cycle after it sees the
acknowledge, the host either drops ``reg_req`` or presents the next request,
so back-to-back requests are allowed. The port ignores ``reg_req`` in the cycle
in which ``reg_ack`` is high.

Every access is carried into the core clock domain with a four-phase
handshake through two-stage synchronizers, performed there and acknowledged
back. The address, write data and coefficient staging registers are held
stable on the ``reg_clk`` side while they are crossed. Outside resets, the
host samples ``reg_ack`` on the fourth or fifth rising edge of ``reg_clk``
after the one that first samples ``reg_req``, and a coefficient access up to
two edges later.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x0CDE0002, metal revision 0x0CDE0102
     - ``[31:12]`` 0x0CDE0, ``[11:8]`` metal revision (0 in the base and
       final revisions, 1 in the metal revisions), ``[7:0]``
       ``NUM_ENGINES``
   * - 0x001
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` busy: a block is in flight in some engine; ``[1]`` block
       complete and waiting (sticky in the metal revision, see below);
       ``[2]`` some engine clock running. Bit 2 reads 0 after a core reset
       until a block arrives, and coefficient accesses do not set it.
   * - 0x002
     - ``ERRORS``
     - RW1C
     - 0
     - sticky: ``[0]`` start_early, ``[1]`` start_missing, ``[2]``
       overflow; writing 1 clears a bit
   * - 0x003
     - ``ERROR_COUNT``
     - RO, write clears
     - 0
     - ``[15:0]`` framing errors, saturating at 0xFFFF
   * - 0x004
     - ``BLOCK_COUNT``
     - RO, write clears
     - 0
     - ``[31:0]`` input blocks accepted (groups of ``NUM_ENGINES``), wraps
   * - 0x005
     - ``SCRATCH``
     - RW
     - 0
     - ``[31:0]`` no function
   * - 0x006
     - ``SIDEBAND``
     - RW
     - 1
     - ``[0]`` enable: the estimator's words go out on ``out_side``;
       ``[31:1]`` read zero and ignore writes. Only in the metal revision of
       ``cde_slice3``, see "Sideband enable"
   * - 0x800 + 2m
     - ``COEF_LO[m]``
     - RW
     - none
     - write: loads the low staging word; read: ``H[m][31:0]``
   * - 0x801 + 2m
     - ``COEF_HI[m]``
     - RW
     - none
     - write: ``H[m] = {wdata, staging}`` in every engine; read:
       ``H[m][63:32]``

``STATUS`` bits 0 and 2 read zero within three frames (960 ``clk`` cycles)
of the last output beat once no block is in flight or waiting. In the base
and final revisions bit 1 follows the engines, one ``clk`` cycle late. It is
high from a block's last beat to its engine's next frame start, from one
cycle to a whole frame, so a poll does not see every block.

In the metal revision ``STATUS`` bit 1 is sticky. It is set at the end of
every ``clk`` cycle in which some engine holds a complete block that waits
for its frame start, and cleared at the end of the ``clk`` cycle in which the
core performs a read of ``STATUS``, which is the cycle in which it takes the
read value. A read returns the bit as it stood before that cycle. A block
waiting in the cycle of the read sets the bit again (set wins). A read
therefore returns 1 exactly when some block waited in a cycle since the
previous read of ``STATUS``, that read's own cycle included. A poll after a
block was accepted reads 1, and the next poll reads 0 unless a block has
waited since, which includes the same block still waiting for its frame
start. A write to ``STATUS`` does not clear the bit. The core reset clears
it, and the register reset leaves it alone.

``m`` runs from 0 to 255 (0x800 to 0x9FF). Every other address reads zero
and ignores writes, and is acknowledged like any other, and so does 0x006 in
every design but the metal revision of ``cde_slice3``. ``ERRORS``,
``ERROR_COUNT``, ``BLOCK_COUNT``, ``STATUS`` and ``SCRATCH`` live on the core
side and are cleared by the core reset.

Coefficient format
~~~~~~~~~~~~~~~~~~

``H[m] = c + js`` is the coefficient of IFFT bin ``m`` (FFT bin ``m`` for
``m < 128``, ``m + 64`` otherwise), with 1.0 at 2^16. The word holds three
signed 21-bit terms: ``[20:0] T0 = c``, ``[41:21] T1 = s - c``, ``[62:42] T2
= c + s``; bit 63 is stored and read back but not used. The terms are used as
written, so software must keep ``T1 = s - c`` and ``T2 = c + s`` consistent.

A coefficient read returns engine 0's RAM; every engine holds the same word
because every write is broadcast. A write is acknowledged only after it has
landed in every engine's RAM.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - coefficient write or read against the multiply's reads
     - the multiply has priority; the access waits for the next out-of-band
       or idle cycle of the RAM, at most 8 cycles in a running frame and 2
       when the engine is stopped
   * - coefficient write while a block is in flight
     - bins multiplied before the write use the old ``H[m]``, later bins the
       new one; a block that starts after the acknowledge uses the new
       value only
   * - ``COEF_LO`` write then a read of any address then ``COEF_HI``
     - the staging word is kept; the high write commits ``{wdata,
       staging}``
   * - two ``COEF_HI`` writes without a ``COEF_LO`` write between
     - both commit the same staging word
   * - ``ERRORS`` write against a new error of the same bit in the same cycle
     - the bit stays set (set wins)
   * - ``STATUS`` read against a waiting block in the same cycle (metal
       revision)
     - the read returns bit 1 as it stood before that cycle and the bit
       stays set (set wins)
   * - ``STATUS`` read pending across a core reset (metal revision)
     - the reset clears bit 1. A read that the core performs after the reset
       returns 0 unless a block has waited since the reset. A read that the
       core performed before the reset and does not repeat returns the value
       that it read then (see the row on a core reset while an access is
       pending)
   * - ``STATUS`` read cut off by a register reset (metal revision)
     - if the read had reached the core, bit 1 is cleared there although no
       acknowledge returns; the event is not reported again
   * - ``SIDEBAND`` write against a block's load in the same cycle (metal
       revision of ``cde_slice3``)
     - the block keeps the old enable on both words; the next block loaded
       takes the new one
   * - ``SIDEBAND`` core reset alone, with traffic running (metal revision of
       ``cde_slice3``)
     - the enable returns to 1 with the reset, and the first block after the
       reset carries its words; a ``SIDEBAND`` access pending across the
       reset is performed after it, as any access
   * - ``SIDEBAND`` register reset alone, with traffic running (metal
       revision of ``cde_slice3``)
     - the enable keeps its value and ``out_side`` is not disturbed; a write
       that had reached the core lands although no acknowledge returns
   * - ``ERROR_COUNT`` or ``BLOCK_COUNT`` write against an increment in the
       same cycle
     - the counter is 0 after the write; the increment is lost
   * - register accesses against each other
     - only one access is outstanding; the next is taken in the cycle after
       the acknowledge, in order
   * - core reset (``rst_n``) with no access pending
     - core-side registers, engines and pipelines are cleared; blocks in
       flight and partly received are lost and never sent; coefficient RAM
       contents are kept
   * - core reset while an access is pending
     - an access that the core has not yet performed when the reset acts is
       performed once the reset ends (a write lands, a read returns the value
       after the reset) and then acknowledged. An access that it has
       performed completes with its result from before the reset and is not
       repeated, unless the reset acts within one ``reg_clk`` cycle of the
       perform, in which case it may be performed again after the reset
   * - register reset (``reg_rst_n``) with an access pending
     - the access is never acknowledged after ``reg_rst_n`` has fallen, and
       ``reg_rdata`` keeps its value. If the access had reached the core, it
       still completes there (a write lands). An acknowledge that the port
       launched on the edge before ``reg_rst_n`` fell belongs to an access
       acknowledged before the reset, and the host may see it on the next
       edge. The first access after the reset ends completes normally with
       its own data, once the cut access's handshake with the core has
       returned to idle
   * - register reset during traffic
     - no effect on samples, blocks or the output bus
   * - either reset: first access after it ends
     - taken in the first cycle in which ``reg_req`` is high, the port's reset
       has ended and no earlier handshake is outstanding; it completes
       normally. In the metal revision of ``cde_slice3`` a first read of
       ``SIDEBAND`` returns 1 after a core reset and the value before the
       reset after a register reset

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous and active low. Each is
synchronized in its own domain by two flip-flops and then held for four more
cycles of that clock, so the shortest pulse that is always seen is two cycles
of its clock (1.4 ns for ``rst_n``, 8 ns for ``reg_rst_n``).

The core reset acts on the fourth rising edge of ``clk`` after ``rst_n``
falls. From then on every ``out_*`` port is zero until the first block after
the reset. The core reset ends 6 cycles after ``rst_n`` rises. While it is asserted every clock gate is
on, so a stopped engine is reset too.

The register reset asserts without waiting for its synchronizer. The
register port's logic is reset on the first rising edge of ``reg_clk`` after
``reg_rst_n`` falls. A fall inside a flop's setup window of an edge may count
as after the following edge. The register reset ends 6 cycles after
``reg_rst_n`` rises.

Neither port accepts a transfer while its logic is in reset. Sample beats
are taken from the eighth rising edge of ``clk`` after ``rst_n`` rises;
earlier beats are dropped without an error. A register request waits until
both resets have ended.

Scan shift
----------

While ``scan_en`` is high every clock gate is open, the SRAM port gates
among them, so each SRAM is clocked with whatever its control flops hold.
Every SRAM's contents, the coefficients among them, must be taken as lost
after scan shift. After scan the slice must be reset with both resets and its
coefficients loaded again before samples are sent.

Three-engine slice
------------------

``cde_slice3`` is the slice with ``NUM_ENGINES`` = 3 and the base
revision's function. Its final revision, built as ``cde_slice3_final``,
adds the timing-error estimator on ``out_side`` and keeps the module and
cell name ``cde_slice3``. Everything in this note holds for both, with
``NUM_ENGINES`` = 3, except as follows.

.. list-table::
   :header-rows: 1

   * - item
     - ``cde_slice`` (all revisions)
     - ``cde_slice3``
   * - top module and library cell
     - ``cde_slice``
     - ``cde_slice3``
   * - ``smp_data``
     - 32 bits, lanes 0 and 1
     - 48 bits, lanes 0 to 2, lane k at ``[16k+15:16k]``
   * - engines and SRAMs
     - 2 and 24
     - 3 and 36
   * - block ``b`` of the distributor's stream
     - on lane ``b mod 2``, to engine ``b mod 2``
     - on lane ``b mod 3``, to engine ``b mod 3``
   * - new samples in and samples out per cycle at full rate
     - 1.5 and 1.2
     - 2.25 and 1.8
   * - output beats per 320 cycles at full rate
     - 192
     - 288
   * - ``ID``
     - 0x0CDE0002 (metal revision 0x0CDE0102)
     - 0x0CDE0003 in the base and final revisions, 0x0CDE0103 in the metal
       revision
   * - ``BLOCK_COUNT``
     - one for each accepted group of two blocks
     - one for each accepted group of three blocks
   * - ``out_side``
     - zero in the base revision, the estimator in the final and metal
       revisions
     - zero in the base revision, the estimator in the final and metal
       revisions, switched by ``SIDEBAND`` in the metal revision
   * - ``STATUS`` bit 1
     - sticky in the metal revision
     - follows the engines, as in the base revision
   * - ``SIDEBAND`` (0x006)
     - none, reads zero
     - in the metal revision only

The three lanes carry one group of three blocks that start together on the
same beat with ``smp_start``, and the framing rules apply to the group as
they do to a pair. The three engines keep one frame phase. They start and
stop together at frame ends, and an engine with no block of its own runs
empty frames while another engine works. The output bus carries the blocks
of each group in lane order: lane 0's block, then lane 1's, then lane 2's, 96
beats each. The output unit turns from engine to engine only after a whole
block, so lane 2's block follows lane 1's last beat. Engine 2's words can
therefore be read up to 288 beats after its last output FIFO write, and the
engine clocks stop only once the last block of every engine has been read
out.

The latency from the last beat of an input block to the first output beat of
its block is at most 2240 cycles (7 frames) in any traffic, which includes
the one-frame step for a block that completed just after a frame boundary,
and at most 1920 cycles (6 frames) at full rate with back-to-back blocks.
These are the bounds of the two-engine slice, and they hold for each of the
three blocks of a group, lane 2's included. The bench's twelve runs
measured up to 1,553 cycles at full rate and up to 1,871 cycles with gaps
in the sample stream. ``STATUS`` bits 0 and
2 read zero within three frames of the last output beat once no block is in
flight or waiting, the last output beat being lane 2's.

``ID`` gives the engine count and the metal revision. It does not show
whether the estimator is present, at either size: both revisions of
``cde_slice`` read 0x0CDE0002 and both of ``cde_slice3`` read 0x0CDE0003.
Software learns from the chip's configuration which revision a slice is.

In the final revision, ``out_side`` carries each block's estimate exactly as
section "Sideband" states, with three engines:

* Block ``b`` of the distributor's stream is processed by engine ``b mod 3``,
  and that engine computes the block's ``e`` and ``l`` from the block's own
  spectrum.
* ``e`` leaves on the block's beat 0, the beat with ``out_start``, and ``l``
  on the block's beat 1, whenever that beat comes. Beats 2 to 95, and every
  cycle without a beat, carry zero.
* The blocks, and with them their values, leave in the order in which the
  blocks arrived: lane 0's, lane 1's, then lane 2's block of each group. At
  the turn from one engine to the next, beat 0 of the new block carries the
  new engine's value for that block, never the previous engine's.
* A timing loop takes one value of ``e`` per block of 192 output samples,
  three a frame at full rate, one from each engine. A value leaves with its
  block's samples, within the latency bound above.
* Empty frames, resets and coefficient writes affect the values as section
  "Sideband" states.

A coefficient write lands in all three engines before it is acknowledged,
within 8 cycles in a running frame and within 2 when the engines are idle,
as in the two-engine slice. The register map, the handshake, the resets and
scan shift are the base revision's.

Sideband enable
~~~~~~~~~~~~~~~

The metal revision of ``cde_slice3``, built as ``cde_slice3_metal``, adds the
``SIDEBAND`` register so that software can stop the estimator's words while
the chip's timing loop runs from its own detector, and start them again,
without a reset. ``ID`` reads 0x0CDE0103. Everything else is the final
revision's.

The output unit loads a block's two words, ``e`` and ``l``, in one cycle,
the block's load, which is the cycle of the first read of the block's
samples from its engine. It takes ``SIDEBAND.enable`` in the same cycle.
A block loaded with enable 1 carries ``e`` and ``l`` as section "Sideband"
states, and a block loaded with enable 0 carries zero on all 96 beats. A
block therefore carries both words or neither, whenever the register is
written.

* Counted in rising edges of ``clk``, the load register takes its value
  at least 6 and at most 20 edges before the edge that launches the
  block's beat 0 (6 or 10 at full rate, by engine).
* The core performs a write in one ``clk`` cycle, and every block loaded
  after that cycle takes the new value. A block loaded in that same cycle
  keeps the old one.
* The host samples ``reg_ack`` high at least two ``reg_clk`` cycles after
  the core performed the write. Every block whose beat 0 leaves 20 or more
  ``clk`` cycles after the rising edge of ``reg_clk`` at which the host
  samples ``reg_ack`` high carries the new value. A block whose beat 0 left
  before ``reg_req`` rose carries the old one. Blocks between may carry
  either, both words alike.
* Each engine's estimates queue for the output unit, and a block's load
  takes its engine's value whatever the enable is. The first block loaded
  after the enable returns to 1 therefore carries its own estimate, never
  one of an earlier block.
* A read of ``SIDEBAND`` returns the enable in bit 0 and zero in bits 31:1.
  The core reset sets the enable to 1. The register reset leaves it alone.
