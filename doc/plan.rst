Zaffre-CDE slice: design plan
=============================

The slice is one of the 64 frequency-domain chromatic dispersion equalizer
slices of a 400G coherent DSP at 72 GBd, dual polarization. It takes three
8-bit I/Q samples per core cycle at 1.5 samples per symbol, equalizes them in
three identical overlap-save engines and sends two 10-bit I/Q samples per beat
at 1.2 samples per symbol. It is built in ASAP7 at 1.5 GHz as one flat level,
``cde_slice``, with 36 SRAM macros. The ports and registers are specified in
the interface specification (doc/interface.rst).

Rates and block schedule
------------------------

The three engines run in lockstep. Lane k of the sample bus carries engine k's
blocks, one sample per valid beat. A block is 320 samples, and its first 80
samples repeat the last 80 of the block before it, which came on the lane
below (block b goes to engine b mod 3). The slice therefore takes 3 x 240 new
samples in every 320 valid beats, or 2.25 per cycle at full rate, and sends
3 x 192 samples in 288 beats, or 1.8 per cycle.

* ``smp_valid`` qualifies all lanes together and may drop for any number of
  cycles, inside or between blocks.
* ``smp_start`` marks the first valid beat of a block on all lanes at once. A
  block is complete after 320 valid beats.
* An engine starts a block only when all 320 samples are in its input buffer.
  The buffer has three block slots, so a block that completes just after a
  frame boundary waits one frame and the next block still has a free slot.
  Latency then stays one frame longer until the engine next goes idle.
* The engine works in frames of 320 cycles. The FFT and the multiply advance
  on every cycle. The IFFT advances on 256 cycles of its frame and holds on
  the other 64; the hold covers its SRAMs and its boundary registers, and
  output FIFO writes happen only on advance cycles.
* An engine with no complete block at a frame boundary runs an empty frame.
  Empty frames carry a tag down the pipeline, so their results are neither
  written to the output FIFO nor sent.
* Each engine counts its real blocks in flight. The count rises at a real
  frame start and falls when the output unit has read the block's last FIFO
  word. The engine clock stops only when the count is zero and no block is
  complete, so a block is never left in the pipeline or in the FIFO.
* The input buffer write port, the block-complete logic, the in-flight count
  and the clock-gate control run on the free-running clock, so the next
  block always wakes the engine.
* The output unit sends engine 0's 192 samples, then engine 1's, then engine
  2's, two per beat, always in block order.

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
   * - engine (x3)
     - ``cde_engine``
     - input buffer, FFT-320, coefficient multiply, reorder, IFFT-256,
       output FIFO
   * - output unit
     - ``cde_output``
     - merges the engines in block order and drives the output bus
   * - register port
     - ``cde_regport``
     - request/acknowledge port on ``reg_clk``, crossing to ``clk``,
       coefficient broadcast, status
   * - wrappers
     - ``cde_sram_*``, ``cde_clock_gate``, ``cde_sync``, ``cde_reset_sync``
     - every SRAM, clock gate and synchronizer

The number of engines is the parameter ``NUM_ENGINES`` (planned 3, lowest 2).
The sample bus width and the throughput figures follow it.

Numerics
--------

All arithmetic is two's complement integer arithmetic and the reference model
(model/cde_model.py) is bit exact to the RTL. Two operators are used at every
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
