# Zaffre-CDE slice

`cde_slice` is one of the 96 frequency-domain chromatic dispersion equalizer slices of a 400G coherent DSP at 72 GBd, 48 per polarization. It takes two 8-bit I/Q samples per cycle at 1.5 samples per symbol, equalizes them in two overlap-save engines (FFT-320, coefficient multiply, IFFT-256) and sends two 10-bit I/Q samples per beat at 1.2 samples per symbol, 1500 new samples in and 1200 out per 1000 cycles. It is built in ASAP7 at 1.5 GHz as one flat level with 24 SRAM macros. The base revision ties the 24-bit output sideband to zero; the final revision adds a timing-error estimator that reports on it, built as an ECO in the base's outline and pins.

![placement](doc/images/placement.png)

This is release 1.1, not signed off. Its figures come from one `make signoff` (71 minutes) from a clean checkout with an empty build folder at commit e6b03b8 (runs signoff-7 and signoff-8, recorded in [runs/signoff.csv](runs/signoff.csv)). Later commits change only documents and run records. Both revisions end **SIGNOFF OPEN**, not signed off: every check passes except the mutant check, which catches 25 of 30 drawn mutants against a bar of 26 and stands in [signoff/pending](signoff/pending) with its reasons. The five survivors change no output that a port-level test can reach ([runs/function_checks.rst](runs/function_checks.rst)). Because a row is pending, `signoff run --release` cannot pass and was not run. The project's own checks pass on both revisions. The RTL is frozen at commit a63a02e with the outline and pins below; the final revision is the patches in [eco/](eco/) on a copy of it.

## Changes since release 1.0

Layout only. The RTL, the bench, the pins and the outline are unchanged, and the final revision's frozen comparison with the base still finds 0 changes.

- The tree stage stitches the scan chains again in clock order (plan, section "Scan chain order"): depth first through each clock tree from the latest branch to the earliest, 15 equal chains on `clk` and one on `reg_clk`, and a lockup latch where a step still crosses to a later branch (2 in the base, 1 in the final revision).
- Hold buffers fell from 4,116 to 1,082 in the base and from 4,429 to 956 in the final revision. Shift-mode hold at FF rose from +3.8 to +5.8 ps and from +1.2 to +6.2 ps.
- The routed hold repair aims at 6 ps and mends only the ends under it.
- The scan chain check runs on the routed DEF and traces through the lockup latches.
- The record is [runs/scan_by_clock_branch.rst](runs/scan_by_clock_branch.rst).

## Targets

SS, 0.63 V, 100 C with 5% OCV; hold also at FF. Timing, drop and power are the sign-off command's, on extracted parasitics of the routed layouts.

| target | limit | base revision (signoff-7) | final revision (signoff-8) |
|---|---|---|---|
| core clock `clk`, setup uncertainty 20 ps | 1.5 GHz (666.7 ps) | setup slack +18.0 ps, every mode and corner | setup slack +9.9 ps, every mode and corner |
| hold, uncertainty 8 ps, SS and FF | 0 ps | +5.8 ps (func and shift, FF) | +6.2 ps (func and shift, FF) |
| register port clock `reg_clk`, asynchronous | 250 MHz (4.0 ns) | met (in the slack above) | met |
| scan shift clock | 100 MHz (10 ns) | met (shift mode in the slack above) | met |
| sample bus input delay | 433 ps | met; port registers 19.8 ps from the mean clock arrival at SS (rule 33.3 ps) | met; port registers 18.0 ps from the mean at SS |
| output bus output delay | 300 ps | met | met |
| register port input and output delay | 1.6 ns | met | met |
| SLVT share of cells | at most 32% | 17.0% at placement | 16.6% at placement |
| utilization, plan's definition | 59% (base), about 64% (final) | 59.1% | 64.2% |
| static IR drop per rail, SRAMs at 2 mW (estimate) | at most 2.5% | 2.26% (VSS), 2.05% (VDD) | 1.98% (VSS), 1.67% (VDD) |
| throughput in | 1500 samples per 1000 cycles | 1500 | 1500 |
| throughput out | 1200 samples per 1000 cycles | 1200 | 1200 |
| die area (frozen outline) | 33,074 to 33,082 um² | 33,078 um² (221.94 x 149.04 um), core 219.78 x 146.88 um | 33,078 um²; outline, pins and pin order: 0 changes against the base's final DEF; macros and supply wiring the same (checks/same_grid.py) |
| size (planned) | about 82,000 placed instances | 79,223 synthesized cells, 84,793 placed cells | 85,725 synthesized cells, 91,817 placed cells |
| power on the workload (estimate) | | 134.9 mW | 138.4 mW |
| coverage, lines and branches | 90% | 99.7%, 99.2% | 99.7%, 99.3% |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 25 of 30 (open), 18 of 20 | 25 of 30 (open), 18 of 20 |

Utilization as the plan defines it is standard-cell area over the placement rows cut around the macros and their halos, less the channel-mouth blockages, after scan insertion and before timing repair (`make check-floorplan`). Power and drop are estimates, because the SRAMs have typical views only and are modeled at 2 mW each.

## Closed and open

Closed:
- two engines by the plan's sizing rule: 79,247 synthesized cells and 84,793 placed cells against the planned 82,000, 24 SRAMs
- specification, interface with the sideband format, review table (with the second floorplan review, DR-13 to DR-18, and the review of the scan chain order, DR-19 to DR-22), verification plan and integration notes in [doc/](doc/)
- bit-exact reference model with the timing-error estimator and its offset test (slope 12,430 per symbol, bias -0.0005 symbol at zero offset)
- outline 221.94 x 149.04 um die, 219.78 x 146.88 um core, derived from the netlist for 59%; pin order in [doc/cde_slice_pins.csv](doc/cde_slice_pins.csv); the die area is a locked goal and is met
- port registers on balanced leaf buffers of their own, 19.8 ps from the mean clock arrival at SS in the base (rule 33.3 ps)
- scan chains in clock order with lockup latches: about 3,000 fewer hold buffers in each revision, shift-mode hold at FF at +5.8 and +6.2 ps
- the two array reads that could pass the end of their arrays, rewritten; RTL frozen at a63a02e
- the final revision as an ECO in the frozen outline: outline, pins and pin order unchanged (the sign-off command's frozen check), macro placement and supply wiring unchanged (checks/same_grid.py)
- hand-off views of both revisions (`make handoff`)

Open:
- the mutant check of both revisions: 25 of 30 against a bar of 26. Directed cases, a longer proof time and equivalence proofs of two mutated designs did not replace a survivor; the reasons are in [runs/function_checks.rst](runs/function_checks.rst)
- `signoff run --release`, which needs nothing pending
- placed cells fell by 2,160 (base) and 2,599 (final), less than the 3,034 and 3,473 hold buffers removed, and the power on the workload by only 0.9% and 0.7%: the tree stage's setup repair now puts about 400 more buffers in front of scan data pins, which hold buffers used to keep off late flop outputs
- the final revision's routed wire length rose by 2.2% with the new chains (the base's by 1.0%); it was not looked into
- the flow's own drop analysis uses the default switching activity: 1.2% at 69 mW on the placed grid (`make ir`), 5.6% at 379 mW on the routed grid; the sign-off figure on the workload's activity (about 135 mW) is the one quoted

## Running

```
make test
```

runs what CI runs, in two lanes side by side. The layout lane builds both revisions through detailed routing to GDS, then runs the floorplan check with the scan chain check on the routed DEF, the early sign-off on each placed DEF, the slack and routing gate against `signoff/pending`, the comparison of the two revisions' macros and grid, the scan, four-state, equivalence and clock checks on the base and equivalence of the final revision's last netlist. The logic lane runs the model's checks, the unit benches (the estimator's among them), `signoff run --only lock,design,bench,coverage,mutants` on the base and `--only lock,design,bench` on the final revision. A rehearsal of `.ci/run` in a clean clone of commit 074c03f with an empty HOME passed in 20 minutes on this machine, with 5 threads and 5 sign-off jobs a lane. The final revision's coverage and mutants, and its scan, four-state and clock checks, run in `make signoff`.

- `make all` builds the base revision to GDS, `make final` the final revision (the patches in `eco/` on a copy of the RTL and bench, laid out in the base's floorplan).
- `make signoff` rebuilds both revisions from committed files, runs the whole sign-off on each with `--record`, and the project's own checks on each.
- `make handoff` writes, after `make signoff`, each revision's hand-off views into `build/<revision>/handoff/`: database, GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, setup and hold reports per mode and corner, the drop report and the pin order. The pin order is committed as [doc/cde_slice_pins.csv](doc/cde_slice_pins.csv).
- `make image` redraws the picture.

## Tools needed

- the `signoff` command (sign-off; only its SIGNOFF PASS counts as signed off)
- synthesis, layout, simulation and equivalence tools as listed in [tools/README.rst](tools/README.rst), with their versions and which tool runs each step
- Verilator, OpenROAD, KLayout, Tcl, patch
- python3 with numpy

## Documents

- [doc/plan.rst](doc/plan.rst): the specification with floorplan, clocks, power grid, budgets, RTL freeze and the final revision
- [doc/interface.rst](doc/interface.rst): ports, register map, the sideband format and what happens where requests meet
- [doc/verification.rst](doc/verification.rst): the testbench and its runs
- [doc/integration.rst](doc/integration.rst): integration notes for the chip
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [runs/runs.rst](runs/runs.rst): runs and their records
