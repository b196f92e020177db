# Dispersion equalizer slice with three engines (36 SRAMs), ASAP7, one level (flat)
kind = "block"
kit = "asap7"
cells = 164000                 # ceiling: twice the estimate of about 82,000 placed instances for the slice at its planned size

[limits]
ir_drop_pct = 2.5              # static drop per rail

[routing]
top_layer = "M7"               # signals and clocks on M1 to M7

[power.macro_mw]               # each SRAM modeled at 2 mW
fakeregfile_128x64 = 2.0
fakeregfile_64x64 = 2.0
fakeregfile_32x46 = 2.0
fakeram_256x64 = 2.0
fakeram7_256x32 = 2.0

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.6667             # 1.5 GHz core clock
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0                # register port, asynchronous to clk
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift on every clock
uncertainty_ns = [0.008, 0.020]

# PORTS
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.433]        # 65% of the core period, unregistered upstream
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.300]
load_ff = 4.0

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["clk", "reg_clk", "rst_n", "scan_en", "scan_in*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]          # 40% of the shift period at every pin
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# THROUGHPUT
# Three engines (NUM_ENGINES = 3), each 0.75 new samples in and 0.6 out per cycle: the slice's 2.25 in and 1.8 out
[[goal]]
figure = "bench_samples_in_per_kcycle"     # FIGURE line of the workload run
min = 2250

[[goal]]
figure = "bench_samples_out_per_kcycle"
min = 1800

# OUTLINE
# Frozen with the three-engine slice: die 275.13 x 183.60 um, derived for 59% starting utilization with spares; its final revision keeps it
[[goal]]
figure = "die_area_um2"
min = 50510
max = 50518
