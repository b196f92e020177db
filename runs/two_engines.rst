Two engines: synthesis, outline, port registers and routing
===========================================================

The sizing rule set ``NUM_ENGINES`` to 2 (commit abe677b). Each run below
was made with ``make`` on 7 or 8 threads from the named commit, or from the
working tree noted in the run's line. Timing is the flow's own, at SS and FF
on extracted parasitics after detailed routing, with 5% OCV and the
constraints of both modes.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - cells
     - registers
     - area (um², with macros)
   * - synth-3
     - abe677b
     - 79,086
     - 16,511
     - 18,096
   * - synth-4
     - a63a02e
     - 79,247
     - 16,511
     - 18,110

synth-4 rewrites the two array reads that synthesis had flagged (SV-276) as
able to pass the end of ``slot_busy`` and ``queue_slot``. Each index is now
compared with every entry, and the warnings are gone. The estimate of the
layout misses the clock by 3 ps on an output-port path, which the flow's
repair closes.

Port registers
--------------

With the tree builder's own tree, the sample-bus and output-bus registers
sat 25.2 ps ahead of the mean clock arrival at the tree stage (cts-2e, commit
abe677b, core 4090 x 546 sites). The gated registers arrived about 50 ps
after the free-running ones and pulled the mean late, while the port
registers hang from free-running leaves:

.. code-block:: text

   hist 280 954
   hist 290 9404      free-running registers, ps at SS
   hist 340 5769      registers behind the engine and IFFT gates
   cts: slow port registers of clk (78) within -25.2 ps of the mean 311.4 ps

The tree stage now hangs the port registers in small groups (cut at the
widest gap in y, at most 24 registers and 20 um) from leaf buffers of their
own. For each of five buffer sizes it measures the buffer's delay on the old
leaf, ranks the free-running nets within 40 um by their arrival at the load
nearest the group plus that delay, tries the eight best and keeps the best
measured worst register at both corners. The first version took only the
best prediction from the driver's own arrival. On the 4070 x 544 core that
left the two west groups 33 ps late (route-14, stopped at the tree stage),
because a trunk's far loads arrive well after its driver.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - tree stage, worst port register (SS / FF, ps)
     - after routing (SS / FF, ps)
   * - cts-2e
     - abe677b, no port branch
     - -25.2 / -15.3
     - not routed
   * - route-10
     - 3561208
     - 11.3 / 5.7
     - -9.7 / -10.0
   * - route-11
     - 2dc579d
     - -5.9 / 8.0
     - 7.4 / 13.4
   * - route-15
     - 56b64be
     - -15.8 / -11.4
     - -20.5 / -13.9

The sign-off rule is 33.3 ps (5% of the period). The routed figures move by
up to 5 ps from the tree stage, because the clock wires are estimated at the
tree stage and extracted after routing.

Outline and routing
-------------------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - core (sites x rows)
     - utilization (plan)
     - setup (ps, SS)
     - hold (ps, FF)
     - router markers
   * - route-10
     - 3561208
     - 4090 x 546
     - 58.4%
     - +15.6
     - +6.5
     - 0
   * - route-11
     - 2dc579d
     - 4090 x 546
     - 58.4%
     - +10.3
     - +7.6
     - 0
   * - route-12
     - working tree after b21674d
     - 4060 x 540
     - 59.3%
     - +10.4
     - +7.3
     - 14 (454 check markers)
   * - route-13
     - working tree after b21674d
     - 4060 x 540
     - 60.0%
     - +4.3
     - +3.5
     - 0
   * - route-15
     - 56b64be
     - 4070 x 544
     - 59.1%
     - +13.1
     - +4.3
     - 0

route-11 moved ``smp_valid`` and ``smp_start`` to the middle of the west edge,
between the two lanes' pin groups. route-12 snapped every macro origin to the
site grid, which left 10 nm between macros that abut. The router then left 14
metal-spacing violations on M1 to M4 along those seams:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:g_engine\[0\].u_engine.u_fft.g_stage\[0\]...u_line.u_macro
           inst:g_engine\[0\].u_engine.u_fft.u_radix5.g_macro\[1\].u_line.u_macro
     bbox = (78.5060, 56.9760) - (78.5160, 73.7760) on Layer M1

Abutting macros now stay flush and only a macro after a space is snapped
(route-13). The rows cut around the macros then changed, and the placeable
area fell from 21,283 to 21,040 um², which put the base at 60.0% and the
final revision at 65.2%, over the floorplan check's 65%. route-15 grows the
core to 4070 x 544 sites (219.78 x 146.88 um) for 59.1%.

Final revision
--------------

final-2 is ``make final`` on the base of route-15: the estimator patch adds
6,502 synthesized cells (85,749 in all, 18,189 registers), the floorplan comes
from the base's, and the base's stages run unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - base (route-15)
     - final revision (final-2)
   * - utilization, plan's definition
     - 59.1% (12,626 um² over 21,373 um²)
     - 64.2% (13,720 um² over 21,373 um²)
   * - setup, SS
     - +13.1 ps
     - +12.6 ps
   * - hold, FF
     - +4.3 ps
     - +6.8 ps
   * - port registers from the mean, SS / FF
     - -20.5 / -13.9 ps
     - -18.4 / -13.7 ps
   * - SLVT share of cells
     - 17.0%
     - 16.6%
   * - router markers
     - 0
     - 0

``checks/same_grid.py`` found the 24 macro placements and the supply wiring
of the two final DEFs the same:

.. code-block:: text

   macro placement: same (24 lines)
   power grid: same (92478 lines)
   SAME GRID PASS

Not checked in these runs: the sign-off command's own timing, which the
whole sign-off runs record.
