Whole sign-off of the two-engine revisions
==========================================

signoff-3 is the whole sign-off of the base revision, ``signoff run
signoff/cde_slice.toml -j 6`` without ``--record``, on the layout of route-15
(commit 56b64be) with the RTL and bench of commit 5be98e1. It took 33
minutes. 27 checks passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 535 s
   PASS  clocks       16 of 16 items passed, 1193 s
   PASS  ir           2 of 2 items passed, 1394 s
   PASS  drc          3 of 3 items passed, 1727 s
   OPEN  mutants      1 of 2 items passed, 1964 s
   FAIL  faults       0 of 1 items passed, 118 s
   FAIL  record       9 of 20 items passed, 0 s
   SIGNOFF FAIL cde_slice (not signed off): 27 passed; failed: faults, record; open: mutants

.. list-table:: Figures of signoff-3
   :header-rows: 1

   * - figure
     - value
   * - setup slack, every mode and corner
     - +18.3 ps (func, SS)
   * - hold slack
     - +3.8 ps (shift, FF), +5.3 ps (func, FF)
   * - port registers of ``clk`` from the mean, func
     - 18.3 ps (SS), 14.9 ps (TT), 12.7 ps (FF), rule 33.3 ps
   * - clock skew, clock slew at TT
     - 83.9 ps, 39.9 ps
   * - static drop, VDD and VSS
     - 1.83% and 2.27% (15.9 mV), limit 2.5%
   * - power on the workload (estimate, SRAMs at 2 mW)
     - 136.2 mW
   * - placed cells, utilisation_pct
     - 86,953, 63.4%
   * - coverage
     - 99.7% of lines, 99.2% of branches
   * - mutants
     - 25 of 30 (bar 26), 18 of 20 in control logic

Failures and fixes
------------------

* ``record`` compared the figures with runs/signoff.csv of the three-engine
  layout. The whole runs that follow record their own.
* ``faults`` applied ``retire_at_fifo_write``, which moves the in-flight
  count to the FIFO write. With two engines it no longer fails the bench:
  engine 1's 96 beats are read before the frame in which its last word is
  written ends, and the engine keeps its clock until then. The configuration
  now carries ``stop_with_blocks_in_flight`` (the DR-1 case), which fails all
  twelve runs of both revisions' benches (runs faults-base and faults-final,
  ``--only faults``):

  .. code-block:: text

     fail run/test=drain: BENCH FAIL at 15079.536 ns: block 2 not started 1920 cycles after its last input beat

* ``mutants`` stays open in signoff/pending with the five survivors and the
  attempts recorded in function_checks.rst. The final revision's function
  run drew the same five.

The drop on VSS comes within 0.23% of the limit at the north-east corner
(200.2, 138.2 um), over engine 1's IFFT delay lines. The flow's own drop
analysis takes the default switching activity. It reads 69 mW and 1.2% on
the placed grid (``make ir``) and 379 mW and 5.6% on the routed grid, so the
sign-off figure on the workload's activity (136 mW) is the one quoted.

Final revision
--------------

signoff-4 is the whole sign-off of the final revision, ``signoff run
signoff/cde_slice_final.toml -j 6`` without ``--record``, on the layout of
final-2 with the bench patch of commit ed9ae04. It took 34 minutes, and 29
checks passed, the ``[frozen]`` comparison with the base among them:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 344 s
         outline: 0 changes; pins: 0 changes; pin_order: 0 changes
   PASS  slack        36 of 36 items passed, 693 s
   PASS  faults       1 of 1 items passed, 156 s
   OPEN  mutants      1 of 2 items passed, 2056 s
   SIGNOFF FAIL cde_slice_final (not signed off): 29 passed; failed: record; open: mutants

.. list-table:: Figures of signoff-4
   :header-rows: 1

   * - figure
     - value
   * - setup slack, every mode and corner
     - +8.6 ps (func, SS)
   * - hold slack
     - +1.2 ps (shift, FF), +4.0 ps (func, FF)
   * - port registers of ``clk`` from the mean, func
     - 18.7 ps (SS), 15.4 ps (TT), 14.0 ps (FF), rule 33.3 ps
   * - static drop, VDD and VSS
     - 1.62% and 1.99%
   * - power on the workload (estimate)
     - 139.4 mW
   * - synthesized cells, placed cells, utilisation_pct
     - 85,725, 94,416, 67.1%
   * - coverage, mutants
     - 99.7% and 99.3%, 25 of 30 (bar 26)

``record`` failed because runs/signoff.csv had no rows for the final
revision yet. The hold slack in shift mode at FF is the thinnest margin of
both revisions.

Release run
-----------

signoff-5 and signoff-6 are one ``make -j2 signoff THREADS=7
SIGNOFF_FULL_JOBS=6`` in a clean clone of commit a036434 with an empty build
folder. It rebuilt both revisions from committed files (the base's DEF came
out identical to route-15's), ran the whole sign-off with ``--record`` on
each and the project's own checks on each, and ended with exit 0 after 84
minutes. runs/signoff.csv is the file that it recorded.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1978 s
   PASS  faults       1 of 1 items passed, 62 s
   SIGNOFF OPEN cde_slice (not signed off): 27 passed; open: mutants;
     not applicable: lock, frozen, antenna, rebuilt, levels, record
   xcheck: passed
   FLOORPLAN CHECK PASS
   CLOCK REPORT PASS
   FLOW GATE PASS

   PASS  frozen       3 of 3 items passed
   OPEN  mutants      1 of 2 items passed, 2070 s
   SIGNOFF OPEN cde_slice_final (not signed off): 28 passed; open: mutants;
     not applicable: lock, antenna, rebuilt, levels, record
   xcheck: passed
   FLOORPLAN CHECK PASS
   CLOCK REPORT PASS
   FLOW GATE PASS
   SAME GRID PASS

The scan check shifted all 16 chains of each revision (32 chains passed),
and both equivalence proofs of each revision ended EQUIVALENT. Every figure
of both revisions equals that of signoff-3 and signoff-4. The lock check was
not applicable in the clone, which has no lock folder beside it; it passes
in the working checkout (signoff-3 and signoff-4). ``make handoff`` in the
same clone then wrote both revisions' hand-off folders in 1.5 minutes.

Both revisions stay SIGNOFF OPEN on the mutant check alone, so ``signoff run
--release`` was not run.
