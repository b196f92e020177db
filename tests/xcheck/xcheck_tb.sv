`timescale 1ns/1ps

module xcheck_tb;

  localparam int NUM_ENGINES = 2;
  localparam int LANES = NUM_ENGINES;
  localparam int BLOCK_LENGTH = 320;
  localparam int BLOCKS = 60;              // blocks in the vector file
  localparam int OUTPUT_BEATS = 96;
  localparam int COEFFICIENTS = 256;
  localparam int ACK_LIMIT = 40;           // reg_clk cycles for one access
  localparam int OUTPUT_LIMIT = 4000;      // clk cycles from the last input beat to the last output beat
  localparam int ERROR_LIMIT = 10;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_SCRATCH = 12'h005;
  localparam logic [11:0] ADDR_COEF = 12'h800;

  string cases = "tests/cases";
  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    $error("FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("xcheck: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always begin
    #0.333 clk = 1'b1;
    #0.334 clk = 1'b0;
  end

  // The register clock starts 1.3 ns in so that its edges miss the core clock's.
  initial begin
    #1.3;
    forever begin
      reg_clk = 1'b1;
      #2.0;
      reg_clk = 1'b0;
      #2.0;
    end
  end

  // DESIGN
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [16*LANES-1:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic smp_start = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [39:0] out_data;
  wire out_valid;
  wire out_start;
  wire [23:0] out_side;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  cde_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_start(smp_start),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_start(out_start),
    .out_side(out_side),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // OUTPUT MONITORS
  // Outputs are sampled at the falling edge of their clock, half a cycle after the flops that drive them.
  bit checking = 1'b0;
  bit acknowledged = 1'b0;
  int core_samples = 0;
  int port_samples = 0;
  int beats = 0;
  int starts = 0;
  int acknowledges = 0;

  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown({out_valid, out_start}))
        fail($sformatf("out_valid %b, out_start %b", out_valid, out_start));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out %h", scan_out));
      if ($isunknown(out_side))
        fail($sformatf("out_side %h", out_side));
      if ($isunknown(out_data))
        fail($sformatf("out_data %h %s", out_data, out_valid === 1'b1 ? "in a beat" : "between beats"));
      if (out_valid === 1'b1)
        beats++;
      if (out_start === 1'b1)
        starts++;
    end
  end

  // reg_rdata has no reset, and the interface defines it only from the first acknowledge on, so it is checked
  // from then.
  always @(negedge reg_clk) begin
    if (checking) begin
      port_samples++;
      if ($isunknown(reg_ack))
        fail($sformatf("reg_ack %b", reg_ack));
      if (reg_ack === 1'b1)
        acknowledged = 1'b1;
      if ((acknowledged || reg_ack === 1'b1) && $isunknown(reg_rdata))
        fail($sformatf("reg_rdata %h %s", reg_rdata, reg_ack === 1'b1 ? "with reg_ack" : "held after an acknowledge"));
      if (reg_ack === 1'b1)
        acknowledges++;
    end
  end

  // REGISTER PORT
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] word);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b1)
      fail($sformatf("no acknowledge to the access of 0x%h", address));
    word = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'b0;
  endtask

  // SAMPLES
  task automatic send_group(input logic [15:0] samples [BLOCKS*BLOCK_LENGTH]);
    for (int position = 0; position < BLOCK_LENGTH; position++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_start = position == 0;
      for (int lane = 0; lane < LANES; lane++)
        smp_data[16*lane +: 16] = samples[lane*BLOCK_LENGTH + position];
    end
    @(negedge clk);
    smp_valid = 1'b0;
    smp_start = 1'b0;
    smp_data = '0;
  endtask

  // RUN
  logic [63:0] coefficients [COEFFICIENTS];
  logic [15:0] samples [BLOCKS*BLOCK_LENGTH];

  initial begin
    logic [31:0] word;
    int waited;

    void'($value$plusargs("cases=%s", cases));
    $readmemh({cases, "/coef.hex"}, coefficients);
    $readmemh({cases, "/blocks_in.hex"}, samples);

    // RESETS
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    @(posedge reg_clk);
    reg_rst_n = 1'b1;

    // The core reset ends six clk cycles after rst_n rises and the port reset six reg_clk cycles after reg_rst_n.
    repeat (8) @(posedge reg_clk);
    checking = 1'b1;
    $display("xcheck: resets ended at %0.3f ns", $realtime);

    // REGISTERS
    access(1'b0, ADDR_ID, '0, word);
    access(1'b1, ADDR_SCRATCH, 32'h5A5A_A5A5, word);
    access(1'b0, ADDR_SCRATCH, '0, word);
    for (int index = 0; index < COEFFICIENTS; index++) begin
      access(1'b1, ADDR_COEF + 12'(2*index), coefficients[index][31:0], word);
      access(1'b1, ADDR_COEF + 12'(2*index + 1), coefficients[index][63:32], word);
    end
    access(1'b0, ADDR_COEF + 12'(2*(COEFFICIENTS - 1) + 1), '0, word);

    // TRAFFIC
    send_group(samples);
    waited = 0;
    while (beats < LANES*OUTPUT_BEATS && waited < OUTPUT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    repeat (20) @(negedge clk);
    access(1'b0, ADDR_STATUS, '0, word);
    repeat (2) @(negedge reg_clk);

    // RESULT
    if (beats != LANES*OUTPUT_BEATS || starts != LANES)
      fail($sformatf("%0d output beats and %0d starts, expected %0d and %0d", beats, starts,
                     LANES*OUTPUT_BEATS, LANES));
    $display("xcheck: %0d clk and %0d reg_clk samples, %0d beats, %0d acknowledges, %0d errors", core_samples,
             port_samples, beats, acknowledges, error_count);
    if (error_count == 0)
      $display("xcheck: passed");
    $finish;
  end

endmodule
