Three-engine slice
==================

``cde_slice3`` is the frozen RTL with three engines, laid out as a
derivative in an outline of its own (plan, section "Three-engine slice").
Its layout runs the released stage scripts with its own settings, and two
shared scripts changed for it: the floorplan script places ``smp_valid`` and
``smp_start`` inside the middle lane, and every script reads the settings
file that make names. The routed wiring check also moved into a hook. The
runs below show the derivative's floorplan, layout and sign-off, and that
the slice's three revisions rebuild unchanged.

Layout runs used 8 threads and the sign-off run 4 jobs. Sign-off figures are
the sign-off command's, on extracted parasitics of the routed layout.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what
     - outcome
   * - slice3-0
     - 8889fda (working tree) with the floorplan script of 6ea1bb3
     - the derivative floorplanned by the released script, then the
       floorplan check with its new pin spacing rule
     - check fails: ``smp_data[23]`` and ``smp_valid``, ``smp_data[24]`` and
       ``smp_start`` 0.048 um apart on the west edge
   * - slice3-1
     - 8889fda (working tree)
     - the derivative from synthesis to GDS
     - 59.0% utilization with 101 spare clusters, routed setup +10.6 ps and
       hold +7.9 ps in the flow, no overflow, 0 router markers, 0 wiring
       faults; both netlists equivalent to the RTL; 16 chains shift
   * - rebuild-1
     - 8889fda (working tree)
     - base, final and metal revisions rebuilt with the changed scripts at
       6 threads
     - pins, components, supply and signal nets equal to release 1.2's in
       all three (checks/layout_digest.py)
   * - signoff-12
     - 50bb256
     - whole sign-off of slice3-1, not recorded
     - every check passes but ``record``, which wants a row in
       runs/signoff.csv; 66 minutes at 4 jobs

Floorplan
---------

The outline was set from the derivative's netlist (117,263 cells, 24,210
registers). The floorplan stage's expected figure, without spares, read
59.8% in a core of 5,020 by 669 rows, 58.4% at 5,080 by 672 and 58.8% at
5,055 by 672. The spares then add 228 um², and the placed design measures
59.0% in the last.

.. code-block:: text

   floorplan: 3 engines, bands of 60.48 um
   floorplan: macros 104.12 um wide per band, 16.57 um a share of the rest
   floorplan: cells 16907 um2 and 1765 um2 of scan over 31760 um2 of rows, 58.8% expected
   spares: 101 clusters, 1919 cells, 228.2 um2
   spares: farthest of 24210 flops 24.9 um from a cluster
   utilization: 59.0% (cells 18886 um2 over 32006 um2 placeable), 60.2% with 380 um2 of repair; sign-off utilisation_pct 60.3%

The released floorplan script put ``smp_valid`` and ``smp_start`` at the
middle of the west edge, which at three bands is the centre of lane 1. The
pin placer moved them one track (0.048 um) off the data pins there, so the
shapes overlapped. The new check on run slice3-0's floorplan:

.. code-block:: text

   FAIL ports smp_data[23] and smp_valid share a track on the west edge (0.048 um apart)
   FAIL ports smp_data[24] and smp_start share a track on the west edge (0.048 um apart)

With valid and start in the middle of lane 1's group the check passes on
the derivative, and on the base and final revisions' placed DEFs, whose pins
did not move.

Layout
------

.. list-table:: Flow figures of slice3-1, ps at SS for setup and FF for hold
   :header-rows: 1

   * - stage
     - setup
     - hold, func
     - hold, shift
     - time (min)
   * - placement (ideal clocks)
     - +4.5
     -
     -
     - 0.5
   * - clock tree
     - +13.7
     - +6.5
     - +6.5
     - 6.2
   * - global route
     - +9.9
     - +1.8
     - -2.3
     - 1.3
   * - detailed route and repair on extracted wires
     - +10.6
     - +7.9
     - +7.9
     - 2.0
   * - fill, final views, GDS
     - +10.6
     - +7.9
     - +7.9
     - 1.1

The tree stage inserted 749 hold buffers (452 in front of data pins, 7 of
SRAM inputs, 2 of ports and 288 of other pins) and 3,098 repair buffers. It stitched 16 chains of 1,605 or 1,606 and
122 flops, with 757 steps between clock branches and 2 lockup latches. Its
port registers lay within 14.0 ps of the mean ``clk`` arrival at SS. Global
routing left no overflow (11.5% of the resources, the tightest spot at 105%
of what detailed routing can fill). The worst routed setup path is a twiddle
multiplier of engine 0's FFT stage 1 (``real_1[3]`` to ``k2_low_2[17]``),
and the worst hold path the sample bus (``smp_data[25]``). ``smp_valid``
reaches its four first flops with +19.8 to +22.5 ps of setup slack at SS in
the flow, through an input buffer and three hold buffers.

The clock report gives 24,124 ``clk`` registers with 231.6 to 367.2 ps of
insertion at SS (mean 322.5 ps) and 122 ``reg_clk`` registers at 106.1 ps.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1509 s
   PASS  clocks       16 of 16 items passed, 2488 s
   PASS  ir           2 of 2 items passed, 2124 s
   PASS  drc          3 of 3 items passed, 3588 s
   PASS  mutants      2 of 2 items passed, 3812 s
   PASS  faults       2 of 2 items passed, 156 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cde_slice3: run once with --record, and commit it
   SIGNOFF FAIL cde_slice3 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

.. list-table:: signoff-12 against the two-engine final revision (signoff-10)
   :header-rows: 1

   * - figure
     - ``cde_slice_final``
     - ``cde_slice3``
   * - setup slack, func SS
     - +13.7 ps
     - +12.1 ps
   * - hold slack, func and shift FF
     - +6.5 ps
     - +6.2 ps
   * - port registers of ``clk`` from the mean, SS, TT, FF
     - 15.6 ps at SS
     - 10.8, 6.8, 4.7 ps
   * - static drop, VDD and VSS
     - 1.48%, 1.99%
     - 1.41%, 1.60%
   * - power on the workload (estimate)
     - 138.6 mW
     - 202.6 mW
   * - synthesized and placed cells
     - 85,725 and 93,308
     - 117,227 and 127,677
   * - die
     - 221.94 x 149.04 um
     - 275.13 x 183.60 um
   * - mutants caught, all and control
     - 25 of 30, 18 of 20
     - 26 of 30, 17 of 20
   * - coverage, lines and branches
     - 99.7%, 99.3%
     - 99.7%, 99.2%

The whole run took 66 minutes at 4 jobs. The machine's free memory, logged
every 20 s, never fell below 24.4 GB of 47 GB, with at most 23.9 GB in use,
so one flat run at this size fits the machine and hardening ``cde_engine``
is not needed. The mutant check draws its own mutants from the derivative's
netlist, and 26 of 30 were caught, which meets the bar that the slice's
draw misses by one. The four survivors are engine 0's coefficient clock
enable, a radix-5 clamp that 8-bit inputs never reach, and engine 1's
coefficient access count and read flag, four of the slice's five survivors.

Release 1.3
-----------

One ``make -j2 signoff THREADS=7 SIGNOFF_FULL_JOBS=6`` in a clean clone of
50bb256 with an empty build folder and an empty HOME ran 175 minutes and
exited 0 (runs signoff-13 to signoff-16, recorded in runs/signoff.csv). The
layouts of the four designs took the first 22 minutes. The rebuilt routed
DEFs of the slice's three revisions equal release 1.2's in every section
that checks/layout_digest.py compares, and their sign-off figures equal
release 1.2's (signoff-9 to signoff-11), the simulation times aside. Each
ends SIGNOFF OPEN with the mutant check alone open, as before.

.. code-block:: text

   SIGNOFF OPEN cde_slice (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN cde_slice_final (not signed off): 28 passed; open: mutants; not applicable: lock, antenna, rebuilt, levels, record
   SIGNOFF OPEN cde_slice_metal (not signed off): 28 passed; open: mutants; not applicable: lock, antenna, rebuilt, levels, record
   SIGNOFF PASS cde_slice3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The clone has no lock folder beside it, so the lock check had nothing to
compare there; it passes in the working checkout (signoff-12 and ``signoff
lock``). ``cde_slice3`` gave the same figures as signoff-12, and its sign-off
took 43 minutes at 6 jobs, with at most 28 GB in use on the machine. Its
own checks passed: floorplan and scan chains, 16 chains shifted, four-state
outputs, both netlists equivalent to the RTL, clocks and the gate.

.. list-table:: Worst slack of ``cde_slice3`` by mode and corner, ps (signoff-16)
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup, func
     - 12.1
     - 78.7
     - 109.9
   * - setup, shift
     - 336.3
     - 419.1
     - 466.1
   * - hold, func
     - 12.6
     - 12.5
     - 6.2
   * - hold, shift
     - 12.6
     - 12.5
     - 6.2

``make handoff`` in the same clone then wrote the views of all four designs
in 1.8 minutes, and each pin order equals its committed file.

A rehearsal of ``.ci/run`` in a clean clone of 50bb256 with an empty HOME
passed in 26 minutes, with 5 threads and 5 sign-off jobs a lane in three
lanes, while the release run built its layouts beside it.

Not checked
-----------

* The DRC check ran the kit's deck on 107 of the die's 532 windows, as the
  command draws them; the other windows were not run.
* No fix using its spare cells has been tried on the derivative.
