Top-level testbench
===================

The testbench ``cde_tb`` (tb/cde_tb.sv) drives ``cde_slice`` at its ports
only and checks it against the interface specification and the reference
model's vectors in tests/cases. It holds the design once, as ``dut``, with its
parameters as they stand, and reads no file but the vectors. Each run is
chosen with ``+test=NAME`` and seeded with ``+seed=N``, and the sign-off
command adds ``+period_ns`` for ``clk``. ``reg_clk`` is fixed at 4.0 ns. A run
passes when its last line is ``BENCH PASS``.

How it drives the slice
-----------------------

Every input changes at a falling edge of its own clock and every output is
sampled at a falling edge, so nothing in the bench races the design's
flip-flops, at RTL or in a netlist without delays.

* The sample driver takes one beat per ``clk`` cycle from the running test
  and idles the bus in any cycle that no test fills. In runs that ask for it,
  idle cycles carry random data and a random ``smp_start``.
* The bench is written for ``NUM_ENGINES`` = 2, so the bus has two lanes
  and a group is two blocks. Lane k of group g carries block 2g + k of
  blocks_in.hex, and the 60 blocks make 30 groups. Some runs rotate the
  lanes, so that a block reaches the other engine. Every block stands alone,
  so its expected output does not change.
* The register host presents a request at a falling edge of ``reg_clk``,
  holds it until it sees ``reg_ack``, and presents the next one a cycle
  later. This is the back-to-back case of the handshake. A seed can add
  random idle cycles between requests, and while ``reg_req`` is low the
  other request inputs carry random values.
* Both resets start low. The monitors start once both resets have been low
  for six ``reg_clk`` cycles, so no output is judged before reset acts.

What every run checks
---------------------

* Each output beat against the expected block, all 40 bits, with
  ``out_start`` on beat 0 only and exactly 96 beats a block.
* Blocks in the order in which their groups were sent, and none that was
  not sent.
* ``out_data`` zero and ``out_start`` low between beats, and ``out_side``
  zero in every cycle.
* The latency from the last input beat of a block to its first output beat.
  The limit is 2240 cycles (6 frames plus the one-frame step). It is 1920
  in the workload and drain runs, where every block comes at full rate or
  to idle engines, so no block can complete just after a frame boundary.
* ``reg_ack`` high for exactly one cycle, only for an outstanding request,
  within 12 ``reg_clk`` cycles (40 when a reset meets the access), and low
  while the register port is in reset.
* ``reg_rdata`` held from one acknowledge to the next.
* At the end, every expected block delivered, nothing more for two frames,
  and ``BLOCK_COUNT``, ``ERRORS`` and ``ERROR_COUNT`` as the run expects.

Runs
----

.. list-table::
   :header-rows: 1

   * - plusargs
     - content
     - review finding
   * - ``+test=workload``
     - Load coef.hex back to back, then 30 groups at full rate. Measures
       ``samples_in_per_kcycle`` over 16 groups from the first beat of
       group 2 to that of group 18, and ``samples_out_per_kcycle`` from the
       first output beat of block 4 to that of block 36 (the same 16
       groups). Prints the steady window, from the first output beat of
       block 4 to the last input beat, as ``power_from_ns`` and
       ``power_to_ns``.
     - DR-9
   * - ``+test=coef +seed=1``
     - Load all 256 words with the engines stopped and read them back.
       Staging word kept over a read of another address, two ``COEF_HI``
       writes from one staging word, a ``COEF_LO`` write that leaves its
       own ``H[m]`` alone, bit 63. Then 6 groups while coefficients are
       read and rewritten with their own values against the multiply.
     - DR-2
   * - ``+test=gaps +seed=1``, ``+seed=2``
     - 4 groups at full rate, then 26 groups with one gap of one or two
       cycles each, so the blocks complete later against the frame until
       one completes just after a frame boundary. Then 6 groups with random
       gaps on rotated lanes. Register reads alongside.
     - DR-4
   * - ``+test=drain``
     - 5 groups, a pause of 4000 cycles with every block out and
       ``STATUS`` zero, a restart with 4 groups, then a single group on
       its own (384 output samples with no further input).
     - DR-1
   * - ``+test=framing +seed=3``
     - Start inside a block, start on beat 319, stray beats ahead of a
       block, a late start cut short by the next start, a block with no
       start, a stray beat between back-to-back blocks. ``ERRORS`` and
       ``ERROR_COUNT`` after each case, partial clears of ``ERRORS``, and
       every good block unchanged.
     -
   * - ``+test=core_reset +seed=4``
     - Three core resets in mid-traffic: one against a ``SCRATCH`` write
       in flight, one with ``ID`` and ``SCRATCH`` reads presented during
       the reset, and the shortest pulse (1.4 ns) with a read in the first
       ``reg_clk`` cycle after ``rst_n`` rises. Random beats up to the
       seventh edge after each reset, a new block on the eighth.
       Coefficients kept.
     - DR-8
   * - ``+test=reg_reset +seed=5``
     - The shortest register reset (8 ns) against a ``COEF_HI`` commit,
       then resets during full traffic against a ``SCRATCH`` write, an
       ``ID`` read, a coefficient commit and no access. A read in the
       first cycle after each reset. Samples unaffected.
     - DR-8
   * - ``+test=stale +seed=6``
     - The shortest core reset with the engines stopped after a drain,
       with a partial block waiting, with a complete block not yet sent,
       and with the output running. Nothing old comes out, and the blocks
       after each reset are correct.
     - DR-3
   * - ``+test=coef_change +seed=7``
     - Load coef_alt.hex while groups run. Blocks in flight during the
       load are checked for framing only. Blocks whose first beat follows
       the acknowledge of the last write must match blocks_out_alt.hex.
     -
   * - ``+test=registers +seed=8``
     - Reset values, read-only registers, every ``SCRATCH`` bit, eight
       back-to-back requests, 17 unmapped addresses (including aliases of
       ``SCRATCH`` and the coefficients), write-1-to-clear, counter
       clears, a clear against new errors, ``ERROR_COUNT`` saturation
       after 65540 errors, ``BLOCK_COUNT``.
     -
   * - ``+test=stress +seed=9``
     - The 12 stress blocks with coef_stress.hex on both lane
       rotations, with random gaps, random idle data and ``smp_start``,
       and random register traffic.
     - DR-9

The register port's unit bench also cuts a read and a write with a
two-cycle ``reg_rst_n`` pulse and presents the next access as soon as
``reg_rst_n`` rises. It checks that no acknowledge of the cut access is seen,
that ``reg_rdata`` is unchanged, and that the next accesses complete with
their own data.

Rules the bench relies on
-------------------------

These follow from the interface specification, and the bench fixes the
points that it leaves open as follows.

* ``ERROR_COUNT`` counts every dropped beat, so a block sent without a
  start counts 320 errors. ``BLOCK_COUNT`` counts groups.
* A ``smp_start`` on a cycle with ``smp_valid`` low is ignored.
* The core reset acts on the fourth rising edge of ``clk`` after ``rst_n``
  falls. Blocks still expected at that point are dropped from the
  expectations.
* The beat on the seventh rising edge of ``clk`` after ``rst_n`` rises is
  always valid in the core reset runs, so a slice that takes it raises an
  error that the run reads back.
* For an access that meets a core reset, the outcome after the reset (a write
  lands, a read returns the value after the reset) is expected when the
  reset acts before the ``reg_clk`` edge that first samples ``reg_req``. The
  outcome from before the reset, with the access not repeated, is expected
  when the reset acts more than two ``reg_clk`` cycles after that edge (four
  for a coefficient access), which covers every access acknowledged before
  ``rst_n`` falls. Between the two, either outcome is accepted.
* A write held for at least one ``reg_clk`` edge before a register reset
  has reached the core and lands.
* ``STATUS`` is checked only for the busy and running bits during traffic,
  and for zero three frames after the last block.

Results
-------

All twelve runs pass on the RTL in Verilator 5.046 and in the four-state
simulator. The figures below are from the sign-off command's run in
Verilator.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - blocks checked
     - latency max
   * - workload
     - 31,937
     - 60
     - 1457
   * - coef
     - 51,643
     - 12
     - 1457
   * - gaps, seed 1
     - 35,121
     - 72
     - 1775
   * - gaps, seed 2
     - 35,145
     - 72
     - 1774
   * - drain
     - 34,965
     - 22
     - 1457
   * - framing
     - 28,932
     - 16
     - 1773
   * - core_reset
     - 32,519
     - 14
     - 1457
   * - reg_reset
     - 28,902
     - 24
     - 1759
   * - stale
     - 40,884
     - 26
     - 1457
   * - coef_change
     - 47,289
     - 110
     - 1771
   * - registers
     - 99,493
     - 8
     - 1457
   * - stress
     - 31,019
     - 24
     - 1765

The workload gives 1500 samples in and 1200 samples out per 1000 cycles.
Register accesses took at most 6 ``reg_clk`` cycles. The twelve runs take
about 2.5 s of simulation in Verilator. The same runs also pass with every
register and memory started at ones and at random values.

The sign-off command's coverage check gives 99.7% of lines and 99.2% of
branches. Its mutant draw catches 18 of 20 mutants in control logic, but only
25 of 30 over all modules, which is under the bar of 85%, so the mutant check
fails. We read every survivor against the RTL and found none that changes
what the interface specification defines at the ports, so no run was added
for them. None has been proved equivalent, and they stay listed as
weaknesses of the bench (runs/function_checks.rst gives the places):

* the coefficient clock of engine 0 forced on, which only costs power
* the negative saturation of a radix-5 output, which no input reaches
  because the butterfly keeps every output within 1610
* the access count of engine 1's coefficient slot, which could only bring
  ``reg_ack`` earlier if engine 1 were granted after engine 0, but both
  engines run the same frames and are granted together
* a read flag of engine 1's coefficient RAM set on writes, whose word no
  product that reaches the FIFO uses
* a read enable forced on at the pin of an FFT delay-line macro whose read
  clock the same enable gates
* a start-pending flag of an FFT stage inverted, which fires at the same
  position as the real one, and a tag that an IFFT stage loads early but
  the next stage reads only with the frame start

Not checked
-----------

* The ``overflow`` error, which no legal input can raise.
* ``scan_out``, which carries the chains in a netlist.
* ``STATUS`` bit 1 (block complete and waiting) in the base and final
  revisions, which is too short to read reliably through the crossing. The
  metal revision makes it sticky and checks it (below).
* The exact bins at which a coefficient change takes effect in a block in
  flight.

Final revision
--------------

The final revision's bench is the same bench with the patch eco/bench.patch,
written from the sideband specification in the interface specification. In
place of ``out_side`` zero in every cycle, it checks:

* ``out_side`` on beat 0 of every block against the model's timing error
  ``e`` and on beat 1 against its level ``l`` (tests/cases/blocks_side*.hex,
  written by model/gen_cases.py), and zero on beats 2 to 95,
* ``out_side`` zero in every cycle without a beat, from the cycle in which
  the first core reset acts, and never unknown,
* that the expected sideband words were loaded, since a missing file would
  read as zeros.

Blocks in flight during a coefficient change have no expected words, so
only their zero beats are checked. All twelve runs pass on the final RTL,
and a copy of the bench that expects ``l`` on beat 0 fails all twelve. The
estimator module also has a unit bench against the model
(tests/unit/estimator_tb.sv in the patch).

Metal revision
--------------

The metal revision's bench is the final revision's bench with the patch
eco/status_bench.patch, written from the interface specification's
paragraphs on ``STATUS`` bit 1 and ``ID``. It checks:

* ``ID`` reads 0x0CDE0102, in the bench and in the register port's unit
  bench,
* after traffic, the first poll of ``STATUS`` reads bit 1 set and the next
  reads it clear (the drain, stale and registers runs),
* a read pending across a core reset returns bit 1 clear, and a core reset
  clears a set bit,
* neither a write to ``STATUS`` nor a register reset clears the bit,
* in the run ``test=stale +then=status``, forty trials that each reset the
  core, send two groups and poll ``STATUS`` back to back, with the polls
  moved by one ``clk`` cycle against the blocks from trial to trial, so that
  some poll is taken in every cycle around the completions. Some poll after
  the last block's last beat must read bit 1 set, and once every block has
  started its output only the first poll may.

The unit bench puts a single cycle of waiting 1 to 6 cycles after the core
takes a read and checks that it is reported exactly once. All twelve runs and
the unit benches pass on the metal RTL. The final revision's bench fails 8 of
the 12 runs on the metal RTL (``ID`` and ``STATUS`` after traffic), and the
new bench fails 8 of 12 on the final RTL. The sign-off configuration of the
metal revision runs two faults that must fail the bench: bit 1 as a plain
level (tests/faults/metal_status_level.patch) and a clear that wins over a
set in the same cycle (tests/faults/metal_status_clear_wins.patch).

A port-level bench sees a lost set only where a block waits exactly one
cycle, since a block that waits longer sets the bit again in an earlier
cycle. In this RTL the second group's blocks wait one cycle, so the sweep
catches the clear-wins fault, in one trial of forty. Should the frame timing
change so that no block waits exactly one cycle, only the unit bench would
catch it. The stimulus of the sweep (one idle cycle between the groups) was
chosen by probing the RTL's waiting flag in a throwaway simulation; the
expectations come from the specification alone. The metal revision's bench
was not run on its netlists outside the sign-off command.

Three-engine slice
------------------

The three-engine slice's bench is the released bench with the patch
derivative/cde_slice3_bench.patch, which sets the engine count to 3 and the
top to ``cde_slice3`` and adds the drift sequence below. The bench already sizes the
bus, the lane rotation, the expected block order, ``ID`` and the throughput
windows from the engine count, and its 60 blocks and 12 stress blocks form
whole groups of three. The four-state bench and the scan shift bench are
patched the same way.

All twelve runs pass on the three-engine RTL (sign-off bench check, run
slice3-1). The workload run measures 2250 samples in and 1800 out per 1000
cycles, and the latency of a block reached 1,553 cycles at full rate and
1,871 cycles with gaps, under the bench's 1920 and 2240. Two faults of the
derivative's sign-off configuration must fail the bench: an engine that
stops with blocks in flight, and an in-flight count that falls at the
output FIFO write instead of the read. The workload run catches both (block
47 and block 59, beat 58). The second fault passes the two-engine bench,
because there the output unit reads each engine's block within the frame.

The three-engine bench also drives a drift sequence, which checks that
the engines keep one frame phase whatever the gaps in the sample stream, so
that no output FIFO writes a block into a half that the output unit has not
yet read. It sends a group into stopped engines, pauses 1,400 cycles, sends
a group at full rate, pauses 60 cycles and sends three groups back to back.
Random traffic follows, with pauses of about 1,300 to 1,550 cycles, each
followed within about 250 cycles by three or more groups. Every output block
is checked against the reference. The sign-off command allows twelve runs,
so the sequence runs after the stress run in the same run
(``+test=stress +seed=9 +drift``); ``+test=drift`` runs it alone.

Final revision of the three-engine slice
----------------------------------------

The final revision of the three-engine slice runs the released bench with
both bench patches, eco/bench.patch and then
derivative/cde_slice3_bench.patch, so it checks ``out_side`` against the
model's ``e`` and ``l`` on beats 0 and 1 of every block, and zero elsewhere,
for all three engines' blocks. The expected sideband words come from the
same case files, in block order, since block ``b`` goes to engine ``b mod
3`` and the model does not depend on the engine.

All twelve runs pass on its RTL (sign-off bench check). The workload run
measures 2250 samples in and 1800 out per 1000 cycles. Three faults of its
sign-off configuration, each a patch on its own copy, must fail the bench,
and each fails all twelve runs (run slice3-final-faults):

.. list-table::
   :header-rows: 1

   * - fault
     - first failure in the workload run
   * - an engine stops once no block is complete, with blocks in flight
     - block 47, beat 58, ``out_data``
   * - the in-flight count falls at the output FIFO write
     - block 59, beat 58, ``out_data``
   * - at the turn to engine 2 the output unit takes engine 1's estimator
       words
     - block 2, beat 0, ``out_side``

The third fault is the one path that is new at three engines: block 2 is
the first that engine 2 processes.

Metal revision of the three-engine slice
----------------------------------------

The metal revision's bench is the final revision's with
eco/sideband_bench.patch, written from the interface specification's
sections "Register map", "Where requests meet" and "Sideband enable". It
expects ``ID`` 0x0CDE0103 wherever ``ID`` is read, and holds every block
to one rule: beats 0 and 1 carry both of the model's words or zero on
both, and beats 2 to 95 carry zero. On top of that:

* After each ``SIDEBAND`` write, every block whose beat 0 leaves 21 or more
  ``clk`` cycles after the ``reg_clk`` edge that sampled ``reg_ack`` must
  show the new setting (the specification's 20 and one cycle for the
  asynchronous edge), every block whose beat 0 leaves less than 7 cycles
  after ``reg_req`` rose must show the old one, and no block may show an
  older setting than the block before it.
* ``+test=drain +then=sideband`` runs at full rate. It turns the sideband
  off for exactly one block and then for exactly one frame (three blocks),
  and checks both edges of each window, so the first block after the
  enable returns carries its own estimate. A single block or frame leaves
  some engine with an odd number of skipped takes (finding M3-3).
* The same run sweeps 31 toggling writes whose requests come 30, 29, ... 0
  cycles before the beat 0 of the block they aim at, with ``reg_clk``
  phase-locked to ``clk`` for the sweep, and prints where each write
  landed. Two of them are shown from the specification's bounds to land
  after the block's load and before its beat 1 (finding M3-4); the run
  fails if none does.
* The registers run reads ``SIDEBAND`` as 1 after reset, writes 0, 1,
  0xFFFFFFFE and 0xFFFFFFFF and reads 0, 1, 0, 1, and reads seven aliases
  of 0x006 as zero.
* The core reset run resets the core with the sideband off and output
  running. A read in the first cycle after the reset ends returns 1, and
  the first block after the reset carries its words. The register reset run
  resets the port with the sideband off; a read in the first cycle after it
  returns 0, and every block until the enable returns carries zero.
* The background register traffic of every run also reads ``SIDEBAND``.
* The four-state simulation reads ``SIDEBAND`` after both resets, so a
  reset value of the new enable that is unknown fails it.

Added simulated time is about 9 us over three runs, and no run was added.
All twelve runs pass on the metal RTL. The bench fails 7 of 12 runs on the
final revision's RTL (``ID`` in five, the sideband off window in the drain
and core reset runs). Four faults of the metal revision's configuration,
each a patch on its copy, fail the bench (run slice3-metal-faults):

.. list-table::
   :header-rows: 1

   * - fault
     - first failure
     - runs that fail
   * - the value queue's take gated by the enable
     - drain then sideband, block 7: a stale estimate after the enable
       returns
     - 2
   * - the enable applied to each beat instead of each block
     - drain then sideband, block 34: ``e`` without ``l``
     - 1
   * - ``SIDEBAND`` reset to 0
     - workload, block 0: zero with the sideband on
     - 11
   * - ``ID`` without the revision number
     - gaps: ``ID`` 0x0CDE0003
     - 6

The unit benches of the register port and the output unit also run on the
metal copy, with eco/sideband_unit.patch on top of the bench patches. The
register port's bench then runs at three engines and expects ``ID``
0x0CDE0103. Its new phases are:

.. list-table::
   :header-rows: 1

   * - phase
     - checks
   * - ``regport_sideband``
     - reset value 1 at the enable and on read-back, writes of fixed and
       random values read back as bit 0 with bits 31:1 zero, the enable
       equal to the written bit once the write is acknowledged, the
       acknowledge two or more ``reg_clk`` cycles after the perform, writes
       to nine other addresses (among them 0x00E, 0x106 and 0x806) leaving
       it alone, and back-to-back writes and reads
   * - ``regport_sideband_core_reset``
     - 1 on the first read after a core reset, a write waiting for the core
       reset performed after it, and 60 core resets at random points of a
       ``SIDEBAND`` access
   * - ``regport_sideband_register_reset``
     - the old value after a register reset alone, a write performed before
       the register reset kept although its acknowledge is cut, and 40
       register resets at random points of a write
   * - ``regport_sideband_enable_changes``
     - over the whole run, the enable changes only on the ``clk`` edge that
       ends a perform and is 1 in every cycle of a core reset

The output unit's bench drives the enable at each of its five settings. It
takes a block's load as the edge that launches the block's first FIFO read,
and checks that a block loaded with enable 1 carries its own ``e`` and
``l`` on beats 0 and 1, and one loaded with enable 0 carries zero on all 96
beats, while the enable is inverted after every load, toggled at random
and held low for eight frames. At three engines and a read latency of 3
the load must come 6 to 20 edges before the block's beat 0. All 34 unit
results pass on the metal copy. With the per-beat fault the five output
sideband results fail (118 to 180 errors), and with ``SIDEBAND`` reset to
0 the three register port phases ``regport_sideband``,
``regport_sideband_core_reset`` and ``regport_sideband_enable_changes``
fail (2, 26 and 1,670 errors; runs unit-sideband-1 and unit-sideband-faults-1).

The mutant check on the metal copy, run beside the first ECO runs and
before the sign-off, catches 26
of 30 drawn mutants (2 more proved equivalent) and 17 of 20 in control
logic (1 more proved equivalent), the bar exactly, as in both other
three-engine revisions (run slice3-metal-mutants). No drawn mutant fell in
the new logic.

Weaknesses:

* The per-beat fault is caught by one write of the sweep in one run. The
  write that splits a pair must land within a few cycles, and only the
  sweep's one-cycle steps reach it.
* The sweep predicts each beat 0 as one frame after the block three earlier,
  which holds only at full rate, and stretches ``reg_clk``'s low phase for
  up to about 50 ns to lock its phase.
* The register reset run writes ``SIDEBAND`` to 0 before its first output
  block, so it does not catch a reset value of 0; the other eleven runs do.
* The random core and register reset trials of the register port's bench
  accept either outcome where the specification allows both, so they add
  little. The register port's bench runs at three engines only on the metal
  copy, and reads the core's states through a probe bound inside the core,
  because the simulator fails on those comparisons from outside the
  three-engine core.
* No unit bench crosses from the register port to the output unit, so the
  20-cycle rule for a block after the acknowledge is checked in the unit
  benches only in its two halves, and in whole by the top-level bench.
