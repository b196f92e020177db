// Top level of the chromatic dispersion equalizer slice.
module cde_slice #(
  parameter int NUM_ENGINES = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [16*NUM_ENGINES-1:0] smp_data,
  input  logic                      smp_valid,
  input  logic                      smp_start,
  output logic [39:0]               out_data,
  output logic                      out_valid,
  output logic                      out_start,
  output logic [23:0]               out_side,
  input  logic                      reg_clk,
  input  logic                      reg_rst_n,
  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [11:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata,
  input  logic                      scan_en,
  input  logic [15:0]               scan_in,
  output logic [15:0]               scan_out
);

  // RESETS
  logic rst;
  logic reg_rst;

  cde_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst)
  );

  // The register reset asserts at once, so that no access that it cuts is
  // acknowledged after reg_rst_n has fallen.
  cde_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_register_reset (
    .clk         (reg_clk),
    .rst_n_async (reg_rst_n),
    .rst         (reg_rst)
  );

  // INPUT UNIT
  logic [NUM_ENGINES-1:0]    buffer_wr_en;
  logic [8*NUM_ENGINES-1:0]  buffer_wr_addr;
  logic [64*NUM_ENGINES-1:0] buffer_wr_data;
  logic [NUM_ENGINES-1:0]    block_done;
  logic [2*NUM_ENGINES-1:0]  block_done_slot;
  logic [3*NUM_ENGINES-1:0]  slot_busy;
  logic                      err_start_early;
  logic                      err_start_missing;
  logic                      err_overflow;
  logic                      block_accepted;

  cde_input #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_input (
    .clk               (clk),
    .rst               (rst),
    .smp_data          (smp_data),
    .smp_valid         (smp_valid),
    .smp_start         (smp_start),
    .wr_en             (buffer_wr_en),
    .wr_addr           (buffer_wr_addr),
    .wr_data           (buffer_wr_data),
    .done              (block_done),
    .done_slot         (block_done_slot),
    .slot_busy         (slot_busy),
    .err_start_early   (err_start_early),
    .err_start_missing (err_start_missing),
    .err_overflow      (err_overflow),
    .block_accepted    (block_accepted)
  );

  // ENGINES
  logic [NUM_ENGINES-1:0]    fifo_ready;
  logic [NUM_ENGINES-1:0]    fifo_read;
  logic [NUM_ENGINES-1:0]    fifo_data_valid;
  logic [60*NUM_ENGINES-1:0] fifo_data;
  logic                      coef_req;
  logic                      coef_write;
  logic [7:0]                coef_addr;
  logic [63:0]               coef_wdata;
  logic [NUM_ENGINES-1:0]    coef_done;
  logic [63:0]               coef_rdata [NUM_ENGINES];
  logic [NUM_ENGINES-1:0]    engine_active;
  logic                      group_active;
  logic [NUM_ENGINES-1:0]    engine_busy;
  logic [NUM_ENGINES-1:0]    engine_waiting;
  logic [NUM_ENGINES-1:0]    engine_running;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    cde_engine u_engine (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .in_wr_en        (buffer_wr_en[engine]),
      .in_wr_addr      (buffer_wr_addr[8*engine +: 8]),
      .in_wr_data      (buffer_wr_data[64*engine +: 64]),
      .in_done         (block_done[engine]),
      .in_done_slot    (block_done_slot[2*engine +: 2]),
      .in_slot_busy    (slot_busy[3*engine +: 3]),
      .fifo_ready      (fifo_ready[engine]),
      .fifo_read       (fifo_read[engine]),
      .fifo_data_valid (fifo_data_valid[engine]),
      .fifo_data       (fifo_data[60*engine +: 60]),
      .coef_req        (coef_req),
      .coef_write      (coef_write),
      .coef_addr       (coef_addr),
      .coef_wdata      (coef_wdata),
      .coef_done       (coef_done[engine]),
      .coef_rdata      (coef_rdata[engine]),
      .busy            (engine_busy[engine]),
      .waiting         (engine_waiting[engine]),
      .running         (engine_running[engine]),
      .active          (engine_active[engine]),
      .group_active    (group_active)
    );
  end

  // ENGINE SCHEDULE
  // The engines run and stop together, so that their frames stay in step
  // and the output unit reads each block before its engine writes over it.
  assign group_active = |engine_active;

  // OUTPUT UNIT
  // The engines return a FIFO word three cycles after the read request.
  cde_output #(
    .NUM_ENGINES  (NUM_ENGINES),
    .READ_LATENCY (3)
  ) u_output (
    .clk             (clk),
    .rst             (rst),
    .fifo_ready      (fifo_ready),
    .fifo_read       (fifo_read),
    .fifo_data_valid (fifo_data_valid),
    .fifo_data       (fifo_data),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_start       (out_start),
    .out_side        (out_side)
  );

  // REGISTER PORT
  // Every engine holds the same coefficients, so reads come from engine 0.
  cde_regport #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_regport (
    .reg_clk           (reg_clk),
    .reg_rst           (reg_rst),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .rst               (rst),
    .coef_req          (coef_req),
    .coef_write        (coef_write),
    .coef_addr         (coef_addr),
    .coef_wdata        (coef_wdata),
    .coef_done         (coef_done),
    .coef_rdata        (coef_rdata[0]),
    .engine_busy       (engine_busy),
    .engine_waiting    (engine_waiting),
    .engine_running    (engine_running),
    .err_start_early   (err_start_early),
    .err_start_missing (err_start_missing),
    .err_overflow      (err_overflow),
    .block_accepted    (block_accepted)
  );

  // SCAN
  // The chains are stitched after synthesis and drive scan_out then.
  assign scan_out = '0;

endmodule
