# Zaffre-CDE slice

`cde_slice` is one of the 96 frequency-domain chromatic dispersion equalizer slices of a 400G coherent DSP at 72 GBd, 48 per polarization. It takes two 8-bit I/Q samples per cycle at 1.5 samples per symbol, equalizes them in two overlap-save engines (FFT-320, coefficient multiply, IFFT-256) and sends two 10-bit I/Q samples per beat at 1.2 samples per symbol. At full rate that is 1500 new samples in and 1200 out per 1000 cycles. It is built in ASAP7 at 1.5 GHz as one flat level with 24 SRAM macros, in an outline that is set again from the two-engine netlist.

![placement](doc/images/placement.png)

The three-engine base revision gave **SIGNOFF PASS** in the whole run of the sign-off command (run signoff-2, recorded in [runs/signoff.csv](runs/signoff.csv)), and the project's own checks pass on the same layout. The two-engine layout is not built yet, the RTL is not frozen, and the final revision (timing-error estimator) is not built. Figures below come from the three-engine layout of signoff-2 unless the run column says otherwise, and the picture shows that layout.

## Targets

SS, 0.63 V, 100 C with 5% OCV; hold also at FF. Timing is the sign-off command's, on extracted parasitics of the routed layout (run signoff-2, layout of commit d648db8, rebuilt identically at 3c14925).

| target | limit | measured | run |
|---|---|---|---|
| core clock `clk`, setup uncertainty 20 ps | 1.5 GHz (666.7 ps) | setup slack +7.2 ps in every mode and corner | signoff-2 |
| hold, uncertainty 8 ps, SS and FF | 0 ps | hold slack +8.4 ps | signoff-2 |
| register port clock `reg_clk`, asynchronous | 250 MHz (4.0 ns) | met (in the slack above) | signoff-2 |
| scan shift clock | 100 MHz (10 ns) | met (shift mode in the slack above) | signoff-2 |
| sample bus input delay | 433 ps | met; port registers within 31.1 ps of the mean clock arrival (rule 33.3 ps) | signoff-2 |
| output bus output delay | 300 ps | met | signoff-2 |
| register port input and output delay | 1.6 ns | met | signoff-2 |
| SLVT share of cells | at most 32% | 18.4% of 130,064 cells (15.6% at placement) | route-8 |
| utilization, base revision | 59% (plan's definition) | 58.5% at placement (sign-off's utilisation_pct 61.8%) | place-2, signoff-2 |
| static IR drop per rail, SRAM at 2 mW each (estimate) | at most 2.5% | 1.59% (11.1 mV), fed every 20 um on the M9 straps | signoff-2 |
| throughput in | 1500 samples per 1000 cycles | 2250 with three engines | signoff-2 |
| throughput out | 1200 samples per 1000 cycles | 1800 with three engines | signoff-2 |
| size (planned) | about 82,000 placed instances | 117,058 synthesized cells, 130,064 placed cells | synth-2, route-8 |

Utilization as the plan defines it is standard-cell area over the core less macros, halos and blockages, after scan insertion and before timing repair (`make check-floorplan`). Power on the workload is 204 mW, an estimate because the SRAMs are modeled at 2 mW each.

## Closed and open

Closed (design of commit 3c14925, figures from signoff-2 in [runs/](runs/runs.rst)):
- specification, interface, review table, verification plan and integration notes in [doc/](doc/)
- bit-exact reference model, 35.9 dB from a floating-point equalizer against a 33 dB bound
- full three-engine RTL, a bench of twelve runs, 99.7% line and 99.2% branch coverage, mutants within the bars
- synthesis, floorplan, scan (16 chains), power grid to M9, placement, clock tree, routing, fill and GDS at 1.5 GHz, reached from committed files by `make all`
- the project's own checks: scan shift through every chain, no unknown output after reset, equivalence of the synthesized and final netlists, floorplan and SLVT limits, clock insertion and skew, the slack gate

Open:
- size: three engines came to 117,058 synthesized cells and 130,064 placed cells against the plan's 82,000 placed instances, so the plan's sizing rule sets `NUM_ENGINES` to 2 and the partition fallback is withdrawn. Two engines are scaled at about 79,000 synthesized and 88,000 placed cells, and their netlist, outline and layout are still to be built and measured
- the clock tree stage does not steer the port registers to the mean clock arrival; they sit 31.1 ps from it against a 33.3 ps rule, and a two-line RTL change moved them 38 ps off and broke hold at FF (route-9 in [runs/clock_tree_and_routing.rst](runs/clock_tree_and_routing.rst)), so the RTL is not ready to freeze until the tree stage balances them itself
- two array reads that synthesis flags as able to pass the end of their array (input unit slot select, block control queue read); the indices never reach there, but the rewrite waits for the tree fix above
- seven surviving mutants, listed with reasons in [runs/function_checks.rst](runs/function_checks.rst)
- the timing-error estimator of the final revision is not built

## Running

```
make test
```

runs what CI runs: the model's checks, the unit benches, `signoff run --only lock,design,bench,coverage,mutants`, the flow to GDS, the floorplan check, the early sign-off on the placed DEF, the slack and routing gate against `signoff/pending`, the scan, four-state, equivalence and clock checks (about 25 minutes on 8 cores). `make all` builds the layout to GDS, `make handoff` writes the hand-off views (LEF, Liberty and SPEF per corner, netlist, SDC, GDS, pin order), `make signoff` runs the whole sign-off and the project's own checks (about an hour, up to 36 GB), and `make image` redraws the picture.

## Tools needed

- the `signoff` command (sign-off; only its SIGNOFF PASS counts as signed off)
- synthesis, layout, simulation and equivalence tools as listed in [tools/README.rst](tools/README.rst), with their versions and which tool runs each step
- Verilator, OpenROAD, KLayout, Tcl
- python3 with numpy

## Documents

- [doc/plan.rst](doc/plan.rst): the specification with floorplan, clocks, power grid and budgets
- [doc/interface.rst](doc/interface.rst): ports, register map and what happens where requests meet
- [doc/verification.rst](doc/verification.rst): the testbench and its runs
- [doc/integration.rst](doc/integration.rst): integration notes for the chip
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [runs/runs.rst](runs/runs.rst): runs and their records
