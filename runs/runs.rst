Runs
====

One row per run that decided something. Slack is setup at the SS corner
(0.63 V, 100 C) with 5% OCV and 20 ps uncertainty, ideal clocks before the
tree. Area is the placed design area including macros. Hold, overflow and DRC
are not measured before the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-1
     - f0eaa4b
     - synthesis
     - -3 (estimate)
     -
     -
     -
     -
     - 28,556 (129,283 cells)
     - first_synthesis
   * - synth-2
     - 1165ce6
     - synthesis
     - -7 (estimate)
     -
     -
     -
     -
     - 26,730 (116,571 cells)
     - first_synthesis
   * - place-1
     - 2866d8a
     - placement
     - -24.8
     - -153.8
     - not run
     - not run
     - not run
     - 29,454
     - trial_placement
   * - place-2
     - 9aeb350
     - placement
     - +7.1
     - 0.0
     - not run
     - not run
     - not run
     - 29,627
     - trial_placement
   * - route-8
     - d648db8
     - fill, GDS
     - +3.5
     - 0.0
     - +8.6 (FF)
     - 0
     - 0
     - 30,497
     - clock_tree_and_routing
   * - route-9
     - 5518fd1
     - fill, GDS
     - +2.9
     - 0.0
     - -13.6 (FF)
     - 0
     - 0
     -
     - clock_tree_and_routing
   * - signoff-1
     - d648db8
     - whole sign-off
     - +7.2
     - 0.0
     - +8.4
     - 0
     - 0
     - 30,497
     - first_signoff (FAIL: structure, crossings, record)
   * - signoff-2
     - 3c14925
     - whole sign-off, recorded
     - +7.2
     - 0.0
     - +8.4
     - 0
     - 0
     - 30,497
     - first_signoff (PASS)
   * - function-1
     - 9aeb350
     - lock, design, bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - function_checks
   * - synth-3
     - abe677b
     - synthesis, two engines
     - -8 (estimate)
     -
     -
     -
     -
     - 18,096 (79,086 cells)
     - two_engines
   * - synth-4
     - a63a02e
     - synthesis
     - -3 (estimate)
     -
     -
     -
     -
     - 18,110 (79,247 cells)
     - two_engines
   * - route-10
     - 3561208
     - fill, GDS
     - +15.6
     - 0.0
     - +6.5 (FF)
     - 0
     - 0
     -
     - two_engines
   * - route-11
     - 2dc579d
     - fill, GDS
     - +10.3
     - 0.0
     - +7.6 (FF)
     - 0
     - 0
     -
     - two_engines
   * - route-12
     - working tree after b21674d
     - detailed route
     - +10.4
     - 0.0
     - +7.3 (FF)
     - 0
     - 14
     -
     - two_engines (FAIL: spacing at abutting macros)
   * - route-13
     - working tree after b21674d
     - fill, GDS
     - +4.3
     - 0.0
     - +3.5 (FF)
     - 0
     - 0
     -
     - two_engines
   * - final-1
     - working tree after b21674d
     - final revision, fill, GDS
     - +13.9
     - 0.0
     - +8.1 (FF)
     - 0
     - 0
     -
     - two_engines (utilization 65.2%, over 65%)
   * - route-15
     - 56b64be
     - fill, GDS
     - +13.1
     - 0.0
     - +4.3 (FF)
     - 0
     - 0
     - 19,959
     - two_engines
   * - final-2
     - 963a659
     - final revision, fill, GDS
     - +12.6
     - 0.0
     - +6.8 (FF)
     - 0
     - 0
     - 21,051
     - two_engines
   * - signoff-3
     - 56b64be
     - whole sign-off, base
     - +18.3
     - 0.0
     - +3.8 (shift, FF)
     - 0
     - 0
     - 20,460
     - signoff_two_engines (FAIL: faults, record; mutants open)
   * - signoff-4
     - 963a659
     - whole sign-off, final revision
     - +8.6
     - 0.0
     - +1.2 (shift, FF)
     - 0
     - 0
     - 21,645
     - signoff_two_engines (FAIL: record; mutants open)
   * - signoff-5
     - a036434
     - make signoff, base, recorded
     - +18.3
     - 0.0
     - +3.8 (shift, FF)
     - 0
     - 0
     - 20,460
     - signoff_two_engines (OPEN: mutants)
   * - signoff-6
     - a036434
     - make signoff, final revision, recorded
     - +8.6
     - 0.0
     - +1.2 (shift, FF)
     - 0
     - 0
     - 21,645
     - signoff_two_engines (OPEN: mutants)
   * - scan-1
     - efa5a56 (working tree)
     - base, global route, chains by clock branch, scratch folder
     - +16.1
     - 0.0
     - +7.5 (FF)
     - 0
     -
     -
     - scan_by_clock_branch
   * - scan-2
     - efa5a56
     - both revisions, fill, GDS; sign-off timing on the base
     - +13.8
     - 0.0
     - +5.0 (shift, FF)
     - 0
     - 0
     - 20,232
     - scan_by_clock_branch
   * - scan-3
     - 7d9e0ba without 7ff1327
     - both revisions, fill, GDS, routed hold margin 6 ps
     - +13.8
     - 0.0
     - +8.2 (FF)
     - 0
     - 0
     -
     - scan_by_clock_branch (513 hold buffers in routed repair)
   * - scan-4
     - 76f6b2b
     - both revisions, fill, GDS; sign-off timing on both
     - +13.8 (final revision +12.5)
     - 0.0
     - +6.6 (FF; final revision +7.5)
     - 0
     - 0
     - 20,232 (final revision 21,370)
     - scan_by_clock_branch
   * - signoff-7
     - e6b03b8
     - make signoff, base, recorded (release 1.1)
     - +18.0
     - 0.0
     - +5.8 (func and shift, FF)
     - 0
     - 0
     - 20,232
     - scan_by_clock_branch (OPEN: mutants)
   * - signoff-8
     - e6b03b8
     - make signoff, final revision, recorded (release 1.1)
     - +9.9
     - 0.0
     - +6.2 (func and shift, FF)
     - 0
     - 0
     - 21,370
     - scan_by_clock_branch (OPEN: mutants)
   * - spare-0
     - 9df85f9 (working tree)
     - final revision with spares, tree stage
     -
     -
     -
     -
     -
     -
     - spares_and_metal_eco (stopped: the chain order took the spare flops)
   * - spare-1
     - 844a1f5
     - final revision with 62 spare clusters, fill, GDS
     - +10.6 (flow)
     - 0.0
     - +7.0 (FF, flow)
     - 0
     - 0
     - 21,526
     - spares_and_metal_eco
   * - signoff-t
     - 844a1f5
     - whole sign-off of spare-1, not recorded
     - +13.7
     - 0.0
     - +6.5 (func and shift, FF)
     - 0
     - 0
     - 21,526
     - spares_and_metal_eco (OPEN: mutants)
   * - metal-1
     - 248d6fe
     - metal ECO on spare-1, fill, GDS
     - +10.6 (flow)
     - 0.0
     - +7.0 (FF, flow)
     - 0
     - 0
     - 21,526
     - spares_and_metal_eco (sign-off equivalence failed on ``core_rdata[8]``)
   * - metal-2
     - 833d076
     - metal ECO against the RTL with the revision number at the read
       register
     - +10.6 (flow)
     - 0.0
     - +7.0 (FF, flow)
     - 0
     - 0
     - 21,526
     - spares_and_metal_eco
   * - signoff-9
     - 993f18f
     - make signoff, base, recorded (release 1.2)
     - +18.0
     - 0.0
     - +5.8 (func and shift, FF)
     - 0
     - 0
     - 20,232
     - spares_and_metal_eco (OPEN: mutants; the same figures as signoff-7)
   * - signoff-10
     - 993f18f
     - make signoff, final revision with spares, recorded (release 1.2)
     - +13.7
     - 0.0
     - +6.5 (func and shift, FF)
     - 0
     - 0
     - 21,526
     - spares_and_metal_eco (OPEN: mutants)
   * - signoff-11
     - 993f18f
     - make signoff, metal revision, recorded (release 1.2)
     - +13.7
     - 0.0
     - +6.5 (func and shift, FF)
     - 0
     - 0
     - 21,526
     - spares_and_metal_eco (OPEN: mutants; frozen 0 changes, 24 nets
       rerouted)
   * - slice3-0
     - 8889fda (working tree)
     - three-engine floorplan by the released script, floorplan check
     -
     -
     -
     -
     -
     -
     - three_engine_slice (check fails: two pins on one track)
   * - slice3-1
     - 8889fda (working tree)
     - three-engine slice, fill, GDS
     - +10.6 (flow)
     - 0.0
     - +7.9 (FF, flow)
     - 0
     - 0
     - 30,288
     - three_engine_slice
   * - rebuild-1
     - 8889fda (working tree)
     - base, final and metal revisions rebuilt with the changed shared
       scripts
     - +13.8 (base, flow)
     -
     -
     - 0
     - 0
     - 20,232
     - three_engine_slice (DEFs equal to release 1.2's)
   * - signoff-12
     - 50bb256
     - whole sign-off of slice3-1, not recorded
     - +12.1
     - 0.0
     - +6.2 (func and shift, FF)
     - 0
     - 0
     - 30,288
     - three_engine_slice (FAIL: record only, no row yet)
   * - signoff-13
     - 50bb256
     - make signoff, base, recorded (release 1.3)
     - +18.0
     - 0.0
     - +5.8 (func and shift, FF)
     - 0
     - 0
     - 20,232
     - three_engine_slice (OPEN: mutants; the same figures as signoff-9)
   * - signoff-14
     - 50bb256
     - make signoff, final revision, recorded (release 1.3)
     - +13.7
     - 0.0
     - +6.5 (func and shift, FF)
     - 0
     - 0
     - 21,526
     - three_engine_slice (OPEN: mutants; the same figures as signoff-10)
   * - signoff-15
     - 50bb256
     - make signoff, metal revision, recorded (release 1.3)
     - +13.7
     - 0.0
     - +6.5 (func and shift, FF)
     - 0
     - 0
     - 21,526
     - three_engine_slice (OPEN: mutants; the same figures as signoff-11)
   * - signoff-16
     - 50bb256
     - make signoff, ``cde_slice3``, recorded (release 1.3)
     - +12.1
     - 0.0
     - +6.2 (func and shift, FF)
     - 0
     - 0
     - 30,288
     - three_engine_slice (PASS)
   * - slice3-final-0
     - d1f94c6 (working tree)
     - final revision of ``cde_slice3``, global route; the detailed-route run stopped at placement
     - +12.5 (flow)
     - 0.0
     - +8.8 (FF, flow)
     - 0
     -
     - 31,951
     - three_engine_final
   * - slice3-final-1
     - d1f94c6 (working tree, committed as 52861cc)
     - final revision of ``cde_slice3``, fill, GDS
     - +8.7 (flow)
     - 0.0
     - +7.9 (FF, flow)
     - 0
     - 0
     - 31,951
     - three_engine_final
   * - signoff-17
     - 52861cc
     - whole sign-off of slice3-final-1, not recorded
     - +11.0
     - 0.0
     - +6.0 (func FF)
     - 0
     - 0
     - 31,951
     - three_engine_final (FAIL: electrical, record)
   * - slice3-final-2
     - 6c53c61
     - slice3-final-1 with the port buffer ECO, fill, GDS
     - +8.7 (flow)
     - 0.0
     - +7.9 (FF, flow)
     - 0
     - 0
     - 31,951
     - three_engine_final
   * - signoff-18
     - 6c53c61
     - first make signoff, base revision, recorded in its clone (lost)
     - +18.0
     - 0.0
     - +5.8 (func and shift, FF)
     - 0
     - 0
     - 20,232
     - three_engine_final (OPEN: mutants; the same figures as signoff-13)
   * - signoff-19
     - 6c53c61
     - first make signoff, final revision, recorded in its clone (lost)
     - +13.7
     - 0.0
     - +6.5 (func and shift, FF)
     - 0
     - 0
     - 21,526
     - three_engine_final (OPEN: mutants; the same figures as signoff-14)
   * - signoff-20
     - 6c53c61
     - first make signoff, ``cde_slice3_final``, run by hand after a full disk, recorded in its clone (lost)
     - +11.0
     - 0.0
     - +6.0 (func and shift, FF)
     - 0
     - 0
     - 31,951
     - three_engine_final (PASS)
   * - signoff-21
     - 6c53c61
     - first make signoff, ``cde_slice3``, run by hand after a full disk, recorded in its clone (lost)
     - +12.1
     - 0.0
     - +6.2 (func and shift, FF)
     - 0
     - 0
     - 30,288
     - three_engine_final (PASS; the same figures as signoff-16)
   * - signoff-22
     - 6c53c61
     - first make signoff, metal revision, run by hand after a full disk; cut off by a machine restart
     -
     -
     -
     -
     -
     - 21,526
     - three_engine_final (no verdict)
   * - signoff-23
     - 4d14921
     - make signoff, base revision, recorded (release 1.4)
     - +18.0
     - 0.0
     - +5.8 (func and shift, FF)
     - 0
     - 0
     - 20,232
     - three_engine_final (OPEN: mutants; the same figures as signoff-13)
   * - signoff-24
     - 4d14921
     - make signoff, final revision, recorded (release 1.4)
     - +13.7
     - 0.0
     - +6.5 (func and shift, FF)
     - 0
     - 0
     - 21,526
     - three_engine_final (OPEN: mutants; the same figures as signoff-14)
   * - signoff-25
     - 4d14921
     - make signoff, metal revision, recorded (release 1.4)
     - +13.7
     - 0.0
     - +6.5 (func and shift, FF)
     - 0
     - 0
     - 21,526
     - three_engine_final (OPEN: mutants; the same figures as signoff-15)
   * - signoff-26
     - 4d14921
     - make signoff, ``cde_slice3``, recorded (release 1.4)
     - +12.1
     - 0.0
     - +6.2 (func and shift, FF)
     - 0
     - 0
     - 30,288
     - three_engine_final (PASS; the same figures as signoff-16)
   * - signoff-27
     - 4d14921
     - make signoff, ``cde_slice3_final``, recorded (release 1.4)
     - +11.0
     - 0.0
     - +6.0 (func and shift, FF)
     - 0
     - 0
     - 31,951
     - three_engine_final (PASS)
   * - slice3-metal-1
     - f346adf (working tree)
     - first ECO stage of the metal revision on cde_slice3_final's routed database
     - +8.7 (flow)
     - 0.0
     - +7.9 (flow)
     - 0
     - 0 router markers
     - 31,951
     - three_engine_metal (read data gate 54 um from its register; both spare flops on one chain step)
   * - slice3-metal-2
     - 6de0571
     - ECO stage with the read data gates nearest their registers, each spare flop between two flops of its leaf
     - +8.7 (flow); the fix's worst +77.2
     - 0.0
     - +7.9 (flow); the fix's worst +33.5
     - 0
     - 0 router markers
     - 31,951
     - three_engine_metal
   * - slice3-metal-quick
     - 6de0571 (working tree)
     - sign-off --only frozen,slack,electrical of the metal revision, 4 jobs
     - +11.35
     - 0.0
     - +7.49
     -
     -
     -
     - three_engine_metal (frozen 4 of 4, electrical 13 of 13)
   * - slice3-metal-equiv-1
     - 6de0571 (working tree)
     - own equivalence of the metal revision's routed netlist
     -
     -
     -
     -
     -
     -
     - three_engine_metal (no answer on the netlist as laid out; equivalent in 171 s on the named copy)
   * - slice3-metal-equiv-2
     - 6de0571 (working tree)
     - sign-off --only equiv of the metal revision at patience 3
     -
     -
     -
     -
     -
     -
     - three_engine_metal (ERROR: 78 registers undecided)
   * - mem-slice-6, mem-slice-4
     - 4d14921 (release 1.4 clone)
     - whole sign-off of cde_slice at 6 and 4 jobs, memory sampled
     -
     -
     -
     -
     -
     -
     - three_engine_metal (19.6 GB in 51 minutes, 18.4 GB in 63 minutes)
   * - signoff-28
     - f000cb9
     - whole sign-off of the metal revision with --record
     -
     -
     -
     -
     -
     -
     - three_engine_metal (stopped after 8 minutes: no GDS)
   * - signoff-29
     - 052f185
     - whole sign-off of the metal revision with --record
     -
     -
     -
     -
     -
     - 31,951
     - three_engine_metal (cut off with the machine after 32 minutes; no verdict)
   * - slice3-rebuild-1
     - 052f185
     - cde_slice3_final and the metal revision's ECO stage built anew into an empty build folder
     - +8.7 (flow)
     - 0.0
     - +7.9 (flow)
     - 0
     - 0 router markers
     - 31,951
     - three_engine_metal (cde_slice3_final's routed DEF equals release 1.4's)
   * - signoff-30
     - 052f185
     - whole sign-off of the metal revision, recorded
     - +11.35
     - 0.0
     - +7.5 (func and shift, FF)
     - 0
     - 0
     - 31,951
     - three_engine_metal (FAIL: equiv, 72 registers undecided; every other check passes)
   * - slice3-metal-own-1
     - 052f185
     - own checks of the metal revision: chains, scan shift, four-state, equivalence of both netlists, clocks
     -
     -
     -
     -
     -
     -
     - three_engine_metal (all pass)
   * - ci-052f185
     - 052f185
     - CI rehearsal in a clean clone with an empty HOME, four lanes
     -
     -
     -
     -
     -
     -
     - three_engine_metal (exit 0 in 22 minutes)
   * - slice3-rebuild-2
     - 052f185
     - cde_slice3 built anew into the same build folder
     -
     -
     -
     -
     -
     - 30,288
     - three_engine_metal (routed DEF equals release 1.3's)
   * - slice3-own-1
     - 052f185
     - own checks of the rebuilt cde_slice3 and cde_slice3_final, gate and grid of the metal revision
     -
     -
     -
     -
     -
     -
     - three_engine_metal (all pass)
   * - signoff-31
     - 052f185
     - whole sign-off of the metal revision with --release
     - +11.35
     - 0.0
     - +7.5 (func and shift, FF)
     - 0
     - 0
     - 31,951
     - three_engine_metal (FAIL: the pending equiv row, refused by the release bars; record 20 of 20)
   * - signoff-32
     - 052f185
     - whole sign-off of cde_slice3_final with --release
     - +11.0
     - 0.0
     - +6.0 (func and shift, FF)
     - 0
     - 0
     - 31,951
     - three_engine_metal (PASS with the release bars; record 20 of 20)
   * - signoff-33
     - 052f185
     - whole sign-off of cde_slice3 with --release
     - +12.1
     - 0.0
     - +6.2 (func and shift, FF)
     - 0
     - 0
     - 30,288
     - three_engine_metal (PASS with the release bars; record 20 of 20)
   * - ci-7a98604
     - 7a98604
     - CI rehearsal in a clean clone with an empty HOME, four lanes, alone
     -
     -
     -
     -
     -
     -
     - three_engine_metal (exit 0 in 27 minutes)
   * - repair-base-1
     - 193043a (working tree)
     - cde_slice layout to GDS from the repaired RTL
     - +10.3 (flow)
     - 0.0
     - +6.0 (flow)
     - 0
     - 0 router markers
     - 20,218
     - rtl_repair
   * - repair-final-1
     - 193043a (working tree)
     - cde_slice_final layout in the base's floorplan
     - +6.0 (flow)
     - 0.0
     - +6.2 (flow)
     - 0
     - 0 router markers
     - 21,473
     - rtl_repair
   * - repair-metal-1
     - 193043a (working tree)
     - cde_slice_metal ECO stage on repair-final-1's routed database
     - +6.0 (flow)
     - 0.0
     - +6.2 (flow)
     - 0
     - 0 wiring faults
     - 21,473
     - rtl_repair (10 spares, 24 nets routed again)
   * - repair-slice3-1
     - 193043a (working tree)
     - cde_slice3 layout to GDS from the repaired RTL
     - +4.0 (flow)
     - 0.0
     - +7.0 (flow)
     - 0
     - 0 router markers
     - 30,322
     - rtl_repair (a port clock group at 55 ps of slew at SS, found later)
   * - repair-slice3-final-1
     - 193043a (working tree)
     - cde_slice3_final layout in cde_slice3's floorplan, port buffer stage
     - +15.0 (flow)
     - 0.0
     - +7.2 (flow)
     - 0
     - 0 router markers
     - 31,885
     - rtl_repair
   * - repair-slice3-metal-1
     - 193043a (working tree)
     - cde_slice3_metal ECO stage on repair-slice3-final-1's routed database
     -
     -
     -
     -
     -
     -
     - rtl_repair (stopped: no gate for the state decode in the new netlist)
   * - repair-slice3-metal-2
     - 089d92b
     - cde_slice3_metal laid out anew in cde_slice3's floorplan
     - +14.1 (flow)
     - 0.0
     - +8.8 (flow)
     - 0
     - 0 router markers
     - 31,841
     - rtl_repair
   * - signoff-34
     - 193043a
     - whole sign-off of cde_slice, recorded
     - +12.3
     - 0.0
     - +5.4 (func and shift, FF)
     - 0
     - 0
     - 20,218
     - rtl_repair (OPEN: mutants 24 of 30; 23 minutes)
   * - signoff-35
     - 9c5fa8c
     - whole sign-off of cde_slice_final, recorded
     - +9.1
     - 0.0
     - +4.3 (func and shift, FF)
     - 0
     - 0
     - 21,473
     - rtl_repair (OPEN: mutants 24 of 30; 25 minutes)
   * - signoff-36
     - 089d92b
     - whole sign-off of cde_slice_metal, recorded
     - +9.5
     - 0.0
     - +4.1 (func and shift, FF)
     - 0
     - 0
     - 21,473
     - rtl_repair (OPEN: mutants 24 of 30; 27 minutes)
   * - repair-own-1
     - 089d92b
     - own checks of the slice's three revisions: chains, floorplan, scan shift, four-state, equivalence, clocks
     -
     -
     -
     -
     -
     -
     - rtl_repair (all pass)
   * - ci-a29261f
     - a29261f
     - CI rehearsal in a clean clone with an empty HOME
     -
     -
     -
     -
     -
     -
     - rtl_repair (FAIL after 15 minutes: the engine unit bench left the new group activity input open)
   * - ci-logic-09e4069
     - 09e4069
     - CI's logic lane in a clean clone with an empty HOME
     -
     -
     -
     -
     -
     -
     - rtl_repair (exit 0 in 10 minutes)
   * - signoff-37
     - 089d92b
     - whole sign-off of cde_slice3_final on repair-slice3-final-1, recorded
     - +18.8
     - 0.0
     - +4.8 (func and shift, FF)
     - 0
     - 0
     - 31,885
     - rtl_repair (FAIL: clock slew 72 ps at TT on 24 port registers, limit 60; mutants 26 of 30)
   * - repair-slice3-3
     - 09e4069 (working tree)
     - cde_slice3 with port clock buffers resized in the routed ECO stage
     - -12.0 (flow)
     -
     - +7.0 (flow)
     - 0
     -
     -
     - rtl_repair (slew 39 to 42 ps, but the port registers clocked about 20 ps earlier; not kept)
   * - repair-slice3-final-3
     - 09e4069 (working tree)
     - cde_slice3_final with the slew bound alone at the tree stage
     -
     -
     -
     -
     -
     -
     - rtl_repair (port registers 41.4 ps from the mean; not kept)
   * - repair-slice3-final-4
     - 09e4069 (working tree)
     - the slew bound with the largest size where none meets it
     - +8.7 (flow)
     - 0.0
     - +7.9 (flow)
     - 0
     -
     -
     - rtl_repair (port registers 35.0 ps from the mean; not kept)
   * - repair-slice3-5
     - 09e4069 (working tree)
     - cde_slice3 with the slew bound
     - +2.3 (flow)
     - 0.0
     - +6.2 (flow)
     - 0
     - 0 router markers
     - 30,322
     - rtl_repair (port clock slew at most 22 ps at SS, port registers within 12.8 ps)
   * - repair-slice3-final-5
     - 09e4069 (working tree)
     - cde_slice3_final with the offset bound ahead of the slew bound
     - -11.1 (flow)
     -
     - +7.6 (flow)
     - 0
     -
     -
     - rtl_repair (smp_valid buffered again behind its hold buffer; not kept)
   * - repair-slice3-final-6
     - 88a4c77
     - the port buffer stage counting hold buffers
     - +11.2 (flow)
     - 0.0
     - +7.6 (flow)
     - 0
     - 0 router markers
     - 31,885
     - rtl_repair (port clock slew at most 28 ps at SS, port registers within 9.3 ps)
   * - repair-slice3-metal-6
     - 88a4c77
     - cde_slice3_metal with the same stages
     - +12.4 (flow)
     - 0.0
     - +6.8 (flow)
     - 0
     - 0 router markers
     - 31,841
     - rtl_repair (port clock slew at most 27 ps, 1 lockup latch, flow gate, grid, chains and bench pass)
   * - signoff-38
     - 09e4069 (working tree)
     - whole sign-off of cde_slice3 on repair-slice3-5, recorded
     - +5.4
     - 0.0
     - +5.8 (func and shift, FF)
     - 0
     - 0
     - 30,322
     - rtl_repair (PASS; 35 minutes, 31.9 GB in use)
   * - repair-verify-slice3
     - 88a4c77 (clean clone)
     - cde_slice3 rebuilt in a clean clone into an empty build folder
     -
     -
     -
     -
     -
     -
     - rtl_repair (routed DEF equals runs/repair_layouts.txt; 11 minutes)
   * - repair-own-2
     - 88a4c77
     - scan chain and floorplan checks of the three three-engine layouts, early sign-off and routed-netlist equivalence of cde_slice3_final, function checks of cde_slice3_metal
     -
     -
     -
     -
     -
     -
     - rtl_repair (all pass)
   * - signoff-39
     - 88a4c77
     - whole sign-off of cde_slice3_final on repair-slice3-final-6, recorded
     - +11.9
     - 0.0
     - +6.0 (func and shift, FF)
     - 0
     - 0
     - 31,885
     - rtl_repair (PASS; 38 minutes, 34.3 GB in use)
   * - repair-own-3
     - a2a9e14
     - own checks of the three three-engine layouts: scan shift through all 16 chains, four-state run, clock report, equivalence of the synthesized and the routed netlist with the RTL
     -
     -
     -
     -
     -
     -
     - rtl_repair (all pass; 10 minutes)
   * - signoff-40
     - a2a9e14
     - whole sign-off of cde_slice3_metal on repair-slice3-metal-6, recorded
     - +14.2
     - 0.0
     - +3.5 (func and shift, FF)
     - 0
     - 0
     - 31,885
     - rtl_repair (PASS; 41 minutes, 34.0 GB in use)
   * - release-1
     - 9e23b53 (clean clone)
     - make signoff: six layouts rebuilt from committed files into an empty build folder, whole sign-off and own checks of each
     - +5.4 (worst, cde_slice3)
     - 0.0
     - +3.5 (cde_slice3_metal, FF)
     - 0
     - 0
     -
     - rtl_repair (digests equal; three-engine designs PASS under --release, slice revisions OPEN on mutants; 192 minutes, 47.9 GB in use)
   * - ci-213345b
     - 213345b (clean clone)
     - rehearsal of .ci/run with an empty HOME, 4 threads and 4 sign-off jobs a lane
     -
     -
     -
     -
     -
     -
     - rtl_repair (passed; 37 minutes, 21.6 GB in use)
   * - mutant-proof-2
     - e334cc3
     - equivalence of the two mutated designs of tests/mutants, brought to the repaired RTL, and a control with their parameters only
     -
     -
     -
     -
     -
     -
     - rtl_repair (both NOT-EQUIVALENT at a macro input, control EQUIVALENT; no survivor replaced)
   * - unit-sideband-1
     - e897bf4
     - register port and output unit unit benches on the three-engine metal copy with eco/sideband_unit.patch
     -
     -
     -
     -
     -
     -
     - three_engine_metal (34 passed, 0 failed)
   * - unit-sideband-faults-1
     - e897bf4
     - the same benches with the per-beat and reset-to-0 faults, each on a fresh copy
     -
     -
     -
     -
     -
     -
     - three_engine_metal (5 and 3 results fail)
   * - ci-78d447f
     - 78d447f (clean clone)
     - rehearsal of .ci/run with an empty HOME, 4 threads and 4 sign-off jobs a lane, the fourth lane with the metal copy's unit benches
     -
     -
     -
     -
     -
     -
     - three_engine_metal (passed; 34 minutes, 20.4 GB in use)
   * - release-2
     - 6400ab5 (clean clone)
     - make signoff with the final and metal revisions' sign-offs one after the other
     -
     -
     -
     -
     -
     -
     - rtl_repair (exit 0 in 218 minutes; its logs were lost with its machine before they were read in full, so none of its figures is used)
   * - release-3
     - 78d447f (clean clone)
     - make signoff with the final and metal revisions' sign-offs one after the other: six layouts rebuilt from committed files into an empty build folder, whole sign-off and own checks of each
     -
     -
     -
     -
     -
     -
     - rtl_repair (digests equal; three-engine designs PASS under --release, slice revisions OPEN on mutants; 211 minutes, 34.6 GB in use)
