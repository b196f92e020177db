Scan chains by clock branch
===========================

Release 1.0 stitched the 15 ``clk`` chains in stripes by location. Hold repair
then added 4,116 buffers to the base revision and 4,429 to the final revision,
about three quarters of them in front of scan data pins, and shift-mode hold
at FF was the thinnest margin of both revisions. This record covers the runs
that restitched the chains from the clock tree. The method and its margin are
derived in the plan, section "Scan chain order". RTL, bench, pins and outline
did not change.

Each run was made with ``make`` on 7 threads. Hold buffers are counted by the
pins that they lead to, through other hold buffers (``report_hold_buffers``
in the stage logs): scan data pins, flop data pins, other logic (gates in
front of a flop's data pin or a clock gate's enable) and SRAM inputs.

Cause
-----

The release 1.0 stripes stepped between clock branches at random. Before
repair, on the tree-stage database of release 1.0 (run scan-1 below, same
placement and tree), the endpoints under the 5 ps repair margin were:

.. code-block:: text

   tree: fast hold endpoints under 5.0 ps: scan 732 data 85 sram 70 port 0 other 0
   tree: shift_fast hold endpoints under 5.0 ps: scan 734 data 85 sram 70 port 0 other 0

A typical failing step launched from a free-running flop at 166 ps and
captured at an IFFT-gated flop at 198 ps (FF), with the two clock paths
parting at the root, so 5% OCV took another 16 ps.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what
     - outcome
   * - scan-1
     - efa5a56 (working tree)
     - tree stage of the base on release 1.0's placement, chains restitched,
       then global route, in a scratch folder
     - 2 lockup latches, 578 hold buffers at the tree stage, 1,081 after
       global routing; scan endpoints under 5 ps at FF: 734 before, 7 after
   * - scan-2
     - efa5a56
     - both revisions to GDS, routed hold margin 3 ps
     - sign-off timing on the base: parasitics check failed on the two latch
       nets, hold at FF in shift +4.5 ps on ``scan_in[10]``
   * - scan-3
     - 7d9e0ba without 7ff1327
     - routed hold margin 6 ps, nets renamed
     - routed repair padded every end near the margin: 513 hold buffers for
       one scan-in path at 5.0 ps
   * - scan-4
     - 76f6b2b
     - routed repair mends only the ends under the margin
     - one hold buffer; base 1,082 and final revision 956 hold buffers

scan-1. The tree stage reads the tree below ``clk`` and ``reg_clk``, orders
the flops depth first from the latest branch, and walks each leaf's flops
nearest first:

.. code-block:: text

   scan: 16511 flops in 16 chains of 1092 1093 1092 1093 1093 1092 1093 1092 1093 1093 1092 1093 1092 1093 1093 122, 4 first stages
   scan: 411 steps cross clock branches, 2 lockup latches, 33 buffers of the old chains removed
   scan: chain wire 29256 um by clock branch, 32264 um by location
   tree: shift_fast hold endpoints under 5.0 ps: scan 7 data 80 sram 78 port 0 other 0
   cts: 578 hold buffers, by the pins they lead to: other 297 scan 13 data 255 sram 13

A simple model of the step margin (clock-to-QN, hold, uncertainty and the
derate below the shared buffer, calibrated on steps within one leaf) had
predicted 863 failing steps for the stripes, 189 to 318 for stripes sorted
into arrival tiers, and 22 for the depth-first order, of which three crossed
at the root by 23 to 33 ps. The tree stage found two such crossings with
negative slack and put a latch on each. Chain 0 starts at the latest ``clk``
flop (228 ps at FF against the scan ports' 168 ps), so its scan-in path takes
six buffers.

scan-2. Sign-off's parasitics check failed on ``scan_lockup_0`` and
``scan_lockup_1``, which it read as having partial parasitics. Each latch and
its output net had the same name, and the two appear in the
SPEF name map with one name under two indices. The nets are now named
``scan_lockup_N_q``. The rest of the timing group passed, with shift-mode hold at FF at +4.5 ps on
``scan_in[10]`` to the first flop of chain 10 (the flow read 5.0 ps). The
scan chain check failed on both revisions at first, since it knew only the
latch master that the tree stage places and repair had swapped the latches to
SLVT. It now traces through any ``DLL`` cell.

scan-3. With the routed hold margin at 6 ps, for 5 ps at sign-off, the
routed repair found one end under the margin and added 513 hold buffers and
245 resizes, because it also pads the ends that meet the margin. scan-4
passes ``-hold_missed_only`` to that repair (tools/route_repair.tcl), and the
same path takes one buffer.

At the tree stage and global route
----------------------------------

Release 1.0 figures come from the last build of its flow on this machine,
whose logs match runs route-15 and final-2. Release 1.1 is scan-4. Slacks are
the flow's own worst setup and hold on estimated wires, in ps, at the tree
stage after repair and after the repair on global routes.

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.0
     - base 1.1
     - final 1.0
     - final 1.1
   * - hold buffers after the tree stage
     - 2,980
     - 578
     - 2,853
     - 443
   * - hold buffers after global routing
     - 4,116
     - 1,081
     - 4,429
     - 956
   * - of these, in front of scan data pins
     - 3,118
     - 43
     - 3,559
     - 37
   * - in front of flop data pins
     - 613
     - 667
     - 569
     - 601
   * - in front of other logic
     - 360
     - 343
     - 296
     - 313
   * - in front of SRAM inputs
     - 25
     - 28
     - 5
     - 5
   * - lockup latches
     - 0
     - 2
     - 0
     - 1
   * - tree stage, setup / hold, func SS
     - 11.2 / 16.6
     - 15.2 / 21.2
     - 16.1 / 15.8
     - 19.5 / 17.7
   * - tree stage, setup / hold, func FF
     - 101.2 / 5.4
     - 104.4 / 6.1
     - 115.1 / 6.0
     - 115.8 / 6.2
   * - tree stage, setup / hold, shift SS
     - 373.9 / 16.6
     - 361.6 / 21.2
     - 336.8 / 15.8
     - 335.9 / 16.4
   * - tree stage, setup / hold, shift FF
     - 486.1 / 5.4
     - 479.9 / 6.1
     - 462.1 / 6.0
     - 461.9 / 6.2
   * - global route, setup / hold, func SS
     - 15.6 / 22.2
     - 16.1 / 22.1
     - 11.1 / 20.0
     - 14.1 / 24.1
   * - global route, setup / hold, func FF
     - 104.3 / 6.0
     - 104.5 / 7.5
     - 104.4 / 7.9
     - 104.7 / 8.4
   * - global route, setup / hold, shift SS
     - 377.6 / 22.2
     - 366.0 / 22.1
     - 371.2 / 20.0
     - 363.9 / 24.1
   * - global route, setup / hold, shift FF
     - 489.7 / 6.0
     - 482.7 / 7.5
     - 481.3 / 7.9
     - 478.2 / 8.4
   * - chain wire, flop to flop (um)
     - 32,264
     - 29,256
     - 35,968
     - 33,913
   * - global-route wirelength, all nets (um)
     - 484,919
     - 484,762
     - 515,544
     - 525,080

Hold repair works on the four scenes together, so its buffers are counted by
the pins they lead to, not by mode. By mode and corner, the endpoints under
the 5 ps margin before repair at the tree stage were (scan data, flop data
and SRAM pins):

.. list-table::
   :header-rows: 1

   * - scene
     - base 1.0
     - base 1.1
     - final 1.1
   * - func SS
     - 493 / 51 / 0
     - 0 / 51 / 0
     - 0 / 40 / 0
   * - func FF
     - 732 / 85 / 70
     - 1 / 80 / 78
     - 0 / 110 / 52
   * - shift SS
     - 493 / 51 / 0
     - 7 / 51 / 0
     - 7 / 40 / 0
   * - shift FF
     - 734 / 85 / 70
     - 7 / 80 / 78
     - 5 / 110 / 52

A step's hold check on the scan data pin is the same in both modes, so it
counts in the functional scenes too. The chain heads, from the scan-in ports,
are timed in shift mode only. The final revision's 1.0 database from before
repair was not kept, so its column is missing.

In release 1.0, 111 (base) and 37 (final) of the buffers in front of scan
data pins led to other logic too. The hold buffers in front of scan data
pins that remain are the chain heads
(six on chain 0 of the base) and steps between neighbouring branches with less
than the 5 ps margin. Those in front of functional pins changed little: most
come from the hold repair that follows the setup repair on global routes (499
of them in the base), which pads every end near the margin. The final
revision's global-route wirelength rose by 1.9% although its chain wire fell,
so the scan wiring is not what changed it. It was not looked into further.

Release 1.1 sign-off
--------------------

One ``make -j2 signoff THREADS=7 SIGNOFF_FULL_JOBS=6`` in a clean clone of
commit e6b03b8 with an empty build folder and an empty HOME took 71 minutes
and exited 0 (runs signoff-7 and signoff-8, recorded in runs/signoff.csv):

.. code-block:: text

   SIGNOFF OPEN cde_slice (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN cde_slice_final (not signed off): 28 passed; open: mutants; not applicable: lock, antenna, rebuilt, levels, record
   frozen | outline | 0 changes
   frozen | pins | 0 changes
   frozen | pin_order | 0 changes

The project's own checks passed on both revisions: the floorplan check, the
chain check on the routed DEF, scan shift through all 16 chains, the
four-state check, equivalence of the synthesized and the routed netlist, the
clock report, the flow gate and the same-grid comparison. The mutant check is
open as in release 1.0, with the same five survivors. The lock check was not
applicable in the clone, which has no lock folder beside it.

Release 1.0 figures are signoff-5 and signoff-6 (commit a036434). Slack is in
ps, area in um², power on the workload in mW at TT.

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.0
     - base 1.1
     - final 1.0
     - final 1.1
   * - hold buffers
     - 4,116
     - 1,082
     - 4,429
     - 956
   * - lockup latches
     - 0
     - 2
     - 0
     - 1
   * - setup repair's buffers in front of scan data pins
     - 437
     - 849
     - 578
     - 971
   * - placed cells (sign-off)
     - 86,953
     - 84,793
     - 94,416
     - 91,817
   * - cell area (sign-off)
     - 13,388.6
     - 13,161.3
     - 14,574.4
     - 14,299.2
   * - power on the workload (estimate)
     - 136.2
     - 134.9
     - 139.4
     - 138.4
   * - leakage power
     - 3.34
     - 3.30
     - 3.35
     - 3.34
   * - setup, func SS / TT / FF
     - 18.3 / 78.1 / 108.0
     - 18.0 / 78.3 / 108.2
     - 8.6 / 72.0 / 103.6
     - 9.9 / 72.3 / 104.6
   * - hold, func SS / TT / FF
     - 22.0 / 11.5 / 5.3
     - 24.6 / 12.6 / 5.8
     - 21.5 / 12.2 / 4.0
     - 25.3 / 14.8 / 6.2
   * - setup, shift SS / TT / FF
     - 385.7 / 454.6 / 492.3
     - 370.6 / 444.3 / 485.4
     - 375.2 / 444.9 / 483.9
     - 365.2 / 441.3 / 483.1
   * - hold, shift SS / TT / FF
     - 22.0 / 9.1 / 3.8
     - 24.6 / 12.6 / 5.8
     - 19.0 / 10.6 / 1.2
     - 25.3 / 14.8 / 6.2
   * - port registers from the mean, func SS
     - 18.3
     - 19.8
     - 18.7
     - 18.0
   * - static IR drop, worst rail (estimate)
     - 2.27%
     - 2.26%
     - 1.99%
     - 1.98%
   * - routed wire length (um)
     - 331,515
     - 334,871
     - 355,149
     - 363,028
   * - chain lengths, ``clk`` / ``reg_clk``
     - 1,092-1,093 / 122
     - 1,092-1,093 / 122
     - 1,204-1,205 / 122
     - 1,204-1,205 / 122

Hold buffers fell by 3,034 in the base and 3,473 in the final revision, and
shift-mode hold at FF rose to +5.8 and +6.2 ps. Setup moved by -0.3 ps in the
base and +1.3 ps in the final revision, and functional hold improved in both.

The sample-bus inputs, the final revision's worst setup paths, carry 116 hold
buffers on its 34 ports against 118 in release 1.0 (base 107 against 110),
and their worst setup slack at SS rose from +8.6 to +9.9 ps.

Placed cells fell by 2,160 and 2,599, less than the hold buffers. In release
1.0 a hold buffer in front of a scan data pin also kept that pin's wire off
its flop's output net. Without it, the setup repair at the tree stage put 412
more buffers in front of scan data pins of flops on late paths in the base
and 393 more in the final revision, and it rebuilt more cones of logic (1,816
cells from rebuilt cones against 1,133 in the base). The removed buffers are small and
switch only with their flop's output, so the power on the workload fell by
1.2 mW and 1.0 mW (0.9% and 0.7%). The routed wire length rose by 1.0% and
2.2%. Utilization by the plan's definition (59.1% and 64.2%) and the SLVT
share (17.0% and 16.6%) are taken at placement and did not change.

Check of the chain check
------------------------

The chain check (``checks/scan_chains.tcl``, run by ``make check-floorplan``
on the routed DEF) passes on both revisions of scan-4. On a copy of the base's
final DEF with the capture pin taken off the net of ``scan_lockup_0`` it
fails:

.. code-block:: text

   FAIL chain 13 does not end at scan_out[13]
   FAIL 101 scan flops are on no chain
   FAIL core chains are not balanced: 1092 1093 1092 1093 1093 1092 1093 1092 1093 1093 1092 1093 1092 992 1093
   SCAN CHAIN CHECK FAIL (3)
