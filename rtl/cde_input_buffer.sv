// Three-slot input buffer of one engine and the reader that feeds the FFT.
module cde_input_buffer (
  input  logic        clk,            // free-running, write side and macros
  input  logic        engine_clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        frame_begin,
  input  logic        frame_real,
  input  logic [1:0]  frame_slot,
  output logic        fft_start,
  output logic        fft_tag,
  output logic [23:0] fft_data
);

  localparam int FRAME_LENGTH = 320;
  localparam int SLOT_PAIRS = 40;         // word pairs in a slot

  // WRITE REGISTERS
  // Even words go to one macro and odd words to the other, so the write is
  // registered once more here to drive both macros straight from flops.
  logic        write_even;
  logic        write_odd;
  logic [6:0]  write_address;
  logic [63:0] write_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_even <= 1'b0;
      write_odd <= 1'b0;
    end
    else begin
      write_even <= wr_en & ~wr_addr[0];
      write_odd <= wr_en & wr_addr[0];
    end
  end

  always_ff @(posedge clk) begin
    if (wr_en) begin
      write_address <= wr_addr[7:1];
      write_word <= wr_data;
    end
  end

  // READ SCHEDULE
  // Word w is requested in cycle 4w+1 of the frame, alternating between the
  // macros, and each macro holds its word for eight cycles, so sample n is
  // taken from cycle n+3 and enters the FFT in cycle n+4.
  logic [8:0] cycle;          // frame cycle, restarted by frame_begin
  logic       reading;
  logic       read_even;
  logic       read_odd;
  logic [6:0] read_address;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      cycle <= 9'(FRAME_LENGTH - 1);
    end
    else if (frame_begin) begin
      cycle <= 9'd1;
    end
    else begin
      cycle <= (cycle == 9'(FRAME_LENGTH - 1)) ? 9'd0 : cycle + 9'd1;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_even <= 1'b0;
      read_odd <= 1'b0;
    end
    else if (frame_begin) begin
      reading <= frame_real;
      read_even <= frame_real;
      read_odd <= 1'b0;
    end
    else begin
      reading <= reading & (cycle != 9'(FRAME_LENGTH - 4));
      read_even <= reading & (cycle[2:0] == 3'd0);
      read_odd <= reading & (cycle[2:0] == 3'd4);
    end
  end

  always_ff @(posedge engine_clk) begin
    if (frame_begin) begin
      read_address <= 7'(SLOT_PAIRS) * 7'(frame_slot);
    end
    else if (reading && cycle[2:0] == 3'd0) begin
      read_address <= read_address + 7'd1;
    end
  end

  // MACROS
  logic [63:0] even_word;
  logic [63:0] odd_word;

  cde_sram_rf128x64 u_even (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (write_even),
    .wr_addr (write_address),
    .wr_data (write_word),
    .wr_mask ({64{1'b1}}),
    .rd_en   (read_even),
    .rd_addr (read_address),
    .rd_data (even_word)
  );

  cde_sram_rf128x64 u_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (write_odd),
    .wr_addr (write_address),
    .wr_data (write_word),
    .wr_mask ({64{1'b1}}),
    .rd_en   (read_odd),
    .rd_addr (read_address),
    .rd_data (odd_word)
  );

  // SAMPLE SELECT
  // The last three samples of a frame are taken in the first cycles of the
  // next one, so the real flag for the select changes only at cycle 2.
  logic [2:0]  sample_index;  // macro and lane of the sample taken now
  logic        select_real;
  logic [63:0] word;
  logic [15:0] sample;

  assign sample_index = cycle[2:0] + 3'd5;
  assign word = sample_index[2] ? odd_word : even_word;
  assign sample = word[16*sample_index[1:0] +: 16];

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      select_real <= 1'b0;
    end
    else if (cycle == 9'd2) begin
      select_real <= frame_real;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (select_real) begin
      fft_data <= {sample[15], sample[15:8], 3'b000, sample[7], sample[7:0], 3'b000};
    end
    else begin
      fft_data <= '0;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      fft_start <= 1'b0;
      fft_tag <= 1'b0;
    end
    else begin
      fft_start <= (cycle == 9'd3);
      if (cycle == 9'd3) begin
        fft_tag <= select_real;
      end
    end
  end

endmodule
