# Zaffre-CDE slices

`cde_slice` and `cde_slice3` are frequency-domain chromatic dispersion equalizer slices of a 400G coherent DSP at 72 GBd. Each takes 8-bit I/Q samples at 1.5 samples per symbol, one per engine per cycle, equalizes them in overlap-save engines (FFT-320, coefficient multiply, IFFT-256) and sends two 10-bit I/Q samples per beat at 1.2 samples per symbol. Both are built in ASAP7 at 1.5 GHz as one flat level. The repository holds six designs:

- `cde_slice`, the base revision: two engines and 24 SRAM macros, 1500 new samples in and 1200 out per 1000 cycles, for a chip of 96 slices. It ties the 24-bit output sideband to zero.
- `cde_slice_final`, its final revision: the timing-error estimator of the final RTL drop reports on the sideband. It is built as an ECO in the base's outline and pins and carries spare cells.
- `cde_slice_metal`, its metal revision: the final revision changed in its metal layers only, with a sticky `STATUS` bit 1 and its revision number in `ID`.
- `cde_slice3`, the base revision at the planned size: three engines and 36 SRAM macros, 2250 samples in and 1800 out per 1000 cycles, for a chip of 64 slices, in an outline of its own with spare cells.
- `cde_slice3_final`, its final revision: the estimator at three engines, placed and routed anew in `cde_slice3`'s outline, pins, macro placement and power grid, with spares. Its module and cell stay `cde_slice3`.
- `cde_slice3_metal`, the metal revision of `cde_slice3_final`: a `SIDEBAND` register at 0x006 lets software switch the estimator's words on the output sideband off and on again, a whole block at a time, without a reset, and `ID` reads 0x0CDE0103. It was made in the metal and via layers of release 1.4's `cde_slice3_final` with 27 of its spare cells. Since the repair below gave the final revision new base layers, it is placed and routed anew in `cde_slice3`'s outline and pins, as the final revision is.

![cde_slice3_final placement](doc/images/cde_slice3_final_placement.png)

This is the repair of two RTL faults in all six designs, after release 1.4 and the unreleased metal revision of the three-engine slice. A register reset of the shortest specified pulse acknowledged the access it cut after `reg_rst_n` had risen, so every later access returned the previous one's data, and in three-engine traffic with long pauses an engine's frames drifted from the others' and its output FIFO wrote over a lane-2 block before it was sent. The RTL now resets the register port on the first `reg_clk` edge after `reg_rst_n` falls and runs every engine on one frame schedule. All six designs were laid out again from the repaired RTL and signed off with `--record` (figures in [runs/signoff.csv](runs/signoff.csv)). The record is [runs/rtl_repair.rst](runs/rtl_repair.rst).

**The three three-engine designs are signed off: SIGNOFF PASS** on their repaired layouts, with every check passing: `cde_slice3` (signoff-38), `cde_slice3_final` (signoff-39) and `cde_slice3_metal` (signoff-40), each in `cde_slice3`'s outline and pins, and `cde_slice3_final` is the layout that goes to mask. `cde_slice3_metal`'s equivalence check, which the metal-only layout of release 1.4's netlist had left undecided on 72 registers, proves all 26,766 on the new layout, so its pending row is removed. The slice's three revisions end **SIGNOFF OPEN**, not signed off: every check passes except the mutant check, which catches 24 of 30 drawn mutants against a bar of 26 and stands in [signoff/pending](signoff/pending) with its reasons (signoff-34 to signoff-36). The project's own checks pass on all six layouts (runs repair-own-1 to repair-own-3). The three-engine figures come from layouts of commit 88a4c77 and the slice's revisions' from 193043a; the later flow changes act on the three-engine settings only.

The release run release-3, one `make signoff` of all six designs at commit 78d447f in a clean clone with an empty build folder and an empty HOME, passed in 211 minutes with at most 34.6 GB in use, running the final and metal revisions' sign-offs one after the other as `make signoff` now schedules them: the six rebuilt routed DEFs equal [runs/repair_layouts.txt](runs/repair_layouts.txt), `cde_slice3`, `cde_slice3_final` and `cde_slice3_metal` end SIGNOFF PASS under `--release`, every design's figures are held to the record (record check 20 of 20 each), the slice's three revisions end SIGNOFF OPEN on the mutant row alone, and the project's own checks pass on all six. In that clone, outside the project's working folder, the sign-off command found no lock to compare, so its lock check was N/A there; it passed in the working folder's runs (signoff-34 to signoff-40). The earlier release run release-1 at 9e23b53 ran the final and metal revisions' sign-offs side by side and reached 47.9 GB in use, which is why they now run one after the other. The RTL is frozen at commit a63a02e and repaired at 193043a; the final and metal revisions are the patches in [eco/](eco/), `cde_slice3` those in [derivative/](derivative/), and the three-engine revisions both sets, on copies of it.

## Changes since release 1.4

### Register reset and engine schedule repair

- Register reset (interface specification, sections "Resets" and "Where requests meet"; plan, section "Resets"). `cde_reset_sync` asserts asynchronously for the register reset: its two synchronizer flops clear as soon as `reg_rst_n` falls, so the register port's logic is reset on the first `reg_clk` edge after the fall and no access that the reset cuts is acknowledged. The release still runs through both flops and the four-cycle hold. The core reset's synchronizer is unchanged and acts on the fourth `clk` edge after `rst_n` falls. The two flops are the kit's flop with a clear, which has no scan twin, so chain 15 holds 120 `reg_clk` flops; the scan swap and the scan chain check accept exactly these two, and the register reset's crossing entry names both.
- Engine schedule (plan, section "Rates and block schedule"; interface specification, section "Three-engine slice"). Every engine's clock enable follows one group activity signal, the OR over the engines of a block waiting or in flight, so all engines start and stop at the same frame ends and keep one frame phase, and no output FIFO writes into a half that the output unit has not read.
- Tests. The register port's unit bench cuts a read or write with a two-cycle `reg_rst_n` pulse and presents the next access as soon as `reg_rst_n` rises (45 trials), and cuts accesses with longer pulses at several phases (60 trials): with the old synchronizer they fail with 64 and 335 errors. The three-engine bench patch drives the drift sequence (a group into stopped engines, 1,400 idle cycles, a group at full rate, 60 idle cycles and three groups back to back, then random pauses of 1,300 to 1,550 cycles before three to five groups) after its stress run, since the command allows twelve runs: on the old RTL it fails at lane 2's block of the third group, sample 32 onward overwritten. The engine unit bench joins the engines' activity as the slice does. The fault patches on the block control are regenerated on the changed file.
- Layouts. Every design was built anew with its own make target. The slice's stage scripts are unchanged; the three-engine designs' tree and port buffer stages changed as below. The slice's metal revision still runs its ECO stage (flow/metal_eco.tcl) on the final revision's new routed database, with 10 spares and 24 nets routed again. The three-engine metal revision's ECO stage (flow/metal3_eco.tcl) stopped at its first structural query on the final revision's new netlist, so that revision is placed and routed anew from its patched sources like the final revision; flow/metal3_eco.tcl stays in the tree, outside the build and CI, and runs at commit 2dc01c7 on release 1.4's database. Only `cde_slice3_metal`'s layout has a lockup latch, so the other configurations no longer allow one. In the three-engine designs the tree stage now chooses each port clock buffer and its tap within 20 ps of the mean and, where it can, 32 ps of slew on the placement estimates, because `cde_slice3_final`'s first sign-off on the repaired layout (signoff-37) failed its clock check with 72 ps of slew at TT on a group of 24 output registers; the port buffer stage counts a hold buffer as a port's buffer. `make signoff` compares the rebuilt routed DEFs with the digests of these layouts in [runs/repair_layouts.txt](runs/repair_layouts.txt) instead of the release digests, and gives all three three-engine sign-offs the release bars, since `cde_slice3_metal`'s equivalence row is no longer pending.
- The interface specification also states the core reset's effect on an access that the core has performed, the register access time in `reg_clk` edges, `STATUS` bit 2 after a core reset, and that `reg_clk` must run at 250 MHz while an access is outstanding or `reg_rst_n` is low.

### Metal revision of the three-engine slice

This change was made at commits 6de0571 to 2dc01c7 on release 1.4's layouts, which rebuilt from committed files at 052f185 equal their releases (runs slice3-rebuild-1 and slice3-rebuild-2). There its whole sign-off (signoff-30) passed every check but equivalence, which left 72 of the estimators' pair-product registers undecided because a metal-only layout keeps the released netlist's multipliers. The record is [runs/three_engine_metal.rst](runs/three_engine_metal.rst).

- `cde_slice3_metal` (plan, section "Metal revision at three engines"; interface specification, section "Sideband enable" and the rows of "Where requests meet"; integration notes). `make slice3-metal` applies `eco/sideband.patch` and `eco/sideband_bench.patch` after the final revision's four patches on a copy. The output unit takes `enable` in the cycle in which it loads a block's two estimator words, so a block carries both words or zero on every beat, and the value queues advance whatever `enable` is. The core reset sets `enable` to 1 and the register reset leaves it alone.
- The bench change was written from the interface specification and fails 7 of its 12 runs on `cde_slice3_final`'s RTL. It turns the sideband off for one block and for one frame with traffic running, times a write from the preceding `out_start` so that it lands between a block's load and its beat 1, reads `SIDEBAND` back and checks it after each reset. Four faults on the metal copy (the queue's take gated by `enable`, `enable` per beat, `SIDEBAND` reset to 0, `ID` without the revision) each fail it.
- At 2dc01c7 the ECO stage (flow/metal3_eco.tcl) finds the netlist's own address, cycle and load terms by structure and wires 27 spares in `cde_slice3_final`'s routed database: 3 `SDFHx1`, 6 `NAND2x1`, 3 `NOR2x1`, 4 `OR2x2`, 1 `AND2x2`, 5 `INVx1`, 2 `AOI22x1`, 1 `AO22x1` and 2 `BUFx2` for the 174 um crossing of the enable level. 0 cells are added, removed, resized or moved, and 65 nets are routed again.
- The first fix with spare flops, at 2dc01c7: each takes its clock from a leaf of the branch whose logic it joins that clocks no port register, its scan enable from its neighbours, and a place in a chain step between two flops of its leaf. All three went into chain 14 (1,772 to 1,775 stages). The scan chain check counts spare flops apart for the balance rule, and the scan shift and four-state simulations count them. Hold on every pin of the two leaves was 15.5 ps before and 15.7 ps after the change, so no spare buffer was needed.
- The equivalence tool pairs registers by name: the project's own proof of the routed netlist runs on a copy in which the spare flops carry their registers' names (checks/register_names.py).
- `make signoff` covers six designs. From measured peaks (a two-engine sign-off 19.6 GB at 6 jobs, a three-engine one 31.9 to 34.3 GB after the repair) it runs the base revision's sign-off beside the three-engine layouts and every other sign-off alone, the three-engine ones with `--release`; two two-engine sign-offs side by side reached 47.9 GB in use in release-1. The command refuses `--record` with `--release`, so each design's figures come from a recorded run of its own.
- CI's fourth lane also builds the metal revision's layout and runs its scan chain check, gate, grid comparison and `--only lock,design,bench`; equivalence of its routed netlist runs in `make signoff`.
- The plan says which designs rely on the sign-off command's electrical check for a port that the tree stage's repair may leave without its buffer: all but the two three-engine revisions, which have the port buffer stage.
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

| target | limit | base revision (signoff-34) | final revision (signoff-35) | metal revision (signoff-36) | `cde_slice3` (signoff-38) | `cde_slice3_final` (signoff-39) | `cde_slice3_metal` (signoff-40) |
|---|---|---|---|---|---|---|---|
| core clock `clk`, setup uncertainty 20 ps | 1.5 GHz (666.7 ps) | setup slack +12.3 ps, every mode and corner | +9.1 ps | +9.5 ps | +5.4 ps | +11.9 ps | +14.2 ps |
| hold, uncertainty 8 ps, SS and FF | 0 ps | +5.4 ps (func and shift, FF) | +4.3 ps | +4.1 ps | +5.8 ps (func and shift, FF) | +6.0 ps (func and shift, FF) | +3.5 ps (func and shift, FF) |
| register port clock `reg_clk`, asynchronous | 250 MHz (4.0 ns) | met (in the slack above) | met | met | met | met | met |
| scan shift clock | 100 MHz (10 ns) | met (shift mode in the slack above) | met | met | met | met | met |
| sample bus input delay | 433 ps | met; port registers 11.1 ps from the mean clock arrival at SS, 7.4 at TT, 7.9 at FF (rule 33.3 ps) | met; 14.7, 6.9, 6.9 ps | met; 14.7, 6.9, 6.9 ps | met; 12.6, 13.0, 12.8 ps | met; 10.7, 8.9, 7.4 ps | met; 12.6, 8.3, 6.5 ps |
| output bus output delay | 300 ps | met | met | met | met | met | met |
| register port input and output delay | 1.6 ns | met | met | met | met | met | met |
| clock slew at the registers, TT | 60 ps | met | met | met | met (port clock buffers at most 22 ps at SS in the flow) | met (port clock buffers at most 28 ps at SS in the flow) | met, 32.5 ps (port clock buffers at most 27 ps at SS in the flow) |
| SLVT share of cells | at most 32% | 17.4% at placement | 16.6% at placement | the final revision's cells | 17.4% at placement | 15.3% at placement | 17.7% at placement |
| utilization, plan's definition | 59% (base revisions), about 64% (final revisions) | 59.0% | 64.8%, spares included | the final revision's cells | 59.1%, spares included | 63.8%, spares included | 63.6%, spares included |
| static IR drop per rail, SRAMs at 2 mW (estimate) | at most 2.5% | 2.05% (VSS), 1.79% (VDD) | 1.81% (VSS), 1.67% (VDD) | 1.81% (VSS), 1.67% (VDD) | 1.55% (VDD), 1.50% (VSS) | 1.84% (VDD), 1.69% (VSS) | 1.48% (VDD), 1.44% (VSS) |
| throughput in, samples per 1000 cycles | 1500 (slice), 2250 (three engines) | 1500 | 1500 | 1500 | 2250 | 2250 | 2250 |
| throughput out, samples per 1000 cycles | 1200 (slice), 1800 (three engines) | 1200 | 1200 | 1200 | 1800 | 1800 | 1800 |
| outline | slice: 33,074 to 33,082 um², `cde_slice3`: 50,510 to 50,518 um² (locked) | 33,078 um² (221.94 x 149.04 um), core 219.78 x 146.88 um | 33,078 um²; outline, pins and pin order: 0 changes against the base's routed DEF; macros and supply wiring the same (checks/same_grid.py) | 33,078 um²; base layers, pins, pin order and outline: 0 changes against the final revision's routed DEF (0 cells added, removed, resized or moved, 24 nets routed again); macros and supply wiring the same | 50,514 um² (275.13 x 183.60 um), core 272.97 x 181.44 um; a locked goal, met | 50,514 um², a locked goal, met; outline, pins and pin order: 0 changes against `cde_slice3`'s routed DEF; macros and supply wiring the same | 50,514 um², a locked goal, met; outline, pins and pin order: 0 changes against `cde_slice3`'s routed DEF; macros and supply wiring the same |
| SRAM macros | 24 (slice), 36 (three engines) | 24 | 24 | 24 | 36 | 36 | 36 |
| size | about 82,000 placed instances (ceiling 164,000) | 79,308 synthesized cells, 85,040 placed cells | 85,494 synthesized cells, 91,866 placed cells with 1,178 spares | 85,621 synthesized cells, the final revision's 91,866 placed cells | 117,739 synthesized cells, 128,573 placed cells with 1,824 spares | 126,292 synthesized cells, 137,858 placed cells with 1,919 spares | 126,356 synthesized cells, 137,694 placed cells with 1,843 spares |
| spare cells (about 1% of cell area), within 25 um of every flop | | none | 62 clusters, 1,178 cells, 140 um² (1.0%), farthest flop 24.8 um | 10 of them used | 96 clusters, 1,824 cells, 217 um², farthest flop 24.9 um | 101 clusters, 1,919 cells, 228 um², farthest flop 25.0 um | 97 clusters, 1,843 cells, 219 um², farthest flop 24.8 um |
| power on the workload (estimate) | | 135.5 mW | 139.0 mW | 139.0 mW | 202.7 mW | 207.6 mW | 207.4 mW |
| coverage, lines and branches | 90% | 99.7%, 99.2% | 99.7%, 99.3% | 99.7%, 99.3% | 99.7%, 99.2% | 99.7%, 99.3% | 99.7%, 99.3% |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 24 of 30 (open), 18 of 20 | 24 of 30 (open), 18 of 20 | 24 of 30 (open), 18 of 20 | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 |

Utilization as the plan defines it is standard-cell area over the placement rows cut around the macros and their halos, less the channel-mouth blockages, after scan insertion and before timing repair (`make check-floorplan`, `make slice3-final-check-floorplan`). Power and drop are estimates, because the SRAMs have typical views only and are modeled at 2 mW each. The sample bus of `cde_slice3` reaches its first flops along a west edge of 183.6 um, and `smp_valid` feeds a copy in each lane.

The three-engine metal revision's metal-only ECO at 2dc01c7 on release 1.4's `cde_slice3_final` had its own targets (run slice3-metal-2 at 6de0571 and slice3-rebuild-1 at 052f185): the fix's worst setup slack +77.2 ps (`core_rdata[8]`) and hold slack +33.5 ps (`block_enable`), 0 base-layer changes, three spare flops in chain 14, and in signoff-30 every check but equivalence passed. That layout is no longer built.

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
- up to release 1.4, the released layouts rebuilt unchanged and compared with their releases in every `make signoff`; since the repair, `make signoff` compares the six rebuilt layouts with [runs/repair_layouts.txt](runs/repair_layouts.txt)
- the router's wiring check as a hook in tools/, read by the flow gate
- `cde_slice3_final`, the final drop at three engines in `cde_slice3`'s outline and pins: 64.0% with spares, every target met in every mode and corner, frozen check 0 changes, same macros and grid, SIGNOFF PASS (signoff-27, 68 minutes at 6 jobs, at most 29.4 GB in use), so base and final are each signed off in the same outline and pins at three engines
- `cde_slice3`'s die area as a locked goal, met by both three-engine designs
- ports left without their buffer by the tree stage's repair in the three-engine revisions (`reg_wdata[17]` and `reg_wdata[19]` in `cde_slice3_final`, `reg_wdata[13]` in `cde_slice3_metal`), mended by an ECO stage on the routed database (flow/port_eco.tcl), which counts a hold buffer as a port's buffer
- `cde_slice3_metal`'s sideband enable as a metal-only ECO at 2dc01c7 on release 1.4's `cde_slice3_final`: base layers, pins, pin order and outline 0 changes (frozen check), every check but equivalence passing (signoff-30); the repaired design is laid out anew instead
- the first fix with spare flops: each on a leaf of its logic's branch that clocks no port register, in a chain step between two flops of that leaf, hold timed again on every pin of both leaves (15.5 ps before, 15.7 ps after), the scan chain check, scan shift and four-state simulations counting them
- at 052f185, `cde_slice3_final` and `cde_slice3` rebuilt from committed files into an empty build folder equal release 1.4's and release 1.3's routed DEFs (slice3-rebuild-1, slice3-rebuild-2), and both passed the release bars (signoff-32, signoff-33)
- the register reset and engine schedule repair in all six designs, each fault with a test that fails before the repair and passes after it (register port unit bench, three-engine drift sequence)
- all six designs laid out again from the repaired RTL: `cde_slice3` (signoff-38), `cde_slice3_final` (signoff-39) and `cde_slice3_metal` (signoff-40) SIGNOFF PASS, the slice's three revisions SIGNOFF OPEN on their mutant row alone (signoff-34 to signoff-36); the project's own checks pass on all six layouts
- release run release-1 at 9e23b53: all six designs rebuilt from committed files equal the recorded layouts, the three three-engine designs SIGNOFF PASS under `--release`, in 192 minutes
- release run release-3 at 78d447f with the schedule of `make signoff` run whole, the final and metal revisions' sign-offs one after the other: the same results as release-1, in 211 minutes with at most 34.6 GB in use
- `cde_slice3_metal`'s equivalence: on its new layout, synthesized from the patched RTL, the sign-off command proves all 26,766 registers (signoff-40), and the pending row of the metal-only layout is removed
- port clock buffers of the three-engine designs chosen within a slew bound at the tree stage, so the 24-register output groups stay under the clock slew limit
- unit benches of the three-engine metal revision's `SIDEBAND` register and the output unit's enable (eco/sideband_unit.patch), run on its copy in CI: 34 results pass (unit-sideband-1), and the per-beat and reset-to-0 faults fail them (unit-sideband-faults-1)
- the equivalence proofs of the two mutated designs in tests/mutants, run again on the repaired RTL: both differ only at a macro input that no output reads, as before, and a control with their parameters alone proves equal (mutant-proof-2), so no survivor is replaced

Open:
- `cde_slice3_metal`'s hold slack is +3.5 ps at FF in sign-off (`smp_data[43]` to its port register), against +6.8 ps in the flow's extraction; it passes, with the least margin of the six designs
- the mutant check of the slice's three revisions: 24 of 30 against a bar of 26, with six survivors. Five are those of earlier releases; the sixth holds engine 0's term of the group activity at 0, which engine 1's term covers by reasoning, not by a proof, and no test was found that reaches it ([signoff/pending](signoff/pending))
- a fall of `reg_rst_n` inside a flop's setup window of a `reg_clk` edge counts as after the following edge, so a cut access can still be acknowledged on that edge; the unit bench places every fall 0.3 ns or more after an edge
- the drift sequence meets the fault window with today's pipeline delays; its random part is the margin if those change
- the locked top-level bench judges a core reset during an access by its own rule, not by the interface specification's row; it passes and was not changed
- the two-engine revisions rely on the sign-off command's electrical check for a port that the tree stage's repair may leave without its buffer; they pass it
- the placer draws the last stages of engines 0 and 2's estimators toward the output unit in the middle band; timing is met, and no region constraint was tried
- the metal revision's bench finds the fault that applies `enable` to each beat with one write of the drain run's sweep only; its register reset run alone does not see `SIDEBAND` reset to 0 (the workload run does); the register port's random reset trials accept either outcome where the specification allows both
- the metal bench sees a read that clears `STATUS` bit 1 in the same cycle as a set only where a block waits exactly one cycle; the register port's unit bench checks it directly
- the flow's own drop analysis uses the default switching activity; the sign-off figure on the workload's activity is the one quoted

## Running

```
make test
```

runs what CI runs, in four lanes side by side. The layout lane builds the base and final revisions through detailed routing to GDS and the metal revision's ECO stage on the final revision's routed database, then runs the floorplan check with the scan chain check on the routed DEF, the early sign-off on each placed DEF, the slack and routing gate against `signoff/pending`, the comparison of each revision's macros and grid with the one it is built from, the scan, four-state, equivalence and clock checks on the base and equivalence of the final revision's last netlist. The logic lane runs the model's checks, the unit benches (the estimator's among them, and the register port's of the metal revision), `signoff run --only lock,design,bench,coverage,mutants` on the base and `--only lock,design,bench` on the final and metal revisions. The third lane builds `cde_slice3` through detailed routing to GDS and runs its floorplan and scan chain checks, the early sign-off on its placed DEF, the gate, `--only lock,design,bench` and equivalence of its routed netlist. The fourth lane does the same for `cde_slice3_final`, with its port buffer ECO, and compares its macros and grid with `cde_slice3`'s, then builds `cde_slice3_metal`'s layout in the same floorplan and runs its scan chain check, the gate, the comparison of its macros and grid with `cde_slice3`'s, `--only lock,design,bench` and the register port's and output unit's unit benches on its copy, with `SIDEBAND` and the output unit's enable. Rehearsals of `.ci/run` in clean clones with an empty HOME, with 4 threads and 4 sign-off jobs a lane: commit 7a98604 passed in 27 minutes alone, with at most 26.0 GB in use (run ci-7a98604). After the repair, a29261f failed after 15 minutes on the engine unit bench, which left the engines' new group activity input open (run ci-a29261f); 09e4069 mends it, and its logic lane alone passed in a clean clone in 10 minutes (run ci-logic-09e4069). The landing CI run of a2a9e14 passed in 37 minutes, a rehearsal of 213345b passed in 37 minutes with at most 21.6 GB in use (run ci-213345b), and a rehearsal of 78d447f, the first with the metal copy's unit benches in the fourth lane, passed in 34 minutes with at most 20.4 GB in use (run ci-78d447f). The other checks of the final and metal revisions and of the three-engine designs run in `make signoff`.

- `make all` builds the base revision to GDS, `make final` the final revision (the patches in `eco/` on a copy of the RTL and bench, laid out in the base's floorplan, with spare cells), `make metal` the metal revision (more patches on a copy of the final revision's sources, the ECO stage on the final revision's routed database, and the patched RTL synthesized for the equivalence checks), `make slice3` the three-engine slice (the patches in `derivative/` on a copy of the RTL and bench, laid out with `flow/cde_slice3_settings.tcl`), `make slice3-final` its final revision (the estimator's, the derivative's and both bench patches on a copy, laid out in `cde_slice3`'s floorplan, with the port buffer ECO as its last stage), `make slice3-metal` its metal revision (the patches in `eco/sideband*.patch` on a copy of the final revision's sources, laid out as the final revision is).
- `make signoff` rebuilds the six designs from committed files, compares their routed DEFs with [runs/repair_layouts.txt](runs/repair_layouts.txt), runs the whole sign-off and the project's own checks on each: the base revision's sign-off beside the three-engine layouts, the final and metal revisions' one after the other, then the three three-engine designs one after the other, each with `--release`. No run of it writes `runs/signoff.csv`; `signoff run signoff/NAME.toml --record` does, for one design.
- `make handoff` writes, after `make signoff`, each of the six designs' hand-off views into `build/<design>/handoff/`: database, GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, setup and hold reports per mode and corner, the drop report and the pin order. The pin orders are committed as [doc/cde_slice_pins.csv](doc/cde_slice_pins.csv) and [doc/cde_slice3_pins.csv](doc/cde_slice3_pins.csv).
- `make image`, `make slice3-image` and `make slice3-final-image` redraw the placement pictures and `make spare-image` the picture of the final revision's spare clusters. The picture of the spares that the three-engine metal revision's ECO used, [doc/images/cde_slice3_metal_spares.png](doc/images/cde_slice3_metal_spares.png), was drawn at 2dc01c7.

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
