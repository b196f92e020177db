# Zaffre-CDE slices

`cde_slice` and `cde_slice3` are frequency-domain chromatic dispersion equalizer slices of a 400G coherent DSP at 72 GBd. Each takes 8-bit I/Q samples at 1.5 samples per symbol, one per engine per cycle, equalizes them in overlap-save engines (FFT-320, coefficient multiply, IFFT-256) and sends two 10-bit I/Q samples per beat at 1.2 samples per symbol. Both are built in ASAP7 at 1.5 GHz as one flat level. The repository holds six designs:

- `cde_slice`, the base revision: two engines and 24 SRAM macros, 1500 new samples in and 1200 out per 1000 cycles, for a chip of 96 slices. It ties the 24-bit output sideband to zero.
- `cde_slice_final`, its final revision: the timing-error estimator of the final RTL drop reports on the sideband. It is built as an ECO in the base's outline and pins and carries spare cells.
- `cde_slice_metal`, its metal revision: the final revision changed in its metal layers only, with a sticky `STATUS` bit 1 and its revision number in `ID`.
- `cde_slice3`, the base revision at the planned size: three engines and 36 SRAM macros, 2250 samples in and 1800 out per 1000 cycles, for a chip of 64 slices, in an outline of its own with spare cells.
- `cde_slice3_final`, its final revision: the estimator at three engines, placed and routed anew in `cde_slice3`'s outline, pins, macro placement and power grid, with spares. Its module and cell stay `cde_slice3`.
- `cde_slice3_metal`, the metal revision of `cde_slice3_final`: a `SIDEBAND` register at 0x006 lets software switch the estimator's words on the output sideband off and on again, a whole block at a time, without a reset, and `ID` reads 0x0CDE0103. It is made in the metal and via layers of `cde_slice3_final`'s routed database with 27 of its spare cells, three spare flops among them.

![cde_slice3_final placement](doc/images/cde_slice3_final_placement.png)

This is release 1.5 in progress, and release 1.5 itself is not made: its release run, one `make signoff` of all six designs from a clean checkout with an empty build folder, has not been run. **`cde_slice3_metal` is not signed off**: its whole sign-off at commit 052f185 (signoff-30, figures recorded in [runs/signoff.csv](runs/signoff.csv)) passes every check but equivalence, whose proof leaves 72 of the estimators' pair-product registers undecided; that item stands in [signoff/pending](signoff/pending) as a limit of the command, and the project's own equivalence proofs stand in. Its `signoff run --release` (signoff-31) fails on that open row alone, with every other check passing and every figure equal to the record. With the release bars, `signoff run --release` at the same commit gives **SIGNOFF PASS for `cde_slice3` (signoff-33) and `cde_slice3_final` (signoff-32)**, on layouts rebuilt from committed files that equal their releases, with every figure equal to the record.

The other five designs keep release 1.4's figures, from one `make -j2 signoff THREADS=7 SIGNOFF_FULL_JOBS=6` from a clean checkout of commit 4d14921 with an empty build folder and an empty HOME, which ran to the end with exit 0 in 344 minutes (runs signoff-23 to signoff-27). **`cde_slice3` and `cde_slice3_final` are signed off: SIGNOFF PASS** there, with every check passing, so the requirements' job, the base and the final revision each signed off in the same outline and pins, is met at the planned size of three engines and 36 SRAMs. The slice's three revisions end **SIGNOFF OPEN**, not signed off: every check passes except the mutant check, which catches 25 of 30 drawn mutants against a bar of 26 and stands in [signoff/pending](signoff/pending) with its reasons. The five survivors are the same in all three revisions and change no output that a port-level test can reach ([runs/function_checks.rst](runs/function_checks.rst)). The project's own checks pass on all six designs. The RTL is frozen at commit a63a02e; the final and metal revisions are the patches in [eco/](eco/), `cde_slice3` those in [derivative/](derivative/), and the three-engine revisions both sets, on copies of it.

## Changes since release 1.4

Both three-engine layouts rebuilt from committed files at 052f185 equal their releases: `cde_slice3_final`'s routed DEF equals release 1.4's ([runs/release_1.4_layouts.txt](runs/release_1.4_layouts.txt), run slice3-rebuild-1), which `make signoff` now compares too, and `cde_slice3`'s equals release 1.3's (slice3-rebuild-2). The slice's three revisions were not rebuilt in this release; `make signoff` compares them with release 1.2's. The record is [runs/three_engine_metal.rst](runs/three_engine_metal.rst).

- `cde_slice3_metal` (plan, section "Metal revision at three engines"; interface specification, section "Sideband enable" and the rows of "Where requests meet"; integration notes). `make slice3-metal` applies `eco/sideband.patch` and `eco/sideband_bench.patch` after the final revision's four patches on a copy. The output unit takes `enable` in the cycle in which it loads a block's two estimator words, so a block carries both words or zero on every beat, and the value queues advance whatever `enable` is. The core reset sets `enable` to 1 and the register reset leaves it alone.
- The bench change was written from the interface specification and fails 7 of its 12 runs on `cde_slice3_final`'s RTL. It turns the sideband off for one block and for one frame with traffic running, times a write from the preceding `out_start` so that it lands between a block's load and its beat 1, reads `SIDEBAND` back and checks it after each reset. Four faults on the metal copy (the queue's take gated by `enable`, `enable` per beat, `SIDEBAND` reset to 0, `ID` without the revision) each fail it.
- The ECO stage (flow/metal3_eco.tcl) finds the netlist's own address, cycle and load terms by structure and wires 27 spares in `cde_slice3_final`'s routed database: 3 `SDFHx1`, 6 `NAND2x1`, 3 `NOR2x1`, 4 `OR2x2`, 1 `AND2x2`, 5 `INVx1`, 2 `AOI22x1`, 1 `AO22x1` and 2 `BUFx2` for the 174 um crossing of the enable level. 0 cells are added, removed, resized or moved, and 65 nets are routed again.
- The first fix with spare flops: each takes its clock from a leaf of the branch whose logic it joins that clocks no port register, its scan enable from its neighbours, and a place in a chain step between two flops of its leaf. All three went into chain 14 (1,772 to 1,775 stages). The scan chain check counts spare flops apart for the balance rule, and the scan shift and four-state simulations count them. Hold on every pin of the two leaves was 15.5 ps before and 15.7 ps after the change, so no spare buffer was needed.
- The equivalence tool pairs registers by name: the project's own proof of the routed netlist runs on a copy in which the spare flops carry their registers' names (checks/register_names.py).
- `make signoff` covers six designs. From measured peaks (a two-engine sign-off 19.6 GB at 6 jobs, a three-engine one 29.4 to 33.3 GB) it runs the two-engine sign-offs beside the three-engine layouts and beside each other, then the three-engine sign-offs one after the other, with `--release` where nothing of the design is pending (not the metal revision, whose equivalence row is pending). The command refuses `--record` with `--release`, so each design's figures come from a recorded run of its own.
- CI's fourth lane also runs the metal revision's ECO stage, scan chain check, gate, grid comparison and `--only lock,design,bench`; its synthesis and equivalence run in `make signoff`.
- The plan says which designs rely on the sign-off command's electrical check for a port that the tree stage's repair may leave without its buffer: all but `cde_slice3_final`.
- Review findings M3-1 to M3-7 are in [doc/design_review.rst](doc/design_review.rst), and the picture of the used spares is [doc/images/cde_slice3_metal_spares.png](doc/images/cde_slice3_metal_spares.png).

## Changes in release 1.4

The four released layouts are unchanged: `make signoff` compares the rebuilt routed DEFs of the slice's three revisions with release 1.2's and `cde_slice3`'s with release 1.3's ([runs/release_1.3_layouts.txt](runs/release_1.3_layouts.txt)), and all are equal.

- `cde_slice3_final` (plan, section "Final drop at three engines"; interface specification and integration notes, section "Three-engine slice"). `make slice3-final` applies `eco/estimator.patch`, `derivative/cde_slice3.patch`, `eco/bench.patch` and `derivative/cde_slice3_bench.patch`, in that order, to a copy of the frozen RTL and bench. Its netlist (126,905 cells) is placed anew in `cde_slice3`'s floorplan with the derivative's settings and stage scripts, with 101 spare clusters placed again, and measures 64.0% by the plan's definition.
- Its last stage is an ECO on the routed database (flow/port_eco.tcl): the tree stage's repair had removed the buffer of `reg_wdata[14]`, and the first whole sign-off failed its electrical check on that port alone (signoff-17). The ECO puts a buffer beside the pin and reroutes the two nets.
- Its sign-off configuration keeps `cde_slice3`'s outline, pins and pin order (`[frozen]` against its routed DEF) and carries three faults on its own copy, among them the output unit taking engine 1's estimator words at the turn to engine 2; each fails all twelve bench runs.
- The interface specification states the sideband at three engines, and `ID` as the engine count and metal revision only: both three-engine revisions read 0x0CDE0003, so software takes the revision from the chip's configuration (finding F3-1). The review findings F3-1 to F3-3 are in [doc/design_review.rst](doc/design_review.rst).
- The lock now holds `cde_slice3`'s die area as a goal (50,510 to 50,518 um²).
- The derivative's settings no longer say that spares are for the final revision only.
- `make signoff` and `make handoff` cover the five designs, the sign-offs one after the other, and CI runs the final revision's layout and function checks in a fourth lane.
- A probe fault that withholds the output unit's take of engine 2's estimator value fails all twelve bench runs (run fault-probe-1); it is recorded, not among the configuration's faults.
- The record is [runs/three_engine_final.rst](runs/three_engine_final.rst).

## Targets

SS, 0.63 V, 100 C with 5% OCV; hold also at FF. Timing, drop and power are the sign-off command's, on extracted parasitics of the routed layouts.

| target | limit | base revision (signoff-23) | final revision (signoff-24) | metal revision (signoff-25) | `cde_slice3` (signoff-26) | `cde_slice3_final` (signoff-27) | `cde_slice3_metal` (signoff-30) |
|---|---|---|---|---|---|---|---|
| core clock `clk`, setup uncertainty 20 ps | 1.5 GHz (666.7 ps) | setup slack +18.0 ps, every mode and corner | +13.7 ps | +13.7 ps | +12.1 ps | +11.0 ps | +11.35 ps |
| hold, uncertainty 8 ps, SS and FF | 0 ps | +5.8 ps (func and shift, FF) | +6.5 ps | +6.5 ps | +6.2 ps | +6.0 ps (func and shift, FF) | +7.5 ps (func and shift, FF) |
| register port clock `reg_clk`, asynchronous | 250 MHz (4.0 ns) | met (in the slack above) | met | met | met | met | met |
| scan shift clock | 100 MHz (10 ns) | met (shift mode in the slack above) | met | met | met | met | met |
| sample bus input delay | 433 ps | met; port registers 19.8 ps from the mean clock arrival at SS (rule 33.3 ps) | met; 15.6 ps | met; 15.6 ps | met; 10.8 ps at SS, 6.8 at TT, 4.7 at FF | met; 12.1 ps at SS, 10.8 at TT, 10.5 at FF | met; 12.0 ps at SS, 10.7 at TT, 10.4 at FF |
| output bus output delay | 300 ps | met | met | met | met | met | met |
| register port input and output delay | 1.6 ns | met | met | met | met | met | met |
| SLVT share of cells | at most 32% | 17.0% at placement | 15.7% at placement | the final revision's cells | 15.1% at placement | 15.5% at placement | the final revision's cells |
| utilization, plan's definition | 59% (base revisions), about 64% (final revisions) | 59.1% | 64.8%, spares included | the final revision's cells | 59.0%, spares included | 64.0%, spares included | the final revision's cells |
| static IR drop per rail, SRAMs at 2 mW (estimate) | at most 2.5% | 2.26% (VSS), 2.05% (VDD) | 1.99% (VSS), 1.48% (VDD) | 1.99% (VSS), 1.48% (VDD) | 1.60% (VSS), 1.41% (VDD) | 1.66% (VDD), 1.58% (VSS) | 1.66% (VDD), 1.58% (VSS) |
| throughput in, samples per 1000 cycles | 1500 (slice), 2250 (three engines) | 1500 | 1500 | 1500 | 2250 | 2250 | 2250 |
| throughput out, samples per 1000 cycles | 1200 (slice), 1800 (three engines) | 1200 | 1200 | 1200 | 1800 | 1800 | 1800 |
| outline | slice: 33,074 to 33,082 um², `cde_slice3`: 50,510 to 50,518 um² (locked) | 33,078 um² (221.94 x 149.04 um), core 219.78 x 146.88 um | 33,078 um²; outline, pins and pin order: 0 changes against the base's final DEF; macros and supply wiring the same (checks/same_grid.py) | 33,078 um²; base layers, pins, pin order and outline: 0 changes against the final revision's routed DEF (0 cells added, removed, resized or moved, 24 nets rerouted); macros and supply wiring the same | 50,514 um² (275.13 x 183.60 um), core 272.97 x 181.44 um, from its netlist for 59%; a locked goal since release 1.4, met | 50,514 um², a locked goal, met; outline, pins and pin order: 0 changes against `cde_slice3`'s routed DEF; macros and supply wiring the same (checks/same_grid.py) | 50,514 um²; base layers, pins, pin order and outline: 0 changes against `cde_slice3_final`'s routed DEF (0 cells added, removed, resized or moved, 65 nets routed again); macros and supply wiring the same |
| SRAM macros | 24 (slice), 36 (three engines) | 24 | 24 | 24 | 36 | 36 | 36 |
| size | about 82,000 placed instances (ceiling 164,000) | 79,223 synthesized cells, 84,793 placed cells | 85,725 synthesized cells, 93,308 placed cells with 1,178 spares | 85,661 synthesized cells, the final revision's 93,308 placed cells | 117,227 synthesized cells, 127,677 placed cells with 1,919 spares | 126,869 synthesized cells, 138,276 placed cells with 1,919 spares | 126,535 synthesized cells (the patched RTL, for the checks), the final revision's 138,276 placed cells |
| spare cells (about 1% of cell area), within 25 um of every flop | | none | 62 clusters, 1,178 cells, 140 um² (1.0%), farthest flop 24.9 um | 10 of them used | 101 clusters, 1,919 cells, 228 um² (1.2%), farthest flop 24.9 um | 101 clusters, 1,919 cells, 228 um², farthest flop 24.8 um | 27 of them used: 3 `SDFHx1`, 6 `NAND2x1`, 3 `NOR2x1`, 4 `OR2x2`, 1 `AND2x2`, 5 `INVx1`, 2 `AOI22x1`, 1 `AO22x1`, 2 `BUFx2` |
| power on the workload (estimate) | | 134.9 mW | 138.6 mW | 138.6 mW | 202.6 mW | 207.3 mW | 207.3 mW |
| coverage, lines and branches | 90% | 99.7%, 99.2% | 99.7%, 99.3% | 99.7%, 99.3% | 99.7%, 99.2% | 99.7%, 99.3% | 99.7%, 99.3% |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 25 of 30 (open), 18 of 20 | 25 of 30 (open), 18 of 20 | 25 of 30 (open), 18 of 20 | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 |

Utilization as the plan defines it is standard-cell area over the placement rows cut around the macros and their halos, less the channel-mouth blockages, after scan insertion and before timing repair (`make check-floorplan`, `make slice3-final-check-floorplan`). Power and drop are estimates, because the SRAMs have typical views only and are modeled at 2 mW each. The sample bus of `cde_slice3` reaches its first flops along a west edge of 183.6 um, and `smp_valid` feeds a copy in each lane; its routed setup slack at SS is +19.8 ps or more in the flow (run slice3-1).

The metal revision's own targets, from its ECO stage's extraction (run slice3-metal-2 at 6de0571, the same at 052f185 in slice3-rebuild-1): the fix's worst setup slack +77.2 ps (`core_rdata[8]`) and hold slack +33.5 ps (`block_enable`), the design's worst +8.7 and +7.9 ps as before the change; 0 base-layer changes; chains of 1,771 to 1,775 flops and one of 122, chain 14 holding the three spare flops; 0 router markers and 0 wiring faults. In signoff-30 every check passes but equivalence, which leaves 72 registers undecided (see Closed and open).

## Closed and open

Closed:
- two engines by the plan's sizing rule: 79,247 synthesized cells and 84,793 placed cells against the planned 82,000, 24 SRAMs
- specification, interface with the sideband format and the metal revision's register changes, review table (with the second floorplan review, DR-13 to DR-18, the review of the scan chain order, DR-19 to DR-22, and the review of the spares and the metal revision, DR-23 to DR-33), verification plan and integration notes in [doc/](doc/)
- bit-exact reference model with the timing-error estimator and its offset test (slope 12,430 per symbol, bias -0.0005 symbol at zero offset)
- outline 221.94 x 149.04 um die, 219.78 x 146.88 um core, derived from the netlist for 59%; pin order in [doc/cde_slice_pins.csv](doc/cde_slice_pins.csv); the die area is a locked goal and is met
- port registers on balanced leaf buffers of their own, 19.8 ps from the mean clock arrival at SS in the base (rule 33.3 ps)
- scan chains in clock order with lockup latches, shift-mode hold at FF at +5.8 and +6.5 ps
- the two array reads that could pass the end of their arrays, rewritten; RTL frozen at a63a02e
- the final revision as an ECO in the frozen outline: outline, pins and pin order unchanged (the sign-off command's frozen check), macro placement and supply wiring unchanged (checks/same_grid.py); spare cells within 25 um of every flop
- the metal revision as a change in the metal layers of the final revision: base layers, pins, pin order and outline unchanged (frozen check), both netlists equivalent to the patched RTL, scan chains unchanged, its bench from the specification failing on the old behaviour and on two faults
- hand-off views of all five designs (`make handoff` in the release 1.4 clone: four designs in 3.5 minutes beside the last sign-off, `cde_slice3_final` in 52 seconds after it, and each design's pin order equals its committed file)
- `cde_slice3`, the three-engine slice for the 64-slice chip: 36 SRAMs, 2250 samples in and 1800 out per 1000 cycles, its outline from its own netlist at 59%, valid and start inside lane 1's pins, spares within 25 um of every flop, every target met in every mode and corner, SIGNOFF PASS (signoff-26), so one flat level fits the machine and `cde_engine` stays unhardened
- the slice's three revisions and `cde_slice3` rebuilt unchanged, compared with releases 1.2 and 1.3 in every `make signoff`
- the router's wiring check as a hook in tools/, read by the flow gate
- `cde_slice3_final`, the final drop at three engines in `cde_slice3`'s outline and pins: 64.0% with spares, every target met in every mode and corner, frozen check 0 changes, same macros and grid, SIGNOFF PASS (signoff-27, 68 minutes at 6 jobs, at most 29.4 GB in use), so base and final are each signed off in the same outline and pins at three engines
- `cde_slice3`'s die area as a locked goal, met by both three-engine designs
- the port left without its buffer by the tree stage's repair in `cde_slice3_final`, mended by an ECO stage on the routed database (flow/port_eco.tcl)
- `cde_slice3_metal`, the sideband enable of release 1.5 in the metal and via layers of `cde_slice3_final`: base layers, pins, pin order and outline 0 changes (frozen check), macros and supply wiring the same, every target met in every mode and corner, 26 of 30 mutants, four faults caught, 0 DRC (signoff-30)
- the first fix with spare flops: each on a leaf of its logic's branch that clocks no port register, in a chain step between two flops of that leaf, hold timed again on every pin of both leaves (15.5 ps before, 15.7 ps after), the scan chain check, scan shift and four-state simulations counting them
- `cde_slice3_final` and `cde_slice3` rebuilt from committed files into an empty build folder equal release 1.4's and release 1.3's routed DEFs (slice3-rebuild-1, slice3-rebuild-2), and both pass the release bars: SIGNOFF PASS with `--release` (signoff-32, signoff-33)

Open:
- `cde_slice3_metal` is not signed off: its sign-off's equivalence check leaves 72 of 26,766 registers undecided at patience 8 (78 at 3), bits 5 to 16 of the estimators' pair products. Resynthesis of the patched RTL builds those multipliers in another structure than the final revision's netlist, which a metal-only layout must keep. The row stands in [signoff/pending](signoff/pending) as a limit of the command (`tool:`); the project's own proofs of the resynthesized and the routed netlist against the patched RTL pass in its place, and the command's rtl check passes with 64 random runs for those products
- release 1.5's release run, one `make signoff` of all six designs from a clean checkout with an empty build folder, has not been run. At release 1.4's pace it takes about 340 minutes, within the six hours that a release run may take on this machine but not the five aimed at; at the pace of this release's single three-engine sign-offs (37 to 71 minutes) about 285, not yet measured. The schedule and the memory figures behind it are in the plan, section "Metal revision at three engines"
- `signoff run --release` ran on the three three-engine designs one at a time at 052f185 (signoff-31 to signoff-33), not in a release run: `cde_slice3` and `cde_slice3_final` pass, `cde_slice3_metal` fails on its pending equivalence row alone. The slice's three revisions have their mutant row pending, which the release bars refuse, so they keep their normal run
- the mutant check of the slice's three revisions: 25 of 30 against a bar of 26, with the same five survivors. Directed cases, a longer proof time and equivalence proofs of two mutated designs did not replace a survivor; the reasons are in [runs/function_checks.rst](runs/function_checks.rst)
- the tree stage's setup repair can remove a buffer that stands in for a port's own buffer; only `cde_slice3_final` has the ECO stage that mends it, and the other designs rely on the sign-off command's electrical check, which they pass
- the placer draws the last stages of engines 0 and 2's estimators toward the output unit in the middle band (42% and 30% of their cells outside their own band); timing is met, and no region constraint was tried
- the ECO stage's hold repair with spare buffers has run only in a probe with a raised margin (run metal-h): the metal revision of `cde_slice3_final` needed none
- the metal revision's bench finds the fault that applies `enable` to each beat with one write of the drain run's sweep only; its register reset run alone does not see `SIDEBAND` reset to 0 (the workload run does); the unit benches do not run on the metal revision's RTL
- the metal bench sees a read that clears `STATUS` bit 1 in the same cycle as a set only where a block waits exactly one cycle, which the present frame timing gives; the register port's unit bench checks it directly
- placed cells and power fell less than the hold buffers removed in release 1.1, and the final revision's routed wire length rose with the new chains (2.2% in 1.1, 1.7% more with the spares); neither was looked into further
- the flow's own drop analysis uses the default switching activity: 1.2% at 69 mW on the placed grid (`make ir`), 5.6% at 379 mW on the routed grid; the sign-off figure on the workload's activity is the one quoted

## Running

```
make test
```

runs what CI runs, in four lanes side by side. The layout lane builds the base and final revisions through detailed routing to GDS and the metal revision's ECO stage on the final revision's routed database, then runs the floorplan check with the scan chain check on the routed DEF, the early sign-off on each placed DEF, the slack and routing gate against `signoff/pending`, the comparison of each revision's macros and grid with the one it is built from, the scan, four-state, equivalence and clock checks on the base and equivalence of the final revision's last netlist. The logic lane runs the model's checks, the unit benches (the estimator's among them, and the register port's of the metal revision), `signoff run --only lock,design,bench,coverage,mutants` on the base and `--only lock,design,bench` on the final and metal revisions. The third lane builds `cde_slice3` through detailed routing to GDS and runs its floorplan and scan chain checks, the early sign-off on its placed DEF, the gate, `--only lock,design,bench` and equivalence of its routed netlist. The fourth lane does the same for `cde_slice3_final`, with its port buffer ECO, and compares its macros and grid with `cde_slice3`'s, then runs `cde_slice3_metal`'s ECO stage on that routed database with its scan chain check, the gate, the comparison of its macros and grid with `cde_slice3_final`'s and `--only lock,design,bench`. Rehearsals of `.ci/run` in clean clones with an empty HOME, with 4 threads and 4 sign-off jobs a lane, passed on this machine: commit 052f185 in 22 minutes (run ci-052f185, its first 9 minutes beside a sign-off's last, one-core step) and commit 7a98604, whose later changes are the pending row, the record and documents, in 27 minutes alone, with at most 26.0 GB in use (run ci-7a98604). The other checks of the final and metal revisions and of the three-engine designs, the metal revision's synthesis and equivalence among them, run in `make signoff`.

- `make all` builds the base revision to GDS, `make final` the final revision (the patches in `eco/` on a copy of the RTL and bench, laid out in the base's floorplan, with spare cells), `make metal` the metal revision (more patches on a copy of the final revision's sources, the ECO stage on the final revision's routed database, and the patched RTL synthesized for the equivalence checks), `make slice3` the three-engine slice (the patches in `derivative/` on a copy of the RTL and bench, laid out with `flow/cde_slice3_settings.tcl`), `make slice3-final` its final revision (the estimator's, the derivative's and both bench patches on a copy, laid out in `cde_slice3`'s floorplan, with the port buffer ECO as its last stage), `make slice3-metal` its metal revision (the patches in `eco/sideband*.patch` on a copy of the final revision's sources, the ECO stage on its routed database, and the patched RTL synthesized for the equivalence checks).
- `make signoff` rebuilds the six designs from committed files, compares the slice's three routed DEFs with release 1.2's, `cde_slice3`'s with release 1.3's and `cde_slice3_final`'s with release 1.4's, runs the whole sign-off and the project's own checks on each: the base revision's sign-off beside the three-engine layouts, the final and metal revisions' side by side, then the three three-engine designs one after the other, `cde_slice3` and `cde_slice3_final` with `--release` and `cde_slice3_metal`, which has a pending row that the release bars refuse, without. No run of it writes `runs/signoff.csv`; `signoff run signoff/NAME.toml --record` does, for one design.
- `make handoff` writes, after `make signoff`, each of the six designs' hand-off views into `build/<design>/handoff/`: database, GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, setup and hold reports per mode and corner, the drop report and the pin order. The pin orders are committed as [doc/cde_slice_pins.csv](doc/cde_slice_pins.csv) and [doc/cde_slice3_pins.csv](doc/cde_slice3_pins.csv).
- `make image`, `make slice3-image` and `make slice3-final-image` redraw the placement pictures, `make spare-image` the picture of the final revision's spare clusters and `make slice3-metal-spare-image` that of the spares the three-engine metal revision uses.

## Tools needed

- the `signoff` command (sign-off; only its SIGNOFF PASS counts as signed off)
- synthesis, layout, simulation and equivalence tools as listed in [tools/README.rst](tools/README.rst), with their versions and which tool runs each step
- Verilator, OpenROAD, KLayout, Tcl, patch, ImageMagick (pictures only)
- python3 with numpy

## Documents

- [doc/plan.rst](doc/plan.rst): the specification with floorplan, clocks, power grid, budgets, RTL freeze, the final revision, the spare cells, the metal revision, the three-engine slice, its final drop and its metal revision with the release schedule
- [doc/interface.rst](doc/interface.rst): ports, register map, the sideband format and what happens where requests meet
- [doc/verification.rst](doc/verification.rst): the testbench and its runs
- [doc/integration.rst](doc/integration.rst): integration notes for the chip
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [runs/runs.rst](runs/runs.rst): runs and their records
