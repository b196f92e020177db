Final revision of the three-engine slice
========================================

``cde_slice3_final`` is the final drop at three engines: the frozen RTL and
bench with the estimator's, the derivative's and the two bench patches,
laid out anew inside ``cde_slice3``'s floorplan with the derivative's
settings and spares (plan, section "Final drop at three engines"). The runs
below decided its sources, its layout and its sign-off.

Layout runs used 8 threads and sign-off runs 6 jobs. Sign-off figures are
the sign-off command's, on extracted parasitics of the routed layout.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what
     - outcome
   * - slice3-final-0
     - d1f94c6 (working tree)
     - first layout to global route, then the detailed route started while
       the first make rule for ``cde_slice3``'s floorplan was in place
     - global route met (+12.5 ps setup after repair, no overflow). The
       detailed-route run then rebuilt ``cde_slice3``'s floorplan with the
       final revision's floorplan script and was stopped at placement
   * - slice3-final-faults
     - d1f94c6 (working tree)
     - the three faults of the sign-off configuration
     - each fails all twelve bench runs
   * - slice3-final-1
     - d1f94c6 (working tree, committed as 52861cc)
     - from synthesis to GDS in ``cde_slice3``'s restored floorplan
     - 64.0% utilization, routed setup +8.7 ps and hold +7.9 ps in the flow,
       no overflow, 0 router markers, 0 wiring faults; same grid, pin order
       equal to doc/cde_slice3_pins.csv; both netlists equivalent to the
       RTL; 16 chains shift
   * - signoff-17
     - 52861cc
     - whole sign-off of slice3-final-1, not recorded
     - SIGNOFF FAIL: every check passes but ``electrical`` (``reg_wdata[14]``
       wired straight to logic) and ``record``; 44 minutes at 6 jobs, at
       most 31.8 GB in use with the project's own checks beside it
   * - slice3-final-2
     - 6c53c61
     - slice3-final-1 with the port buffer ECO as its last stage
     - one port buffered, two nets routed again, 0 router markers and
       wiring faults, flow timing unchanged; the sign-off's electrical check
       passes (13 of 13); own checks pass again
   * - signoff-18 to signoff-22
     - 6c53c61
     - first ``make signoff`` of the five designs in a clean clone, stopped
       by a full disk after two designs and continued by hand
     - ``cde_slice3_final`` and ``cde_slice3`` SIGNOFF PASS, the base and
       final revisions OPEN on the mutant row alone; the metal revision's
       outcome and the clone's records were lost in a machine restart
   * - ci-14
     - 6c53c61
     - ``.ci/run`` in a clean clone with an empty HOME, four lanes of 4
       threads and 4 sign-off jobs, beside the release run's layouts
     - exit 0 in 32 minutes
   * - fault-probe-1
     - 4d14921 (probe configuration, not committed)
     - the output unit never takes engine 2's estimator value
     - fails all twelve bench runs
   * - signoff-23 to signoff-27
     - 4d14921
     - release 1.4: ``make signoff`` of the five designs in a clean clone
     - exit 0 in 344 minutes; ``cde_slice3`` and ``cde_slice3_final`` SIGNOFF
       PASS, the slice's three revisions OPEN on the mutant row alone

Sources and make
----------------

The patches apply in the stated order (estimator, derivative, locked bench
patch, derivative bench patch) with one hunk offset by a line and no fuzz.
The bench's ``lock``, ``design`` and ``bench`` checks passed on the copy
(12 runs, 2250 in and 1800 out per 1000 cycles) before any layout.

In run slice3-final-0 the final revision's make asked the derivative's make
for its floorplan. A make passes the variables of its command line on to
every make that it starts, so the derivative's make ran with the final
revision's floorplan script and base floorplan, and wrote
``build/cde_slice3/1_floorplan.odb`` from that script. The run was stopped,
the released floorplan was put back from the release 1.3 build (its DEF
equals a fresh build by the released script, header aside) and the rule for
the derivative's floorplan now exists only in the slice's own make. The
final revision's make then finds the floorplan as a file. ``make signoff``
compares the derivative's routed DEF with release 1.3's digest, which would
show such a rebuild.

Utilization and spares
----------------------

.. code-block:: text

   spares: 101 clusters, 1919 cells, 228.2 um2
   spares: farthest of 26691 flops 24.8 um from a cluster
   utilization: 64.0% (cells 20470 um2 over 32006 um2 placeable), 65.3% with 439 um2 of repair; sign-off utilisation_pct 63.6%
   threshold voltages: 20696 of 133437 cells SLVT (15.5%)

The spares were placed again by query with the derivative's reach and mix.
The clusters follow the final revision's flops, so their places differ
from ``cde_slice3``'s.

Layout
------

.. list-table:: Flow figures of slice3-final-1 against slice3-1, ps at SS for setup and FF for hold
   :header-rows: 1

   * - stage
     - setup, ``cde_slice3``
     - setup, final
     - hold, func, final
     - hold, shift, final
   * - placement (ideal clocks)
     - +4.5
     - +9.3
     -
     -
   * - clock tree
     - +13.7
     - +10.9
     - +6.3
     - +6.3
   * - global route, before repair
     - +9.9
     - +11.2
     - +6.0
     - -19.5
   * - global route, after repair
     - +12.9
     - +12.5
     - +8.8
     - +8.8
   * - detailed route and repair on extracted wires
     - +10.6
     - +8.7
     - +7.9
     - +7.9

The layout took 10 minutes from the floorplan to GDS, 6.4 of them in the
tree stage. The tree stage put in 1,436 hold buffers (809 in front of data
pins, 14 of SRAM inputs, 5 of scan pins, 608 of other pins), stitched 15
chains of 1,771 or 1,772 flops and one of 122 with 1,001 steps between clock
branches and 3 lockup latches, and hung the 119 port registers of ``clk``
within 8.5 ps of the mean arrival at SS. Global routing left no overflow
(12.4% of the resources, the tightest spot at 89% of what detailed routing
can fill).

Worst setup path at the tree stage (+10.9 ps, func SS): engine 2's reorder
bank select to the write data register of the IFFT's first SRAM delay line.

.. code-block:: text

   Startpoint: g_engine[2].u_engine.u_reorder.write_bank$_DFF_P_
   Endpoint: g_engine[2].u_engine.u_ifft.g_stage[0].u_radix2.g_sram.write_data[25]$_DFF_P_
            10.9   slack (MET)

Worst setup path after routing (+8.7 ps, func SS): engine 0's estimator,
from a delay-line register through the pair product to ``pair_real[13]``,
17 cells of logic with no long wire.

.. code-block:: text

   Startpoint: g_engine[0].u_engine.u_estimator.line[31][4]$_DFF_P_
   Endpoint: g_engine[0].u_engine.u_estimator.pair_real[13]$_DFF_P_
    326.0  326.0   clock network delay (propagated)
     92.6  418.6 v g_engine[0].u_engine.u_estimator.line[31][4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   ...
     25.6  967.4 ^ _240684_/Y (XNOR2x1_ASAP7_75t_L)
    334.2 1000.9   clock network delay (propagated)
     -20.0  980.9   clock uncertainty
             8.7   slack (MET)

Worst hold after routing (+7.9 ps, FF): the sample bus, ``smp_data[21]`` to
``u_input.sample_q[21]``. The clock report of the routed database gives
26,605 ``clk`` registers at 206.2 to 389.6 ps of insertion at SS (mean
318.9 ps) and 122 ``reg_clk`` registers at 59.1 to 60.8 ps.

Of engine 0's 803 estimator cells, 338 lie north of its band and of engine
2's, 242 south of its band, drawn toward the output unit in the middle of
the east edge (the sum, rotation and value queue registers, and 82 of
engine 0's 512 delay-line registers). Engine 1's lie in its band. The
worst routed path is inside engine 0's estimator but is logic depth, not
wire.

Frozen and grid comparisons
---------------------------

.. code-block:: text

   macro placement: same (36 lines)
   power grid: same (142085 lines)
   SAME GRID PASS

The pin order written from the routed DEF equals doc/cde_slice3_pins.csv.
The sign-off command's frozen check against ``cde_slice3``'s routed DEF
reads 0 changes to the outline, the pins and the pin order (signoff-17).

Port wired to logic
-------------------

signoff-17 passed every check but one:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 674 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_wdata[14]

Placement's ``buffer_ports`` had given ``reg_wdata[14]`` its own buffer,
and placement's repair replaced it by a repair buffer (``rebuffer2369`` in
the placed DEF). The tree stage's setup repair, which removed 1,296 buffers,
then took that one out as well, since it treats it as any buffer on a path.
From the tree stage on the port drove two AO32 pins of the register port
directly. ``cde_slice3`` kept its port buffers with the same scripts, so
this is the final revision's netlist meeting a gap in the repair, not a
change of the stages.

The fix is an ECO on the routed database, the final revision's last stage
(flow/port_eco.tcl), because the released stage scripts stay as they are.
It finds every input whose loads are not all buffers or inverters and every
output not driven by one, puts a ``BUFx2`` beside the pin with every other
cell held firm, routes only the port's net and the new one again, checks
rules and wiring, saves ``7_1_port_eco`` and then fills and writes the
final views as the finish stage does. An inverter counts as a buffer here
because the sign-off command accepted ``scan_in[10]``, whose only load is a
repair inverter. A first version that counted buffers alone also buffered
``scan_in[10]``.

.. code-block:: text

   port eco: reg_wdata[14], input, 2 pins behind port_buffer_reg_wdata_14_
   port eco: 1 ports buffered
   port eco: port_buffer_reg_wdata_14_ at 214.434 1.080
   total displacement          0.0 u
   [INFO DRT-9903] check_drc: 0 violations.
   [INFO DRT-9905] check_wiring: 0 faults.
   final: slow max worst slack 8.7
   final: fast min worst slack 7.9

The path from ``reg_wdata[14]`` to ``u_regport.u_host.held_wdata[14]`` keeps
2,231.6 ps of setup slack in the ``reg_clk`` domain. The sign-off command's
electrical check, run alone on slice3-final-2, passes 13 of 13.

Release 1.4
-----------

A first ``make -j2 signoff THREADS=7 SIGNOFF_FULL_JOBS=6`` in a clean clone
of 6c53c61 (signoff-18 to signoff-22) stopped after 107 minutes in the metal
revision's sign-off with ``OSError: [Errno 28] No space left on device``,
because old clones and sign-off folders filled the disk. Its last three
sign-offs ran by hand in the same clone, and ``cde_slice3_final`` and
``cde_slice3`` passed there. The machine was then restarted before the metal
revision's sign-off had finished, and the clone with its records was lost.
The figures below come from the release run.

The release run is a second ``make -j2 signoff THREADS=7
SIGNOFF_FULL_JOBS=6`` in a clean clone of 4d14921 with an empty build folder
and an empty HOME (signoff-23 to signoff-27). Commit 4d14921 differs from
6c53c61 only in the plan. It built the five layouts, found the four released
ones equal to their digests, and ran the five sign-offs one after the other
with the project's own checks after each, in 344 minutes with exit 0.
At most 29.4 GB were in use on the machine, during ``cde_slice3_final``'s
sign-off, and 91 GB of the disk stayed free.

.. code-block:: text

   SIGNOFF OPEN cde_slice (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN cde_slice_final (not signed off): 28 passed; open: mutants; not applicable: lock, antenna, rebuilt, levels, record
   SIGNOFF OPEN cde_slice_metal (not signed off): 28 passed; open: mutants; not applicable: lock, antenna, rebuilt, levels, record
   SIGNOFF PASS cde_slice3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS cde_slice3_final: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

The figures of the base, final, metal and ``cde_slice3`` sign-offs equal
those of release 1.3 in every row of runs/signoff.csv, and their own checks
passed as before. The clone has no lock folder beside it, so the lock check
had nothing to compare there; ``signoff lock`` passes in the working
checkout. ``cde_slice3_final``'s sign-off took 68 minutes at 6 jobs (46 in
signoff-20), with at most 29.4 GB in use on
the machine. Its own checks passed: floorplan
(64.0%, SLVT 15.5%) and scan chains, 16 chains shifted, four-state outputs,
both netlists equivalent to the RTL, clocks, the gate and the grid
comparison.

.. list-table:: Worst slack of ``cde_slice3_final`` by mode and corner, ps (signoff-27)
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup, func
     - 11.0
     - 75.2
     - 109.1
   * - setup, shift
     - 370.3
     - 442.4
     - 482.7
   * - hold, func
     - 21.1
     - 13.1
     - 6.0
   * - hold, shift
     - 18.1
     - 13.1
     - 6.0

.. list-table:: ``cde_slice3`` (signoff-16) against its final revision (signoff-27)
   :header-rows: 1

   * - figure
     - ``cde_slice3``
     - ``cde_slice3_final``
   * - setup slack, func SS
     - +12.1 ps
     - +11.0 ps
   * - hold slack, func and shift FF
     - +6.2 ps
     - +6.0 ps
   * - port registers of ``clk`` from the mean, SS, TT, FF
     - 10.8, 6.8, 4.7 ps
     - 12.1, 10.8, 10.5 ps
   * - static drop, VDD and VSS
     - 1.41%, 1.60%
     - 1.66%, 1.58%
   * - power on the workload (estimate)
     - 202.6 mW
     - 207.3 mW
   * - synthesized and placed cells
     - 117,227 and 127,677
     - 126,869 and 138,276
   * - utilization, plan's definition, spares in
     - 59.0%
     - 64.0%
   * - SLVT share of cells, at placement
     - 15.1%
     - 15.5%
   * - die
     - 50,514 um²
     - 50,514 um², outline, pins and pin order 0 changes
   * - throughput in and out per 1000 cycles
     - 2250, 1800
     - 2250, 1800
   * - mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - coverage, lines and branches
     - 99.7%, 99.2%
     - 99.7%, 99.3%

Setup came out 3 ps better than the plan's +8 ps and hold stayed above the
5 ps aim. The worst drop is now on VDD, at a clock buffer in engine 0's
band at (209.4, 36.5) um, and stays well under the 2.5% limit. The sign-off's RTL check proved 81,289 of 84,411 compare
points and took the rest, the estimator's pair products, from 20,000
random cycles; the project's own equivalence check proved both netlists
equal to the RTL in full.

The mutant check drew its own 30 mutants from this netlist and caught 26,
the bar. The four survivors are ``cde_slice3``'s four: engine 0's
coefficient clock enable, a radix-5 clamp that 8-bit inputs never reach,
and engine 1's coefficient access count and read flag.

``make handoff`` ran in the same clone: the first four designs' views in
3.5 minutes beside ``cde_slice3_final``'s sign-off, once their own
sign-offs had written the drop reports, and this design's in 52 seconds
after the release run. Every design's pin order equals its committed file.

Not checked
-----------

* No fix using the final revision's spare cells has been tried.
* ``signoff run --release`` was not run on either three-engine design; no
  second whole run fitted after the release run, which had to be repeated.
* The bench's sideband checks take the expected words in block order from
  the case files. Engine 2's word is covered by the fault at the turn to
  engine 2. The take back to engine 2's value queue was tried once as a
  probe (run fault-probe-1, below), and is not among the configuration's
  faults, which were fixed before the release run.

Fault probe
-----------

Run fault-probe-1 planted one more fault in the final's copy with the
sign-off command's fault check, from a configuration that held only the
macros and this fault: the output unit never pulses ``timing_take`` to
engine 2, so engine 2's value queue does not advance.

.. code-block:: text

   -      timing_take <= block_first ? turn : '0;
   +      timing_take <= block_first ? {1'b0, turn[1:0]} : '0;

   FAIL  bench        0 of 12 items passed, 53 s
           fail run/test=workload: BENCH FAIL at 14834.080 ns: block 5 beat 0: out_side fffe53, expected 00014d
   PASS  faults       1 of 1 items passed, 114 s

Every run fails at engine 2's second block (block 5), the first value read
after a take that did not happen.
