Whole sign-off runs
===================

signoff-1 was the first whole run of ``signoff run signoff/cde_slice.toml``
(4 jobs), on the layout of route-8 (commit d648db8 for the layout, 3ff21a2
for the configuration). It took 62 minutes. Every layout, timing, deck and
function group passed, and three checks failed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 105 s
           fail constant_output: 24 constant outputs not listed under [[allow]] what = "constant_output": out_side[0], ...
   FAIL  crossings    1 of 2 items passed, 240 s
           fail unlisted/func: 155 crossings with no [[crossing]] entry: reg_rst_n (asynchronous) to u_register_reset.capture (reg_clk), ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cde_slice: run once with --record, and commit it
   SIGNOFF FAIL cde_slice (not signed off): 27 passed; failed: structure, crossings, record

* ``out_side`` is tied to zero in the base revision, as the requirements
  state, so its 24 constant outputs are listed under ``[[allow]]`` with that
  reason.
* The register port's crossings were not listed yet. They are the two
  reset synchronizers, the three handshake levels (request, acknowledge and
  busy, two stages each), the held request fields and the held read word.
  The last two are listed as qualified by the handshake.
* The record row is written by the next whole run with ``--record``.

Figures of signoff-1: setup slack +7.2 ps, hold slack +8.4 ps, 204.4 mW on
the workload (the SRAMs modeled at 2 mW each, so power is an estimate), 117,058
synthesized cells, 30,497 um2 of design area. The DRC deck ran on 107 of the
die's 532 windows, and its stock markers (74,527 in 14 rules) are not judged.
The rtl check rests 3,030 of its 76,968 compare points (the first FFT twiddle
products) on 20,000 random cycles rather than a proof.

signoff-2 ran with ``--record`` on the configuration of commit b0d665d and
the same layout, rebuilt from commit 3c14925 to identical figures (6 jobs,
47 minutes). It gave the first SIGNOFF PASS:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 114 s
   PASS  crossings    7 of 7 items passed, 884 s
   PASS  slack        36 of 36 items passed, 918 s
   PASS  ir           2 of 2 items passed, 1926 s
   PASS  routing      5 of 5 items passed, 2502 s
   PASS  drc          3 of 3 items passed, 2561 s
   PASS  mutants      2 of 2 items passed, 2692 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cde_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
   * - setup slack, worst mode and corner
     - +7.2 ps (func, SS)
   * - hold slack, worst mode and corner
     - +8.4 ps (func and shift, FF)
   * - port registers from the mean clock arrival
     - 31.1 ps (rule 33.3 ps, 5% of the period)
   * - clock latency and skew at SS
     - 325 ps, 58.8 ps
   * - clock-pin slew at TT
     - 32.1 ps (limit 60)
   * - static IR drop, worst rail
     - 1.59% (11.1 mV), an estimate
   * - power on the workload
     - 204.4 mW, of it 77.1 mW in the SRAMs (an estimate)
   * - placed cells, utilisation_pct
     - 130,064, 61.8%
   * - router violations, DRC violations
     - 0, 0
   * - coverage, lines and branches
     - 99.7%, 99.2%
   * - mutants caught, all and control
     - 86.7%, 85.0%

The port registers' 31.1 ps is close to the rule, and it depends on a tree
that the tree stage does not steer (route-9 in the tree and routing record).
The equivalence check outside the sign-off command, the scan shift, the
four-state check and the clock report passed on the same layout in the CI
rehearsal of commit 3c14925 and in a local run of the clock report.
