// One overlap-save engine: input buffer, FFT-320, coefficient multiply, reorder, IFFT-256 and output FIFO.
module cde_engine (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_wr_en,
  input  logic [7:0]  in_wr_addr,
  input  logic [63:0] in_wr_data,
  input  logic        in_done,
  input  logic [1:0]  in_done_slot,
  output logic [2:0]  in_slot_busy,
  output logic        fifo_ready,
  input  logic        fifo_read,
  output logic        fifo_data_valid,
  output logic [59:0] fifo_data,
  input  logic        coef_req,
  input  logic        coef_write,
  input  logic [7:0]  coef_addr,
  input  logic [63:0] coef_wdata,
  output logic        coef_done,
  output logic [63:0] coef_rdata,
  output logic        busy,
  output logic        waiting,
  output logic        running,
  output logic        active,          // a block of this engine is waiting or in flight
  input  logic        group_active     // some engine's block is waiting or in flight
);

  // BLOCK CONTROL
  logic       run;
  logic       frame_begin;
  logic       frame_real;
  logic [1:0] frame_slot;
  logic       block_retired;

  cde_block_control u_control (
    .clk           (clk),
    .rst           (rst),
    .in_done       (in_done),
    .in_done_slot  (in_done_slot),
    .slot_busy     (in_slot_busy),
    .block_retired (block_retired),
    .run           (run),
    .frame_begin   (frame_begin),
    .frame_real    (frame_real),
    .frame_slot    (frame_slot),
    .busy          (busy),
    .waiting       (waiting),
    .running       (running),
    .active        (active),
    .group_active  (group_active)
  );

  // CLOCK GATES
  // Every gate is forced on during reset so that a stopped engine is
  // cleared too. The IFFT gate hangs below the engine gate, so a stopped
  // engine also stops the IFFT wherever it is in its frame.
  logic engine_enable;
  logic engine_clk;
  logic coef_enable;
  logic coef_clk;
  logic coef_active;
  logic advance;
  logic ifft_enable;
  logic ifft_clk;

  assign engine_enable = run | rst;
  assign coef_enable = run | rst | coef_req | coef_active;
  assign ifft_enable = advance | rst;

  cde_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  cde_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_enable),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  cde_clock_gate u_ifft_gate (
    .clk         (engine_clk),
    .enable      (ifft_enable),
    .test_enable (scan_en),
    .gated_clk   (ifft_clk)
  );

  // INPUT BUFFER
  logic        fft_in_start;
  logic        fft_in_tag;
  logic [23:0] fft_in_data;

  cde_input_buffer u_buffer (
    .clk         (clk),
    .engine_clk  (engine_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .wr_en       (in_wr_en),
    .wr_addr     (in_wr_addr),
    .wr_data     (in_wr_data),
    .frame_begin (frame_begin),
    .frame_real  (frame_real),
    .frame_slot  (frame_slot),
    .fft_start   (fft_in_start),
    .fft_tag     (fft_in_tag),
    .fft_data    (fft_in_data)
  );

  // FFT
  logic        fft_out_start;
  logic        fft_out_tag;
  logic [23:0] fft_out_data;

  cde_fft320 u_fft (
    .clk       (engine_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_start  (fft_in_start),
    .in_tag    (fft_in_tag),
    .in_data   (fft_in_data),
    .out_start (fft_out_start),
    .out_tag   (fft_out_tag),
    .out_data  (fft_out_data)
  );

  // COEFFICIENT MULTIPLY
  // The multiply is told of engine edges by run alone. Every flop that this
  // steers is cleared in reset anyway, and it keeps the reset tree out of the
  // RAM request paths.
  logic        product_valid;
  logic [7:0]  product_index;
  logic        product_start;
  logic        product_tag;
  logic [23:0] product_data;

  cde_coef_multiply u_multiply (
    .clk           (engine_clk),
    .coef_clk      (coef_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .engine_run    (run),
    .fft_start     (fft_out_start),
    .fft_tag       (fft_out_tag),
    .fft_data      (fft_out_data),
    .coef_req      (coef_req),
    .coef_write    (coef_write),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_done     (coef_done),
    .coef_rdata    (coef_rdata),
    .coef_active   (coef_active),
    .product_valid (product_valid),
    .product_index (product_index),
    .product_start (product_start),
    .product_tag   (product_tag),
    .product_data  (product_data)
  );

  // REORDER
  logic        ifft_in_start;
  logic        ifft_in_tag;
  logic [23:0] ifft_in_data;

  cde_reorder u_reorder (
    .clk           (engine_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .product_valid (product_valid),
    .product_index (product_index),
    .product_start (product_start),
    .product_tag   (product_tag),
    .product_data  (product_data),
    .advance       (advance),
    .ifft_start    (ifft_in_start),
    .ifft_tag      (ifft_in_tag),
    .ifft_data     (ifft_in_data)
  );

  // IFFT
  logic        ifft_out_start;
  logic        ifft_out_tag;
  logic [23:0] ifft_out_data;

  cde_ifft256 u_ifft (
    .clk       (ifft_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_start  (ifft_in_start),
    .in_tag    (ifft_in_tag),
    .in_data   (ifft_in_data),
    .out_start (ifft_out_start),
    .out_tag   (ifft_out_tag),
    .out_data  (ifft_out_data)
  );

  // OUTPUT FIFO
  cde_output_fifo u_fifo (
    .clk             (engine_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .advance         (advance),
    .ifft_start      (ifft_out_start),
    .ifft_tag        (ifft_out_tag),
    .ifft_data       (ifft_out_data),
    .fifo_ready      (fifo_ready),
    .fifo_read       (fifo_read),
    .fifo_data_valid (fifo_data_valid),
    .fifo_data       (fifo_data),
    .block_retired   (block_retired)
  );

endmodule
