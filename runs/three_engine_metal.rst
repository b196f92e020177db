Metal revision of the three-engine slice
========================================

``cde_slice3_metal`` is ``cde_slice3_final`` with ``SIDEBAND`` (0x006), the
enable of the estimator's words on ``out_side``, and ``ID`` 0x0CDE0103, made
in the metal and via layers of the final revision's routed database of
release 1.4 with its spare cells (plan, section "Metal revision at three
engines"). It is the first fix that wires spare flops. The runs below
decided its sources, its ECO stage, its checks and the release schedule.

Layout runs used 8 threads and sign-off runs 6 jobs, except where a row
says otherwise. Flow figures come from the ECO stage's own extraction;
sign-off figures are the sign-off command's.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what
     - outcome
   * - slice3-metal-bench
     - f346adf (working tree)
     - the bench patch on the final revision's RTL, without
       eco/sideband.patch
     - 7 of 12 runs fail: ``ID`` 0x0CDE0003 in five, and in the drain and
       core reset runs ``SIDEBAND`` reads 0 and blocks carry their words
       with the sideband off
   * - slice3-metal-faults
     - f346adf (working tree)
     - the four faults of the sign-off configuration
     - ``PASS faults 4 of 4 items passed, 287 s``
   * - slice3-metal-mutants
     - f346adf (working tree)
     - mutant check on the metal copy, beside the first ECO runs
     - 26 of 30 (2 more proved equivalent) and 17 of 20 in control logic,
       the bars exactly; no drawn mutant in the new logic
   * - slice3-metal-1
     - f346adf (working tree)
     - first ECO stage on the final revision's routed database
     - 27 spares wired, 0 router markers, 0 wiring faults; both register
       port flops on one chain step, and the ``OR2`` for ``core_rdata[8]``
       taken 54 um from its register (+43.5 ps setup)
   * - slice3-metal-2
     - 6de0571
     - the read data gates taken nearest their registers, and a chain step
       between two flops of the design for each spare flop
     - flow setup +8.7 ps, hold +7.9 ps (both as the final revision's); the
       fix's worst setup +77.2 ps (``core_rdata[8]``) and hold +33.5 ps
       (``block_enable``); 0 spare buffers for hold; 0 router markers, 0
       wiring faults; chains pass; same grid; 3.3 minutes
   * - slice3-metal-quick
     - 6de0571 (working tree)
     - sign-off ``--only frozen,slack,electrical`` at 4 jobs
     - frozen 4 of 4 (base layers, pins, pin order, outline), slack 36 of
       36 (setup +11.35 ps, hold +7.49 ps), electrical 13 of 13
   * - slice3-metal-equiv-1
     - 6de0571 (working tree)
     - the project's own equivalence of the routed netlist with the RTL
     - no answer (exit 2) in 571 s: the three spare flops found no partner
       by name. On a copy with the spare flops named after their registers
       (checks/register_names.py): equivalent in 171 s
   * - slice3-metal-equiv-2
     - 6de0571 (working tree)
     - sign-off ``--only equiv`` at patience 3, 4 jobs
     - ERROR after 2,082 s: 78 of 26,766 registers undecided, all in the
       estimators' pair products (``pair_real``, ``pair_imag`` bits 4 to
       16 of each engine)
   * - scan-chain-bad-1
     - 6de0571 (working tree)
     - the scan chain check on a copy of the routed DEF with two of the
       spare flops renamed, so that chain 14 seems three flops long
     - ``FAIL core chains are not balanced``, as it must
   * - mem-slice-6, mem-slice-4
     - 4d14921 (release 1.4 clone)
     - whole sign-off of ``cde_slice`` at 6 and at 4 jobs, peak memory
       sampled every 5 s
     - 19.6 GB in 51 minutes and 18.4 GB in 63 minutes, exit 0
   * - signoff-28
     - f000cb9
     - whole sign-off of the metal revision with ``--record``
     - stopped after 8 minutes: the GDS had not been written, so drc and
       lvs could not run
   * - signoff-29
     - 052f185
     - whole sign-off of the metal revision with ``--record``, 6 jobs
     - cut off with the machine after 32 minutes, every check that had
       ended passing (lock to ir); no report; 33.3 GB in use at most
   * - slice3-rebuild-1
     - 052f185
     - ``make slice3-metal-layout THREADS=8`` into an empty build folder:
       ``cde_slice3`` floorplan, ``cde_slice3_final`` to GDS, the ECO stage
     - 13 minutes; ``cde_slice3_final``'s routed DEF equals release 1.4's
       (``LAYOUT DIGEST PASS``, 4 sections); the metal revision's patched
       RTL synthesizes to the same 126,535 cells
   * - signoff-30
     - 052f185
     - whole sign-off of the metal revision with ``--record``, 6 jobs
     - ``SIGNOFF FAIL``: 29 passed, ``equiv`` failed (72 registers
       undecided at patience 8); 70 minutes; machine memory in use at
       most 34.8 GB with the own checks below beside it, and 40.9 GB in its
       last 9 minutes, the equivalence proof alone, beside the CI
       rehearsal; figures recorded
   * - slice3-metal-own-1
     - 052f185
     - the project's own checks on the metal revision (``check-chains``,
       ``test-checks``) at 4 threads, beside signoff-30
     - chains pass, 16 chains shifted (chain 14: 1,775 stages), four-state
       passes, both netlists equivalent to the patched RTL (38 s and 85 s),
       clocks pass; under 3 minutes
   * - ci-052f185
     - 052f185
     - ``.ci/run`` in a clean clone with an empty HOME, 4 threads and 4
       sign-off jobs a lane; its first 9 minutes beside signoff-30's last
       step, the equivalence proof on one core
     - ``4 passed, 0 failed``, exit 0 in 22 minutes; at most 18.1 GB in use
       after signoff-30 had ended; the fourth lane ran the metal
       revision's ECO stage, chains, gate, grid and function checks
   * - slice3-rebuild-2
     - 052f185
     - ``make slice3 THREADS=8`` into the same build folder, for the
       final revision's frozen check and the release verdicts
     - ``cde_slice3``'s routed DEF equals release 1.3's
       (``LAYOUT DIGEST PASS``); 8 minutes
   * - slice3-own-1
     - 052f185
     - the own checks that ``make signoff`` runs after each three-engine
       sign-off, on the rebuilt ``cde_slice3`` and ``cde_slice3_final``
       (floorplan and scan chain checks, scan shift, four-state,
       equivalence of both netlists, clocks, gates, grid comparisons) and
       the metal revision's gate and grid comparison, at 4 threads beside
       the metal revision's ``--release`` run
     - all pass, in 4 minutes
   * - signoff-31
     - 052f185
     - whole sign-off of the metal revision with ``--release``, 6 jobs,
       with the equivalence row pending
     - ``SIGNOFF FAIL``: 30 passed (record 20 of 20, every figure as
       signoff-30's), ``equiv`` failed on the pending row, which the
       release bars refuse; 71 minutes; 31.6 GB in use at most once the
       own checks beside its first 12 minutes had ended (38.6 GB with them)
   * - signoff-32
     - 052f185
     - whole sign-off of ``cde_slice3_final`` with ``--release``, 6 jobs,
       on its layout rebuilt in slice3-rebuild-1
     - ``SIGNOFF PASS cde_slice3_final: 31 passed; not applicable:
       antenna, rebuilt, levels``; record 20 of 20; setup +11.05 ps, hold
       +5.97 ps (FF), as signoff-27; 37 minutes, 31.7 GB in use at most
   * - signoff-33
     - 052f185
     - whole sign-off of ``cde_slice3`` with ``--release``, 6 jobs, on its
       layout rebuilt in slice3-rebuild-2
     - ``SIGNOFF PASS cde_slice3: 30 passed; not applicable: frozen,
       antenna, rebuilt, levels``; record 20 of 20; setup +12.1 ps, hold
       +6.2 ps (FF), as signoff-16 and signoff-26; 39 minutes, 26.7 GB in
       use at most
   * - ci-7a98604
     - 7a98604
     - ``.ci/run`` in a clean clone with an empty HOME, alone on the
       machine, after the pending row and the record were committed
     - ``4 passed, 0 failed``, exit 0 in 27 minutes; at most 26.0 GB in use

The change in spare cells
-------------------------

The plan counted the gates by cell type against the clusters in reach
before the script was written. The stage found the netlist's own terms by
structure (the ``AO32`` of ``select_id``'s next state for the high address
bits and the decode cycle, the ``AND2`` terms of ``EXECUTE`` and of a write
in it, the ``OAI21`` of ``block_error[0]`` for the block's load, and the
``OAI22`` of each ``out_side`` bit for the two beat selects) and wired 27
spares (slice3-metal-2):

.. list-table::
   :header-rows: 1

   * - cells
     - cluster (place, um)
     - function
   * - 2 ``NAND2``, ``NOR2``, ``OR2``, ``INV``, ``AO22``, ``INV``
     - 32 (115, 13)
     - decode of 0x006, the enable's write and hold
   * - ``INV``
     - 33 (115, 37)
     - ``access_addr[3]`` in true polarity, which the netlist lacks
   * - 2 ``SDFH``, ``AOI22``, 2 ``NAND2``, ``INV``
     - 88 (128, 28)
     - ``select_sideband`` and ``sideband_enable`` with their next states
   * - ``NAND2``, 2 ``NOR2``, ``OR2``
     - 40 (139, 11)
     - the read cycle, ``SIDEBAND`` and ``ID[8]`` into ``core_rdata``
   * - ``NAND2``
     - 41 (130, 38)
     - ``select_sideband`` and ``sideband_enable`` for the read
   * - ``OR2``
     - 48 (164, 11)
     - ``core_rdata[8]``'s new next state, 27 um from its register
   * - ``BUFx2``, ``BUFx2``
     - 49 (167, 39), 58 (189, 69)
     - the crossing
   * - ``SDFH``, ``AOI22``, ``INV``, ``AND2``, ``OR2``
     - 67 (213, 87)
     - ``block_enable`` and the two beat selects

By type: 3 ``SDFHx1``, 6 ``NAND2x1``, 3 ``NOR2x1``, 4 ``OR2x2``, 1
``AND2x2``, 5 ``INVx1``, 2 ``AOI22x1``, 1 ``AO22x1`` and 2 ``BUFx2`` used;
199 ``SDFHx1``, 196 ``NAND2x1``, 199 ``NOR2x1``, 97 ``OR2x2``, 100
``AND2x2``, 197 ``INVx1``, 99 ``AOI22x1``, 100 ``AO22x1`` and 200 ``BUFx2``
left, with every ``XOR2``, ``AOI21`` and ``OAI21``. The picture shows them:

.. image:: ../doc/images/cde_slice3_metal_spares.png

In slice3-metal-1 the stage took every gate from the clusters nearest
``select_id``, so the ``OR2`` of ``core_rdata[8]`` came from cluster 33, 54
um from its register, and both register port flops went into the same
chain step, the second beside the first. The read data gates now take the
spares nearest their register, and a spare flop goes only between two flops
of the design.

Spare flops, chains and hold
----------------------------

``select_sideband`` and ``sideband_enable`` hang on ``clknet_leaf_54_clk``
(the leaf of ``select_id``) and ``block_enable`` on ``clknet_leaf_64_clk``
(the leaf of ``timing_take[0]``). Neither leaf clocks a port register; the
stage checks that. Each flop's scan enable moved to its neighbours' scan
enable net, and each went into a chain step between two flops of its leaf:

.. code-block:: text

   metal: spare_88_sdfhx1_0 on the chain between u_regport.u_core.block_count\[16\]$_DFFE_PP_ and u_regport.u_core.block_count\[19\]$_DFFE_PP_
   metal: spare_88_sdfhx1_1 on the chain between u_regport.u_core.block_count\[17\]$_DFFE_PP_ and u_regport.u_core.block_count\[16\]$_DFFE_PP_
   metal: spare_67_sdfhx1_0 on the chain between u_output.timing_take\[1\]$_DFF_P_ and u_output.timing_take\[2\]$_DFF_P_
   scan: 26694 flops in 16 chains of 1771 1771 1771 1772 1771 1771 1771 1772 1771 1771 1771 1772 1771 1771 1775 122, with the metal revision's 3 spare flops

All three steps are on chain 14, which grows from 1,772 to 1,775. The scan
chain check counts the spare flops apart and passes
(``scan: spare flops on the chains 0 ... 0 3 0``); on a copy in which two of
them do not count as spares it fails (scan-chain-bad-1). The scan shift
simulation passes all 16 chains with the new lengths (``PASS chain 14: 1775
stages``), and the four-state run reads ``SIDEBAND`` after the resets.

The two leaves lost their wires and were routed again with the new pins
(27.9 and 35.2 um). Hold was timed on every data and scan pin that they
capture, in both modes at FF: the worst was 15.5 ps before the change and
15.7 ps after, so no pin fell under the 6 ps margin and no spare buffer was
needed.

.. list-table:: Paths the fix changed, flow extraction (ps)
   :header-rows: 1

   * - pin
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``core_rdata[0]/D``
     - 177.5
     - 154.6
     - 39.4
     - 51.4
   * - ``core_rdata[8]/D``
     - 151.5
     - 77.2
     - 39.4
     - 67.6
   * - ``out_side[0]/D``
     - 159.6
     - 148.9
     - 28.7
     - 28.7
   * - ``out_side[23]/D``
     - 201.4
     - 190.8
     - 16.7
     - 18.1
   * - ``out_start/D`` (shares the beat 0 term)
     - 299.7
     - 301.4
     - 16.7
     - 16.4
   * - ``block_count[16]/SI`` (chain step after a spare flop)
     - 539.3
     - 476.0
     - 21.9
     - 45.9
   * - ``timing_take[2]/SI`` (chain step after a spare flop)
     - 550.3
     - 532.7
     - 17.4
     - 23.5
   * - ``select_sideband/D`` (spare)
     -
     - 323.4
     -
     - 40.2
   * - ``sideband_enable/D`` (spare)
     -
     - 260.9
     -
     - 59.0
   * - ``block_enable/D`` (spare, end of the crossing)
     -
     - 196.0
     -
     - 33.5

The design's worst paths are untouched: flow setup +8.7 ps and hold +7.9 ps
at every mode and corner, as in the final revision (the same probe on both
databases).

Equivalence
-----------

The sign-off command's equivalence check compares the routed netlist with
the patched RTL synthesized anew. Synthesis is repeatable (the final
revision's RTL gives its released netlist byte for byte), but any change to
the RTL moves the structure of the whole netlist: the metal RTL gives
126,535 cells against the final revision's 126,869, and an ``ID`` change
alone gives 126,547. The estimators' pair products of the new synthesis
differ from those that the layout carries, and at patience 3 the check left
78 of their registers undecided (slice3-metal-equiv-2). The configuration
now runs at patience 8. The project's own proof, on a copy of the netlist
with the spare flops named after their registers, passes in 171 s
(slice3-metal-equiv-1).

Sign-off
--------

signoff-30 ran the whole sign-off of the metal revision at 052f185 with
``--record`` on a build folder made anew from committed files
(slice3-rebuild-1). Its report, shortened (signoff 1.6d):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 348 s
   PASS  bench        16 of 16 items passed, 446 s
   PASS  electrical   13 of 13 items passed, 521 s
   PASS  slack        36 of 36 items passed, 527 s
   PASS  ir           2 of 2 items passed, 1355 s
   PASS  gatesim      24 of 24 items passed, 1452 s
   PASS  drc          3 of 3 items passed, 2172 s
   PASS  rtl          7 of 7 items passed, 2236 s
   PASS  mutants      2 of 2 items passed, 2362 s
   ERROR equiv        5 of 6 items passed, 4029 s
           error registers: 72 of 26766 registers' next states are undecided: g_engine[0].u_engine.u_estimator.pair_imag[10], ...
   PASS  faults       4 of 4 items passed, 204 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cde_slice3_metal (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, record

The 72 undecided registers are bits 5 to 16 of ``pair_real`` and
``pair_imag`` in each engine's estimator, 24 an engine: the same products
as at patience 3 (78 registers, slice3-metal-equiv-2), so more patience
decides few more. The rtl check, which compares the routed netlist with the
RTL itself, proves 23,650 of 26,766 next states and finds no difference in
64 random runs of 20,000 cycles for the rest, these products among them.
The project's own proofs decide them: both the resynthesized netlist and
the routed one (named copy) are equivalent to the patched RTL
(slice3-metal-own-1). The item stands in ``signoff/pending`` with a reason
that starts with ``tool:``, so the metal revision is not signed off. The
``--release`` run (signoff-31) printed the row as open and failed on it,
with the same 72 registers and every other check passing; a normal run
with the row ends OPEN at best. ``make signoff`` therefore gives the metal
revision its normal run.

The other figures hold the targets:

.. list-table:: ``cde_slice3_final`` (signoff-27, release 1.4) against its metal revision (signoff-30)
   :header-rows: 1

   * - figure
     - ``cde_slice3_final``
     - ``cde_slice3_metal``
   * - setup slack, func, SS, TT, FF
     - +11.0, +75.2, +109.1 ps
     - +11.35, +75.2, +110.6 ps (``smp_data[44]`` to its port register)
   * - hold slack, func, SS, TT, FF
     - +21.1, +13.1, +6.0 ps
     - +21.1, +13.1, +7.5 ps (``smp_data[21]`` at FF)
   * - hold slack, shift, SS, TT, FF
     - +18.1, +13.1, +6.0 ps
     - +18.5, +13.1, +7.5 ps
   * - setup slack, shift, SS
     - +370.3 ps
     - +370.3 ps
   * - port registers of ``clk`` from the mean, SS, TT, FF (rule 33.3 ps)
     - 12.1, 10.8, 10.5 ps
     - 12.0, 10.7, 10.4 ps
   * - static drop, VDD and VSS (at most 2.5%)
     - 1.66%, 1.58%
     - 1.66%, 1.58%
   * - power on the workload (estimate)
     - 207.3 mW
     - 207.3 mW
   * - synthesized cells (the sign-off command's count)
     - 126,869
     - 126,535, the patched RTL synthesized anew; the layout keeps the
       final revision's cells
   * - placed cells, SLVT share at placement
     - 138,276, 15.5%
     - the same cells: 0 added, removed, resized or moved
   * - routed wire length
     - 563,108 um
     - 563,911 um (65 nets routed again)
   * - timed endpoints
     - 111,896
     - 111,908
   * - throughput in and out, per 1000 cycles
     - 2250, 1800
     - 2250, 1800
   * - mutants, all modules and control logic
     - 26 of 30, 17 of 20
     - 26 of 30 (2 equivalent), 17 of 20 (1 equivalent)
   * - electrical, port buffers
     - 13 of 13
     - 13 of 13 (``0 ports meet logic with no buffer or pad between``)
   * - equivalence
     - pass
     - 72 registers undecided (pending, ``tool:``)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL on equivalence alone

The worst hold at FF moved by 1.5 ps on the same sample bus path, and the
worst setup by 0.3 ps; the flow's own extraction gives the same figures
before and after the change (+8.7 and +7.9 ps). The final revision's
``--release`` run with the same command version (signoff-32) gives +11.05
and +5.97 ps on the same paths, as signoff-27 did, so the change comes with
the metal revision and not with the command. A comparison of the two routed
DEFs finds 65 nets with other wiring, as the frozen check counts: the new
nets, the ones whose pins the ECO moved, the spares' ties and the two clock
leaves; no sample bus net and no other clock net is among them. The
constraints place the sample bus's input delay at a mean clock arrival,
which the sign-off command's helper computes; whether that mean takes in
the three new clock sinks, and so accounts for the shift, was not traced.
Both paths keep their margin.

Release verdicts
----------------

``signoff run --release`` ran once on each three-engine design at 052f185,
one after the other, on layouts built anew from committed files:

.. list-table::
   :header-rows: 1

   * - design
     - run
     - verdict
   * - ``cde_slice3``
     - signoff-33
     - SIGNOFF PASS, 30 checks passed, record 20 of 20
   * - ``cde_slice3_final``
     - signoff-32
     - SIGNOFF PASS, 31 checks passed, record 20 of 20
   * - ``cde_slice3_metal``
     - signoff-31
     - SIGNOFF FAIL: 30 checks passed, record 20 of 20, and ``equiv``
       failed on its pending row, which the release bars refuse

The slice's three two-engine revisions have their mutant row pending, so
the release bars refuse them too; they were not run with ``--release``.
These runs are not release 1.5's release run, which has not been run.

Release schedule
----------------

The two-engine sign-off's peak, 19.6 GB at 6 jobs and 18.4 GB at 4
(mem-slice-6, mem-slice-4), leaves too little beside a three-engine one at
29.4 GB on the machine's 47 GB. ``make signoff`` therefore runs the
two-engine sign-offs beside the three-engine layouts and beside each other,
and the three-engine ones afterwards in turn with ``--release``, about 340
minutes at the measured pace: within six hours, but not the five aimed at.
The command refuses ``--record`` with ``--release``, so no run of
``make signoff`` writes the record, and each design's figures are recorded
in a run of their own.

Unit benches on the metal copy
------------------------------

Built with the six patches of the metal revision, the register port's and
the output unit's unit benches did not compile on its copy, because their
``.*`` connections found no ``sideband_enable`` in the bench (6 of 12
results without a result line). eco/sideband_unit.patch connects the new
port and adds the phases that doc/verification.rst lists, and CI's fourth
lane runs the copy's infrastructure script.

Run unit-sideband-1 ran ``tests/unit/run_infrastructure.sh`` on a copy
with the seven patches, at 4 build threads, in 41 s:

.. code-block:: text

   regport: PASS regport_sideband
   regport: PASS regport_sideband_core_reset
   regport: PASS regport_sideband_register_reset
   regport: PASS regport_sideband_enable_changes
   output_3_3: PASS output_sideband_latency3_engines3 (266 blocks with words, 92 without)
   34 passed, 0 failed

Run unit-sideband-faults-1 ran it again with two of the configuration's
faults, each on a fresh copy:

.. list-table::
   :header-rows: 1

   * - fault
     - results that fail
   * - the enable applied to each beat instead of each block
     - the five ``output_sideband`` results, 118 to 180 errors
   * - ``SIDEBAND`` reset to 0
     - ``regport_sideband`` (2), ``regport_sideband_core_reset`` (26),
       ``regport_sideband_enable_changes`` (1,670)

The take gated by the enable and ``ID`` without the revision were tried
in the benches' development on scratch copies and failed them too, but
are not part of these two runs. The core reset's random trials accept
either outcome where the specification allows both, and the 20-cycle rule
after an acknowledge spans both units, so it stays with the top-level
bench.

A rehearsal of ``.ci/run`` at 78d447f in a clean clone with an empty HOME
(run ci-78d447f) ran these benches in the fourth lane and passed in 34
minutes, with at most 20.4 GB in use on the machine (``free``'s used
column, sampled every 20 s):

.. code-block:: text

   regport: PASS regport_sideband_enable_changes
   output_3_3: PASS output_sideband_latency3_engines3 (266 blocks with words, 92 without)
   34 passed, 0 failed
   4 passed, 0 failed
