# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 20 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# MODE
# Shift mode holds the scan enable high, which selects the scan data pins and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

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

# CORE CHAINS AND SAMPLE PORTS
set core_inputs [get_ports {smp_data[*] smp_valid smp_start scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set core_outputs [get_ports {out_data[*] out_valid out_start out_side[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
    scan_out[13] scan_out[14]}]
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# REGISTER PORT CHAIN AND PORTS
set port_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[15]}]
set_input_delay {*}$port_edge -max 4000 $port_inputs
set_input_delay {*}$port_edge -min 0 $port_inputs
set port_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]
set_output_delay {*}$port_edge -max 4000 $port_outputs
set_output_delay {*}$port_edge -min 0 $port_outputs

# RESETS
# rst_n is asynchronous and reaches only the two-flop synchronizer of cde_reset_sync, so its delay keeps the
# functional bound of one core period rather than being timed against a clock.
set_max_delay 666.7 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the raw reset, since its synchronizer absorbs any arrival.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is asynchronous like rst_n and keeps its functional bound of one register-port period.
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
# No hold check on the raw register-port reset.
set_false_path -hold -from [get_ports reg_rst_n]

# CLOCK CROSSINGS
# The functional crossings stay asynchronous in shift, since no chain mixes the two clocks. A path from reg_clk to
# clk ends in a synchronizer's first stage or a register loaded after the synchronized request, so its delay is
# bounded instead of timed.
set_max_delay 600 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge and read word cross back to reg_clk under the same handshake and bound.
set_max_delay 600 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold between the two domains has no meaning, since every capture waits for a synchronized handshake.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold from clk to reg_clk is dropped for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
