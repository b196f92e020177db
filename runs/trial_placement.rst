Trial placement
===============

The first placement of the whole slice (run place-1, commit 2866d8a, 8
threads) met the placed-timing target of -33 ps, but every
failing path was in the radix-5 butterfly of one engine:

.. code-block:: text

   worst slack max -24.8
   tns max -153.8

The paths ran from ``u_fft.u_radix5.t_imag`` to ``b_imag[18..23]``, the sums
``S1 t3 + S2 t4`` and ``S2 t3 - S1 t4`` built in one cycle: five full adders
and a carry chain, 647 ps of logic against 619 ps. The same logic is in every
engine, so this was RTL depth and not placement.

The butterfly now splits the constant products over two stages, and the last
add moved into the stage that only clamped before, so the radix-5 latency is
unchanged. Run place-2 (commit 9aeb350):

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - WNS (ps)
     - -24.8
     - +7.1
   * - TNS (ps)
     - -153.8
     - 0.0
   * - synthesized cells
     - 116,571
     - 117,058
   * - placed standard cells
     - 120,480
     - 120,706
   * - utilization (plan's definition)
     - 57.8%
     - 58.5%
   * - SLVT share of cells
     - 15.4%
     - 15.6%

The worst paths of place-2 are the three-multiplier products (W320 in the
radix-5 stage, the coefficient multiply, the IFFT stage-1 twiddle) at 7 to
8 ps of slack. The placement has 131,110 components: 120,706 standard cells,
10,368 taps and 36 macros. Hold, the clock tree and routing were not run in
these records.
