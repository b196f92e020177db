// Reset synchronizer with a four-cycle hold and a synchronous active-high output.
module cde_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic capture;        // may go metastable
  logic settled;
  logic [2:0] hold;     // release delay after the synchronizer
  logic reset_out;

  // SYNCHRONIZER
  always_ff @(posedge clk) begin
    capture <= rst_n_async;
    settled <= capture;
  end

  // HOLD
  // A low settled value clears the whole hold chain at once, so the reset
  // asserts two cycles after the input falls and never releases early.
  always_ff @(posedge clk) begin
    hold[0] <= settled;
    hold[1] <= settled & hold[0];
    hold[2] <= settled & hold[1];
    reset_out <= ~(settled & hold[2]);
  end

  assign rst = reset_out;

endmodule
