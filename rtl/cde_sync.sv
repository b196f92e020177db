// Two-flop synchronizer for level signals entering the clk domain.
module cde_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] capture;   // may go metastable
  logic [WIDTH-1:0] settled;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= '0;
      settled <= '0;
    end
    else begin
      capture <= async_in;
      settled <= capture;
    end
  end

  assign sync_out = settled;

endmodule
