Function checks
===============

Run function-1 is ``signoff run signoff/cde_slice.toml --only
lock,design,bench,coverage,mutants`` on commit 9aeb350, as CI runs it, with
8 jobs. All five groups passed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        15 of 15 items passed, 20 s
   PASS  coverage     3 of 3 items passed, 22 s
   PASS  mutants      2 of 2 items passed, 317 s
   figures: bench_samples_in_per_kcycle=2250 bench_samples_out_per_kcycle=1800

The workload run measures 2250 new samples in and 1800 samples out per 1000
cycles over whole frames in steady state, which are the locked goals.

Seven mutants survived under three engines, within the bars (26 of 30 and
17 of 20).

Two engines
-----------

Run function-2 is ``signoff run signoff/cde_slice.toml --only
lock,design,bench,coverage,mutants`` with 4 jobs, on the RTL of commit
a63a02e (``NUM_ENGINES`` = 2) with the two-engine testbench. A run of the
same command on the RTL before that commit drew the same mutants with the
same verdicts. Four groups passed and the mutant check failed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 28 s
   PASS  bench        16 of 16 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 70 s
   FAIL  mutants      1 of 2 items passed, 507 s
   figures: bench_samples_in_per_kcycle=1500 bench_samples_out_per_kcycle=1200
            bench_power_from_ns=14912 bench_power_to_ns=19766 bench_cycles=31937

All figures come from function-2. The workload run measures 1500 new samples
in and 1200 samples out per 1000 cycles over 16 whole frames in steady state,
which are the locked goals, and its steady window runs from 14,912 ns to
19,766 ns. Coverage is 99.7% of lines (1048 of 1051) and 99.2% of branches
(487 of 491). The mutant draw catches 25 of 30 over all modules, under the
bar of 85%, and 18 of 20 in control logic, over the bar of 70%. Two mutants
over all modules and one in control logic were proved equivalent and
replaced.

Function-2 ran no gate-level simulation and none of the layout checks. The
unit benches, the four-state check of the outputs after reset, the twelve
runs in the four-state simulator, and the twelve runs in Verilator with every
register and memory started at ones and at random values were run
separately on the same sources and pass. The scan check was not run, because
it needs the routed netlist.

Survivors
~~~~~~~~~

None of the seven survivors can be seen at the ports as the interface
specification defines them, so no directed run was added. Each stays listed
until a proof replaces it:

.. list-table::
   :header-rows: 1

   * - place
     - mutant
     - why no port-level test sees it
   * - rtl/cde_engine.sv:64
     - ``run | rst`` stuck at 1 in engine 0's coefficient clock enable
     - The coefficient branch keeps its clock while the engine is stopped,
       so its RAM request flops settle to idle. The design as written holds
       them instead and makes one stale read when the clock returns, and
       that word is overwritten before the multiply or a register read
       uses it.
   * - rtl/cde_saturate.sv:16
     - the negative-saturation detect stuck at 0 in engine 1's radix-5
       output y3 (real part)
     - The radix-5 inputs are 8x the 8-bit samples, so every butterfly
       output lies within -1610 to 1610 and the 12-bit clamp at -2048 is
       never reached. The model gives -1610 for the worst block (every
       input at its corner for y3), with no saturation.
   * - rtl/cde_coef_multiply.sv:154
     - bit 1 of engine 1's access counter inverted on a grant
     - Engine 1 gives ``done`` one cycle after its grant instead of three.
       The write lands on that same edge, and register reads take engine 0's
       word, so the acknowledge could only come earlier, and only if engine
       1 were granted after engine 0. Both engines take every block on the
       same cycle and run the same frames, so they are granted together. In
       a copy of the bench that watched both clock enables, they never
       differed in any of the twelve runs, and coefficient writes during
       drains acknowledged on the same cycles with and without the mutant.
   * - rtl/cde_sram_sp256x64.sv:36
     - ``~we`` stuck at 1 in engine 1's coefficient RAM read flag
     - After a write the read register also loads the macro output. The
       write slot is never an in-band bin of a running engine, and a stopped
       engine holds only dummy frames, so no product that reaches the FIFO
       uses that word.
   * - rtl/cde_sram_rf32x46.sv:35
     - ``read_enable`` stuck at 1 at the ``ren_in`` pin of engine 1's FFT
       stage 1 macro
     - The macro's read clock is gated by the same ``read_enable``, so the
       pin is read only on edges where it is already 1.
   * - rtl/cde_radix2_sdf.sv:180
     - the start-pending flag of engine 0's FFT stage 3 inverted
     - The inverted flag toggles every cycle, as the position does, and
       ``in_start`` sets its phase. It then fires only at the first
       position 8 after each start, as the real flag does, and never
       between reset and the first start. A cycle model of both flags
       agreed over 3000 random start patterns.
   * - rtl/cde_radix2_sdf.sv:195
     - ``start_now`` stuck at 1 in the tag load of engine 0's IFFT stage 6
     - The stage's tag changes a few cycles before its ``out_start``
       instead of with it. The next stage reads the tag only with
       ``out_start``, where both values agree.

Five of them are at places listed under three engines. The ``ren_in`` pin of
FFT stage 1 and the tag load of IFFT stage 6 are new, and the reset of the
FIFO read enable and the pending flag of IFFT stage 1 were not drawn. With
five survivors over all modules the mutant check fails, and it stays failed
until a proof replaces at least one of them.

Attempts to replace a survivor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three attempts were made after function-2, and none replaced a survivor:

* Directed cases. For each survivor a port-level case was worked through.
  A copy of the bench that watched both engines' clock enables found them
  equal in every cycle of the twelve runs, and a directed drain with
  coefficient writes acknowledged on the same cycles with and without the
  access-count mutant. The radix-5 clamp is out of reach of 8-bit inputs.
* A larger ``patience`` in a trial configuration. The check's own proof of
  each mutant still ran under a 20 s CPU limit (its command line in the
  proof log), so the survivors stayed undecided. The trial was stopped and
  its configuration not kept.
* Equivalence of a mutated design with the RTL (``tools/mutant_equiv.sh``
  with the patches in tests/mutants/). Both proofs end NOT-EQUIVALENT at a
  macro input, because the equivalence tool compares SRAMs at their pins:

  .. code-block:: text

     engine0_coef_clock_enable: NOT-EQUIVALENT (exit 1), difference at
       g_engine[0].u_engine.u_multiply.u_coefficients.u_macro.wd_in[63]
     engine1_read_after_write: NOT-EQUIVALENT (exit 1), difference at
       g_engine[1].u_engine.u_reorder.g_bank[0].u_bank.u_macro.wd_in[10]
     parameters only, no mutation: EQUIVALENT (exit 0)

  The first is the coefficient write-data register, which keeps loading
  while the stopped engine's RAM is not clocked. The second is the reorder
  RAM's write-data pin, which follows the product whether or not the word is
  written. By the schedule, the product that the extra load feeds belongs to
  the out-of-band slot that the coefficient write took, and the reorder
  writes only in-band products. The proof ran from an unconstrained start,
  with no reset, and its witness was not traced to confirm this.

The same five survivors came out of the final revision's function run
(final-function, 25 of 30). The mutant check stands in signoff/pending for
both revisions with these reasons.
