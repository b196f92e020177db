// Core side of the register port with the registers and the coefficient broadcast.
module cde_regport_core #(
  parameter int NUM_ENGINES = 2
) (
  input  logic                   clk,
  input  logic                   rst,

  // CROSSING FROM THE HOST
  input  logic                   host_request,    // reg_clk domain
  input  logic                   host_write,      // reg_clk domain, held
  input  logic [11:0]            host_addr,       // reg_clk domain, held
  input  logic [31:0]            host_wdata,      // reg_clk domain, held
  input  logic [31:0]            host_staging,    // reg_clk domain, held
  output logic                   core_ack,
  output logic                   core_busy,
  output logic [31:0]            core_rdata,      // held while core_ack is high

  // COEFFICIENT BROADCAST
  output logic                   coef_req,
  output logic                   coef_write,
  output logic [7:0]             coef_addr,
  output logic [63:0]            coef_wdata,
  input  logic [NUM_ENGINES-1:0] coef_done,
  input  logic [63:0]            coef_rdata,      // engine 0

  // STATUS AND EVENTS
  input  logic [NUM_ENGINES-1:0] engine_busy,
  input  logic [NUM_ENGINES-1:0] engine_waiting,
  input  logic [NUM_ENGINES-1:0] engine_running,
  input  logic                   err_start_early,
  input  logic                   err_start_missing,
  input  logic                   err_overflow,
  input  logic                   block_accepted
);

  localparam logic [31:0] ID_VALUE = 32'h0CDE_0000 | 32'(NUM_ENGINES);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    COEF_WAIT,
    ACK
  } state_t;

  state_t state;

  logic                   request_sync;
  logic [3:0]             settle_count;     // cycles since the core reset ended
  logic                   ready;
  logic                   take;

  logic                   access_write;
  logic [11:0]            access_addr;
  logic [31:0]            access_wdata;

  logic                   select_coef;
  logic                   select_coef_high;
  logic                   select_id;
  logic                   select_status;
  logic                   select_errors;
  logic                   select_error_count;
  logic                   select_block_count;
  logic                   select_scratch;

  logic [NUM_ENGINES-1:0] done_seen;
  logic                   all_done;

  logic [2:0]             status;
  logic [2:0]             error_events;
  logic                   block_event;
  logic [1:0]             error_increment;
  logic [2:0]             errors;
  logic [15:0]            error_count;
  logic [31:0]            block_count;
  logic [31:0]            scratch;
  logic [16:0]            error_sum;

  logic                   write_errors;
  logic                   write_error_count;
  logic                   write_block_count;
  logic                   write_scratch;
  logic [31:0]            register_value;

  // REQUEST SYNCHRONIZER
  cde_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (host_request),
    .sync_out (request_sync)
  );

  // SETTLE DELAY
  // A request is taken only 15 cycles after the core reset ends. An access
  // performed again after a core reset then cannot change core_rdata while
  // an acknowledge of the first attempt may still be on its way to reg_clk.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= '0;
    end
    else if (!ready) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  assign ready = &settle_count;
  assign take = state == IDLE && ready && request_sync;

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      core_busy <= 1'b0;
      core_ack <= 1'b0;
      coef_req <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= DECODE;
            core_busy <= 1'b1;
          end
        end

        DECODE: begin
          state <= EXECUTE;
        end

        EXECUTE: begin
          if (select_coef && (select_coef_high || !access_write)) begin
            state <= COEF_WAIT;
            coef_req <= 1'b1;
          end
          else begin
            state <= ACK;
            core_ack <= 1'b1;
          end
        end

        COEF_WAIT: begin
          if (all_done) begin
            state <= ACK;
            coef_req <= 1'b0;
            core_ack <= 1'b1;
          end
        end

        default: begin   // ACK
          if (!request_sync) begin
            state <= IDLE;
            core_busy <= 1'b0;
            core_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // ACCESS CAPTURE
  // The host holds these stable from before its request rises until the
  // acknowledge, so one load on the synchronized request is enough.
  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= host_write;
      access_addr <= host_addr;
      access_wdata <= host_wdata;
      coef_write <= host_write;
      coef_addr <= host_addr[8:1];
      coef_wdata <= {host_wdata, host_staging};
    end
  end

  // DECODE
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      select_coef <= access_addr[11:9] == 3'b100;
      select_coef_high <= access_addr[0];
      select_id <= access_addr == 12'h000;
      select_status <= access_addr == 12'h001;
      select_errors <= access_addr == 12'h002;
      select_error_count <= access_addr == 12'h003;
      select_block_count <= access_addr == 12'h004;
      select_scratch <= access_addr == 12'h005;
    end
  end

  // ENGINE COMPLETION
  assign all_done = &(done_seen | coef_done);

  always_ff @(posedge clk) begin
    if (state != COEF_WAIT) begin
      done_seen <= '0;
    end
    else begin
      done_seen <= done_seen | coef_done;
    end
  end

  // READ DATA
  always_comb begin
    register_value = '0;
    if (select_id) begin
      register_value = ID_VALUE;
    end
    if (select_status) begin
      register_value = {29'b0, status};
    end
    if (select_errors) begin
      register_value = {29'b0, errors};
    end
    if (select_error_count) begin
      register_value = {16'b0, error_count};
    end
    if (select_block_count) begin
      register_value = block_count;
    end
    if (select_scratch) begin
      register_value = scratch;
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      core_rdata <= access_write ? 32'b0 : register_value;
    end
    else if (state == COEF_WAIT && coef_done[0] && !access_write) begin
      core_rdata <= select_coef_high ? coef_rdata[63:32] : coef_rdata[31:0];
    end
  end

  // EVENT AND STATUS REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
      error_events <= '0;
      block_event <= 1'b0;
    end
    else begin
      status <= {|engine_running, |engine_waiting, |engine_busy};
      error_events <= {err_overflow, err_start_missing, err_start_early};
      block_event <= block_accepted;
    end
  end

  // REGISTER WRITES
  assign write_errors = state == EXECUTE && access_write && select_errors;
  assign write_error_count = state == EXECUTE && access_write && select_error_count;
  assign write_block_count = state == EXECUTE && access_write && select_block_count;
  assign write_scratch = state == EXECUTE && access_write && select_scratch;

  assign error_increment = 2'(error_events[0]) + 2'(error_events[1]) + 2'(error_events[2]);
  assign error_sum = {1'b0, error_count} + 17'(error_increment);

  // A new error beats a clear of the same bit, and a counter write beats an
  // increment in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= '0;
      error_count <= '0;
      block_count <= '0;
      scratch <= '0;
    end
    else begin
      if (write_errors) begin
        errors <= (errors & ~access_wdata[2:0]) | error_events;
      end
      else begin
        errors <= errors | error_events;
      end

      if (write_error_count) begin
        error_count <= '0;
      end
      else if (error_sum[16]) begin
        error_count <= 16'hFFFF;
      end
      else begin
        error_count <= error_sum[15:0];
      end

      if (write_block_count) begin
        block_count <= '0;
      end
      else if (block_event) begin
        block_count <= block_count + 1'b1;
      end

      if (write_scratch) begin
        scratch <= access_wdata;
      end
    end
  end

endmodule
