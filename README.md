# Zaffre-CDE slice

`cde_slice` is one of the 64 frequency-domain chromatic dispersion equalizer slices of a 400G coherent DSP at 72 GBd. It takes three 8-bit I/Q samples per cycle at 1.5 samples per symbol, equalizes them in three overlap-save engines (FFT-320, coefficient multiply, IFFT-256) and sends two 10-bit I/Q samples per beat at 1.2 samples per symbol. It is built in ASAP7 at 1.5 GHz as one flat level with 36 SRAM macros.

![placement](doc/images/placement.png)

The slice is **not signed off**. It has been synthesized and placed at full size; the clock tree, routing, GDS and a whole sign-off run are still to come. Figures below come from commit 9aeb350 (runs place-2 and function-1 in [runs/](runs/runs.rst)).

## Targets

SS, 0.63 V, 100 C with 5% OCV; hold also at FF. Slack is at placement with ideal clocks.

| target | limit | measured | run |
|---|---|---|---|
| core clock `clk`, setup uncertainty 20 ps | 1.5 GHz (666.7 ps) | WNS +7.1 ps, TNS 0 (placed) | place-2 |
| hold, uncertainty 8 ps, SS and FF | 0 ps | not run (no clock tree yet) | |
| register port clock `reg_clk`, asynchronous | 250 MHz (4.0 ns) | in the placed WNS | place-2 |
| scan shift clock | 100 MHz (10 ns) | constraints only (early sign-off) | CI |
| sample bus input delay | 433 ps | constrained, early sign-off passes | CI |
| output bus output delay | 300 ps | constrained, early sign-off passes | CI |
| register port input and output delay | 1.6 ns | constrained, early sign-off passes | CI |
| SLVT share of cells | at most 32% | 15.6% | place-2 |
| utilization, base revision | 59% (plan's definition) | 58.5% (sign-off's utilisation_pct 60.0%) | place-2 |
| static IR drop per rail, SRAM at 2 mW each (estimate) | at most 2.5% | VDD 1.91%, VSS 2.71% (placed, before the clock tree, default activity) | place-2, `make ir` |
| throughput in | 2250 samples per 1000 cycles | 2250 | function-1 |
| throughput out | 1800 samples per 1000 cycles | 1800 | function-1 |
| size (planned) | about 82,000 placed instances | 117,058 synthesized cells, 120,706 placed cells | place-2 |

Utilization as the plan defines it is standard-cell area over the core less macros, halos and blockages, after scan insertion and before timing repair, reported by `make check-floorplan`.

## Closed and open

Closed at 9aeb350:
- specification, interface, review table and integration notes in [doc/](doc/)
- bit-exact reference model with an SNR bound against a floating-point equalizer (35.9 dB against 33 dB)
- full three-engine RTL, top-level bench of eleven runs, coverage and mutants passing
- synthesis, floorplan, scan swap and stitching, power grid and placement at 1.5 GHz, placed slack met

Open:
- the design is 117,058 synthesized cells against the plan's 82,000 placed instances, above the 100,000 at which the plan hardens `cde_engine` as a partition
- clock tree, routing, fill, GDS and the whole sign-off run
- seven surviving mutants, listed in [runs/function_checks.rst](runs/function_checks.rst)
- static IR drop on the placed database (`make ir`, before the clock tree, default activity) reads 1.91% on VDD and 2.71% on VSS; the worst points are at the IFFT clock gates, which carry their whole gated net until the tree is built, and the figure must be taken again after the tree

## Running

```
make test
```

runs what CI runs: the model's checks, the unit benches, `signoff run --only lock,design,bench,coverage,mutants`, the flow to placement, the floorplan check, a slack gate against `signoff/pending`, and the early sign-off on the placed DEF (about 10 minutes on 8 cores). `make place` builds the layout to placement from the committed files, and `make image` redraws the picture.

## Tools needed

- the `signoff` command (sign-off; only its SIGNOFF PASS counts as signed off)
- synthesis, layout and simulation tools as listed in [tools/README.rst](tools/README.rst), with their versions and which tool runs each step
- Verilator, OpenROAD, KLayout, Tcl
- python3 with numpy

## Documents

- [doc/plan.rst](doc/plan.rst): the specification with floorplan, clocks, power grid and budgets
- [doc/interface.rst](doc/interface.rst): ports, register map and what happens where requests meet
- [doc/integration.rst](doc/integration.rst): integration notes for the chip
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [runs/runs.rst](runs/runs.rst): runs and their records
