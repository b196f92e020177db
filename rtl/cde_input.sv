// Input unit that checks block framing and fills each engine's input buffer.
module cde_input #(
  parameter int NUM_ENGINES = 2
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic [16*NUM_ENGINES-1:0] smp_data,
  input  logic                      smp_valid,
  input  logic                      smp_start,
  output logic [NUM_ENGINES-1:0]    wr_en,
  output logic [8*NUM_ENGINES-1:0]  wr_addr,
  output logic [64*NUM_ENGINES-1:0] wr_data,
  output logic [NUM_ENGINES-1:0]    done,
  output logic [2*NUM_ENGINES-1:0]  done_slot,
  input  logic [3*NUM_ENGINES-1:0]  slot_busy,
  output logic                      err_start_early,
  output logic                      err_start_missing,
  output logic                      err_overflow,
  output logic                      block_accepted
);

  localparam int BLOCK_LENGTH = 320;
  localparam int SLOT_WORDS = 80;

  // PORT REGISTERS
  // The bus arrives with about two thirds of the cycle gone, so these flops
  // take the pins with no reset and no gate in front of them.
  logic [16*NUM_ENGINES-1:0] sample_q;
  logic                      valid_q;
  logic [NUM_ENGINES-1:0]    lane_valid_q;    // shift enable, one copy per lane
  logic                      start_q;
  logic                      reset_last;
  logic                      reset_q;         // beat taken in or just after reset

  always_ff @(posedge clk) begin
    sample_q <= smp_data;
    valid_q <= smp_valid;
    lane_valid_q <= {NUM_ENGINES{smp_valid}};
    start_q <= smp_start;
  end

  // The reset ends at the sixth edge after rst_n rises, and beats are taken
  // from the eighth, so the beat of the seventh edge is dropped as well.
  always_ff @(posedge clk) begin
    reset_last <= rst;
    reset_q <= rst | reset_last;
  end

  // FRAMING
  logic       receiving;
  logic       discarding;     // block started without a free slot
  logic [8:0] position;       // beats of the current block so far
  logic [1:0] slot;           // slot for the next block, round robin
  logic [7:0] word_address;

  logic beat;
  logic opening;
  logic continuing;
  logic word_full;
  logic closing;
  logic slot_taken;

  assign beat = valid_q & ~reset_q;
  assign opening = beat & start_q;
  assign continuing = beat & ~start_q & receiving;

  // An opening beat is sample 0, so only a continuing beat fills a word or ends a block.
  assign word_full = continuing & (position[1:0] == 2'd3);
  assign closing = continuing & (position == 9'(BLOCK_LENGTH - 1));

  always_comb begin
    slot_taken = 1'b0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      for (int index = 0; index < 3; index++) begin
        if (slot == 2'(index)) begin
          slot_taken = slot_taken | slot_busy[3*engine + index];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      receiving <= 1'b0;
      discarding <= 1'b0;
      position <= '0;
      slot <= '0;
    end
    else begin
      if (opening) begin
        receiving <= 1'b1;
        discarding <= slot_taken;
        position <= 9'd1;
      end
      else if (continuing) begin
        receiving <= ~closing;
        position <= position + 9'd1;
      end

      if (closing && !discarding) begin
        slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      word_address <= 8'(SLOT_WORDS) * 8'(slot);
    end
    else if (word_full) begin
      word_address <= word_address + 8'd1;
    end
  end

  // BUFFER WRITES
  // Each lane shifts on every valid beat, so sample i of a word lands at
  // [16i+15:16i] when its fourth sample is in. The write strobe picks out
  // only the words of an accepted block.
  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_lane
    logic [63:0] lane_word;

    always_ff @(posedge clk) begin
      if (lane_valid_q[engine]) begin
        lane_word <= {sample_q[16*engine +: 16], lane_word[63:16]};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        wr_en[engine] <= 1'b0;
        done[engine] <= 1'b0;
      end
      else begin
        wr_en[engine] <= word_full & ~discarding;
        done[engine] <= closing & ~discarding;
      end
    end

    always_ff @(posedge clk) begin
      if (word_full) begin
        wr_addr[8*engine +: 8] <= word_address;
      end
      if (closing) begin
        done_slot[2*engine +: 2] <= slot;
      end
    end

    assign wr_data[64*engine +: 64] = lane_word;
  end

  // ERRORS
  always_ff @(posedge clk) begin
    if (rst) begin
      err_start_early <= 1'b0;
      err_start_missing <= 1'b0;
      err_overflow <= 1'b0;
      block_accepted <= 1'b0;
    end
    else begin
      err_start_early <= opening & receiving;
      err_start_missing <= beat & ~start_q & ~receiving;
      err_overflow <= closing & discarding;
      block_accepted <= closing & ~discarding;
    end
  end

endmodule
