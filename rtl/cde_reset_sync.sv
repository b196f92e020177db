// Reset synchronizer with a four-cycle hold and an active-high output.
// With ASYNC_ASSERT the two synchronizer flops clear as soon as the input
// falls, so the output asserts at once and the logic behind it is reset on
// the first clock edge after the fall; it still releases through the
// synchronizer and the hold. Without it the output asserts on the third edge
// after the fall.
module cde_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic capture;        // may go metastable
  logic settled;
  logic [2:0] hold;     // release delay after the synchronizer
  logic reset_out;

  // SYNCHRONIZER
  if (ASYNC_ASSERT) begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n_async) begin
      if (!rst_n_async) begin
        capture <= 1'b0;
        settled <= 1'b0;
      end
      else begin
        capture <= rst_n_async;
        settled <= capture;
      end
    end
  end
  else begin : g_sync_assert
    always_ff @(posedge clk) begin
      capture <= rst_n_async;
      settled <= capture;
    end
  end

  // HOLD
  // A low settled value clears the whole hold chain at once, so the reset
  // never releases early.
  always_ff @(posedge clk) begin
    hold[0] <= settled;
    hold[1] <= settled & hold[0];
    hold[2] <= settled & hold[1];
    reset_out <= ~(settled & hold[2]);
  end

  if (ASYNC_ASSERT) begin : g_async_output
    assign rst = reset_out | ~settled;
  end
  else begin : g_sync_output
    assign rst = reset_out;
  end

endmodule
