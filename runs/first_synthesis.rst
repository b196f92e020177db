First synthesis
===============

The first synthesis of the whole slice (run synth-1, RTL of commit f0eaa4b,
flow of commit 2866d8a, SS libraries with LVT and SLVT, registers kept)
gave far more logic than the plan's estimate:

.. code-block:: text

   cells 129283
   registers 25809
   area 28556.423

The plan expected about 11,500 um2 of standard cells and 82,000 placed
instances. Most of the excess is in the transforms. A quick synthesis of the
transforms alone put each three-multiplier twiddle product at about 1,700
cells, with eleven of them in every engine, and the two transforms at
36,000 cells of the 43,000 in an engine.

The twiddles after the radix-2 stages of delay 4 and 8 take only a handful of
values (1, 946 and 392, 724, 0 in Q1.10). These stages now use exact
shift-and-add products of those constants with the same rounding and latency,
which the unit benches show to be bit identical to the model. The engine
also lost some duplicate registers at the FIFO write port. Run synth-2 (commit
1165ce6):

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - registers
     - area (um2)
   * - synth-1
     - 129,283
     - 25,809
     - 28,556
   * - synth-2
     - 116,571
     - 23,766
     - 26,730

The count is still above the 100,000 synthesized cells at which the plan
hardens ``cde_engine`` as a partition. ``NUM_ENGINES`` stays at 3, because
the locked throughput goals (2250 samples in and 1800 out per 1000 cycles)
need three engines. Two engines would come to about 79,000 synthesized cells
by scaling the engine's share, which was estimated and not synthesized. The
core was set from synth-2 for 59% utilization as the plan defines it (272.16
x 181.44 um, against the plan's 228 x 152 um).
