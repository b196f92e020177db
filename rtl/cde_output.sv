// Output unit that merges the engine FIFOs in block order onto the output bus.
module cde_output #(
  parameter int NUM_ENGINES  = 2,
  parameter int READ_LATENCY = 3     // fifo_read to fifo_data_valid, cycles
) (
  input  logic                      clk,
  input  logic                      rst,

  // ENGINE FIFOS
  input  logic [NUM_ENGINES-1:0]    fifo_ready,
  output logic [NUM_ENGINES-1:0]    fifo_read,
  input  logic [NUM_ENGINES-1:0]    fifo_data_valid,
  input  logic [60*NUM_ENGINES-1:0] fifo_data,

  // OUTPUT BUS
  output logic [39:0]               out_data,
  output logic                      out_valid,
  output logic                      out_start,
  output logic [23:0]               out_side
);

  localparam int WORDS_PER_BLOCK = 64;
  localparam int BEATS_PER_BLOCK = 96;

  // Words in flight from a read to the buffer are READ_LATENCY plus the
  // input register, and the buffer must cover that round trip at two words
  // per three beats.
  localparam int DEPTH = READ_LATENCY + 5;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [NUM_ENGINES-1:0] turn;             // one-hot engine whose block is read
  logic [5:0]             words_issued;
  logic [COUNT_BITS-1:0]  reserved;         // words in flight or buffered
  logic                   issue;

  logic                   in_valid;
  logic [59:0]            in_word;
  logic [59:0]            word_or;

  logic [59:0]            buffer [DEPTH];
  logic [DEPTH-1:0]       write_select;     // one-hot write position
  logic [DEPTH-1:0]       head_select;      // one-hot head position
  logic [DEPTH-1:0]       next_select;      // one after the head
  logic [COUNT_BITS-1:0]  count;            // words in the buffer
  logic [1:0]             phase;            // beat within a pair of words
  logic [6:0]             beat_count;
  logic                   emit;
  logic                   pop;
  logic [59:0]            head_word;
  logic [19:0]            next_sample;
  logic [39:0]            beat_data;

  // READ ISSUE
  assign issue = |(fifo_ready & turn) && reserved < COUNT_BITS'(DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= NUM_ENGINES'(1);
      words_issued <= '0;
      fifo_read <= '0;
    end
    else begin
      fifo_read <= issue ? turn : '0;
      if (issue) begin
        words_issued <= words_issued + 1'b1;
        if (words_issued == 6'(WORDS_PER_BLOCK - 1)) begin
          turn <= {turn[NUM_ENGINES-2:0], turn[NUM_ENGINES-1]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end
    else begin
      reserved <= reserved + COUNT_BITS'(issue) - COUNT_BITS'(pop);
    end
  end

  // RETURNED WORDS
  always_comb begin
    word_or = '0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      word_or = word_or | (fifo_data[60*engine +: 60] & {60{fifo_data_valid[engine]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end
    else begin
      in_valid <= |fifo_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_word <= word_or;
  end

  // WORD BUFFER
  // A ring with one-hot pointers, so that neither the write enables nor the
  // beat multiplexer wait for this cycle's pop decision.
  assign emit = phase == 2'd1 ? count >= COUNT_BITS'(2) : count != '0;
  assign pop = emit && phase != 2'd0;

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (in_valid && write_select[index]) begin
        buffer[index] <= in_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= DEPTH'(1);
      head_select <= DEPTH'(1);
      next_select <= DEPTH'(2);
      count <= '0;
      phase <= '0;
    end
    else begin
      if (in_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        head_select <= next_select;
        next_select <= {next_select[DEPTH-2:0], next_select[DEPTH-1]};
      end
      count <= count + COUNT_BITS'(in_valid) - COUNT_BITS'(pop);
      if (emit) begin
        phase <= phase == 2'd2 ? 2'd0 : phase + 1'b1;
      end
    end
  end

  // BEAT
  always_comb begin
    head_word = '0;
    next_sample = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_word = head_word | (buffer[index] & {60{head_select[index]}});
      next_sample = next_sample | (buffer[index][19:0] & {20{next_select[index]}});
    end
  end

  always_comb begin
    case (phase)
      2'd0: beat_data = head_word[39:0];
      2'd1: beat_data = {next_sample, head_word[59:40]};
      default: beat_data = head_word[59:20];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_data <= '0;
    end
    else begin
      out_valid <= emit;
      out_start <= emit && beat_count == '0;
      out_data <= emit ? beat_data : '0;
      if (emit) begin
        beat_count <= beat_count == 7'(BEATS_PER_BLOCK - 1) ? '0 : beat_count + 1'b1;
      end
    end
  end

  assign out_side = '0;

endmodule
