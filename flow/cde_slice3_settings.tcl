# OUTLINE
set site_name asap7sc7p5t
set core_sites 5055               ;# 272.97 um
set core_rows 672                 ;# 181.44 um, three bands of 224 rows
set core_margin 1.08              ;# 20 sites, 4 rows

# LAYERS
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# MACROS
set sram_masters {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64 fakeram7_256x32}
set sram_orientations {R0 MY}
set macro_halo 2.0
set engine_pattern {engine[^0-9]*([0-9]+)}

# Macros of one engine by stage: master, name pattern, name pattern to leave out.
set stages {
    input      {fakeregfile_128x64 {.}    {ifft|fifo}}
    radix5     {fakeregfile_64x64  {.}    {ifft}}
    fft_delay  {fakeregfile_32x46  {.}    {ifft}}
    coef       {fakeram_256x64     {.}    {}}
    reorder    {fakeram7_256x32    {.}    {}}
    ifft_delay {{fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {ifft} {}}
    fifo       {fakeregfile_128x64 {fifo} {ifft}}
}

# One band from west to east: space before the macro in um, stage and orientation. "fillN" takes N shares of
# the width that is left. Pairs face each other across the channel that holds their registers. R0 has the pins
# on the west edge.
set band_plan {
    {10     input      MY}
    {12     input      R0}
    {10     radix5     MY}
    {12     radix5     R0}
    {0      fft_delay  MY}
    {fill3  coef       R0}
    {0      reorder    MY}
    {12     reorder    R0}
    {10     ifft_delay R0}
    {0      ifft_delay MY}
    {10     ifft_delay R0}
    {fill2  fifo       R0}
}
set output_strip 10.0
set mouth_depth 2.0

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# PINS
set pin_track {0.012 0.048}           ;# M4 rows and M5 columns
set pin_pitch_west 1.44
set pin_pitch_east 1.152
set pin_pitch_south 1.152

# POWER GRID
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.096 pitch 10.8 offset 2.0}
set strap_m8 {width 1.6 spacing 1.0 pitch 10.8 offset 4.0}
set strap_m9 {width 1.6 spacing 1.0 pitch 21.6 offset 6.0}
set strap_sram {width 0.216 spacing 0.072 pitch 1.08 offset 0.3}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# PLACEMENT
set place_density 0.68

# SPARE CELLS
# Both three-engine layouts carry them. One cluster: master and count. Every spare input hangs on the cluster's low
# tie.
set spare_pitch 25.0              ;# um, the reach from any flop to a cluster
set spare_cluster {
    NAND2x1_ASAP7_75t_L 2
    NOR2x1_ASAP7_75t_L  2
    AND2x2_ASAP7_75t_L  1
    OR2x2_ASAP7_75t_L   1
    XOR2x1_ASAP7_75t_L  1
    INVx1_ASAP7_75t_L   2
    AOI21x1_ASAP7_75t_L 1
    OAI21x1_ASAP7_75t_L 1
    AOI22x1_ASAP7_75t_L 1
    AO22x1_ASAP7_75t_L  1
    BUFx2_ASAP7_75t_L   2
    SDFHx1_ASAP7_75t_L  2
    TIEHIx1_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_cover_limit 40          ;# clusters added for flops that a moved cluster left beyond the reach
set spare_cluster_rows 3          ;# rows that one cluster stacks its cells on
# Register groups that get a cluster of their own at their centre; a group in parentheses splits by its value.
set spare_groups {
    {^u_regport\.u_core\.}
    {^u_output\.}
    {^g_engine\[([0-9]+)\]\.u_engine\.u_control\.}
}

# SCAN
set scan_chains 16
set scan_port_chain 15
set scan_clock_port clk
set scan_port_clock reg_clk
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set async_inputs {rst_n reg_rst_n}
set lockup_latch DLLx1_ASAP7_75t_L

# TARGETS
set utilization_max 65.0
set slvt_max 32.0                 ;# percent of cells
set clock_pin_window 10.0         ;# um either side of the middle of the south edge

# DROP ANALYSIS
set feed_pitch 20.0               ;# um along each M9 strap, where the chip's next power layer crosses it
set sram_power 0.002              ;# W for each SRAM
set supply_volts 0.63             ;# slow corner of the libraries read
set layer_resistance {M8 8.4e-3 M9 8.9e-3}

# CLOCK TREE
set clock_wire_layer M5           ;# clock wires are estimated on M5, where the trunks run
set clock_slew 45.0               ;# ps at register pins at SS, for 60 ps at TT
set sram_clock_pins {clk rclk wclk}
set sram_clock_lead 50.0          ;# ps ahead of the registers that drive each SRAM, at SS
set sram_lead_allowance 40.0      ;# ps over the lead that one level of the tree may add
set trunk_scale 2                 ;# width and spacing of the trunks' rule
set setup_margin 10.0             ;# ps, what routing took from the slack at global route
set hold_margin 5.0               ;# ps
set port_clock_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set port_group_size 24            ;# registers on one port clock buffer
set port_group_height 20.0        ;# um, the tallest group
set port_tap_radius 40.0          ;# um from the registers to the net that feeds their buffer
set port_tap_trials 8             ;# best predictions tried for each buffer size
set port_clock_slew 32.0          ;# ps at the port registers at SS on placement estimates, for 60 ps at TT routed
set port_clock_offset 20.0        ;# ps from the mean on placement estimates, for the port rule of 33.3 ps

# ROUTING
set pin_column_margin 0.06        ;# um of M5 blockage either side of each SRAM pin column
set routed_setup_margin 2.0       ;# ps, on extracted wires
set routed_hold_margin 6.0        ;# ps, for 5 ps at sign-off, whose extraction read up to 0.8 ps less

# METAL REVISION
set metal_hold_rounds 3           ;# spare buffers put in front of one data pin at most

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
