Register reset and engine schedule repair
=========================================

Two RTL faults gave wrong register results or wrong equalized samples with
no error report. Both were in logic that every design shares, so all six
designs were laid out again from the repaired RTL and signed off with the
same limits.

Layout runs used 4 to 8 threads and sign-off runs 6 jobs. Flow figures come
from the flow's own extraction, sign-off figures from the sign-off command.

Register reset
--------------

``cde_reset_sync`` asserted its output through the same chain that releases
it: ``capture`` took the low level on the first ``reg_clk`` edge after
``reg_rst_n`` fell, ``settled`` on the second and ``reset_out`` on the third,
so the port's flops first saw ``reg_rst`` on the fourth edge. On the three
edges before it, ``complete`` could still set ``reg_ack`` and load
``reg_rdata``. With a two-cycle pulse the acknowledge of the cut access came
after ``reg_rst_n`` had risen, the host took it for its next access, and from
then on every access completed with the previous one's data.

The register reset now asserts asynchronously. Its two synchronizer flops
clear as soon as ``reg_rst_n`` falls and the output is ``reset_out`` or the
inverted ``settled``, so the port's logic is reset on the first ``reg_clk``
edge after the fall. The release still runs through both flops and the
four-cycle hold. The core reset's synchronizer is unchanged and acts on the
fourth ``clk`` edge after ``rst_n`` falls.

The two flops are the kit's ``DFFASRHQNx1``, which has no scan twin. The
scan swap and the scan chain check accept exactly these two, so chain 15
holds 120 ``reg_clk`` flops instead of 122. The register reset's crossing
entry names both flops, since the raw reset now reaches the clear of the
second one too. ``reg_rst_n`` keeps its 4 ns maximum delay, which now also
bounds its path to the clears and through them to the port's flops.

The register port's unit bench has two new phases. The short one cuts a
read or write of ``ID``, ``SCRATCH`` or a coefficient word with a pulse that
falls 1 ns after the edge that first samples ``reg_req`` and lasts 8.02 ns,
and presents the next access as soon as ``reg_rst_n`` rises (45 trials). The
long one uses pulses of 16 to 25.9 ns that fall at several phases of the
access (60 trials). On every edge from the fall until the next real
acknowledge the bench checks that no acknowledge of the cut access is seen
and that ``reg_rdata`` holds its value, then that the following accesses
return their own data.

.. code-block:: text

   old synchronizer:  FAIL regport_register_reset_cut_short (64 errors)
                      FAIL regport_register_reset_cut_long (335 errors)
   repaired:          PASS regport_register_reset_cut_short
                      PASS regport_register_reset_cut_long
   run_infrastructure.sh: 25 passed, 0 failed

Engine schedule
---------------

Each engine's block control stopped at its own frame end once it had no
block waiting or in flight, and woke on its next block. An engine that
retired its block after the others' frame end ran one more frame alone, so
its frames then lagged the others'. The output unit reads the engines in lane
order, and an engine's output FIFO writes the next block into the half of
the block before last with no check that it has been read. In three-engine
traffic with a pause of about 1,300 to 1,550 cycles followed by three or more
groups, engine 2 ran ahead of lanes 0 and 1 and wrote over a lane-2 block
that had not yet been sent.

Every engine's clock enable now follows one group activity signal, the OR
over the engines of a block waiting or in flight. All engines start and stop
at the same frame ends and keep one frame phase, and an engine with no block
of its own runs empty frames beside the others.

The three-engine bench patch adds the drift sequence: a group into stopped
engines, 1,400 idle cycles, a group at full rate, 60 idle cycles and three
groups back to back, then eight episodes of a pause of 1,300 to 1,550 cycles,
one group, up to 250 idle cycles and three to five groups. Every block is
checked against the reference. The sign-off command allows at most twelve
bench runs, so the sequence runs after the stress test in that run
(``+test=stress +seed=9 +drift``), and alone as ``+test=drift``.

.. code-block:: text

   old RTL:   fail run/test=stress,seed=9,drift: BENCH FAIL at 39805.893 ns:
              block 8 beat 16: out_data d041d04c1c, expected d041d17ffe
   repaired:  PASS  bench  16 of 16 items passed
              blocks out 174, latency max 1865 cycles

Block 8 is lane 2's block of the third group and beat 16 carries sample 32,
the first sample that the next block overwrote. With the fixed sequence
removed, the random part alone failed on the old RTL for 17 of 20 seeds.

Layouts
-------

Every design was built with its own make target. The slice's stage scripts
are unchanged, and the three-engine designs' tree and port buffer stages
changed as the section on port clock slew below says. The slice's
metal revision runs its ECO stage (flow/metal_eco.tcl) on the final
revision's new routed database, which it finds by structure as before: ten
spares wired, 24 nets routed again, 0 cells added, removed, resized or moved.
The three-engine metal revision's ECO stage (flow/metal3_eco.tcl) stopped at
its first query on the new netlist (``no gate for state[0] and state[2]
low``), because synthesis built the register port's state decode from other
gates. That revision is therefore laid out anew from its patched sources, as
the final revision is, and flow/metal3_eco.tcl stays in the tree unbuilt. It
runs at commit 2dc01c7 on release 1.4's database.

None of the layouts but ``cde_slice3_metal`` has a lockup latch, so the
other configurations no longer allow one. The port buffer stage of the
three-engine final and metal revisions found ``reg_wdata[17]`` and
``reg_wdata[19]``, and ``reg_wdata[13]``, left without a buffer by the tree
stage's repair.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - minutes
     - flow setup / hold (ps)
     - outcome
   * - repair-base-1
     - cde_slice
     - 6
     - +10.3 / +6.0
     - gate pass, 0 lockup latches, 0 router markers
   * - repair-final-1
     - cde_slice_final
     - 6
     - +6.0 / +6.2
     - gate pass, 0 lockup latches
   * - repair-metal-1
     - cde_slice_metal
     - 1
     - +6.0 / +6.2
     - ECO stage on repair-final-1, 10 spares, gate pass
   * - repair-slice3-metal-1
     - cde_slice3_metal
     - 0
     -
     - ECO stage stopped: no gate for the state decode
   * - repair-slice3-5
     - cde_slice3
     - 9
     - +2.3 / +6.2
     - gate pass, 0 lockup latches, port clock slew at most 22 ps
   * - repair-slice3-final-6
     - cde_slice3_final
     - 11
     - +11.2 / +7.6
     - gate pass, port buffers for ``reg_wdata[17]`` and ``[19]``, port
       clock slew at most 28 ps
   * - repair-slice3-metal-6
     - cde_slice3_metal
     - 11
     - +12.4 / +6.8
     - new layout, gate pass, 1 lockup latch, port buffer for
       ``reg_wdata[13]``, port clock slew at most 27 ps

Every layout's macros and supply wiring equal its base's
(checks/same_grid.py: final against the slice's base, metal against the
final revision, both three-engine revisions against ``cde_slice3``). runs/repair_layouts.txt holds
the digests of the six routed DEFs, which ``make signoff`` compares.

Port clock slew
---------------

The first sign-off of ``cde_slice3_final`` on the repaired layout
(signoff-37, on repair-slice3-final-1) failed its clock check alone:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 72.156 ps (at most 60), u_output.out_data[34]$_DFF_P_/CLK; 24 of 26691 pins over

The 24 output registers of ``port_clock_11`` hung on one BUFx3 that the
tree stage had chosen for their arrival alone (48.6 ps at SS in the flow's
extraction). ``cde_slice3``'s layout had a group of 19 at 55 ps on a BUFx2.
Three mends were tried:

* Resizing the buffers in the routed ECO stage (repair-slice3-3) brought
  the slew to 39 to 42 ps but clocked the groups about 20 ps earlier, and
  the sample bus missed setup by 12.0 ps. Not kept.
* A slew bound at the tree stage's choice of buffer and tap, on the
  placement estimates (repair-slice3-final-3 and -4), met the slew but left
  a group 41.4 and then 35.0 ps from the mean, past the port rule of
  33.3 ps. Not kept.
* The kept rule, in the three-engine settings only: a choice within 20 ps of
  the mean beats any other, then one within 32 ps of slew, then the larger
  buffer, then the smaller offset. The slice's settings set neither bound,
  so its choices are unchanged. Routed, the worst port clock slew at SS is
  22 ps in ``cde_slice3``, 28 ps in ``cde_slice3_final`` and 27 ps in
  ``cde_slice3_metal``.

With the new tree, ``smp_valid`` reached its port register through a hold
buffer, which the port buffer stage did not count as a buffer. It put a
second buffer in front and the path missed setup by 11.1 ps
(repair-slice3-final-5). The stage now counts hold buffers.

Sign-off
--------

Each design was signed off once on its repaired layout with ``--record``,
at 6 jobs, one three-engine run at a time.

.. code-block:: text

   signoff-34  SIGNOFF OPEN cde_slice: 28 passed; open: mutants           23 min
   signoff-35  SIGNOFF OPEN cde_slice_final: 29 passed; open: mutants     25 min
   signoff-36  SIGNOFF OPEN cde_slice_metal: 29 passed; open: mutants     27 min
   signoff-37  SIGNOFF FAIL cde_slice3_final: 29 passed; failed: clocks   35 min
   signoff-38  SIGNOFF PASS cde_slice3: 29 passed                         35 min
   signoff-39  SIGNOFF PASS cde_slice3_final: 30 passed                   38 min
   signoff-40  SIGNOFF PASS cde_slice3_metal: 30 passed                   41 min

``cde_slice3_metal``'s sign-off (signoff-40, on repair-slice3-metal-6)
proved all 26,766 registers' next states, 99 outputs and 4,167 macro inputs
of the routed netlist equal to the synthesized one:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 729 s
   PASS  frozen       3 of 3 items passed, 371 s
   PASS  faults       4 of 4 items passed, 213 s
   SIGNOFF PASS cde_slice3_metal: 30 passed; not applicable: antenna, rebuilt, levels, record

The pending row on its equivalence came from the metal-only layout at
2dc01c7 (signoff-30), whose kept netlist held the estimators' products in
another structure than the patched RTL's synthesis. The new layout is
synthesized from the patched RTL, the proof decides every register, and
the row is removed. Its worst hold slack is +3.5 ps at FF on
``smp_data[43]`` to its port register (+6.8 ps in the flow's extraction);
setup is +14.2 ps, the port registers lie within 12.6 ps of the mean at SS,
clock slew is at most 32.5 ps at TT, drop 1.48% on VDD and 1.44% on VSS,
power 207.4 mW on the workload, and the frozen check finds 0 changes of
outline, pins and pin order against ``cde_slice3``'s routed DEF.

The slice's three revisions catch 24 of 30 mutants against a bar of 26.
Five survivors are those of earlier releases. The sixth holds engine 0's
term of the group activity at 0, which engine 1's term covers, because both
engines take a group's blocks in the same cycle and engine 0's block is read
out first. This is reasoning, not a proof. The three-engine designs catch 26
of 30 and 17 of 20.

The mutant patches in tests/mutants were brought to the repaired RTL (hunk
offsets only) and their equivalence proofs run again with
``tools/mutant_equiv.sh`` at 2 threads (mutant-proof-2). Both end as before
at a macro input that no output reads, and a control with the same
parameters and no mutation proves equal:

.. code-block:: text

   mutant engine0_coef_clock_enable: NOT-EQUIVALENT, exit 1
   differs: g_engine[0].u_engine.u_multiply.u_coefficients.u_macro.wd_in[62] in frame 86
   mutant engine1_read_after_write: NOT-EQUIVALENT, exit 1
   differs: g_engine[1].u_engine.u_reorder.g_bank[0].u_bank.u_macro.wd_in[22] in frame 1202
   mutant parameters_only: EQUIVALENT, exit 0

So neither survivor is replaced, and the mutant row stays in
signoff/pending. The witnesses were not traced.

The project's own checks of the slice's three revisions (repair-own-1) pass:
scan chains and their balance, the floorplan check, scan shift through all
16 chains, the four-state run (0 errors), equivalence of the synthesized and
the routed netlist with the RTL, and the clock report. On the three-engine
layouts (repair-own-2 and repair-own-3) the scan chain and floorplan checks,
scan shift through all 16 chains, the four-state run (0 errors), the clock
report and equivalence of the synthesized and the routed netlist with the
RTL pass. Lines of the scan shift log of ``cde_slice3_metal`` in
repair-own-3 give the revision's chain lengths as it is now laid out:

.. code-block:: text

   PASS chain 0: 1771 stages, 257 bits
   PASS chain 2: 1772 stages, 256 bits
   PASS chain 14: 1772 stages, 256 bits
   PASS chain 15: 120 stages, 1908 bits
   16 passed, 0 failed

Chains 0 to 14 hold 1,771 or 1,772 stages, as in ``cde_slice3_final``.

Release run
-----------

Run release-1 ran ``make -j2 signoff THREADS=7 SIGNOFF_FULL_JOBS=6`` at
commit 9e23b53 in a clean clone with an empty build folder and an empty
HOME. It ended with exit 0 after 192 minutes:

.. code-block:: text

   LAYOUT DIGEST PASS   (cde_slice, cde_slice_final, cde_slice_metal)
   SIGNOFF OPEN cde_slice (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN cde_slice_final (not signed off): 29 passed; open: mutants
   SIGNOFF OPEN cde_slice_metal (not signed off): 29 passed; open: mutants
   LAYOUT DIGEST PASS   (cde_slice3, cde_slice3_final, cde_slice3_metal)
   SIGNOFF PASS cde_slice3: 29 passed                 (--release)
   SIGNOFF PASS cde_slice3_final: 30 passed           (--release)
   SIGNOFF PASS cde_slice3_metal: 30 passed           (--release)

Each run's record check held its figures to runs/signoff.csv (20 of 20
items each), and the project's own checks (scan chains, floorplan, scan
shift, four-state run, equivalence, clock report, flow gate, grid
comparison) passed on all six designs. The clone lies outside the
project's working folder, where the sign-off command finds no lock, so its
lock check was N/A in this run; the runs above compared it and passed.

Memory in use peaked at 47.9 GB, of the machine's 50.7 GB, in the first
minutes of the final and metal revisions' sign-offs, which ran side by
side. ``make signoff`` now runs them one after the other.

Run release-3 ran the same command at commit 78d447f, again in a clean
clone with an empty build folder and HOME, with that schedule. It ended
with exit 0 after 211 minutes:

.. code-block:: text

   LAYOUT DIGEST PASS
   SIGNOFF OPEN cde_slice (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF OPEN cde_slice_final (not signed off): 29 passed; open: mutants; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF OPEN cde_slice_metal (not signed off): 29 passed; open: mutants; not applicable: lock, antenna, rebuilt, levels
   LAYOUT DIGEST PASS
   SIGNOFF PASS cde_slice3: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS cde_slice3_final: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS cde_slice3_metal: 30 passed; not applicable: lock, antenna, rebuilt, levels

The record check passed 20 of 20 items in all six sign-offs. The own checks
passed on all six designs: six scan chain checks, six scan shift
simulations with every chain passing, six four-state runs,
twelve equivalence verdicts (with and without ``scan_en`` held at 0), and
six each of the clock report, floorplan check and flow gate, with the grid
comparison on the four designs built from another. The lock check was N/A
for the same reason as in release-1. Sign-offs ended at these minutes of
the run:

.. list-table::
   :header-rows: 1

   * - design
     - sign-off ended
     - peak in use
   * - six layouts
     - 20
     -
   * - ``cde_slice``
     - 43
     - 24.0 GB (up to minute 93)
   * - ``cde_slice_final``
     - 68
     -
   * - ``cde_slice_metal``
     - 93
     -
   * - ``cde_slice3``
     - 128
     - 25.2 GB
   * - ``cde_slice3_final``
     - 165
     - 31.3 GB
   * - ``cde_slice3_metal``
     - 210
     - 34.6 GB

Memory is the machine's in use (``free``'s used column), sampled every
20 s, so a peak shorter than that can be missed; the earlier single runs
sampled every 5 s. An earlier run of this schedule at 6400ab5 (release-2)
also ended with exit 0, in 218 minutes, but the machine it ran on was shut
down before its logs were read in full, so none of its figures is used
here.

Before and after
----------------

Figures before are release 1.4's (signoff-23 to signoff-27) and, for the
three-engine metal revision, signoff-30; after are this record's runs.

.. list-table::
   :header-rows: 1

   * - design
     - setup (ps)
     - hold (ps)
     - port registers at SS (ps)
     - drop VDD / VSS
     - power (mW)
     - mutants
   * - cde_slice
     - +18.0 / +12.3
     - +5.8 / +5.4
     - 19.8 / 11.1
     - 2.05 / 2.26 to 1.79 / 2.05%
     - 134.9 / 135.5
     - 25 / 24 of 30
   * - cde_slice_final
     - +13.7 / +9.1
     - +6.5 / +4.3
     - 15.6 / 14.7
     - 1.48 / 1.99 to 1.67 / 1.81%
     - 138.6 / 139.0
     - 25 / 24 of 30
   * - cde_slice_metal
     - +13.7 / +9.5
     - +6.5 / +4.1
     - 15.6 / 14.7
     - as the final revision
     - 138.6 / 139.0
     - 25 / 24 of 30
   * - cde_slice3
     - +12.1 / +5.4
     - +6.2 / +5.8
     - 10.8 / 12.6
     - 1.41 / 1.60 to 1.55 / 1.50%
     - 202.6 / 202.7
     - 26 / 26 of 30
   * - cde_slice3_final
     - +11.0 / +11.9
     - +6.0 / +6.0
     - 12.1 / 10.7
     - 1.66 / 1.58 to 1.84 / 1.69%
     - 207.3 / 207.6
     - 26 / 26 of 30
   * - cde_slice3_metal
     - +11.35 / +14.2
     - +7.5 / +3.5
     - 12.0 / 12.6
     - 1.66 / 1.58 to 1.48 / 1.44%
     - 207.3 / 207.4
     - 26 / 26 of 30

Setup slack fell by 6.7 ps in the three-engine base and by about 4 to 6 ps
in the slice's revisions, and every figure stays within its limit. Hold in
the three-engine metal revision fell by 4 ps to +3.5 ps, on an input port
path at FF. The new
layouts place and route differently, and the worst paths were not traced to
a cause.

Not checked
-----------

* A fall of ``reg_rst_n`` inside a flop's setup window of a ``reg_clk`` edge
  counts as after the following edge, so a cut access can still be
  acknowledged on that edge. The bench places every fall 0.3 ns or more after
  an edge, and the host in it always drops ``reg_req`` on the first edge after
  the fall.
* A glitch on ``reg_rst_n`` shorter than a cycle now always resets the
  register port, where before it was seen only if it spanned an edge.
* The drift sequence meets the fault window with today's pipeline delays. Its
  random part is the margin if those change.
* The two-engine designs were not seen to fail before the repair. The group
  activity mutant that survives in their mutant check (engine 0's term held
  at 0) is covered by engine 1's term by reasoning only, not by a proof.
* The locked top-level bench still judges a core reset during an access by
  its own 12 ns rule, not by the interface specification's row. It passes on
  the repaired RTL and was not changed.
