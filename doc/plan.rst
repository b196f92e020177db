Zaffre-CDE slice: design plan
=============================

The slice is one of the 96 frequency-domain chromatic dispersion equalizer
slices of a 400G coherent DSP at 72 GBd, dual polarization. It takes two
8-bit I/Q samples per core cycle at 1.5 samples per symbol, equalizes them
in two identical overlap-save engines and sends two 10-bit I/Q samples per
beat at 1.2 samples per symbol. It is built in ASAP7 at 1.5 GHz as one flat
level, ``cde_slice``, with 24 SRAM macros. The ports and registers are
specified in the interface specification.

Rates and block schedule
------------------------

At any engine count, the engines run on one frame schedule. Their clocks
start and stop together at frame ends, following one group activity signal
that is high while any engine has a block complete or in flight. The engines
therefore keep one frame phase whatever the gaps in the sample stream, and
an engine with no block of its own runs empty frames beside the others. An
engine's output FIFO never writes a block into a half that the output unit
has not yet read.

Lane k of the sample bus carries engine k's blocks, one sample per valid
beat. A block is 320 samples, and its first 80 samples repeat the last 80 of
the block before it, which came on the other lane (block b goes to engine b
mod 2). The slice therefore takes 2 x 240 new
samples in every 320 valid beats, or 1.5 per cycle at full rate, and sends
2 x 192 samples in 192 beats, or 1.2 per cycle. The ADC delivers 72 samples
per core cycle for each polarization, so the chip uses 48 slices per
polarization.

* ``smp_valid`` qualifies all lanes together and may drop for any number of
  cycles, inside or between blocks.
* ``smp_start`` marks the first valid beat of a block on all lanes at once. A
  block is complete after 320 valid beats.
* An engine starts a block only when all 320 samples are in its input buffer.
  The buffer has three block slots, so a block that completes just after a
  frame boundary waits one frame and the next block still has a free slot.
  Latency then stays one frame longer until the engines next go idle.
* The engine works in frames of 320 cycles. The FFT and the multiply advance
  on every cycle. The IFFT advances on 256 cycles of its frame and holds on
  the other 64; the hold covers its SRAMs and its boundary registers, and
  output FIFO writes happen only on advance cycles.
* An engine with no complete block at a frame boundary runs an empty frame.
  Empty frames carry a tag down the pipeline, so their results are neither
  written to the output FIFO nor sent.
* Each engine counts its real blocks in flight. The count rises at a real
  frame start and falls when the output unit has read the block's last FIFO
  word and that word has left the engine's read register. The engine clocks
  stop only at a frame end once every engine's count is zero and no engine
  holds a complete block, so a block is never left in the pipeline or in
  the FIFO.
* The input buffer write port, the block-complete logic, the in-flight count
  and the clock-gate control run on the free-running clock, so the next
  block always wakes the engines.
* The output unit sends engine 0's 192 samples, then engine 1's, two per
  beat, always in block order. The output bus is busy for 192 of every 320
  cycles at full rate.

Framing rules
~~~~~~~~~~~~~

The input unit counts valid beats from ``smp_start``.

* A valid beat with ``smp_start`` while a block is partly received ends that
  block as cut short: it is dropped and the new block starts (error
  ``start_early``).
* A valid beat without ``smp_start`` while no block is being received is
  dropped (error ``start_missing``). This covers a late and a missing start.
* A block that completes while its engine has no free slot is dropped (error
  ``overflow``). At the rates above this cannot happen.

Dropped data never reaches an engine, so the blocks after an error come out
unchanged.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - input unit
     - ``cde_input``
     - registers the bus at the west edge, checks framing, packs four samples
       per word and writes each engine's input buffer
   * - engine (x2)
     - ``cde_engine``
     - input buffer, FFT-320, coefficient multiply, reorder, IFFT-256,
       output FIFO
   * - output unit
     - ``cde_output``
     - merges the engines in block order and drives the output bus and the
       sideband
   * - register port
     - ``cde_regport``
     - request/acknowledge port on ``reg_clk``, crossing to ``clk``,
       coefficient broadcast, status
   * - wrappers
     - ``cde_sram_*``, ``cde_clock_gate``, ``cde_sync``, ``cde_reset_sync``
     - every SRAM, clock gate and synchronizer

The number of engines is the parameter ``NUM_ENGINES``, which can be 2 or 3
and is set to 2 by the sizing rule below. The sample bus width and the
throughput figures follow it.

Numerics
--------

All arithmetic is two's complement integer arithmetic and the reference model
is bit exact to the RTL. Two operators are used at every
stage boundary:

* ``R(v, s)`` rounds half up and shifts right: ``(v + 2^(s-1)) >> s`` with an
  arithmetic shift for ``s > 0``, and ``v`` for ``s = 0``.
* ``SAT_n(v)`` clamps ``v`` to ``[-2^(n-1), 2^(n-1) - 1]``.

A stage output is ``SAT_12(R(v, s))`` on each of I and Q, with the stage's
shift ``s`` from the table below. Constants are quantized with
``q(x) = floor(1024 x + 0.5)``.

.. list-table:: Stage scaling
   :header-rows: 1

   * - stage
     - operation
     - shift
   * - input
     - ``x12 = 8 * x8`` on I and Q
     - none
   * - radix-5 butterfly
     - sums in units of 1024, see below
     - 12 (2 plus the constant scale)
   * - W320 twiddle
     - three-multiplier product, Q1.10 twiddle
     - 10
   * - FFT radix-2 stages 1 to 6 (delays 32, 16, 8, 4, 2, 1)
     - ``a + b``, ``a - b``
     - 1, 1, 1, 1, 0, 0
   * - FFT W64 twiddles after stages 1 to 4
     - three-multiplier product, Q1.10
     - 10
   * - coefficient multiply
     - three-multiplier product, 21-bit terms, Q.16
     - 16
   * - IFFT radix-2 stages 1 to 8 (delays 128 to 1)
     - ``a + b``, ``a - b``
     - 1, 1, 1, 0, 0, 0, 0, 0
   * - IFFT twiddles after stages 1 to 6
     - three-multiplier product, Q1.10, conjugate
     - 10
   * - output
     - ``SAT_10(R(x12, 1))``
     - 1

Three-multiplier product
~~~~~~~~~~~~~~~~~~~~~~~~

A complex sample ``a + jb`` times a coefficient ``c + js`` stored as the three
terms ``T0 = c``, ``T1 = s - c`` and ``T2 = c + s``:

* ``k1 = T0 * (a + b)``, ``k2 = a * T1``, ``k3 = b * T2``
* ``re = k1 - k3``, ``im = k1 + k2``
* output ``SAT_12(R(re, shift))`` and ``SAT_12(R(im, shift))``

Every twiddle ROM holds ``c = q(cos t)``, ``s = q(-sin t)`` for the forward
transform and ``s = q(sin t)`` for the inverse, as the three terms above
(each fits 12 bits signed). A twiddle of index 0 is exactly 1024 and passes the
sample unchanged. The trivial twiddles after FFT stage 5 (``1`` and ``-j``) and
after IFFT stage 7 (``1`` and ``+j``) are exact swaps and negations:
``(a + jb)(-j) = b - ja`` and ``(a + jb)(j) = -b + ja``, saturated to 12 bits
(only ``-(-2048)`` saturates).

Radix-5 butterfly
~~~~~~~~~~~~~~~~~

The constants are ``C1 = q(cos 2pi/5) = 316``, ``C2 = q(cos 4pi/5) = -828``,
``S1 = q(sin 2pi/5) = 974`` and ``S2 = q(sin 4pi/5) = 602``. For inputs
``a0`` to ``a4`` (complex, 12 bits):

* ``t1 = a1 + a4``, ``t2 = a2 + a3``, ``t3 = a1 - a4``, ``t4 = a2 - a3``
* ``A = 1024 a0 + C1 t1 + C2 t2``, ``B = S1 t3 + S2 t4``
* ``C = 1024 a0 + C2 t1 + C1 t2``, ``D = S2 t3 - S1 t4``
* ``y0 = 1024 (a0 + t1 + t2)``
* ``y1 = A - jB``, ``y4 = A + jB``, ``y2 = C - jD``, ``y3 = C + jD``

where ``-jB = B.im - j B.re``. Each ``yk`` is output as
``SAT_12(R(yk, 12))`` on I and Q.

FFT-320
~~~~~~~

The FFT is decimation in frequency, ``320 = 5 x 64``. Input sample ``n = 64
n1 + n2`` arrives at time ``n``. The radix-5 single-delay-feedback stage holds
four delay lines of 64 and emits, for ``k1 = 0`` to ``4`` in turn, the 64
values ``y_k1[n2]``, ``n2 = 0`` to ``63``. Each is multiplied by the twiddle
``W320^(k1 n2)`` (``t = 2 pi k1 n2 / 320``).

Each group of 64 then passes a 64-point radix-2 DIF SDF pipeline of six
stages with delays 32, 16, 8, 4, 2 and 1. In a stage of delay ``D`` the first
``D`` samples of every ``2D`` are delayed; against the next ``D`` the stage
emits ``a + b`` at once and delays ``a - b`` to emit it during the following
``D`` cycles. Position ``i`` (``0`` to ``D - 1``) of a delayed difference is
multiplied by ``W64^(i 32 / D)`` before the next stage.

The FFT output at time ``64 k1 + j`` of a frame is bin ``k = k1 + 5
bitrev6(j)``. Bins 128 to 191 are out of band. The in-band bins come in runs
of at most 7 cycles.

Coefficient multiply and reorder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In-band bin ``k`` has the IFFT index ``m = k`` for ``k < 128`` and ``m = k -
64`` for ``k >= 192``. The coefficient RAM holds the three terms of ``H[m]``
at address ``m`` (format in the interface specification). The multiply reads
the RAM on the 256 in-band cycles of each frame and writes the product into
one half of the reorder ping-pong at address ``m``. The IFFT reads the other
half in order ``m = 0`` to ``255`` in the next frame.

IFFT-256
~~~~~~~~

The IFFT is a 256-point radix-2 DIF SDF pipeline of eight stages with delays
128, 64, 32, 16, 8, 4, 2 and 1, built as the FFT's radix-2 stages with
conjugate twiddles ``W256^(-i 128 / D)`` after stages 1 to 7. There is no
``1/256`` factor beyond the stage shifts. Its output at advance step ``j`` is
sample ``n = bitrev8(j)``.

Rounding points
~~~~~~~~~~~~~~~

* A radix-2 stage rounds and saturates both the sum and the difference. A
  twiddle then multiplies the rounded difference and rounds again.
* Quarter-turn twiddles inside a ROM table (``c = 0``, ``s = -1024`` or
  ``+1024``) give the same result through the multiplier as a swap and
  negation, ``-(-2048)`` saturating to 2047 in both.
* The trivial twiddles after FFT stage 5 and IFFT stage 7 add no rounding of
  their own.
* The radix-5 sums and the coefficient products are exact before their
  rounding (25 and 34 bits).

Reference model
~~~~~~~~~~~~~~~

The model (``cde_model`` in model/) implements every operator above on
integers and writes the testbench vectors into tests/cases/. On a 16QAM signal
through 50 km of standard fibre (17 ps/nm/km), sampled at 1.5 samples per
symbol with 32 LSB RMS per component at the 8-bit input, its output must come
within an SNR of 33 dB or more of a floating-point overlap-save equalizer with
the same structure and coefficients, taken over the kept samples.

Output FIFO and output order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Samples ``n = 32`` to ``223`` are kept, rounded to 10 bits and written at
position ``p = n - 32`` of the block: word ``64 h + floor(p / 3)`` and lane
``p mod 3`` (bits ``20 (p mod 3) + 19`` down to ``20 (p mod 3)``, I in the
upper 10), where ``h`` alternates between the two halves of the FIFO. The
output unit reads a complete block in word order and sends positions ``2 b``
and ``2 b + 1`` in beat ``b`` (96 beats a block).

Memories
--------

Every SRAM input is driven straight from a register and every read port is
followed straight by a register, because the typical-only macro views carry a
10% derate on a 218 ps access time.

.. list-table:: Memories of one engine
   :header-rows: 1

   * - use
     - macro
     - count
     - content
   * - input buffer
     - ``fakeregfile_128x64``
     - 2
     - three slots of 80 words, four samples a word, even words in one
       macro and odd words in the other
   * - radix-5 feedback
     - ``fakeregfile_64x64``
     - 2
     - four delay lines of 64, two 24-bit words a macro word
   * - FFT delay 32
     - ``fakeregfile_32x46``
     - 1
     - one 24-bit word a macro word
   * - coefficients
     - ``fakeram_256x64``
     - 1
     - ``H[m]`` at address ``m``
   * - reorder ping-pong
     - ``fakeram7_256x32``
     - 2
     - one 24-bit product a word
   * - IFFT delays 128, 64, 32
     - ``fakeregfile_128x64``, ``fakeregfile_64x64``, ``fakeregfile_32x46``
     - 3
     - one 24-bit word a macro word
   * - output FIFO
     - ``fakeregfile_128x64``
     - 1
     - two blocks of 64 words, three 20-bit samples a word

Delays of 16 and below are flip-flops. The radix-5 stage writes both of its
macros with one fixed latency, so a macro never takes two writes in one cycle.

Overlap and block sizing
------------------------

The equalizer must undo the dispersion of 50 km of standard single-mode
fibre. At 17 ps/(nm km) near 1550 nm that is 850 ps/nm. The impulse
response of the fibre is as long as the delay spread across the occupied
band, which at 72 GBd with a roll-off of 0.2 is 1.2 x 72 = 86.4 GHz.
"Frequency Domain Equalization with Minimum Complexity in Coherent Optical
Transmission Systems", Section 4, counts the response in samples as
``d c / f_c^2`` times the bandwidth times the sample rate, with the symbol
rate for both. We use the occupied band and our input sample rate.

.. list-table:: Dispersion spread
   :header-rows: 1

   * - quantity
     - value
   * - dispersion ``d``
     - 850 ps/nm
   * - spread ``d c B / f_c^2`` (``f_c`` = 193 THz, ``B`` = 86.4 GHz)
     - about 590 ps
   * - input sample period at 1.5 samples per symbol (108 GS/s)
     - 9.26 ps
   * - spread in input samples
     - about 64
   * - overlap
     - 80 samples (741 ps)

The same section requires the transform length to be at least the new
samples per block plus the response length less one, so the overlap must hold
the whole combined response. The 16 samples beyond the fibre's 64 hold the
matched filter's main lobe and nearest side lobes (about 11 symbols) and
cover fibre whose dispersion is somewhat above nominal. We fold the matched
filter into the coefficients, as the overlap-add filter of "HLS
Implementation of a Flexible Resampling Filter Using Chirp-Z Transform With
Overlap-Add", Section 4.1, does with its root-raised-cosine kernel. The
discarding of overlapped outputs follows its Section 3.5.2.

The block length follows from three conditions:

* Each engine takes one sample per cycle, and two engines must take 1.5 new
  samples per cycle, so every block is three quarters new and the overlap is
  a quarter of the block.
* The output transform keeps 0.8 of the input bins (1.2 over 1.5 samples per
  symbol) and must be a power of two, so the block is 1.25 times a power of
  two (160, 320 or 640).
* The overlap must reach 80 samples.

A 160-point block has only 40 samples of overlap, and a 640-point block
doubles every memory for twice the overlap we need. We take 320, built as
5 x 64 in the way the same thesis builds 160 as 5 x 32 (Section 4.2).

.. list-table:: Block sizes
   :header-rows: 1

   * -
     - input side
     - output side
   * - sample rate
     - 108 GS/s (1.5 per symbol)
     - 86.4 GS/s (1.2 per symbol)
   * - transform
     - FFT-320
     - IFFT-256
   * - block
     - 320
     - 256
   * - overlap
     - 80
     - 64, dropped as 32 at each end
   * - new or kept samples per block
     - 240
     - 192

The FFT bins are 108 GHz / 320 = 337.5 MHz apart. The 256 bins that are
kept span 86.4 GHz, which is exactly the occupied band, so the 64 dropped
bins carry only noise that the matched filter would remove. The IFFT of the
kept bins returns samples at 86.4 GS/s, which is the 1.5 to 1.2 samples per
symbol conversion. The coefficients centre the combined response in the
block, so it reaches 40 input samples (32 output samples) to each side, and
the kept outputs are 32 to 223.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - mode
     - period
     - uncertainty (setup, hold)
   * - ``clk``
     - func
     - 0.6667 ns (1.5 GHz)
     - 20 ps, 8 ps
   * - ``reg_clk``
     - func
     - 4.0 ns (250 MHz), asynchronous to ``clk``
     - 20 ps, 8 ps
   * - ``clk`` and ``reg_clk``
     - shift
     - 10 ns (100 MHz), both from their own ports
     - 20 ps, 8 ps

The two domains meet only in ``cde_regport``. The request is synchronized
into ``clk`` and the acknowledge back into ``reg_clk``, while the address,
write data and coefficient staging registers are held stable on the
``reg_clk`` side.

Resets
~~~~~~

* ``rst_n`` and ``reg_rst_n`` are synchronized in their own domains by
  ``cde_reset_sync`` and then held four more cycles. Both resets release
  through the synchronizer and the hold.
* The core reset's synchronizer asserts synchronously, so ``rst_n`` passes
  both synchronizer flops and the output flop before the core reset acts.
* The register reset's synchronizer asserts asynchronously, so that the
  port's logic is reset on the first ``reg_clk`` edge after ``reg_rst_n``
  falls. Its two synchronizer flops have an asynchronous clear (the kit's
  ``DFFASRHQNx1``). The kit has no scan twin of this cell, so these two flops
  stay off the scan chains. The delay of ``reg_rst_n`` to their clears is
  bounded by the same maximum delay of one ``reg_clk`` period as its path
  into the synchronizer.
* Every other flop behind either reset uses the synchronous reset that
  results, because the ASAP7 scan flops have no asynchronous reset.
* Every clock gate is forced on while its domain's synchronized reset is
  asserted. A stopped engine therefore sees clock edges during reset and
  clears its frame counters, tags and FIFO flags.
* Only handshake flops are reset in the crossing. Address, data and the
  staged coefficient word are not, so a reset on one side never changes a
  value that the other side is about to use.

A core reset alone clears the engines, the input and output units and the
core-side registers. Blocks in flight or partly received are lost, and the
coefficient RAMs keep their contents. A register access that is pending is
performed once the core reset ends and is then acknowledged. A register
reset alone clears only the ``reg_clk`` side of the port. Samples and the
output bus carry on, a pending access is not acknowledged, and an access that
had already reached the core completes there. The exact outcomes, the
shortest reset pulse and the first access after each reset are specified in
the interface specification, sections "Where requests meet" and "Resets".

Modes and scan
~~~~~~~~~~~~~~

* ``func`` has ``scan_en`` low. ``shift`` has ``scan_en`` high, and both
  clocks run at 100 MHz from their ports.
* Full scan with 16 chains. Chains 0 to 14 are on ``clk`` and hold equal
  flop counts, within one flop. They follow the clock tree, as described
  under "Scan chain order" below. Chain 15 holds the ``reg_clk`` flops of
  the register port, so no chain mixes clocks.
* Every clock gate is an ICG cell behind ``cde_clock_gate`` with its test
  enable on ``scan_en``, so every gate is open in shift.

Clock gates
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - gate
     - enabled when
     - gates
   * - IFFT advance
     - the IFFT advances (256 of the 320 cycles of a frame)
     - the IFFT pipeline, its SRAMs and its boundary registers
   * - engine
     - a block is in flight or complete in any engine, and until the end of
       the frame in which the last of them retires
     - the engine's FFT, multiply, reorder, IFFT and output FIFO
   * - SRAM port
     - the port has an access in that cycle
     - the clock pin of that SRAM port, inside its wrapper
   * - coefficient branch
     - the engine gate is on or a register access is pending
     - the coefficient RAM and its write-slot logic

The input buffer write port, the block-complete logic, the in-flight count,
the gate control and the output unit stay on the free-running clock. The
gates nest. Each SRAM port gate sits below the gate of the logic that uses
that port, or on the free-running clock for the input buffer's write port.

Floorplan
---------

Utilization is the standard-cell area (taps, fill and decap aside) over the
placeable area. The placeable area is the area of the placement rows after
they are cut around each macro and its 2 um halo (to whole rows of 0.27 um),
less the channel-mouth blockages, which are soft for the placer but are kept
free of cells. It is measured after scan insertion and before timing repair,
by the project's own utilization script, next to the sign-off command's
figure, which counts the macros.

.. list-table:: Macro area per engine
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um²)
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 4
     - 1,124
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 3
     - 702
   * - ``fakeregfile_32x46``
     - 6.08 x 16.8
     - 2
     - 204
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1
     - 702
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 2
     - 702
   * - total
     -
     - 12
     - 3,434

The first estimate (11,500 um² of cells for three engines) gave a core of
about 228 x 152 um. The outline is now set from the two-engine netlist of
commit a63a02e (79,247 synthesized cells) for 59% by the definition above.
The floorplan stage prints the expected figure from the netlist and the
scan twins, and the core was sized until it read 59.7%. The placed design
then measures 59.1% (run route-15).

.. list-table:: Outline from the two-engine netlist
   :header-rows: 1

   * - item
     - value
   * - standard cells after the scan swap
     - 12,626 um²
   * - macros, 24 of them
     - 6,868 um²
   * - placeable area, rows less macros, halos and channel-mouth blockages
     - 21,373 um²
   * - utilization, plan's definition
     - 59.1%
   * - sites and rows
     - 4,070 sites of 0.054 um, 544 rows of 0.27 um, 272 rows per band
   * - core
     - 219.78 x 146.88 um (32,281 um², 1.50:1)
   * - die, 1.08 um margin on each side
     - 221.94 x 149.04 um
   * - the final revision in the same outline (run final-2)
     - 64.2% (13,720 um² over 21,373 um²)

Arrangement
~~~~~~~~~~~

* Data flows west to east. The input unit is a strip along the west edge and
  the output unit a strip along the east edge. The register port sits at the
  east end of the south edge.
* Two horizontal engine bands of 73.44 um, engine 0 at the south.
* Macro columns by stage, west to east: input buffers, radix-5 feedback with
  the FFT delay line, coefficients with reorder, IFFT delay lines, output
  FIFO. In each column an engine's macros lie in its own band.
* Macros hang from the top of their band. The tallest (42 um) leave a
  channel of 31.4 um along the band's south side, where the transform logic
  and the east-west wiring of the engine run under the macros.
* Macros keep their M4 pin edge facing the logic that uses them, unrotated
  or mirrored about the y axis only. Two macros of a stage stand back to back
  where they share a gap, pin edges outward.
* Halos of 2 um and soft blockages 2 um deep keep the mouths of the macro
  channels free of unrelated logic.
* The one-word delay stage of each transform is placed compactly, next to
  the stage that feeds it.

.. list-table:: One band from west to east
   :header-rows: 1

   * - space before (um)
     - stage
     - macros
     - orientation
   * - 10
     - input buffer, even words
     - ``fakeregfile_128x64``
     - MY
   * - 12
     - input buffer, odd words
     - ``fakeregfile_128x64``
     - R0
   * - 10, 12
     - radix-5 feedback
     - two ``fakeregfile_64x64``
     - MY, R0
   * - 0
     - FFT delay 32
     - ``fakeregfile_32x46``
     - MY
   * - 17.8
     - coefficients
     - ``fakeram_256x64``
     - R0
   * - 0, 12
     - reorder
     - two ``fakeram7_256x32``
     - MY, R0
   * - 10, 0, 10
     - IFFT delays 128, 64, 32
     - ``fakeregfile_128x64``, ``fakeregfile_64x64``, ``fakeregfile_32x46``
     - R0, MY, R0
   * - 11.9
     - output FIFO
     - ``fakeregfile_128x64``
     - R0
   * - 10
     - east strip, output unit
     -
     -

The macros take 104.12 um of the 219.78 um width. The fixed spaces take 86
um, and the rest is shared out in the ratio 3 to 2 to the gaps before the
coefficient RAM and the output FIFO, which hold the multiply and the IFFT's
last stages.

The 17.8 um gap west of each coefficient RAM, where the multiply sits, is
the widest between the columns, with the band's south channel below it. The
timing-error estimator of the final revision reads the reorder output at the
IFFT input, so its cells (about 8% more logic) are placed by the reorder
column and in the south channel beside the multiply. No area is reserved for
it in the base. The final revision is placed anew in this outline, with the
macros, pins and grid kept, and its utilization over the whole outline is
the figure that must hold (about 64%).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - placement
   * - west
     - M4
     - ``smp_data``, ``smp_valid``, ``smp_start``
     - lane k centred on band k at a 1.44 um pitch, ``smp_valid`` and
       ``smp_start`` at the middle of the edge between the lanes
   * - east
     - M4
     - ``out_data``, ``out_valid``, ``out_start``, ``out_side``
     - one group centred on the edge, ``out_side`` at fixed positions from
       the base revision on
   * - south
     - M5
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
     - middle of the edge
   * - south
     - M5
     - ``reg_*``
     - east end, over the register port
   * - south
     - M5
     - ``scan_en``, ``scan_in``, ``scan_out``
     - west half

Signals route on M1 to M7. M8 and M9 carry only the power grid.

Power grid
----------

We derive the grid from an estimate of the current, because no power figure
from a run exists yet. The estimate is about 4 W/mm² over the core, with the
24 SRAMs at 2 mW each (48 mW) inside it. SRAM power and every IR figure that
rests on it are estimates.

.. list-table:: Current estimate
   :header-rows: 1

   * - item
     - value
   * - core power, 4 W/mm² over 219.78 x 146.88 um
     - about 130 mW
   * - current per rail at 0.63 V (at 0.7 V)
     - 207 mA (186 mA)
   * - current density at 0.63 V
     - 6.35 uA/um²
   * - static drop limit per rail, 2.5% of 0.63 V
     - 15.75 mV

The chip grid is modeled as feed points on our M9 straps where the chip's
next power layer crosses them, 20 um apart along each strap and never
closer, the first 10 um from the strap's south end. The integration notes
make this a requirement on the chip: points at most 20 um apart and at most
10 um from each strap end, so that no stretch of strap is fed from one side
over more than 10 um.
The 2.5% covers the drop from those points down to the cell rails.

.. list-table:: Grid layers
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch per net (um)
     - fed from
     - drop (mV, estimate)
   * - M1, M2
     - horizontal rails
     - 0.018
     - 0.54
     - M5, every 5.4 um
     - 0.17
   * - M5
     - vertical
     - 0.12 (0.216 over SRAMs)
     - 5.4 (1.08 over SRAMs)
     - M6, every 5.4 um
     - 0.43
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - M7, every 10.8 um
     - 0.59
   * - M7
     - vertical
     - 0.544
     - 10.8
     - M8, every 10.8 um
     - 0.66
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - M9, every 21.6 um
     - 0.76
   * - M9
     - vertical
     - 1.6
     - 21.6
     - chip, every 20 um
     - 1.54

* The M5 and M6 straps carry the current of the cell rails. Over each SRAM
  the M5 straps tighten to 1.08 um and connect to the macro's M4 supply pins,
  which form the macro grid. A first grid with 2.16 um there read 2.0% at the
  32x46 macros in the placed analysis, the denser one 1.25%.
* M6 and M8 both run horizontal, so a grid of M5, M6, M8 and M9 alone never
  connects M6 to M8. The M7 straps make that connection. Counting the
  spacing that a wide strap needs on both sides, they block 11 M7 tracks
  each, 13% of M7. The M6 straps block 17% of M6 and the M5 straps 9% of M5
  (62% of M5 over the SRAMs, where M6 is the only horizontal signal layer
  left above the macros).
* M8 and M9 are supply straps only, 1.0 um apart. Their resistance is set
  from the extraction rules, since the kit's layer RC table stops at M7. The
  M9 straps are the block's supply pins.
* Vias between M6 and M7 stand at a cut pitch of 0.078 um and between M8 and
  M9 at 0.114 um, as the kit's spacing rules need.

Each layer is treated as a set of straps loaded uniformly by the layer below
and fed by the layer above every ``L``, so its largest drop is ``J P (R_sq /
w) L^2 / 8`` for a current density ``J``, strap pitch ``P``, width ``w`` and
sheet resistance ``R_sq``. At 4 W/mm² and 0.7 V (``J`` = 5.7 uA/um²) the
layers add up to about 4.2 mV, 0.6% of the supply. The rest of the 2.5% is
left for the vias, the SRAM hot spots (2 mW in 100 to 700 um²) and the
spacing of the feed points.

The sheet resistances behind these figures are 0.46 ohm per square on M5,
0.38 on M6, 0.40 on M7, 0.34 on M8 and 0.40 on M9, and 15.2 ohm/um for the
M1 and M2 rails together. The grid is checked first by an IR analysis on the
placed database (``make ir``) and then by the sign-off command's ir check.

SRAM power model
~~~~~~~~~~~~~~~~

The kit's SRAM Liberty files carry an internal energy of 1.345 pJ on each
edge of every clock pin, which is about 4 mW per clock pin at 1.5 GHz. The
sign-off command adds ``macro_mw`` on top, so a busy two-port macro would
count about 10 mW instead of the 2 mW that the limit assumes. Sign-off
therefore reads our own timing views of the five SRAM masters, with the
clock-pin internal power removed and the timing unchanged, and ``macro_mw``
adds 2 mW per macro.

Clock tree
----------

* ``clk`` enters at the middle of the south edge, which is about equally
  far from the west and east port registers. The tree builder grows a
  balanced tree over the whole core from there, and its buffers are placed
  in the rows between and below the macros, never over them.
* The engine gates sit at the root of each band's branch, and the IFFT and
  SRAM gates below them, close to the logic and macros they drive.
* The SRAM clock pins are tapped about 50 ps ahead of the flops that drive
  their inputs. The flops' own clock-to-output and wire then cover the
  macros' 50 ps hold, so none of the about 2,100 SRAM inputs needs a chain of
  hold buffers. The flop-to-SRAM paths have the setup margin for this, and
  the SRAM-to-flop paths gain the same 50 ps.
* The sample-bus and output-bus registers hang in small groups from leaf
  buffers of their own. The tree stage picks each buffer's size and the
  free-running net that feeds it so that the group's worst register lands
  nearest the mean arrival of all ``clk`` registers at SS and FF. The gated
  half of the registers arrives about 50 ps after the free-running half, so
  without this the port registers sat about 25 ps ahead of the mean.
  The three-engine designs also bound the group's clock slew, because a
  group of about 24 registers on a small buffer passed the 60 ps clock slew
  limit at TT once routed. On the placement estimates, a choice within 20 ps
  of the mean beats any other, then one with at most 32 ps of slew at the
  registers, then the larger buffer, and then the smaller offset.
* ``reg_clk`` runs from the middle of the south edge to the register port at
  its east end and has a local tree there. It drives only the register
  port's ``reg_clk`` side and scan chain 15.

As built (route-15, commit 56b64be), ``clk`` has 16,431 sinks under 531
tree buffers and the port-register buffers, up to eight levels deep, with 219
to 348 ps of insertion at SS after routing (mean 303 ps). The tree builder
hangs the SRAM clock gates from leaves that already arrive ahead of the
register leaves. The tree stage then moves a gate one level up where its
SRAM leads by less than 50 ps and the move keeps the lead under 90 ps, which
it did for 29 of the 42 SRAM clock pins. The leads come out at 21 to 108 ps
at SS (median 57 ps) and 19 to 57 ps at FF. One tree level is about 30 ps,
so a tighter spread would need a delay cell per gate. The trunks carry a
rule of double width and spacing. ``reg_clk`` has 122 sinks and about 71 ps
of insertion.

The registers behind the engine and IFFT gates arrive up to about 95 ps
after the earliest free-running ones at SS, and 50 ps at FF.

Scan chain order
~~~~~~~~~~~~~~~~

A scan step from flop A to flop B meets hold when B's clock arrives no
later than A's by more than the step's margin. At FF in shift mode

.. math::

   m = 0.95\,(t_{cq} + t_{wire}) - t_{hold} - 8\,\mathrm{ps}
       - 0.05\,(L_A + L_B)

where :math:`L_A` and :math:`L_B` are the two clock paths below the last
buffer they share, since the derate on the shared part cancels. With
``SDFHx1`` the clock-to-QN delay is about 34 ps at FF and the scan data hold
about 6.6 ps, so a step within one leaf keeps about 17 ps with a short wire.
Such steps had 14 to 28 ps of margin (median 18.5 ps) on a tree-stage
database of release 1.0. Two flops whose branches part at the root, 130 to
165 ps above each at FF, lose another 13 to 16 ps, which leaves them under
the 5 ps repair margin even at equal arrivals. The location stripes of release 1.0 stepped between branches at
random. Before repair, 734 scan data pins had less than the 5 ps repair
margin at FF, and repair added 2,980 hold buffers at the tree stage and
1,136 after global routing, 3,118 of them in front of scan data pins.

The tree stage therefore stitches the chains again once the tree stands,
before repair (``flow/scan_order.tcl``):

* The tree below each clock port is read by query. Every buffer, inverter
  and clock gate on a clock net leads to a branch, and every scan flop's
  FF arrival is taken from timing.
* The flops are ordered depth first from the port. At each net its own
  flops and its branches go from the latest mean arrival to the earliest,
  and a leaf's flops are walked nearest first. Consecutive flops then share
  most of their clock path, and arrivals fall through each subtree.
* The ``clk`` sequence is cut into 15 chains of equal count, and chain 15
  takes the ``reg_clk`` sequence. No chain ends on a synchronizer's first
  stage. A first stage may sit inside a chain, where it drives only the
  next flop's scan data pin, which functional mode does not select.
* Each step between two leaves is then timed. Where its hold slack is still
  negative in any mode or corner, a ``DLLx1`` lockup latch clocked by the
  launching leaf goes between the two flops. It opens on the launching
  clock's low phase, so the data moves half a period after the launch edge
  (5 ns in shift, 333 ps in functional mode), and the chain keeps its length.
* Steps with less than the 5 ps repair margin get a buffer or two from hold
  repair. The first flop of chain 0 is the latest ``clk`` flop, a register
  port staging flop at 228 ps at FF, while the scan ports are timed from the
  mean arrival of 168 ps, so its scan input takes a short buffer chain.

In shift mode the scan ports of chains 0 to 14 are timed from the mean
``clk`` arrival and those of chain 15 from the mean ``reg_clk`` arrival,
with 0 ps of hold delay at the port.

Placement keeps a first stitch by location, so that placement and the early
sign-off see complete chains. The tree stage removes it, with any buffers
that repair had put on it alone. The run record "Scan chains by clock
branch" gives the figures.

The sign-off command puts the port registers of ``clk`` 18.3 ps from the
mean at SS, 14.9 ps at TT and 12.7 ps at FF in functional mode (signoff-3),
against the 33.3 ps rule. The flow keeps a 10 ps setup margin through hold
repair so that the hold padding on ``smp_*`` at FF does not break setup at
SS.

Timing budgets
--------------

All figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - derivation
   * - sample bus pin to first flop
     - 213 ps
     - 666.7 - 433 - 20, for the input buffer, the wire and the first
       flop's setup, less OCV
   * - output flop to ``out_*`` pin
     - 347 ps
     - 666.7 - 300 - 20
   * - register port, in and out
     - 2.38 ns
     - 4.0 - 1.6 - 0.02
   * - SRAM read to first flop
     - about 380 ps
     - 666.7 - 218 x 1.1 - 20, less the flop's setup and OCV, before the
       50 ps of the early SRAM clock
   * - flop to SRAM input
     - 50 ps setup, 50 ps hold
     - the hold is covered by the early SRAM clock
   * - port registers' clock arrival
     - within 30 ps of the mean
     - inside the sign-off command's 30 ps or 5% of the period (33 ps)
   * - placed WNS before routing
     - within 5% of the period (33 ps on ``clk``)
     - with scan flops, clock gates, OCV and uncertainty

The first flops of the sample bus sit within a few micrometres of the west
pins, and the write logic for the two input buffers is the next stage. The
register port's input paths are single flops near the south pins.

Sizing
------

* ``NUM_ENGINES`` can be 2 or 3. The sample bus width follows it, as do the
  throughput goals (0.75 new samples in and 0.6 out per cycle for each
  engine).
* Cells are counted at the first synthesis, made with the settings that
  close timing. The placed-instance count that follows (with scan, clock
  tree and hold buffers) is compared with the planned 82,000 placed
  instances. ``NUM_ENGINES`` is then set within its range to come nearest
  and fixed before the pins are placed.
* The sign-off command fits about 110,000 synthesized cells of one flat
  level in a whole run on this machine. The drop adds about 8%, so the base
  must stay below about 100,000 synthesized cells.

Three engines came out well above the estimate (runs synth-1, synth-2 and
route-8). Two engines were scaled from those counts at first and then
measured (runs synth-3, synth-4 and route-15 in runs/two_engines.rst).

.. list-table::
   :header-rows: 1

   * - count
     - three engines, measured
     - two engines, scaled
     - two engines, measured
   * - synthesized cells, first synthesis
     - 129,283 (synth-1)
     -
     - 79,086 (synth-3)
   * - synthesized cells of the frozen RTL
     - 117,058, 24,210 registers (synth-2)
     - about 79,000
     - 79,247, 16,511 registers (synth-4)
   * - placed instances after the tree, hold repair and routing, fill and
       taps aside
     - 130,064 (route-8)
     - about 88,000
     - 86,977 (route-15)

The rule sets ``NUM_ENGINES`` to 2. Three engines are 59% over the planned
82,000 placed instances, and their 117,058 synthesized cells are already
above the 110,000 of one sign-off run before the drop adds its 8%. Two
engines come to 86,977 placed instances, 6% above the plan, which needs no
correction of the planned size, and their 79,247 synthesized cells stay below
100,000. The final revision synthesizes to 85,749 cells and places 94,440
instances (run final-2), so it fits one run too. With the scan chains in
clock order, release 1.1 places 84,793 cells in the base and 91,817 in the
final revision (signoff-7 and signoff-8). Release 1.2 adds 1,178 spare cells
to the final revision, which places 93,308 (signoff-10).

We therefore withdraw the fallback of hardening ``cde_engine`` as its own
partition. Every unit and all 12 SRAMs of each engine stay at full size, and
nothing is cut or padded. The throughput goals become 1500 new samples in and
1200 out per 1000 cycles, and the chip makes up the rate with more slices.

RTL freeze
----------

The base revision's RTL is frozen at commit a63a02e. Nothing under ``rtl/``
has changed since, and the frozen outline and pins are:

* core 219.78 x 146.88 um (4,070 sites by 544 rows) inside a die of 221.94 x
  149.04 um, set in flow/settings.tcl,
* the pins as flow/floorplan.tcl places them, listed with their edge, layer
  and position in doc/cde_slice_pins.csv (generated by flow/pin_order.py from
  the routed DEF).

A later change to the base RTL needs a reason from a report, a review or a
failing test, named in its commit and in its run record. The final
revision's changes are patches in ``eco/`` on a copy, so the base RTL stays
as frozen.

Final drop
----------

The final RTL drop adds the timing-error estimator below to each engine, with
about 8% more logic and no macros or pins. The base revision ties
``out_side`` to zero. The final revision is built as an ECO on the frozen
base: its RTL is a patch in ``eco/`` that make applies to a copy, and its
layout runs in the base's outline, with the base's pins, macro placement and
power grid, as described in section "Final revision flow". Both revisions are
signed off, and the DEFs of the two are compared to show that the outline and
pins are identical.

The base leaves +18.3 ps of setup slack at SS and +3.8 ps of hold slack at
FF (whole sign-off signoff-3), and 59.1% utilization. The estimator's logic
goes beside the reorder column of each band and into the band's south
channel, where it reads the IFFT input. Its paths are short (the pair
product, the accumulator and a serial rotation), and the setup margin of the
base covers the few ps that denser placement costs.

Timing-error estimator
----------------------

Each engine estimates the timing error of every real block from the block's
spectrum after the coefficient multiply. It correlates pairs of roll-off bins
one symbol rate apart, sums the products over the block, turns the sum by a
constant to remove the phase that the pairing leaves, and queues the result
until the output unit sends the block. The output unit puts it on
``out_side`` on the block's first two beats, in the format of the interface
specification, section "Sideband".

Pairing
~~~~~~~

One symbol rate is 72 GHz / 337.5 MHz = 213.33 bins, and the roll-off band,
0.8 to 1.2 times half the symbol rate, is FFT bins 86 to 127 and 193 to 234.
We pair FFT bin ``k`` with FFT bin ``k + 107``, which is the signed frequency
``k - 213``, so both bins of a pair lie in the roll-off band on opposite
sides. We use the 32 pairs ``k = 91`` to ``122``. The five pairs at each end
of the band carry less than 3% of the product weight (the product of the two
raised-cosine responses) and add noise but little signal.

The estimator takes the bins from the reorder output, which the IFFT reads in
the order ``m = 0`` to ``255`` in the frame after the multiply. There FFT bin
``k`` is IFFT index ``m = k`` and its partner is ``m + 43``, so the first bin
of every pair arrives exactly 43 IFFT steps ahead of the second.

.. list-table:: Pairs
   :header-rows: 1

   * - pair
     - first bin, FFT and IFFT index
     - second bin, FFT index
     - second bin, IFFT index
   * - ``i = 0`` to ``31``
     - ``91 + i``
     - ``198 + i``
     - ``134 + i``

Numerics
~~~~~~~~

``R`` and ``SAT`` are the operators of the section "Numerics". Every step is
exact apart from the rounding of the two bins, and every width holds the
largest value that full-scale bins can give, so nothing saturates after the
first step.

.. list-table:: Estimator arithmetic
   :header-rows: 1

   * - step
     - operation
     - width (bits)
     - rounding and saturation
   * - bins
     - ``a = SAT_8(R(X[m], 4))`` and ``b = SAT_8(R(X[m + 43], 4))`` on I and
       Q
     - 8
     - half up, only values 2040 to 2047 saturate (to 127)
   * - pair product
     - ``p = b conj(a)``, ``p.re = b.re a.re + b.im a.im``, ``p.im = b.im
       a.re - b.re a.im``
     - 17
     - exact
   * - block sum
     - ``S``, the sum of ``p`` over the 32 pairs
     - 22
     - exact, ``|S.re|, |S.im| <= 2^20``
   * - rotation
     - ``E = S (c + js)``, ``E.re = c S.re - s S.im``, ``E.im = s S.re + c
       S.im``
     - 32
     - exact, ``|E.re|, |E.im| <= 1399 x 2^20 < 2^31``
   * - timing error
     - ``e = R(E.im, 8)``
     - 24
     - half up, ``|e| < 2^23``
   * - level
     - ``l = R(E.re, 8)``
     - 24
     - half up, ``|l| < 2^23``

Rotation
~~~~~~~~

The pairs are a third of a bin short of one symbol rate. Taken at the block's
time centre (sample 160 of 320) this gives every pair the same phase of 2 pi
x (1/3) x 160 / 320, 60 degrees, which appears as -60 degrees in ``b
conj(a)``. Left in the sum it would make a loop lock about 0.17 symbol off
(finding DR-11). We remove it with one constant product per engine, ``c + js
= q(cos 60°) + j q(sin 60°) = 512 + j887``, quantized as the twiddles are.
The constant's angle is 60.006 degrees and its gain 1.0002.

The model puts the phase of the unrotated sum at -60.16 degrees at zero
timing offset (300 blocks of the test signal below), and at -0.16 degrees
after the rotation.

Behaviour
~~~~~~~~~

With the signal delayed by ``t`` symbols against the sample grid, the rotated
sum turns by about ``2 pi t``, so ``e`` follows ``sin 2 pi t`` and ``l``
follows ``cos 2 pi t``. The error is positive for a late signal, zero on the
symbol-aligned grid, and has its extremes at ±0.25 symbol. The ratio ``e /
l`` is about ``tan 2 pi t`` whatever the signal level.

The model's test applies offsets from -0.25 to +0.25 symbol to 16QAM with
root-raised-cosine shaping at 1.5 samples per symbol and 50 km of fibre, at
32 LSB rms per input component, through the 50 km coefficients with gain 1.5.
It checks the sign, a rising mean at every step and a mean within 0.005
symbol of zero at zero offset.

.. list-table:: Estimator on the test signal, 300 blocks per offset
   :header-rows: 1

   * - offset (symbol)
     - mean ``e``
     - rms spread of ``e``
     - mean ``l``
   * - -0.25
     - -2095
     - 438
     - -4
   * - -0.10
     - -1232
     - 351
     - 1699
   * - 0
     - -6
     - 305
     - 2099
   * - +0.10
     - 1230
     - 366
     - 1697
   * - +0.25
     - 2098
     - 447
     - 6

Around zero the slope is 12,430 per symbol, so the mean at zero offset is
-0.0005 symbol and one block's spread is 0.025 symbol rms. At a quarter of
the input level (8 LSB rms) the spread grows to 0.031 symbol, mostly from the
rounding of the bins to 8 bits.

Hardware
~~~~~~~~

The estimator (``cde_timing_estimator``) sits in each engine beside the
multiply and reads the IFFT input.

.. list-table:: Estimator of one engine
   :header-rows: 1

   * - part
     - clock
     - content
   * - delay line
     - own gate on the engine clock, open on IFFT steps 91 to 122 and 135 to
       166 of a real frame
     - 32 words of ``a`` (16 bits), shifted in on the store steps and moved
       to the end of the line one pair at a time on the pair steps
   * - pair product and block sum
     - IFFT clock
     - register for ``b``, four 8 x 8 products and their sums in one stage,
       and the accumulator, one adder per cycle
   * - rotation
     - IFFT clock
     - one constant bit per step, most significant first, ten steps with one
       32-bit adder per part, so that no multiplier is spent on a product
       made once a block
   * - queue
     - engine clock
     - two entries of ``e`` and ``l``, rounded on entry

On IFFT step ``s`` the reorder output carries word ``m = s``. The pairs meet
on steps 135 to 166, the sum is complete on step 168 and the rotation on step
179. The rotated sum stays in place until the next real frame's rotation
begins.

A block's value enters the queue when the block's first IFFT output step is
taken, 282 steps after its first input step, and leaves it when the output
unit issues the block's first FIFO read. A block holds an output FIFO half
over that whole time, so the queue needs two entries, as the FIFO has two
halves. The output unit keeps the value of the block it is reading and sends
it on beats 0 and 1. The next block's first read waits for the previous
block's words to drain from the output buffer, long after its beat 1.

An empty frame carries tag 0 through the IFFT. It opens no delay-line window,
starts no sum and queues nothing. A core reset clears the queue with the
blocks in flight.

Clocks and idle rules
~~~~~~~~~~~~~~~~~~~~~

The estimator adds nothing to the enables of the engine gate or the IFFT gate.
Its data path runs on the IFFT clock and its queue on the engine clock. The
delay-line gate hangs from the engine clock beside the IFFT gate rather than
below it, which keeps the gates two deep. A first synthesis with it below the
IFFT gate moved the required time of the engine gate's enable 59 ps earlier,
and the path from the core reset then missed by 20 ps. The window lies inside
the IFFT's 256 steps, so the gate opens on advance cycles only. Like every
gate it is forced on during reset and has its test enable on ``scan_en``.

A value leaves the queue before its block retires, so the queue is empty
whenever the in-flight count is zero and the engine clock may stop.

Size
~~~~

.. list-table:: Synthesis, slow corner, 1.5 GHz
   :header-rows: 1

   * - item
     - cells
     - registers
     - area (um²)
   * - estimator, one engine
     - 3,229
     - 802
     - 458
   * - slice, base revision
     - 79,247
     - 16,511
     - 18,110
   * - slice with the estimator
     - 85,749
     - 18,189
     - 19,058

The slice grows by 8.2% in cells and by 948 um², or 8.3% of the standard-cell
area without the macros (11,451 um²). The delay line takes 512 of each
engine's 802 registers. Placed in the base's outline, the final revision
measures 64.2% by the plan's definition (run final-2).

Final revision flow
-------------------

The base revision's RTL, bench and scripts stay as they are at RTL freeze,
so ``make`` still rebuilds the base database. The final revision is an ECO
on it:

* ``make final`` copies ``rtl/``, ``tb/``, ``model/``, ``tests/`` and
  ``design.json`` into ``build/cde_slice_final/source``, applies
  ``eco/estimator.patch`` (the estimator module, the engine, the output unit,
  the top and the file list) and ``eco/bench.patch`` (the bench's checks of
  ``out_side`` and the unit benches), and points the copy's design file at
  its own sources.
* The copy is synthesized with the base's script and settings.
* The floorplan stage reads the base revision's floorplan, written without
  its netlist: the outline, the cut rows, the tracks, every pin, the 24
  macros and the channel-mouth blockages. Taps are placed again with the
  base's settings.
* The base's own stage scripts then run unchanged on the new netlist: scan
  swap, power grid, placement, clock tree with the chains stitched by clock
  branch, routing, fill and GDS. The grid script on the same floorplan gives the same grid.
* The final revision has its own sign-off configuration with the same locked
  limits. Its ``[frozen]`` table compares the final DEF with the base's for
  the outline, the pins and the pin order. ``checks/same_grid.py`` compares
  the macro placement and the supply wiring of the two DEFs.

Spare cells
-----------

The final revision is the one that goes to mask, so it carries spare cells
that a later fix can wire up in the metal layers alone. ``flow/spares.tcl``
places them in the final revision's placement stage, after global placement
and before repair, so that the legalizer and every later stage see them.
This is the one step of the base's stage scripts that runs for the final
revision only. The base revision has no spares, and its database is the same
as in release 1.1.

Reach
~~~~~

A spare is useful only if the wire from the logic it joins to the spare and
back costs little of the cycle. At SS a ``NAND2x1`` gives about 12 ps plus
5.1 ps/fF and an output slew of about 11.6 ps/fF. Routed on M2 to M4 at
0.15 to 0.19 fF/um, 30 um of wire is about 5.5 fF with the far pin, which
gives about 40 ps of delay and 64 ps of slew, plus about 4 ps of the wire's
own RC (0.02 to 0.046 kOhm/um). Three such stages take 132 ps, 20% of the
667 ps cycle, which the control paths that a fix most often touches can
spare. Routes run about 20% over the Manhattan distance, so every flop must
lie within 25 um (Manhattan) of a spare cluster. A fix that needs more
stages is judged by the slack of the paths it changes, not by its stage
count.

Placement
~~~~~~~~~

* The core is cut into squares of 25 um. Each square that holds flops gets
  one cluster at the centre of its flops, 53 in all.
* The register-port core logic, the output unit and each engine's block
  control hold most of what software sees and are where a late fix is most
  likely, so each gets one more cluster at the centre of its registers, four
  in all.
* A cluster stacks its cells on three rows, 2.9 um wide, so that it fits in
  the register channels between facing macros. It takes the free row spot
  nearest its target that lies off the macros, their halos, the
  channel-mouth blockages and the other clusters.
* Where a cluster had to move away from its flops, the flops left beyond
  the reach get one more cluster each at the uncovered flop with the most
  uncovered flops around it. The final revision needed five (run spare-1),
  and the script fails if forty are not enough.

The script reports the farthest flop from a cluster. It was 24.9 um at
global placement (run spare-1).

Mix
~~~

.. list-table:: One cluster
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - two-input logic in either polarity
   * - ``AND2x2``, ``OR2x2``, ``XOR2x1``
     - 1 each
     - two-input logic, compare and parity
   * - ``INVx1``
     - 2
     - polarity
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``
     - 1 each
     - set, clear and select terms
   * - ``AO22x1``
     - 1
     - two-input mux with an inverter on its select (the library has no
       mux cell)
   * - ``BUFx2``
     - 2
     - hold delay, the flow's own hold buffer
   * - ``SDFHx1``
     - 2
     - a register or a two-bit field, the design's scan flop
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the low tie holds every spare input; the high tie is itself a spare

A cluster has 19 cells and 2.26 um² (LVT). The 62 clusters come to 1,178
cells and 140 um², 1.0% of the 14,299 um² of standard cells of release 1.1
(signoff-8), and add 0.66 points to the final revision's 64.2%, which stays
under the 65% limit by the plan's definition.

Every input of a cluster, the flops' clock, scan enable and scan data
among them, is tied to the cluster's ``TIELOx1``, 40 pins in all. Neither the
Liberty files nor the constraints set a fanout limit. Outputs are left open.
The gates, the tie cells and the tie nets are marked dont-touch, so repair
neither sizes nor buffers them. The spare flops are not, because the tree
builder stops on a dont-touch flop.

Spare flops
~~~~~~~~~~~

The spare flops take their clock by metal and hang on no leaf. A fix needs
the clock of the branch whose logic it joins, free-running or behind an
engine, IFFT or SRAM gate, and a spare hung on one leaf would be on the
wrong branch for most fixes. A tied clock also keeps the spares out of the
tree, its balance and its power. A scan flop whose clock is tied is taken
for an unused spare, so the scan chain check and the scan shift simulation
leave it out, and count it again once a fix has given it a clock.

A fix that uses a spare flop:

* joins its clock pin to a leaf net of the branch it needs, within a few
  micrometres. A 25 um stub is about 5.5 fF with the pin, which delays the
  leaf's other sinks by a few picoseconds, so hold is timed again on every
  path that the leaf captures, chain steps included, and repaired with
  spare buffers,
* moves its scan enable from the tie to ``scan_en``,
* joins a chain between two flops of that same leaf, where a step keeps
  about 17 ps of hold at FF. A step into another branch can arrive 50 ps
  late at FF, more than two spare buffers cover, and the clusters carry no
  lockup latch. The chain then holds one more flop than the others, and the
  scan check's balance rule, written for the stitched chains, must allow it.

Metal revision
--------------

The metal revision is the final revision changed in its metal and via
layers only, as a fix is made once the base layers are on mask. It carries
one functional change to the register map (interface specification,
"Register map" and "Where requests meet"): ``STATUS`` bit 1 becomes sticky
until a read of ``STATUS``, and ``ID[11:8]`` reads 1.

RTL and bench
~~~~~~~~~~~~~

``eco/status.patch`` changes ``cde_regport_core`` on a copy of the final
revision's sources, and ``eco/status_bench.patch`` the bench, as the final
revision was built. The core reads ``STATUS`` in the cycle in which it is
in ``EXECUTE`` with a read selected, the cycle in which it loads the read
data, so the clear is

.. math::

   r = (\mathit{state} = \mathrm{EXECUTE}) \wedge \neg\,\mathit{write}
       \wedge \mathit{select\_status},\qquad
   s_1' = \mathit{waiting} \vee (s_1 \wedge \neg r)

with the core reset over both. The read data register takes the value in
that cycle, so the host sees the bit as it stood before the clear.

The revision number joins ``ID`` at the read data register: in the read
cycle with ``select_id`` the register loads the read value with bit 8 set.
Written into the ``ID`` constant instead, it would pass through the read
multiplexer, whose priority over the other selects the metal layers cannot
reach without rebuilding it, and the two differ in select states that a
decode never makes, which the equivalence check counts (run metal-1). The
read data register has no reset, so a read of ``ID`` in the first cycle of a
core reset still loads bit 8, and the access is performed again after the
reset.

ECO stage
~~~~~~~~~

``flow/metal_eco.tcl`` works on the final revision's routed database:

* The registers that the change reads and writes are found by name (the
  state register, ``access_write``, ``select_status``, ``select_id``,
  ``status[1]``, ``core_rdata[8]`` and the core reset's output). The flops
  drive ``QN``, so the gates are written on the registers' inverses, which
  every register has. Each input takes the net of its register's buffer
  tree with that polarity nearest to the spare. A spare inverter stands in
  where a tree lacks the polarity.
* The change is ten gates, six levels deep on the ``status[1]`` path:

  .. list-table::
     :header-rows: 1

     * - gate
       - cell
       - function
     * - ``low``
       - ``AND2x2``
       - state[0] and state[2] both low
     * - ``read_n``
       - ``NAND2x1``
       - not (``low`` and not ``access_write``)
     * - ``status_n``, ``id_n``
       - ``OR2x2``
       - not (state[1] and ``select_status``), likewise ``select_id``
     * - ``read_status``, ``read_id``
       - ``NOR2x1``
       - the two reads in ``EXECUTE``
     * - ``keep``
       - ``NOR2x1``
       - ``status[1]`` and not ``read_status``
     * - ``hold``
       - ``AND2x2``
       - not reset and ``keep``
     * - ``status_next``
       - ``OR2x2``
       - the old next state of ``status[1]`` or ``hold``
     * - ``id_next``
       - ``OR2x2``
       - the old next state of ``core_rdata[8]`` or ``read_id``

  The old next state of a register is the net on its ``D`` pin, so the
  rest of its logic stays as it is and the new gate goes between.
* Each gate takes the free spare of its cell nearest the centre of the
  register port's registers that the change reads and writes. A cluster has
  one ``OR2x2``, so the four come from four clusters. The spare's inputs
  leave the tie net, its output and the moved ``D`` pins get their new nets,
  and only those nets, the tie nets and the nets that gained or lost a pin
  lose their wires and are routed again.
* Parasitics are extracted, and a changed register under the routed hold
  margin at FF gets a free spare ``BUFx2`` in front of its data pin, up to
  three in turn.
* No cell is added, moved, resized or removed, so the sign-off command's
  frozen comparison with the final revision's routed layout keeps the base
  layers, pins, pin order and outline with 0 changes. This change uses no
  spare flop.

The stage reports the setup and hold slack through every new net. The paths
that matter are the six levels into ``status[1]``, the old ``D`` paths of
both registers, which gain an ``OR2x2`` and its wire, and the tapped nets,
which gain a pin and a stub. The stage writes the database, DEF, netlist and
GDS like the final stage. Equivalence is judged against the patched RTL
resynthesized with the base's script.

Three-engine slice
------------------

The chip in the requirements builds its equalizer from 64 slices, 32 per
polarization, each with three engines and 36 SRAMs. The released slice has
two engines by the sizing rule and serves a 96-slice chip. ``cde_slice3`` is
the slice at its planned size for the 64-slice chip, laid out as a derivative
in an outline of its own. It takes 2.25 new samples and sends 1.8 per cycle.

Sources and flow
~~~~~~~~~~~~~~~~

* ``make slice3`` copies ``rtl/``, ``tb/``, ``model/``, ``tests/`` and
  ``design.json`` into ``build/cde_slice3/source`` and applies
  ``derivative/cde_slice3.patch`` (``NUM_ENGINES`` = 3, the top module
  renamed ``cde_slice3`` in ``rtl/cde_slice3.sv``, the file list) and
  ``derivative/cde_slice3_bench.patch`` (engine count and top name in the
  bench, the four-state bench and the scan shift bench). The twelve runs of
  the bench and their checks stay as they are. The function is the base
  revision's, with ``out_side`` tied to zero.
* The top module and the library cell are ``cde_slice3``, so a library that
  holds both slices cannot mix them up. Clocks, modes, ports and their
  prefixes are the slice's. The constraints are the slice's, in files of the
  derivative's name.
* The derivative has its own settings, ``flow/cde_slice3_settings.tcl``,
  which the stage scripts read in place of ``flow/settings.tcl``. Only the
  outline differs. Its make call turns on the spare step of the placement
  stage, as the final revision's does.
* The released stage scripts then run as they are: floorplan, scan swap,
  grid, placement with spare cells, clock tree with the chains stitched by
  clock branch, routing, fill and GDS. They find the macros, bands, pins and
  registers by query.
* The released revisions' sources, settings and layouts stay as they are,
  since the final revision's base layers are on mask under the metal
  revision. The shared scripts change in two ways for the derivative: the
  floorplan script places ``smp_valid`` and ``smp_start`` inside the middle
  lane when the number of lanes is odd, and every script reads its settings
  from the file that make names. In the same release the routing and metal
  ECO stages take their wiring check from a hook. The routed DEFs of the base, final and metal
  revisions rebuilt after these changes must equal release 1.2's in pins,
  components, supply and signal nets. ``checks/layout_digest.py`` compares
  each rebuild in ``make signoff`` with ``runs/release_1.2_layouts.txt``,
  which it wrote from release 1.2's DEFs.

Outline
~~~~~~~

The outline is set from the derivative's own netlist for 59% by the plan's
definition, with the spare cells counted, and about 1.5:1. The floorplan
stage prints the expected figure from the netlist and the scan twins, and
the spare clusters then follow from the placed flops.

.. list-table:: Outline from the three-engine netlist
   :header-rows: 1

   * - item
     - value
   * - synthesized cells
     - 117,263, 24,210 registers
   * - standard cells after the scan swap, expected from the netlist
     - 18,672 um² (16,907 um² and 1,765 um² of scan)
   * - spare cells, 101 clusters of 19
     - 1,919 cells, 228 um²
   * - standard cells as placed, before repair, spares in
     - 18,886 um²
   * - macros, 36 of them
     - 10,302 um²
   * - channel-mouth blockages, 2 um deep at both ends of each channel
     - 66, 2,393 um² (798 um² a band)
   * - placeable area, rows less macros, halos and channel-mouth blockages
     - 32,006 um²
   * - utilization, plan's definition, spares in
     - 59.0% (18,886 um² over 32,006 um²)
   * - sites and rows
     - 5,055 sites of 0.054 um, 672 rows of 0.27 um, 224 rows per band
   * - core
     - 272.97 x 181.44 um (49,527 um², 1.50:1)
   * - die, 1.08 um margin on each side
     - 275.13 x 183.60 um (50,514 um²)

The placed figure is 14 um² under the expected cells and spares, because
the placement stage removes constant drivers that the expected figure still
counts. The first three-engine layout of release 1.0 (signoff-2) had a core
of 272.16 x 181.44 um at 58.5% without spares. The derivative's core is 0.81
um wider for the spares at the same height. The mouth blockages are larger
than the two-engine slice's (787 um² in all) because the fill gaps are
wider.

Arrangement
~~~~~~~~~~~

* Three horizontal engine bands of 60.48 um, engine 0 at the south. Each
  band holds its engine's 12 SRAMs in the band plan of the two-engine slice,
  in the same order and orientations.
* The macros take 104.12 um of each band's width and the fixed spaces 86 um,
  so each share of the rest is 16.57 um. The gap west of the coefficient RAM
  is 49.7 um and the gap before the output FIFO 33.1 um, against 17.8 and
  11.9 um in the two-engine slice, which leaves the multiply and the IFFT's
  last stages room beside their macros.
* The macros hang from the top of their band, so the tallest (42 um) leave a
  south channel of 18.5 um in each band, against 31.4 um in the two-engine
  slice. The transform logic and the east-west wiring of the engine run in
  that channel and in the wider gaps between the columns.
* The input unit lies along the west edge, the output unit along the east
  edge and the register port at the east end of the south edge.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - placement
   * - west
     - M4
     - ``smp_data[47:0]``, ``smp_valid``, ``smp_start``
     - lane k centred on band k at 1.44 um; lane 1 holds ``smp_data[23:16]``,
       ``smp_valid``, ``smp_start``, ``smp_data[31:24]`` (18 pins)
   * - east
     - M4
     - ``out_data``, ``out_valid``, ``out_start``, ``out_side``
     - 66 pins at 1.152 um, centred on the edge
   * - south
     - M5
     - as the two-engine slice
     - 1.152 um; ``rst_n``, ``clk``, ``reg_clk`` and ``reg_rst_n`` at 2.304
       um in the middle, the 81 pins of the register port and chain 15 at the
       east end (92.2 um), the other 31 scan pins west of the middle

With three bands the middle of the west edge is the centre of lane 1, so the
released rule, which put ``smp_valid`` and ``smp_start`` at the middle of
the edge, would put them on the tracks of ``smp_data[23]`` and
``smp_data[24]``. They go in the middle of lane 1's group instead.

``smp_valid`` goes to four first flops, one for the framing logic and a
copy in each lane's registers, so the pin reaches lanes 0 and 2 about 60 um away in both
directions, about 143 um of wire in all. At 0.02 to 0.046 kOhm/um and 0.15
to 0.19 fF/um that is 21 to 27 fF and 8 to 22 ps of wire delay on each
branch. An ``x1`` driver would take most of the 213 ps budget with that
load, so the input buffer and its sizing are left to the repair of the
placed design, which times the path at SS with the 433 ps input delay, and
the sign-off timing check judges the routed path. ``smp_start`` has one
first flop. The floorplan check fails when two pins on
one edge lie closer than the smallest planned pitch, since the pin placer
moves a pin that lands on a taken track to the next one. The derivative's
pin order is ``doc/cde_slice3_pins.csv``, written from its routed DEF.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The grid is the slice's, with the same widths, pitches and feed points every
20 um on each M9 strap from 10 um above the core's south edge, and the
derivative's feed points are its own (``signoff/cde_slice3_feed_points.toml``,
13 straps a net with 9 points each). The last point is 170 um up a 181.44 um
core, so 11.44 um of strap at the north end is fed from one side only (16.88
um in the two-engine slice). A chip grid that meets the integration notes,
with points at most 10 um from each end, feeds that stretch better, so the
model stays on the safe side there.

.. list-table:: Current estimate
   :header-rows: 1

   * - item
     - value
   * - core power, 4 W/mm² over 272.97 x 181.44 um
     - about 198 mW
   * - of which 36 SRAMs at 2 mW
     - 72 mW (estimate)
   * - current per rail at 0.63 V
     - 314 mA
   * - current density at 0.63 V
     - 6.35 uA/um², as in the two-engine slice

The drop of each strap layer depends on the current density, the strap
pitch and the feed spacing, which are all unchanged. At 0.63 V (``J`` = 6.35
uA/um²) the layers add up to 4.6 mV (0.73%), and the 11.44 um end stretch
raises the M9 share by a factor of ``(2 x 11.44 / 20)²`` = 1.31, to about
5.1 mV (0.81%) in all. The plan's 4.2 mV above is the figure at 0.7 V. The SRAM hot spots are
the same macros at the same 2 mW. The two-engine final revision read 1.99%
at sign-off on the workload's activity (signoff-10), so the derivative is
expected near 2% against the 2.5% limit. The flow's own analysis on the
placed database reads 1.19% on VDD and 1.03% on VSS with its default
activity.

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the south edge. The farthest register corner
is about 137 um west and 182 um north of it, against 111 and 147 um in the
two-engine slice, so the trunk grows by about 60 um and the insertion by
about one tree level (30 ps at SS). The registers at the ports keep their
own leaf buffers, chosen by the tree stage so that each group's worst
register lands nearest the mean arrival of all ``clk`` registers. The rule
is 5% of the period, 33.3 ps, at every corner. The sample-bus registers of
three lanes span about 150 um of the west edge, so they take more groups
than in the two-engine slice, each within 20 um of height.

Scan chains
~~~~~~~~~~~

The 16 scan pins stay. Chain 15 takes the 120 ``reg_clk`` scan flops, as in
the slice, and the other 24,088 flops form 15 chains of 1,605 or 1,606 on
``clk``, ordered by clock branch as in the slice, with a lockup latch where
a step's hold slack stays negative (2 in the first layout). At 100 MHz one
load takes 16.1 us. Unused spare flops, whose clock is tied, are on no
chain.

Spare cells
~~~~~~~~~~~

The derivative is a layout for mask, so it carries spare cells with the
final revision's reach (25 um from every flop to a cluster) and mix (19
cells a cluster). The squares of 25 um give 88 clusters, the register port,
the output unit and each engine's block control one each, and cover
clusters for flops that a moved cluster left beyond the reach 8 more: 101
clusters, 1,919 cells, 228 um² (1.2% of the cell area), with every flop
within 24.9 um.

Run time and memory
~~~~~~~~~~~~~~~~~~~

The layout stages ran flat at release 1.2 in about 6 minutes for the
two-engine slice at 8 threads. The derivative's first layout took about 12
minutes from synthesis to GDS at 8 threads (run slice3-1), 6 of them in the
tree stage, with at most 7 GB. The requirements put one whole sign-off run on
this machine at about 110,000 synthesized cells in one level, and the
machine's guide gives about 36 GB at 90,000 cells, with 113,000 fitted at 4
jobs. The derivative has 117,263 synthesized cells and about 132,000 placed,
above both. The one measured case is release 1.0's three engines (117,058
synthesized and 130,064 placed cells), whose whole sign-off finished in 47
minutes at 6 jobs (signoff-2), but its memory was not recorded. The
derivative's whole sign-off therefore runs alone on the machine (47 GB),
with the machine's free memory logged through the run. Had it not finished,
hardening ``cde_engine`` (one master, three instances) would have become a
job of its own, with the drop limit shared between the levels and flat
timing across them. It finished in 66 minutes at 4 jobs with at most 23.9 GB
in use (run signoff-12), and in 43 minutes at 6 jobs with at most 28 GB in
the release run (signoff-16), so the derivative stays flat.

Targets
~~~~~~~

Every target of the requirements holds for the derivative in every mode and
corner, as for the slice, with the locked throughput goals of 2250 new
samples in and 1800 out per 1000 cycles, 36 SRAMs and utilization 59% by the
plan's definition with the spares in.

Final drop at three engines
---------------------------

``cde_slice3`` carries the base revision's function. Its final revision,
built as ``cde_slice3_final``, adds the timing-error estimator of the final
drop inside ``cde_slice3``'s outline, pins, macro placement and power grid,
as the slice's final revision does inside the slice's base. The pair of
revisions at three engines then meets the requirements' job at the planned
size. The module, the library cell and the GDS cell stay ``cde_slice3``, so
the chip can put either revision in the same place.

Sources and flow
~~~~~~~~~~~~~~~~

* ``make slice3-final`` copies the frozen sources and applies the released
  patches in this order: eco/estimator.patch, derivative/cde_slice3.patch,
  eco/bench.patch, derivative/cde_slice3_bench.patch. The derivative's patch
  renames ``rtl/cde_slice.sv``, so it must follow the estimator's patch,
  whose top-level hunks it then carries into ``rtl/cde_slice3.sv``. No patch
  of the final revision's own is needed.
* The copy is synthesized with the slice's script. The floorplan stage reads
  ``cde_slice3``'s floorplan, written without its netlist, as the slice's
  final revision reads the base's: outline, rows, tracks, every pin, the 36
  macros and the channel-mouth blockages. The released stage scripts then
  run with the derivative's settings, the spare step included, so the spares
  are placed again by query with the same reach and mix.
* The last stage is an ECO on the routed database (flow/port_eco.tcl) in
  place of the finish stage. The tree stage's setup repair can remove a
  repair buffer that stands in for a port's own buffer, and in this netlist
  it left ``reg_wdata[14]`` wired straight to two gates. The ECO gives every
  such port a buffer beside its pin, with every other cell held, routes the
  two nets again, and then fills and writes the final views as the finish
  stage does.
* Every released patch, setting and script stays as it is. The one edit
  to a released file is a comment in the derivative's settings, which said
  that the spares were for the final revision only. ``make signoff``
  compares ``cde_slice3``'s rebuilt routed DEF with release 1.3's, as it
  does for the slice's three revisions with release 1.2's.
* The sign-off configuration ``signoff/cde_slice3_final.toml`` includes
  the locked limits of ``cde_slice3``, now with its die area as a goal, and
  its ``[frozen]`` table compares the final revision's DEF with
  ``cde_slice3``'s for the outline, the pins and the pin order.
  ``checks/same_grid.py`` compares the macros and the supply wiring.

Size and utilization
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Synthesis, slow corner, 1.5 GHz
   :header-rows: 1

   * - netlist
     - cells
     - registers
     - area (um²)
   * - ``cde_slice3``
     - 117,263
     - 24,210
     - 26,896
   * - ``cde_slice3_final``
     - 126,905
     - 26,691
     - 28,302

The estimator adds 9,642 cells (8.2%) and 2,481 registers, 827 an engine,
and 1,406 um², 8.5% of the standard-cell area without the 36 macros
(10,302 um²), as at two engines.

.. list-table:: Utilization in ``cde_slice3``'s floorplan
   :header-rows: 1

   * - item
     - ``cde_slice3``
     - ``cde_slice3_final``
   * - standard cells as placed, before repair, spares in
     - 18,886 um²
     - 20,470 um²
   * - spare cells, 101 clusters of 19
     - 1,919 cells, 228 um²
     - 1,919 cells, 228 um²
   * - placeable area, rows less macros, halos and channel-mouth blockages
     - 32,006 um²
     - 32,006 um²
   * - utilization, plan's definition, spares in
     - 59.0%
     - 64.0%

The final revision adds 1,584 um² of placed cells, 8.4% of the
derivative's, and measures 64.0% (``make slice3-final-check-floorplan``,
run slice3-final-1), under the settings' ceiling of 65.0% and close to the
requirements' 64%. Timing repair then adds 439 um², for 65.3%.

Placement
~~~~~~~~~

The estimator reads the reorder output on its way to the IFFT, so its
delay line goes beside each engine's multiply and reorder RAMs, east of the
coefficient RAM, in its own band. Its sum, rotation and value queue feed the
output unit, which sits in the middle of the east edge. The placer puts all
of it from the netlist, with no region of its own, as in the slice, and
draws those last stages of engines 0 and 2 toward the middle band: 42% of
engine 0's 803 estimator cells and 30% of engine 2's lie outside their own
band, against almost none of engine 1's and about 16% of each engine's in
the slice's final revision (run slice3-final-1). Most of the delay line stays in its band (430 of engine
0's 512 line registers). These paths are registered and met timing in the
flow.

Timing, drop and run time
~~~~~~~~~~~~~~~~~~~~~~~~~

* Setup. The slice's final revision lost 4.3 ps against its base at release
  1.0 and kept +13.7 ps at release 1.2. From ``cde_slice3``'s +12.1 ps we
  expect about +8 ps. Every stage of the estimator is registered, so a
  stage that the placer draws toward the output unit lengthens one
  register-to-register path and nothing else.
* Hold. The margins of the flow (5 ps at the tree, 6 ps after routing) are
  the derivative's, for at least 5 ps at sign-off.
* Drop. The same grid and feed points carry about 5% more cell current.
  ``cde_slice3`` read 1.60% (VSS) at sign-off, so about 1.7% is expected
  against the 2.5% limit.
* Spares. 101 clusters as in ``cde_slice3``, each flop within the 25 um
  reach.
* Run time and memory. The layout took 10 minutes from the floorplan to
  the GDS at 8 threads (run slice3-final-1), 6.4 of them in the tree
  stage. The derivative's whole sign-off used at most 28 GB of the
  machine's 47 GB at 6 jobs, and the final revision has about 8% more
  cells, so the two three-engine sign-offs never run side by side. ``make
  signoff`` runs every sign-off in turn.

Targets
~~~~~~~

Every target of the requirements holds in every mode and corner, with the
locked throughput goals of 2250 samples in and 1800 out per 1000 cycles, 36
SRAMs, utilization about 64% by the plan's definition with the spares in,
and the die area of ``cde_slice3``.

Metal revision at three engines
-------------------------------

``cde_slice3_final`` is the layout that goes to mask. The chip's timing
loop must be able to run from its own detector while the estimator is
calibrated, so software needs to stop the sideband words and start them
again without a reset, and a block must never carry one word of its pair.
The metal revision, built as ``cde_slice3_metal``, carries that change.
Module, library cell and GDS cell stay ``cde_slice3``.

The change was designed for the metal and via layers of the final
revision's routed database with its spare cells, and the sections below on
gates, spare flops and the crossing describe that ECO (flow/metal3_eco.tcl).
It finds the netlist's own decode terms by structure, and the repair of the
register reset and the engine schedule gave the final revision a new
netlist without them. The metal revision is therefore placed and routed
anew from its patched sources inside ``cde_slice3``'s floorplan, with spares
and the port buffer stage, as the final revision is, and its sign-off keeps
``cde_slice3``'s outline, pins and pin order. The ECO script stays in the
tree and runs at commit 2dc01c7 on release 1.4's database; the build no
longer uses it.

Function
~~~~~~~~

* ``SIDEBAND`` at 0x006 holds ``enable`` in bit 0. The core reset sets it
  and the register reset leaves it alone, since it lives on the ``clk``
  side. ``ID[11:8]`` reads 1, so the revision reads 0x0CDE0103.
* The output unit loads a block's two estimator words in the cycle of the
  block's first read (``block_first``) and takes ``enable`` into a
  register of its own, ``block_enable``, in the same cycle. Both beat
  selects of ``out_side`` are qualified by it, so a block carries both words
  or none. The engines' value queues advance on every block, whatever
  ``enable`` is.
* The read data register takes ``select_sideband & sideband_enable`` into
  bit 0 and the revision number into bit 8 in the read cycle, outside the
  read multiplexer, as in the slice's metal revision. The write takes
  ``access_wdata[0]`` in ``EXECUTE`` with ``select_sideband``.
* ``select_sideband`` is a register loaded in ``DECODE`` from the held
  address, as the other selects are, so the write and read paths start
  from flops.

``eco/sideband.patch`` makes this change in ``cde_regport_core``,
``cde_regport``, ``cde_output`` and ``cde_slice3`` on a copy of the final
revision's sources, written gate for gate as the ECO below builds it, and
``eco/sideband_bench.patch`` changes the bench. Both apply after the final
revision's four patches.

Gates against the clusters
~~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist of ``cde_slice3_final`` already has the terms that the change
reads, so the ECO finds them by structure instead of building them again:

* the next-state gate of ``select_id`` (an ``AO32``) holds the term for
  ``access_addr[11:4]`` at zero, the ``DECODE`` cycle and its inverse,
* an ``AND2`` of ``state[0]`` and ``state[2]`` low, then one with
  ``state[1]``, gives ``EXECUTE``, and one more with ``access_write`` gives
  the write cycle that every register write shares,
* the next-state gate of ``block_error[0]`` (an ``OAI21``) carries the
  block's load and its inverse,
* each ``out_side`` bit takes its next state from an ``OAI22`` that pairs
  the beat 0 select with ``block_error`` and the beat 1 select with
  ``block_level``, both selects active low.

The change then needs these cells:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - clusters within reach
   * - register port: address decode of 0x006
     - 2 ``NAND2``, 1 ``NOR2``, 1 ``OR2``, 1 ``INV`` (``access_addr[3]``
       has no true-polarity net)
     - 32, 33, 88 within 25 um of ``select_id``, 40 and 41 at 26 um
   * - register port: ``select_sideband``
     - 1 ``SDFH``, 1 ``AOI22`` (load in ``DECODE``), 1 ``INV``
     -
   * - register port: ``sideband_enable``
     - 1 ``SDFH``, 2 ``NAND2``, 1 ``INV``, 1 ``AO22`` (write, hold and
       reset to 1)
     -
   * - register port: read data bits 0 and 8
     - 2 ``NAND2``, 2 ``NOR2``, 2 ``OR2``, 1 ``INV``
     - 40 beside ``core_rdata``, 48 at 27 um from ``core_rdata[8]``
   * - output unit
     - 1 ``SDFH``, 1 ``AOI22``, 1 ``INV``, 1 ``AND2``, 1 ``OR2``
     - 67, 5 um from the beat 0 select's inverter
   * - crossing
     - 2 ``BUFx2``
     - 49 and 58 on the way

That is 27 cells: 3 ``SDFHx1``, 6 ``NAND2``, 3 ``NOR2``, 4 ``OR2``, 1
``AND2``, 5 ``INV``, 2 ``AOI22``, 1 ``AO22`` and 2 ``BUFx2``. A cluster has
one ``OR2``, so the register port's three take three clusters, and the
third (for ``core_rdata[8]``) lies 27 um from its register, past the
plan's reach. Its path keeps +77 ps of setup in the flow, so it stands. The
deepest path is four levels, into ``select_sideband`` and into
``sideband_enable``.

Spare flops
~~~~~~~~~~~

* ``select_sideband`` and ``sideband_enable`` take the leaf of
  ``select_id`` and ``block_enable`` the leaf of ``timing_take[0]``. Each
  flop is the free spare nearest that register. The script refuses a leaf
  that clocks a port register, since those hang on leaves balanced to the
  mean arrival (finding M3-7).
* Each flop's scan enable moves from the tie to the scan enable net of its
  neighbours, and the flop goes on a chain between two flops of its leaf
  that follow each other directly, the pair nearest to it. All three land
  on chain 14, which grows from 1,772 to 1,775 flops. The scan chain check
  counts spare flops on a chain apart, so its balance rule judges the
  stitched chains, and the scan shift simulation takes the chain lengths
  that the ECO stage logs.
* Both leaves lose their wires and are routed again with their new pins.
  Hold is timed again on every data and scan pin that they capture, and a
  pin under the routed margin of 6 ps would get a spare buffer.

Crossing
~~~~~~~~

``sideband_enable`` sits at the register port, about (128, 28) um, and
``block_enable`` at the output unit, about (213, 87) um, 145 um apart
(Manhattan). The enable's inverse runs there on one flop-to-flop ``clk``
path through a spare ``BUFx2`` about every 50 um, two in all, on 174 um of
routed wire with the local loads at the register port. The path keeps
+196 ps of setup in the flow (run slice3-metal-2).

Release run
~~~~~~~~~~~

``make signoff`` covers six designs. In sequence it is about 412 minutes at
release 1.4's pace, past the six hours that a release run may take on this
machine (finding M3-1), so sign-offs run side by side where memory allows.
Measured sign-offs, 6 jobs unless named:

.. list-table::
   :header-rows: 1

   * - sign-off
     - jobs
     - peak memory
     - time
   * - ``cde_slice`` (run mem-slice-6)
     - 6
     - 19.6 GB
     - 51 minutes
   * - ``cde_slice`` (run mem-slice-4)
     - 4
     - 18.4 GB
     - 63 minutes
   * - ``cde_slice``, ``cde_slice_final``, ``cde_slice_metal`` after the
       repair (signoff-34 to signoff-36)
     - 6
     -
     - 23, 25 and 27 minutes
   * - ``cde_slice_final`` and ``cde_slice_metal`` side by side (release-1)
     - 6 each
     - 47.9 GB in use on the machine
     - 24 minutes
   * - ``cde_slice3``, ``cde_slice3_final``, ``cde_slice3_metal`` after
       the repair (signoff-38 to signoff-40)
     - 6
     - 31.9, 34.3 and 34.0 GB in use on the machine
     - 35, 38 and 41 minutes

The peaks are the sum over the run's processes, sampled every 5 s, in
decimal GB; the machine has 50.7 GB (47.2 GiB). Fewer jobs barely lower the
peak, which comes from single large steps. A two-engine and a three-engine
sign-off need about 54 GB together, so they never overlap. Two two-engine
sign-offs side by side reached 47.9 GB in use in the release run release-1,
in their first minutes, where the earlier single runs had suggested about
39 GB. The schedule that ``make signoff`` enforces is therefore:

* all six layouts in two lanes, the two-engine ones first in theirs,
* the base revision's sign-off beside the three-engine layouts, which end
  in its first minutes,
* then every sign-off alone: the final and the metal revision's, then the
  three three-engine ones, each with ``--release``.

The release bars refuse any pending row, so the slice's three revisions,
whose mutant row is pending, keep the normal run. Nothing of the
three-engine designs is pending: the metal revision's equivalence row of
the metal-only layout (signoff-30) was removed once its new layout's
equivalence passed (signoff-40).

The release run release-1, at commit 9e23b53 in a clean clone with an empty
build folder and HOME, took 192 minutes with the final and metal revisions'
sign-offs side by side: the six layouts in 20 minutes, the base revision's
sign-off and checks to 43 minutes, the final and metal revisions' to 70,
then 36 to 43 minutes for each three-engine sign-off with its checks. Run
one after the other, the two-engine revisions' sign-offs add about 25
minutes, about 220 minutes in all.

The release run release-3, at commit 78d447f under the same conditions,
ran the schedule above whole and took 211 minutes: the six layouts in 20
minutes, the base revision's sign-off to 43 minutes, the final revision's
to 68 and the metal revision's to 93, then the three-engine sign-offs to
128, 165 and 210 minutes. Memory in use on the machine (``free``'s used
column, sampled every 20 s) peaked at 24.0 GB up to the metal revision's
sign-off and at 34.6 GB in the last three-engine one, well inside the
machine's 50.7 GB.

The command refuses ``--record`` together with ``--release``, since a
release compares its figures with the record. No run of ``make signoff``
writes ``runs/signoff.csv``: each design's figures are recorded in a run of
their own, and every sign-off of the release run holds its design to them
(finding M3-5).

``cde_slice3_final`` and ``cde_slice3_metal`` have the port buffer ECO
stage. The other four designs rely on the sign-off command's electrical check for a port that
the tree stage's repair may leave without its buffer, and the run record
keeps that check's result for each design.

Targets
~~~~~~~

Every target of the requirements holds in every mode and corner, as for
``cde_slice3_final``, with the fix's own: spare cells used and left, the
fix's worst setup and hold slack, 0 base-layer changes
(``[frozen]`` with ``base_layers`` against the final revision's routed
DEF), macros and supply wiring the same (``checks/same_grid.py``).
