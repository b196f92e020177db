// Unit testbench of the W8 and W16 constant twiddle products against the reference model.
module constant_twiddle_tb #(
  parameter int POINTS = 16,
  parameter bit INVERSE = 1'b0
);

  import cde_pkg::*;

  localparam int INDEX_WIDTH = $clog2(POINTS / 2);
  localparam int COUNT = POINTS / 2 * 256;

  logic                   clk = 1'b0;
  logic [INDEX_WIDTH-1:0] index = '0;
  logic [23:0]            data_in = '0;
  logic [23:0]            data_out;

  always #1 clk = !clk;

  cde_constant_twiddle #(.POINTS(POINTS), .INVERSE(INVERSE)) u_dut (
    .clk      (clk),
    .index    (index),
    .data_in  (data_in),
    .data_out (data_out)
  );

  // VECTORS
  // Each input line holds {index, data}, the index in the top four bits.
  logic [27:0] stimulus [COUNT];
  logic [23:0] expected [COUNT];
  string       folder;
  string       name;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    name = $sformatf("%s/twiddle%0d_%s", folder, POINTS, INVERSE ? "inverse" : "forward");
    $readmemh({name, "_in.hex"}, stimulus);
    $readmemh({name, "_out.hex"}, expected);
  end

  // STIMULUS AND CHECKS
  // The output after the edge that ends iteration n belongs to iteration
  // n + 1 - CMUL3_LATENCY.
  int passed = 0;
  int failed = 0;

  initial begin
    for (int n = 0; n < COUNT + CMUL3_LATENCY; n++) begin
      if (n < COUNT) begin
        index <= INDEX_WIDTH'(stimulus[n][27:24]);
        data_in <= stimulus[n][23:0];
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
