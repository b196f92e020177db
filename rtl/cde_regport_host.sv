// Register port request and acknowledge logic on reg_clk.
module cde_regport_host (
  input  logic        reg_clk,
  input  logic        reg_rst,

  // HOST PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CROSSING TO THE CORE
  output logic        request,         // four-phase request level
  output logic        held_write,
  output logic [11:0] held_addr,
  output logic [31:0] held_wdata,
  output logic [31:0] held_staging,    // low coefficient word
  input  logic        core_ack,        // clk domain
  input  logic        core_busy,       // clk domain
  input  logic [31:0] core_rdata       // clk domain, stable while core_ack is high
);

  logic ack_sync;
  logic busy_sync;
  logic pending;       // accepted and not yet acknowledged
  logic accept;
  logic complete;
  logic coef_low_write;

  // RETURN SYNCHRONIZERS
  // These are not reset, so that they still show a core handshake that
  // outlives a register reset. The core raises core_busy a few clk cycles
  // after the request rises, well inside the register reset hold, so a
  // request cut short by the reset is seen as busy before the next one.
  cde_sync #(.WIDTH(2)) u_return_sync (
    .clk      (reg_clk),
    .rst      (1'b0),
    .async_in ({core_busy, core_ack}),
    .sync_out ({busy_sync, ack_sync})
  );

  // ACCEPT AND COMPLETE
  assign accept = reg_req && !reg_ack && !pending && !reg_rst;
  assign complete = pending && request && ack_sync;
  assign coef_low_write = reg_write && reg_addr[11:9] == 3'b100 && !reg_addr[0];

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      pending <= 1'b0;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end
    else begin
      reg_ack <= complete;

      if (accept) begin
        pending <= 1'b1;
      end
      else if (complete) begin
        pending <= 1'b0;
      end

      if (complete) begin
        request <= 1'b0;
      end
      else if ((accept || pending) && !ack_sync && !busy_sync) begin
        request <= 1'b1;
      end
    end
  end

  // HELD REQUEST
  // Held from the accept until the next accept, which comes only after the
  // core has taken this request. Not reset.
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
    if (accept && coef_low_write) begin
      held_staging <= reg_wdata;
    end
  end

  // READ DATA
  always_ff @(posedge reg_clk) begin
    if (complete && !reg_rst) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
