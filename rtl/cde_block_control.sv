// Block queue, frame schedule, in-flight count and clock enable of one engine.
// Every engine's clock enable follows the same group activity, so all
// engines start and stop at the same frame ends and keep one frame phase.
module cde_block_control (
  input  logic       clk,
  input  logic       rst,
  input  logic       in_done,
  input  logic [1:0] in_done_slot,
  output logic [2:0] slot_busy,
  input  logic       block_retired,   // from the engine clock, last FIFO word has left
  output logic       run,             // engine clock enable
  output logic       frame_begin,     // first cycle of a frame
  output logic       frame_real,
  output logic [1:0] frame_slot,
  output logic       busy,
  output logic       waiting,
  output logic       running,
  output logic       active,          // a block is waiting or in flight
  input  logic       group_active     // some engine's block is waiting or in flight
);

  localparam int FRAME_LENGTH = 320;

  // A slot is handed back a fifth of the way into its read frame. The input
  // unit can't overtake the reader, since it writes at most one sample a
  // cycle and starts behind it. Held to the end of the frame, a slot that was
  // read a frame late would still be busy when its next block starts.
  localparam int RELEASE_PHASE = 64;

  logic [8:0] phase;
  logic       phase_end;        // phase 319
  logic       phase_before_end; // phase 318
  logic [3:0] in_flight;

  // BLOCK QUEUE
  logic [1:0] queue_slot [3];
  logic [1:0] queue_write;      // ring positions
  logic [1:0] queue_read;
  logic [1:0] queue_count;
  logic       frame_start;
  logic       take;

  assign frame_start = run & phase_end;
  assign take = frame_start & (queue_count != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end
    else if (in_done && !take) begin
      queue_count <= queue_count + 2'd1;
    end
    else if (take && !in_done) begin
      queue_count <= queue_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
    end
    else begin
      if (in_done) begin
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end
      if (take) begin
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_done) begin
      queue_slot[queue_write] <= in_done_slot;
    end
  end

  // FRAME SCHEDULE
  // The engine stops only at the end of a frame, holding phase 319, so the
  // first edge after a wake starts a frame and the pipeline never sees a
  // frame cut short. It runs while any engine has a block waiting or in
  // flight, so an engine with nothing of its own runs empty frames beside
  // the others rather than falling out of step with them.
  logic idle;

  assign idle = (in_flight == 4'd0) & (queue_count == 2'd0);
  assign active = ~idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 9'(FRAME_LENGTH - 1);
      phase_end <= 1'b1;
      phase_before_end <= 1'b0;
    end
    else if (run) begin
      phase <= phase_end ? 9'd0 : phase + 9'd1;
      phase_end <= phase_before_end;
      phase_before_end <= (phase == 9'(FRAME_LENGTH - 3));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
    end
    else begin
      run <= (run & ~phase_before_end) | group_active;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_begin <= 1'b0;
      frame_real <= 1'b0;
    end
    else begin
      frame_begin <= frame_start;
      if (frame_start) begin
        frame_real <= take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      for (int index = 0; index < 3; index++) begin
        if (queue_read == 2'(index)) begin
          frame_slot <= queue_slot[index];
        end
      end
    end
  end

  // SLOT OCCUPANCY
  logic release_slot;

  assign release_slot = run & frame_real & (phase == 9'(RELEASE_PHASE));

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= '0;
    end
    else begin
      for (int index = 0; index < 3; index++) begin
        if (in_done && in_done_slot == 2'(index)) begin
          slot_busy[index] <= 1'b1;
        end
        else if (release_slot && frame_slot == 2'(index)) begin
          slot_busy[index] <= 1'b0;
        end
      end
    end
  end

  // IN-FLIGHT COUNT
  // The retire pulse comes from an engine-clock flop, so it is counted only
  // on an edge that the engine sees.
  logic retire;

  assign retire = block_retired & run;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end
    else if (take && !retire) begin
      in_flight <= in_flight + 4'd1;
    end
    else if (retire && !take) begin
      in_flight <= in_flight - 4'd1;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      waiting <= 1'b0;
      running <= 1'b0;
    end
    else begin
      busy <= (in_flight != 4'd0);
      waiting <= (queue_count != 2'd0);
      running <= run;
    end
  end

endmodule
