// Behavioural model of the ASAP7 single-port RAM fakeram_256x64.
module fakeram_256x64 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [63:0]  wd_in,
  output reg  [63:0]  rd_out
);

  reg [63:0] memory [0:255];
  integer index;

  // An unknown enable or address spoils every word. The output is only
  // defined after a read, so any other clock edge leaves it unknown.
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in && (we_in === 1'bx || ^addr_in === 1'bx))) begin
      for (index = 0; index < 256; index = index + 1)
        memory[index] <= {64{1'bx}};
    end
    else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end

    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx)
      rd_out <= memory[addr_in];
    else
      rd_out <= {64{1'bx}};
  end

endmodule
