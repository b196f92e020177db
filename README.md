# Zaffre-CDE slices

`cde_slice` and `cde_slice3` are frequency-domain chromatic dispersion equalizer slices of a 400G coherent DSP at 72 GBd. Each takes 8-bit I/Q samples at 1.5 samples per symbol, one per engine per cycle, equalizes them in overlap-save engines (FFT-320, coefficient multiply, IFFT-256) and sends two 10-bit I/Q samples per beat at 1.2 samples per symbol. Both are built in ASAP7 at 1.5 GHz as one flat level.

- `cde_slice` has two engines and 24 SRAM macros, takes 1500 new samples in and sends 1200 out per 1000 cycles, and serves a chip of 96 slices, 48 per polarization. It has three revisions in one outline with the same pins. The base revision ties the 24-bit output sideband to zero. The final revision adds a timing-error estimator that reports on it, built as an ECO in the base's outline and pins, and carries spare cells. The metal revision is the final revision changed in its metal layers only, with a sticky `STATUS` bit 1 and its revision number in `ID`.
- `cde_slice3` is the slice at its planned size, with three engines and 36 SRAM macros, 2250 samples in and 1800 out per 1000 cycles, for a chip of 64 slices, 32 per polarization. It is the frozen RTL with `NUM_ENGINES` = 3 and the base revision's function, laid out in an outline of its own with spare cells.

![cde_slice3 placement](doc/images/cde_slice3_placement.png)

This is release 1.3. Its figures come from one `make -j2 signoff THREADS=7 SIGNOFF_FULL_JOBS=6` (175 minutes) from a clean checkout with an empty build folder and an empty HOME at commit 50bb256 (runs signoff-13 to signoff-16, recorded in [runs/signoff.csv](runs/signoff.csv)); later commits change only documents and run records. **`cde_slice3` is signed off: SIGNOFF PASS**, with every check passing (the lock check was not applicable in the clone, which has no lock folder beside it, and passes in the working checkout). The slice's three revisions end **SIGNOFF OPEN**, not signed off, with the same figures as release 1.2: every check passes except the mutant check, which catches 25 of 30 drawn mutants against a bar of 26 and stands in [signoff/pending](signoff/pending) with its reasons. The five survivors are the same in all three revisions and change no output that a port-level test can reach ([runs/function_checks.rst](runs/function_checks.rst)). Because rows are pending, `signoff run --release` cannot pass for them and was not run. The project's own checks pass on all four designs. The RTL is frozen at commit a63a02e; the final and metal revisions are the patches in [eco/](eco/) and `cde_slice3` those in [derivative/](derivative/) on copies of it.

## Changes since release 1.2

The slice's three revisions are unchanged: rebuilt after the shared scripts changed, their routed DEFs equal release 1.2's in pins, components, supply and signal nets (run rebuild-1), and `make signoff` compares each rebuild with [runs/release_1.2_layouts.txt](runs/release_1.2_layouts.txt) (checks/layout_digest.py, seen to fail on one cell moved by one site).

- `cde_slice3` (plan, section "Three-engine slice"; interface specification and integration notes, sections of the same name). `derivative/cde_slice3.patch` and `derivative/cde_slice3_bench.patch` make it from copies of the frozen RTL and bench, with the top and library cell renamed. Its settings file is `flow/cde_slice3_settings.tcl`, and its outline comes from its own netlist for 59% with the spares in: core 272.97 x 181.44 um, die 275.13 x 183.60 um, three engine bands of 60.48 um. It carries 101 spare clusters (1,919 cells) within 24.9 um of every flop.
- With three lanes the middle of the west edge is lane 1's centre, so `smp_valid` and `smp_start` now go in the middle of lane 1's pins, and the floorplan check fails when two pins on one edge lie closer than the smallest planned pitch (seen to fail on the derivative floorplanned by the released script, run slice3-0).
- Its sign-off configuration carries the fault that moves the in-flight count down to the output FIFO write, which the three-engine bench catches and the two-engine one cannot.
- The plan's section was reviewed by a reviewer who read only the requirements, the plan and the interface specification, before the floorplan script was committed; the findings S3-1 to S3-13 are in [doc/design_review.rst](doc/design_review.rst).
- The router's wiring check is a hook in tools/, and the flow gate reads the report it writes.
- `make slice3` builds the derivative, `make signoff` and `make handoff` cover all four designs, and CI runs the derivative's layout and function checks in a lane of its own.
- The record is [runs/three_engine_slice.rst](runs/three_engine_slice.rst).

## Targets

SS, 0.63 V, 100 C with 5% OCV; hold also at FF. Timing, drop and power are the sign-off command's, on extracted parasitics of the routed layouts.

| target | limit | base revision (signoff-13) | final revision (signoff-14) | metal revision (signoff-15) | `cde_slice3` (signoff-16) |
|---|---|---|---|---|---|
| core clock `clk`, setup uncertainty 20 ps | 1.5 GHz (666.7 ps) | setup slack +18.0 ps, every mode and corner | +13.7 ps | +13.7 ps | +12.1 ps |
| hold, uncertainty 8 ps, SS and FF | 0 ps | +5.8 ps (func and shift, FF) | +6.5 ps | +6.5 ps | +6.2 ps |
| register port clock `reg_clk`, asynchronous | 250 MHz (4.0 ns) | met (in the slack above) | met | met | met |
| scan shift clock | 100 MHz (10 ns) | met (shift mode in the slack above) | met | met | met |
| sample bus input delay | 433 ps | met; port registers 19.8 ps from the mean clock arrival at SS (rule 33.3 ps) | met; 15.6 ps | met; 15.6 ps | met; 10.8 ps at SS, 6.8 at TT, 4.7 at FF |
| output bus output delay | 300 ps | met | met | met | met |
| register port input and output delay | 1.6 ns | met | met | met | met |
| SLVT share of cells | at most 32% | 17.0% at placement | 15.7% at placement | the final revision's cells | 15.1% at placement |
| utilization, plan's definition | 59% (base, `cde_slice3`), about 64% (final) | 59.1% | 64.8%, spares included | the final revision's cells | 59.0%, spares included |
| static IR drop per rail, SRAMs at 2 mW (estimate) | at most 2.5% | 2.26% (VSS), 2.05% (VDD) | 1.99% (VSS), 1.48% (VDD) | 1.99% (VSS), 1.48% (VDD) | 1.60% (VSS), 1.41% (VDD) |
| throughput in, samples per 1000 cycles | 1500 (slice), 2250 (`cde_slice3`) | 1500 | 1500 | 1500 | 2250 |
| throughput out, samples per 1000 cycles | 1200 (slice), 1800 (`cde_slice3`) | 1200 | 1200 | 1200 | 1800 |
| outline | slice: 33,074 to 33,082 um² (locked) | 33,078 um² (221.94 x 149.04 um), core 219.78 x 146.88 um | 33,078 um²; outline, pins and pin order: 0 changes against the base's final DEF; macros and supply wiring the same (checks/same_grid.py) | 33,078 um²; base layers, pins, pin order and outline: 0 changes against the final revision's routed DEF (0 cells added, removed, resized or moved, 24 nets rerouted); macros and supply wiring the same | 50,514 um² (275.13 x 183.60 um), core 272.97 x 181.44 um, from its netlist for 59%; not yet a locked goal |
| SRAM macros | 24 (slice), 36 (`cde_slice3`) | 24 | 24 | 24 | 36 |
| size | about 82,000 placed instances (ceiling 164,000) | 79,223 synthesized cells, 84,793 placed cells | 85,725 synthesized cells, 93,308 placed cells with 1,178 spares | 85,661 synthesized cells, the final revision's 93,308 placed cells | 117,227 synthesized cells, 127,677 placed cells with 1,919 spares |
| spare cells (about 1% of cell area), within 25 um of every flop | | none | 62 clusters, 1,178 cells, 140 um² (1.0%), farthest flop 24.9 um | 10 of them used | 101 clusters, 1,919 cells, 228 um² (1.2%), farthest flop 24.9 um |
| power on the workload (estimate) | | 134.9 mW | 138.6 mW | 138.6 mW | 202.6 mW |
| coverage, lines and branches | 90% | 99.7%, 99.2% | 99.7%, 99.3% | 99.7%, 99.3% | 99.7%, 99.2% |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 25 of 30 (open), 18 of 20 | 25 of 30 (open), 18 of 20 | 25 of 30 (open), 18 of 20 | 26 of 30, 17 of 20 |

Utilization as the plan defines it is standard-cell area over the placement rows cut around the macros and their halos, less the channel-mouth blockages, after scan insertion and before timing repair (`make check-floorplan`). Power and drop are estimates, because the SRAMs have typical views only and are modeled at 2 mW each. The sample bus of `cde_slice3` reaches its first flops along a west edge of 183.6 um, and `smp_valid` feeds a copy in each lane; its routed setup slack at SS is +19.8 ps or more in the flow (run slice3-1).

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
- hand-off views of all four designs (`make handoff`, run in the release 1.3 clone after `make signoff`: 1.8 minutes, and each design's pin order equals its committed file)
- `cde_slice3`, the three-engine slice for the 64-slice chip: 36 SRAMs, 2250 samples in and 1800 out per 1000 cycles, its outline from its own netlist at 59%, valid and start inside lane 1's pins, spares within 25 um of every flop, every target met in every mode and corner, SIGNOFF PASS in the release run (signoff-16, 43 minutes at 6 jobs, at most 28 GB in use), so one flat level fits the machine and `cde_engine` stays unhardened
- the slice's three revisions rebuilt unchanged after the shared scripts changed, and compared with release 1.2 in every `make signoff`
- the router's wiring check as a hook in tools/, read by the flow gate

Open:
- the mutant check of the slice's three revisions: 25 of 30 against a bar of 26, with the same five survivors. Directed cases, a longer proof time and equivalence proofs of two mutated designs did not replace a survivor; the reasons are in [runs/function_checks.rst](runs/function_checks.rst)
- `signoff run --release` was not run: the slice's revisions have a pending row, and for `cde_slice3`, which has none, a second whole run did not fit this session after the release run
- the outline of `cde_slice3` is frozen in its settings and pin order but not yet a locked goal, as the slice's die area is
- no fix with spare cells has been tried on `cde_slice3`
- a fix that uses a spare flop (clock from a leaf, a place in a chain) has not been exercised, and the ECO stage's hold repair with spare buffers ran only in a probe with a raised margin (run metal-h)
- the metal bench sees a read that clears `STATUS` bit 1 in the same cycle as a set only where a block waits exactly one cycle, which the present frame timing gives; the register port's unit bench checks it directly
- placed cells and power fell less than the hold buffers removed in release 1.1, and the final revision's routed wire length rose with the new chains (2.2% in 1.1, 1.7% more with the spares); neither was looked into further
- the flow's own drop analysis uses the default switching activity: 1.2% at 69 mW on the placed grid (`make ir`), 5.6% at 379 mW on the routed grid; the sign-off figure on the workload's activity is the one quoted

## Running

```
make test
```

runs what CI runs, in three lanes side by side. The layout lane builds the base and final revisions through detailed routing to GDS and the metal revision's ECO stage on the final revision's routed database, then runs the floorplan check with the scan chain check on the routed DEF, the early sign-off on each placed DEF, the slack and routing gate against `signoff/pending`, the comparison of each revision's macros and grid with the one it is built from, the scan, four-state, equivalence and clock checks on the base and equivalence of the final revision's last netlist. The logic lane runs the model's checks, the unit benches (the estimator's among them, and the register port's of the metal revision), `signoff run --only lock,design,bench,coverage,mutants` on the base and `--only lock,design,bench` on the final and metal revisions. The third lane builds `cde_slice3` through detailed routing to GDS and runs its floorplan and scan chain checks, the early sign-off on its placed DEF, the gate, `--only lock,design,bench` and equivalence of its routed netlist. A rehearsal of `.ci/run` in a clean clone of commit 50bb256 with an empty HOME passed in 26 minutes on this machine, with 5 threads and 5 sign-off jobs a lane, while the release run built its layouts beside it. The other checks of the final and metal revisions and of `cde_slice3` run in `make signoff`.

- `make all` builds the base revision to GDS, `make final` the final revision (the patches in `eco/` on a copy of the RTL and bench, laid out in the base's floorplan, with spare cells), `make metal` the metal revision (more patches on a copy of the final revision's sources, the ECO stage on the final revision's routed database, and the patched RTL synthesized for the equivalence checks), `make slice3` the three-engine slice (the patches in `derivative/` on a copy of the RTL and bench, laid out with `flow/cde_slice3_settings.tcl`).
- `make signoff` rebuilds the four designs from committed files, compares the slice's three routed DEFs with release 1.2's, runs the whole sign-off on each with `--record`, and the project's own checks on each.
- `make handoff` writes, after `make signoff`, each design's hand-off views into `build/<design>/handoff/`: database, GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, setup and hold reports per mode and corner, the drop report and the pin order. The pin orders are committed as [doc/cde_slice_pins.csv](doc/cde_slice_pins.csv) and [doc/cde_slice3_pins.csv](doc/cde_slice3_pins.csv).
- `make image` and `make slice3-image` redraw the placement pictures and `make spare-image` the picture of the final revision's spare clusters.

## Tools needed

- the `signoff` command (sign-off; only its SIGNOFF PASS counts as signed off)
- synthesis, layout, simulation and equivalence tools as listed in [tools/README.rst](tools/README.rst), with their versions and which tool runs each step
- Verilator, OpenROAD, KLayout, Tcl, patch, ImageMagick (pictures only)
- python3 with numpy

## Documents

- [doc/plan.rst](doc/plan.rst): the specification with floorplan, clocks, power grid, budgets, RTL freeze, the final revision, the spare cells, the metal revision and the three-engine slice
- [doc/interface.rst](doc/interface.rst): ports, register map, the sideband format and what happens where requests meet
- [doc/verification.rst](doc/verification.rst): the testbench and its runs
- [doc/integration.rst](doc/integration.rst): integration notes for the chip
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [runs/runs.rst](runs/runs.rst): runs and their records
