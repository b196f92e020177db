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

Seven mutants survived, within the bars (26 of 30 and 17 of 20). The whole
sign-off runs later drew the same seven. Each one is
a weakness of the bench and is listed here until a better test catches it:

.. list-table::
   :header-rows: 1

   * - place
     - mutant
   * - rtl/cde_engine.sv:64
     - ``run | rst`` stuck at 1 in the coefficient branch's clock enable
   * - rtl/cde_saturate.sv:16
     - the negative-saturation detect stuck at 0 in one radix-5 output
   * - rtl/cde_coef_multiply.sv:154
     - bit 1 of the access counter inverted after a grant
   * - rtl/cde_sram_sp256x64.sv:36
     - ``~we`` stuck at 1 in the coefficient RAM's read-pending flag
   * - rtl/cde_radix2_sdf.sv:180
     - the start-pending flag of FFT stage 3 inverted
   * - rtl/cde_output_fifo.sv:149
     - the reset of the FIFO read enable lost
   * - rtl/cde_radix2_sdf.sv:187
     - ``in_start`` stuck at 1 in IFFT stage 1's pending flag

By reading the RTL, the first only keeps the coefficient branch's clock
running, and the fourth reloads the RAM's read register after a write. Neither
has been shown to leave every output unchanged, so both stay listed. The others
need directed cases: a saturating radix-5 input, a coefficient access that
meets a grant twice, and a reset in the middle of a FIFO read.
