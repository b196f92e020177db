# CLOCKS
create_clock -name clk -period 666.7 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 20 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# MODE
# Functional mode holds the scan enable low, which also closes the test pin of every clock gate.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
foreach master {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64 fakeram7_256x32} {
    # The SRAM views are typical only, so their delays carry twice the cells' derate.
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set port_edge [at_mean_arrival reg_clk]

# SAMPLE BUS
set sample_inputs [get_ports {smp_data[*] smp_valid smp_start}]
set_input_delay {*}$core_edge -max 433 $sample_inputs
set_input_delay {*}$core_edge -min 0 $sample_inputs

# OUTPUT BUS
set sample_outputs [get_ports {out_data[*] out_valid out_start out_side[*]}]
set_output_delay {*}$core_edge -max 300 $sample_outputs
set_output_delay {*}$core_edge -min 0 $sample_outputs

# REGISTER PORT
set request_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$port_edge -max 1600 $request_inputs
set_input_delay {*}$port_edge -min 0 $request_inputs
set reply_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$port_edge -max 1600 $reply_outputs
set_output_delay {*}$port_edge -min 0 $reply_outputs

# RESETS
# rst_n is asynchronous and reaches only the two-flop synchronizer of cde_reset_sync, so its delay is bounded
# to one core period rather than timed against a clock.
set_max_delay 666.7 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the raw reset, since its synchronizer absorbs any arrival.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is asynchronous like rst_n and is bounded to one register-port period.
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
# No hold check on the raw register-port reset.
set_false_path -hold -from [get_ports reg_rst_n]

# CLOCK CROSSINGS
# reg_clk and clk are asynchronous. A path from reg_clk to clk ends in a synchronizer's first stage or in a
# register that loads the held address and data only after the synchronized request, so its delay is bounded
# below one core period instead of timed against either clock.
set_max_delay 600 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge and read word cross back to reg_clk under the same handshake and bound.
set_max_delay 600 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold between the two domains has no meaning, since every capture waits for a synchronized handshake.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold from clk to reg_clk is dropped for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]


# SCAN PORTS
# Chain inputs matter only in shift mode. Here they are bounded like asynchronous inputs rather than given a
# functional port budget.
set_max_delay 666.7 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# No hold check on the chain inputs in this mode.
set_false_path -hold -from [get_ports {scan_in[*]}]
# Chain outputs are read only in shift mode, so here they are bounded to one core period.
set_max_delay 666.7 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# No hold check on the chain outputs in this mode.
set_false_path -hold -to [get_ports {scan_out[*]}]
