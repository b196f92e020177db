// Unit testbench of the three-multiplier product against the reference model.
module cmul3_tb #(
  parameter int TERM_WIDTH = 12,
  parameter int SHIFT = 10
);

  import cde_pkg::*;

  localparam int COUNT = 4096;

  logic                         clk = 1'b0;
  logic [23:0]                  data_in = '0;
  logic signed [TERM_WIDTH-1:0] term0 = '0;
  logic signed [TERM_WIDTH-1:0] term1 = '0;
  logic signed [TERM_WIDTH-1:0] term2 = '0;
  logic [23:0]                  data_out;

  always #1 clk = !clk;

  cde_cmul3 #(.DATA_WIDTH(12), .TERM_WIDTH(TERM_WIDTH), .SHIFT(SHIFT)) u_dut (
    .clk      (clk),
    .data_in  (data_in),
    .term0    (term0),
    .term1    (term1),
    .term2    (term2),
    .data_out (data_out)
  );

  // VECTORS
  // Each input line holds {data, term0, term1, term2}, the terms 21 bits wide.
  logic [86:0] stimulus [COUNT];
  logic [23:0] expected [COUNT];
  string       folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    $readmemh($sformatf("%s/cmul3_%0d_in.hex", folder, TERM_WIDTH), stimulus);
    $readmemh($sformatf("%s/cmul3_%0d_out.hex", folder, TERM_WIDTH), expected);
  end

  // STIMULUS AND CHECKS
  int passed = 0;
  int failed = 0;

  // The value applied in iteration n is taken at the edge that ends it, so
  // the output after that edge belongs to iteration n + 1 - CMUL3_LATENCY.
  initial begin
    for (int n = 0; n < COUNT + CMUL3_LATENCY; n++) begin
      if (n < COUNT) begin
        data_in <= stimulus[n][86:63];
        term0 <= TERM_WIDTH'(stimulus[n][62:42]);
        term1 <= TERM_WIDTH'(stimulus[n][41:21]);
        term2 <= TERM_WIDTH'(stimulus[n][20:0]);
      end
      @(posedge clk);
      @(negedge clk);
      if (n + 1 >= CMUL3_LATENCY && n + 1 - CMUL3_LATENCY < COUNT) begin
        if (data_out === expected[n + 1 - CMUL3_LATENCY]) begin
          passed = passed + 1;
        end else begin
          if (failed < 8) begin
            $display("product %0d: %h, expected %h", n + 1 - CMUL3_LATENCY, data_out,
                     expected[n + 1 - CMUL3_LATENCY]);
          end
          failed = failed + 1;
        end
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
