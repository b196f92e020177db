// Behavioural model of the ASAP7 two-port register file fakeregfile_32x46.
module fakeregfile_32x46 (
  input  wire         wclk,
  input  wire         wen_in,
  input  wire [4:0]   waddr_in,
  input  wire [45:0]  wdata_in,
  input  wire [45:0]  wmask_in,   // 1 writes the bit
  input  wire         rclk,
  input  wire         ren_in,
  input  wire [4:0]   raddr_in,
  output reg  [45:0]  rdata_out
);

  reg [45:0] memory [0:31];
  integer index;

  // WRITE PORT
  // An unknown enable or address spoils every word, as the array would be.
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in && ^waddr_in === 1'bx)) begin
      for (index = 0; index < 32; index = index + 1)
        memory[index] <= {46{1'bx}};
    end
    else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // The output is only defined after a read, so a clock edge without one
  // leaves it unknown.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx)
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= {46{1'bx}};
  end

endmodule
