`timescale 1ns/1ps

module cde_tb;

  // SIZES
  localparam int NUM_ENGINES = 2;
  localparam int LANES = NUM_ENGINES;
  localparam int BUS_WIDTH = 16 * LANES;
  localparam int BLOCK_LENGTH = 320;
  localparam int OUTPUT_LENGTH = 192;
  localparam int OUTPUT_BEATS = 96;
  localparam int BLOCKS = 60;
  localparam int GROUPS = BLOCKS / LANES;
  localparam int STRESS_BLOCKS = 12;
  localparam int STRESS_GROUPS = STRESS_BLOCKS / LANES;
  localparam int FRAME = 320;
  localparam int COEFFICIENTS = 256;
  localparam int RESULT_SLOTS = 1024;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_ERRORS = 12'h002;
  localparam logic [11:0] ADDR_ERROR_COUNT = 12'h003;
  localparam logic [11:0] ADDR_BLOCK_COUNT = 12'h004;
  localparam logic [11:0] ADDR_SCRATCH = 12'h005;
  localparam logic [11:0] ADDR_COEF = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h0CDE_0000 | 32'(NUM_ENGINES);
  localparam logic [31:0] START_EARLY = 32'h1;
  localparam logic [31:0] START_MISSING = 32'h2;
  localparam logic [31:0] OVERFLOW = 32'h4;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_RUNNING = 32'h4;

  // COEFFICIENT SETS
  localparam int SET_MAIN = 0;
  localparam int SET_ALT = 1;
  localparam int SET_STRESS = 2;
  localparam int SET_UNCHECKED = -1;

  // LIMITS
  localparam int RESET_ACT_CYCLES = 5;     // the core reset acts about 3 cycles after rst_n falls
  localparam int ACK_LIMIT = 12;           // reg_clk cycles for an access
  localparam int ACK_LIMIT_RESET = 40;     // reg_clk cycles for an access that a reset meets
  localparam int ERROR_LIMIT = 10;

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.6667;
  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin : core_clock
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The register clock starts 1.3 ns in so that its edges mostly miss the core clock's.
  initial begin : register_clock
    #1.3;
    forever begin
      reg_clk = 1'b1;
      #2.0;
      reg_clk = 1'b0;
      #2.0;
    end
  end

  // DESIGN
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [BUS_WIDTH-1:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic smp_start = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [39:0] out_data;
  wire out_valid;
  wire out_start;
  wire [23:0] out_side;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  cde_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_start(smp_start),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_start(out_start),
    .out_side(out_side),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // CYCLE COUNTS
  int cycle = 0;
  int edges_since_release = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge clk) edges_since_release <= rst_n ? edges_since_release + 1 : 0;

  // VECTORS
  logic [15:0] blocks_in [0:BLOCKS*BLOCK_LENGTH-1];
  logic [19:0] blocks_out [0:BLOCKS*OUTPUT_LENGTH-1];
  logic [19:0] blocks_out_alt [0:BLOCKS*OUTPUT_LENGTH-1];
  logic [15:0] stress_in [0:STRESS_BLOCKS*BLOCK_LENGTH-1];
  logic [19:0] stress_out [0:STRESS_BLOCKS*OUTPUT_LENGTH-1];
  logic [63:0] coef_main [0:COEFFICIENTS-1];
  logic [63:0] coef_alt [0:COEFFICIENTS-1];
  logic [63:0] coef_stress [0:COEFFICIENTS-1];
  logic [63:0] coef_model [0:COEFFICIENTS-1];

  function automatic logic [63:0] coefficient(input int set, input int index);
    if (set == SET_ALT)
      return coef_alt[index];
    if (set == SET_STRESS)
      return coef_stress[index];
    return coef_main[index];
  endfunction

  function automatic logic [19:0] expected_sample(input int set, input int block, input int index);
    if (set == SET_ALT)
      return blocks_out_alt[block*OUTPUT_LENGTH+index];
    if (set == SET_STRESS)
      return stress_out[block*OUTPUT_LENGTH+index];
    return blocks_out[block*OUTPUT_LENGTH+index];
  endfunction

  // Lane k of group g carries block LANES * g + (k + lane_rotation) mod LANES. Every block stands alone,
  // so a rotation only moves blocks between engines.
  int lane_rotation = 0;

  function automatic int lane_block(input int set, input int group, input int lane);
    return (group % (set == SET_STRESS ? STRESS_GROUPS : GROUPS)) * LANES + (lane + lane_rotation) % LANES;
  endfunction

  function automatic logic [BUS_WIDTH-1:0] group_word(input int set, input int group, input int position);
    logic [BUS_WIDTH-1:0] word;
    for (int lane = 0; lane < LANES; lane++) begin
      if (set == SET_STRESS)
        word[16*lane+:16] = stress_in[lane_block(set, group, lane)*BLOCK_LENGTH+position];
      else
        word[16*lane+:16] = blocks_in[lane_block(set, group, lane)*BLOCK_LENGTH+position];
    end
    return word;
  endfunction

  function automatic logic [BUS_WIDTH-1:0] random_beat();
    logic [BUS_WIDTH-1:0] word;
    for (int lane = 0; lane < LANES; lane++)
      word[16*lane+:16] = 16'($urandom);
    return word;
  endfunction

  // OUTPUT MONITOR
  int expected_block [$];
  int expected_set [$];
  int expected_due [$];
  bit monitor_active = 1'b0;
  bit block_open = 1'b0;
  bit overdue_reported = 1'b0;
  int open_block = 0;
  int open_set = 0;
  int beat_index = 0;
  int blocks_started = 0;
  int blocks_received = 0;
  int latency_limit = 7 * FRAME;
  int latency_max = 0;
  int output_start_cycle [0:1023];
  int core_reset_falls = 0;
  int core_reset_handled = 0;
  int core_reset_fall_cycle = 0;
  realtime core_reset_fall_time = 0.0;

  always @(negedge clk) begin : output_monitor
    logic [19:0] expected_low;
    logic [19:0] expected_high;
    int latency;
    if (monitor_active) begin

      // blocks in flight are lost once the core reset acts
      if (core_reset_handled != core_reset_falls && cycle - core_reset_fall_cycle >= RESET_ACT_CYCLES) begin
        core_reset_handled = core_reset_falls;
        expected_block.delete();
        expected_set.delete();
        expected_due.delete();
        block_open = 1'b0;
        overdue_reported = 1'b0;
      end

      if (out_side !== 24'h000000)
        fail($sformatf("out_side is %06h", out_side));

      if (out_valid === 1'b1) begin
        if (out_start === 1'b1) begin
          if (block_open)
            fail($sformatf("out_start at beat %0d of block %0d", beat_index, open_block));
          block_open = 1'b0;
          if (expected_block.size() == 0) begin
            fail("output block starts with none expected");
          end else begin
            open_block = expected_block.pop_front();
            open_set = expected_set.pop_front();
            latency = cycle - expected_due.pop_front();
            if (latency > latency_limit)
              fail($sformatf("block %0d starts %0d cycles after its last input beat", open_block, latency));
            if (latency > latency_max)
              latency_max = latency;
            output_start_cycle[blocks_started%1024] = cycle;
            blocks_started++;
            block_open = 1'b1;
            beat_index = 0;
            overdue_reported = 1'b0;
          end
        end else if (out_start !== 1'b0) begin
          fail("out_start unknown on a beat");
        end else if (!block_open) begin
          fail("output beat outside a block");
        end

        if (block_open) begin
          if (open_set != SET_UNCHECKED) begin
            expected_low = expected_sample(open_set, open_block, 2 * beat_index);
            expected_high = expected_sample(open_set, open_block, 2 * beat_index + 1);
            if (out_data !== {expected_high, expected_low})
              fail($sformatf("block %0d beat %0d: out_data %010h, expected %010h", open_block, beat_index,
                             out_data, {expected_high, expected_low}));
          end else if ($isunknown(out_data)) begin
            fail($sformatf("block %0d beat %0d: out_data unknown", open_block, beat_index));
          end
          beat_index++;
          if (beat_index == OUTPUT_BEATS) begin
            block_open = 1'b0;
            blocks_received++;
          end
        end
      end else if (out_valid !== 1'b0) begin
        fail("out_valid unknown");
      end else begin
        if (out_start !== 1'b0)
          fail("out_start without out_valid");
        if (out_data !== 40'h0)
          fail($sformatf("out_data %010h between beats", out_data));
      end

      if (!block_open && !overdue_reported && expected_block.size() != 0
          && cycle - expected_due[0] > latency_limit) begin
        fail($sformatf("block %0d not started %0d cycles after its last input beat", expected_block[0],
                       latency_limit));
        overdue_reported = 1'b1;
      end
    end
  end

  // REGISTER HOST
  // Requests change at falling edges of reg_clk. A request stays for one falling edge after its
  // acknowledge, which the port sees as a host that changes it just after the rising edge with reg_ack.
  logic host_write [$];
  logic [11:0] host_addr [$];
  logic [31:0] host_data [$];
  int host_gap [$];
  event host_done;
  int host_posted = 0;
  int host_started = 0;
  int host_finished = 0;
  int host_current = 0;
  bit host_active = 1'b0;
  bit host_extended = 1'b0;
  int host_waited = 0;
  logic [31:0] host_result [0:RESULT_SLOTS-1];
  bit host_abandoned [0:RESULT_SLOTS-1];
  realtime host_ack_time [0:RESULT_SLOTS-1];
  int host_present_cycle [0:RESULT_SLOTS-1];
  int host_ack_cycle [0:RESULT_SLOTS-1];
  bit reg_monitor_active = 1'b0;
  bit reg_idle_junk = 1'b1;
  int reg_gap_max = 0;
  bit ack_previous = 1'b0;
  bit rdata_known = 1'b0;
  logic [31:0] rdata_held = '0;
  bit abandoned_recent = 1'b0;
  int reg_reset_age = 1000;
  int since_reset = 1000;
  int ack_latency_max = 0;

  function automatic void host_idle();
    reg_req = 1'b0;
    if (reg_idle_junk) begin
      reg_write = 1'($urandom);
      reg_addr = 12'($urandom);
      reg_wdata = $urandom;
    end
  endfunction

  always @(negedge reg_clk) begin : register_host
    int slot;
    if (reg_reset_age < 1000)
      reg_reset_age++;
    if (!rst_n || !reg_rst_n)
      since_reset = 0;
    else if (since_reset < 1000)
      since_reset++;
    if (reg_reset_age <= 1) begin
      rdata_known = 1'b0;
      ack_previous = 1'b0;
    end

    // acknowledge checks
    if (reg_monitor_active) begin
      if (reg_ack === 1'b1) begin
        if (ack_previous)
          fail("reg_ack high for two cycles");
        if (!host_active && !(abandoned_recent && reg_reset_age <= 4))
          fail("reg_ack with no request outstanding");
        if (!reg_rst_n && reg_reset_age > 4)
          fail("reg_ack while the register port is in reset");
        rdata_held = reg_rdata;
        rdata_known = 1'b1;
      end else if (reg_ack !== 1'b0) begin
        fail("reg_ack unknown");
      end else if (rdata_known && reg_rdata !== rdata_held) begin
        fail($sformatf("reg_rdata changed from %08h to %08h between acknowledges", rdata_held, reg_rdata));
      end
      ack_previous = reg_ack === 1'b1;
    end

    // request sequencing
    if (host_active) begin
      slot = host_current % RESULT_SLOTS;
      if (reg_ack === 1'b1) begin
        host_result[slot] = reg_rdata;
        host_ack_time[slot] = $realtime;
        host_ack_cycle[slot] = cycle;
        if (!host_extended && host_waited > ack_latency_max)
          ack_latency_max = host_waited;
        host_active = 1'b0;
        host_finished++;
        -> host_done;
      end else if (!reg_rst_n) begin
        host_abandoned[slot] = 1'b1;
        abandoned_recent = 1'b1;
        host_active = 1'b0;
        host_finished++;
        -> host_done;
        host_idle();
      end else begin
        if (since_reset < 16)
          host_extended = 1'b1;
        if (rst_n)
          host_waited++;
        if (host_waited > (host_extended ? ACK_LIMIT_RESET : ACK_LIMIT)) begin
          fail($sformatf("no reg_ack for the %s of %03h after %0d reg_clk cycles", reg_write ? "write" : "read",
                         reg_addr, host_waited));
          host_waited = -100000;
        end
      end
    end else if (!reg_rst_n || reg_reset_age < 4) begin
      host_idle();
    end else if (host_addr.size() != 0 && host_gap[0] > 0) begin
      host_gap[0]--;
      host_idle();
    end else if (host_addr.size() != 0) begin
      slot = host_started % RESULT_SLOTS;
      reg_req = 1'b1;
      reg_write = host_write.pop_front();
      reg_addr = host_addr.pop_front();
      reg_wdata = host_data.pop_front();
      void'(host_gap.pop_front());
      host_abandoned[slot] = 1'b0;
      host_result[slot] = '0;
      host_present_cycle[slot] = cycle;
      host_current = host_started;
      host_started++;
      host_active = 1'b1;
      host_extended = since_reset < 16;
      host_waited = 0;
      if (reg_reset_age > 4)
        abandoned_recent = 1'b0;
    end else begin
      host_idle();
    end
  end

  task automatic reg_post(input logic write, input logic [11:0] addr, input logic [31:0] data, output int id);
    id = host_posted;
    host_posted++;
    host_write.push_back(write);
    host_addr.push_back(addr);
    host_data.push_back(data);
    host_gap.push_back(reg_gap_max > 0 ? $urandom_range(reg_gap_max, 0) : 0);
  endtask

  task automatic reg_wait(input int id);
    while (host_finished <= id)
      @(host_done);
  endtask

  task automatic reg_wait_presented(input int id);
    wait (host_started > id);
  endtask

  task automatic reg_write_word(input logic [11:0] addr, input logic [31:0] data);
    int id;
    reg_post(1'b1, addr, data, id);
    reg_wait(id);
    if (host_abandoned[id%RESULT_SLOTS])
      fail($sformatf("write of %03h abandoned", addr));
  endtask

  task automatic reg_read_word(input logic [11:0] addr, output logic [31:0] data);
    int id;
    reg_post(1'b0, addr, 32'h0, id);
    reg_wait(id);
    if (host_abandoned[id%RESULT_SLOTS])
      fail($sformatf("read of %03h abandoned", addr));
    data = host_result[id%RESULT_SLOTS];
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read_word(addr, value);
    if (value !== expected)
      fail($sformatf("%s: %03h reads %08h, expected %08h", what, addr, value, expected));
  endtask

  task automatic check_result(input int id, input logic [31:0] expected, input string what);
    int slot;
    slot = id % RESULT_SLOTS;
    reg_wait(id);
    if (host_abandoned[slot])
      fail($sformatf("%s: access abandoned", what));
    else if (host_result[slot] !== expected)
      fail($sformatf("%s: read %08h, expected %08h", what, host_result[slot], expected));
  endtask

  task automatic wait_host_idle();
    while (host_finished != host_posted)
      @(host_done);
  endtask

  // COEFFICIENT ACCESS
  function automatic logic [11:0] coef_low(input int index);
    return ADDR_COEF + 12'(2 * index);
  endfunction

  function automatic logic [11:0] coef_high(input int index);
    return ADDR_COEF + 12'(2 * index + 1);
  endfunction

  task automatic write_coefficient(input int index, input logic [63:0] word);
    reg_write_word(coef_low(index), word[31:0]);
    reg_write_word(coef_high(index), word[63:32]);
    coef_model[index] = word;
  endtask

  task automatic load_coefficients(input int set);
    for (int index = 0; index < COEFFICIENTS; index++)
      write_coefficient(index, coefficient(set, index));
  endtask

  task automatic check_coefficient(input int index);
    reg_expect(coef_low(index), coef_model[index][31:0], $sformatf("H[%0d] low word", index));
    reg_expect(coef_high(index), coef_model[index][63:32], $sformatf("H[%0d] high word", index));
  endtask

  task automatic check_all_coefficients();
    for (int index = 0; index < COEFFICIENTS; index++)
      check_coefficient(index);
  endtask

  // SAMPLE DRIVER
  // The bus changes only at falling edges of clk, and a cycle that no task fills is idle. Tasks wait on
  // named events rather than wait statements, because Verilator evaluates the condition of every inlined
  // wait statement at every time step, which made the runs four times slower.
  event beat_taken;
  bit beat_pending = 1'b0;
  logic next_valid = 1'b0;
  logic next_start = 1'b0;
  logic [BUS_WIDTH-1:0] next_data = '0;
  bit idle_junk_data = 1'b0;
  bit idle_junk_start = 1'b0;
  int groups_accepted = 0;
  int groups_total = 0;
  int group_start_cycle [0:1023];
  bit traffic_running = 1'b0;

  always @(negedge clk) begin : sample_driver
    if (beat_pending) begin
      smp_valid = next_valid;
      smp_start = next_start;
      smp_data = next_data;
      beat_pending = 1'b0;
      -> beat_taken;
    end else begin
      smp_valid = 1'b0;
      smp_start = idle_junk_start ? 1'($urandom) : 1'b0;
      if (idle_junk_data)
        smp_data = random_beat();
    end
  end

  task automatic drive_beat(input logic valid, input logic start, input logic [BUS_WIDTH-1:0] data);
    next_valid = valid;
    next_start = start;
    next_data = data;
    beat_pending = 1'b1;
    @(beat_taken);
  endtask

  task automatic drive_idle(input int cycles);
    repeat (cycles)
      drive_beat(1'b0, idle_junk_start ? 1'($urandom) : 1'b0, idle_junk_data ? random_beat() : smp_data);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic void expect_group(input int set, input int group, input int check);
    for (int lane = 0; lane < LANES; lane++) begin
      expected_block.push_back(lane_block(set, group, lane));
      expected_set.push_back(check);
      expected_due.push_back(cycle + 1);
    end
    groups_accepted++;
    groups_total++;
  endfunction

  task automatic send_beats(input int set, input int group, input int first, input int last, input bit start,
                            input int gap_percent, input int gap_max);
    for (int position = first; position <= last; position++) begin
      if (position != first && gap_percent > 0 && $urandom_range(99, 0) < gap_percent)
        drive_idle($urandom_range(gap_max, 1));
      drive_beat(1'b1, start && position == first, group_word(set, group, position));
    end
  endtask

  task automatic send_group_checked(input int set, input int group, input int check, input int gap_percent,
                                    input int gap_max);
    drive_beat(1'b1, 1'b1, group_word(set, group, 0));
    group_start_cycle[groups_total%1024] = cycle + 1;
    send_beats(set, group, 1, BLOCK_LENGTH - 1, 1'b0, gap_percent, gap_max);
    expect_group(set, group, check);
  endtask

  task automatic send_group(input int group, input int gap_percent, input int gap_max);
    send_group_checked(SET_MAIN, group, SET_MAIN, gap_percent, gap_max);
  endtask

  task automatic send_group_gap(input int group, input int position, input int length);
    drive_beat(1'b1, 1'b1, group_word(SET_MAIN, group, 0));
    group_start_cycle[groups_total%1024] = cycle + 1;
    send_beats(SET_MAIN, group, 1, position - 1, 1'b0, 0, 0);
    drive_idle(length);
    send_beats(SET_MAIN, group, position, BLOCK_LENGTH - 1, 1'b0, 0, 0);
    expect_group(SET_MAIN, group, SET_MAIN);
  endtask

  task automatic send_strays(input int count);
    repeat (count)
      drive_beat(1'b1, 1'b0, random_beat());
  endtask

  task automatic wait_drained();
    int start;
    start = cycle;
    while (expected_block.size() != 0 || block_open) begin
      @(negedge clk);
      if (cycle - start > latency_limit + 12 * FRAME) begin
        fail($sformatf("%0d blocks still expected", expected_block.size()));
        break;
      end
    end
  endtask

  // RESETS
  // The reset tasks record each fall themselves, because Verilator 5.046 missed falls of rst_n in an
  // event control while another process waited on it.
  //
  // Random beats go out while the core reset is low and up to the seventh rising edge after it, and the
  // slice must drop them without an error. The one on the seventh edge is always valid. The caller's next
  // beat lands on the eighth edge.
  task automatic core_reset(input real low_ns, input bit junk);
    bit last;
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_falls++;
    core_reset_fall_cycle = cycle;
    core_reset_fall_time = $realtime;
    groups_accepted = 0;
    fork
      begin
        #(low_ns);
        rst_n = 1'b1;
      end
      begin
        last = 1'b0;
        do begin
          if (junk)
            drive_beat(last | 1'($urandom), 1'($urandom), random_beat());
          else
            drive_idle(1);
          last = rst_n && edges_since_release == 5;
        end while (!rst_n || edges_since_release < 6);
      end
    join
  endtask

  // The register reset moves 1 ns after a rising edge of reg_clk, away from the host's falling edges.
  task automatic reg_reset(input real low_ns);
    @(posedge reg_clk);
    #1.0;
    reg_rst_n = 1'b0;
    reg_reset_age = 0;
    #(low_ns);
    reg_rst_n = 1'b1;
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6) @(negedge reg_clk);
    monitor_active = 1'b1;
    reg_monitor_active = 1'b1;
    repeat (4) @(negedge reg_clk);
    @(posedge reg_clk);
    #1.0;
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(12);
  endtask

  // REGISTER CHECKS
  task automatic check_counters(input logic [31:0] errors, input int error_total, input string where);
    reg_expect(ADDR_ERRORS, errors, {where, ", ERRORS"});
    reg_expect(ADDR_ERROR_COUNT, error_total, {where, ", ERROR_COUNT"});
    reg_expect(ADDR_BLOCK_COUNT, groups_accepted, {where, ", BLOCK_COUNT"});
  endtask

  task automatic clear_errors();
    reg_write_word(ADDR_ERRORS, START_EARLY | START_MISSING | OVERFLOW);
    reg_write_word(ADDR_ERROR_COUNT, $urandom);
  endtask

  task automatic check_status_busy(input string where);
    logic [31:0] value;
    reg_read_word(ADDR_STATUS, value);
    if ((value & (STATUS_BUSY | STATUS_RUNNING)) != (STATUS_BUSY | STATUS_RUNNING) || value[31:3] != 0)
      fail($sformatf("%s: STATUS %08h, expected busy and running", where, value));
  endtask

  // REGISTER TRAFFIC
  logic [31:0] scratch_model = '0;

  task automatic register_activity();
    int index;
    logic [31:0] value;
    while (traffic_running) begin
      case ($urandom_range(4, 0))
        0: reg_expect(ADDR_ID, ID_VALUE, "ID during traffic");
        1: reg_expect(ADDR_SCRATCH, scratch_model, "SCRATCH during traffic");
        2: begin
          value = $urandom;
          reg_write_word(ADDR_SCRATCH, value);
          scratch_model = value;
        end
        3: begin
          index = $urandom_range(COEFFICIENTS - 1, 0);
          check_coefficient(index);
        end
        default: begin
          reg_read_word(ADDR_STATUS, value);
          if (value[31:3] != 0)
            fail($sformatf("STATUS %08h during traffic", value));
        end
      endcase
    end
  endtask

  // WORKLOAD
  // The rates are taken over 16 whole frames in steady state, from the first beat of group 2 to that of
  // group 18 at the input and from the first output beat of group 2's first block to that of group 18's.
  localparam int WINDOW_FIRST = 2;
  localparam int WINDOW_GROUPS = 16;

  task automatic test_workload();
    int input_cycles;
    int output_cycles;
    int last_group;
    latency_limit = 6 * FRAME;
    reg_idle_junk = 1'b0;
    load_coefficients(SET_MAIN);
    traffic_running = 1'b1;
    fork
      begin
        for (int group = 0; group < GROUPS; group++)
          send_group(group, 0, 0);
        traffic_running = 1'b0;
      end
      begin
        wait (groups_total >= 8);
        check_status_busy("workload");
        reg_expect(ADDR_ERRORS, 0, "workload, ERRORS");
      end
    join
    wait_drained();
    check_counters(0, 0, "workload");

    last_group = WINDOW_FIRST + WINDOW_GROUPS;
    input_cycles = group_start_cycle[last_group] - group_start_cycle[WINDOW_FIRST];
    output_cycles = output_start_cycle[last_group*LANES] - output_start_cycle[WINDOW_FIRST*LANES];
    $display("input window %0d cycles, output window %0d cycles", input_cycles, output_cycles);
    $display("FIGURE samples_in_per_kcycle %0d", WINDOW_GROUPS * LANES * 240 * 1000 / input_cycles);
    $display("FIGURE samples_out_per_kcycle %0d", WINDOW_GROUPS * LANES * OUTPUT_LENGTH * 1000 / output_cycles);
    $display("FIGURE power_from_ns %0d", $rtoi(output_start_cycle[WINDOW_FIRST*LANES] * period_ns));
    $display("FIGURE power_to_ns %0d", $rtoi((group_start_cycle[GROUPS-1] + BLOCK_LENGTH) * period_ns));
  endtask

  // COEFFICIENT LOAD AND READ-BACK
  task automatic test_coef();
    int first;
    int second;
    int third;
    int fourth;
    logic [31:0] staged;
    logic [31:0] value;
    reg_gap_max = 3;

    // engines stopped
    load_coefficients(SET_MAIN);
    check_all_coefficients();
    reg_expect(ADDR_STATUS, 0, "STATUS after the load");

    // staging word
    first = $urandom_range(63, 0);
    second = $urandom_range(127, 64);
    third = $urandom_range(191, 128);
    fourth = $urandom_range(255, 192);
    staged = $urandom;
    reg_write_word(coef_low(first), staged);
    reg_read_word(ADDR_ID, value);
    reg_read_word(coef_low(third), value);
    value = $urandom;
    reg_write_word(coef_high(second), value);
    coef_model[second] = {value, staged};
    value = $urandom;
    reg_write_word(coef_high(third), value);
    coef_model[third] = {value, staged};
    write_coefficient(fourth, {1'b1, 31'($urandom), 32'($urandom)});
    check_coefficient(first);
    check_coefficient(second);
    check_coefficient(third);
    check_coefficient(fourth);

    // restore
    write_coefficient(second, coef_main[second]);
    write_coefficient(third, coef_main[third]);
    write_coefficient(fourth, coef_main[fourth]);
    check_coefficient(second);
    check_coefficient(third);
    check_coefficient(fourth);

    // accesses against the multiply
    traffic_running = 1'b1;
    fork
      begin
        for (int group = 0; group < 6; group++)
          send_group(group, 0, 0);
        traffic_running = 1'b0;
      end
      begin
        while (traffic_running) begin
          first = $urandom_range(COEFFICIENTS - 1, 0);
          if ($urandom_range(1, 0) == 0)
            check_coefficient(first);
          else
            write_coefficient(first, coef_main[first]);
        end
      end
    join
    wait_drained();
    check_counters(0, 0, "coef");
  endtask

  // VALID GAPS
  // After four groups at full rate every group has one gap of one or two cycles. The blocks then
  // complete later and later against the frame, until one completes just after a frame boundary.
  task automatic test_gaps();
    idle_junk_data = 1'b1;
    reg_gap_max = 2;
    load_coefficients(SET_MAIN);
    traffic_running = 1'b1;
    fork
      begin
        for (int group = 0; group < 4; group++)
          send_group(group, 0, 0);
        for (int group = 4; group < GROUPS; group++)
          send_group_gap(group, $urandom_range(BLOCK_LENGTH - 1, 1), $urandom_range(2, 1));
        lane_rotation = 1;
        for (int group = 0; group < 6; group++)
          send_group(group, 2, 2);
        traffic_running = 1'b0;
      end
      register_activity();
    join
    wait_drained();
    check_counters(0, 0, "gaps");
  endtask

  // DRAIN
  task automatic test_drain();
    latency_limit = 6 * FRAME;
    load_coefficients(SET_MAIN);

    // burst and pause
    fork
      for (int group = 0; group < 5; group++)
        send_group(group, 0, 0);
      begin
        wait (groups_total >= 2);
        check_status_busy("burst");
      end
    join
    wait_cycles(4000);
    if (expected_block.size() != 0 || block_open)
      fail("blocks of the burst still missing after the pause");
    reg_expect(ADDR_STATUS, 0, "STATUS after the burst");

    // restart
    for (int group = 5; group < 9; group++)
      send_group(group, 0, 0);
    wait_cycles(2500);
    reg_expect(ADDR_STATUS, 0, "STATUS after the restart");

    // single group
    send_group(9, 0, 0);
    wait_cycles(2500);
    if (expected_block.size() != 0 || block_open)
      fail("the single group did not come out");
    reg_expect(ADDR_STATUS, 0, "STATUS after the single group");
    send_group(10, 3, 2);
    wait_drained();
    check_counters(0, 0, "drain");
  endtask

  // FRAMING
  task automatic test_framing();
    int partial;
    int strays;
    idle_junk_data = 1'b1;
    idle_junk_start = 1'b1;
    reg_gap_max = 2;
    load_coefficients(SET_MAIN);

    send_group(0, 0, 0);
    wait_cycles(16);
    check_counters(0, 0, "good block");

    // early start
    partial = $urandom_range(BLOCK_LENGTH - 2, 1);
    send_beats(SET_MAIN, 1, 0, partial - 1, 1'b1, 3, 2);
    send_group(1, 3, 2);
    wait_cycles(16);
    check_counters(START_EARLY, 1, "early start");
    clear_errors();

    // start on beat 319
    send_beats(SET_MAIN, 2, 0, BLOCK_LENGTH - 2, 1'b1, 0, 0);
    send_group(2, 0, 0);
    wait_cycles(16);
    check_counters(START_EARLY, 1, "start on beat 319");
    clear_errors();

    // stray beats ahead of a block
    strays = $urandom_range(6, 1);
    send_strays(strays);
    send_group(3, 0, 0);
    wait_cycles(16);
    check_counters(START_MISSING, strays, "late start");
    clear_errors();

    // late start inside a block
    partial = $urandom_range(40, 1);
    send_beats(SET_MAIN, 4, 0, partial - 1, 1'b0, 0, 0);
    send_beats(SET_MAIN, 4, partial, BLOCK_LENGTH - 1, 1'b1, 2, 2);
    send_group(5, 0, 0);
    wait_cycles(16);
    check_counters(START_EARLY | START_MISSING, partial + 1, "late start inside a block");
    reg_write_word(ADDR_ERRORS, START_EARLY);
    reg_expect(ADDR_ERRORS, START_MISSING, "ERRORS after clearing start_early");
    reg_write_word(ADDR_ERRORS, 0);
    reg_expect(ADDR_ERRORS, START_MISSING, "ERRORS after writing 0");
    reg_write_word(ADDR_ERRORS, START_MISSING);
    reg_expect(ADDR_ERRORS, 0, "ERRORS after clearing start_missing");
    reg_expect(ADDR_ERROR_COUNT, partial + 1, "ERROR_COUNT after clearing ERRORS");
    reg_write_word(ADDR_ERROR_COUNT, 0);
    reg_expect(ADDR_ERROR_COUNT, 0, "ERROR_COUNT after the write");

    // missing start
    send_beats(SET_MAIN, 6, 0, BLOCK_LENGTH - 1, 1'b0, 2, 2);
    send_group(7, 0, 0);
    wait_cycles(16);
    check_counters(START_MISSING, BLOCK_LENGTH, "missing start");
    clear_errors();

    // stray beat between blocks
    send_group(8, 0, 0);
    send_strays(1);
    send_group(9, 0, 0);
    wait_drained();
    check_counters(START_MISSING, 1, "stray beat");
  endtask

  // CORE RESET
  task automatic test_core_reset();
    int write_id;
    int read_id;
    int scratch_id;
    int group;
    logic [31:0] value;
    logic [31:0] written;
    realtime fall;
    realtime acknowledged;
    idle_junk_data = 1'b1;
    reg_gap_max = 2;
    load_coefficients(SET_MAIN);
    scratch_model = $urandom;
    reg_write_word(ADDR_SCRATCH, scratch_model);

    // write in flight
    traffic_running = 1'b1;
    fork
      begin
        for (group = 0; group < 4; group++)
          send_group(group, 0, 0);
        send_beats(SET_MAIN, 4, 0, $urandom_range(300, 20), 1'b1, 0, 0);
        traffic_running = 1'b0;
      end
      register_activity();
    join
    wait_host_idle();
    written = $urandom;
    reg_post(1'b1, ADDR_SCRATCH, written, write_id);
    reg_wait_presented(write_id);
    repeat ($urandom_range(3, 0))
      @(negedge reg_clk);
    core_reset(2.0 + $urandom_range(18, 0), 1'b1);
    fall = core_reset_fall_time;
    for (group = 5; group < 8; group++)
      send_group(group, 0, 0);
    wait_drained();
    check_counters(0, 0, "first core reset");
    reg_wait(write_id);
    if (host_abandoned[write_id%RESULT_SLOTS])
      fail("SCRATCH write abandoned across the core reset");
    acknowledged = host_ack_time[write_id%RESULT_SLOTS];
    reg_read_word(ADDR_SCRATCH, value);
    // The outcome is fixed only when the acknowledge came before the reset or after it surely acted.
    if (acknowledged < fall) begin
      if (value !== 0)
        fail($sformatf("SCRATCH %08h, the write was acknowledged before the reset", value));
    end else if (acknowledged > fall + 12.0) begin
      if (value !== written)
        fail($sformatf("SCRATCH %08h after a write pending across the reset, expected %08h", value, written));
    end else if (value !== 0 && value !== written) begin
      fail($sformatf("SCRATCH %08h after a write meeting the reset", value));
    end

    // reads during the reset
    send_group(8, 0, 0);
    send_beats(SET_MAIN, 9, 0, $urandom_range(300, 20), 1'b1, 0, 0);
    fork
      core_reset(10.0 + $urandom_range(10, 0), 1'b1);
      begin
        wait (!rst_n);
        reg_post(1'b0, ADDR_ID, 32'h0, read_id);
        reg_post(1'b0, ADDR_SCRATCH, 32'h0, scratch_id);
      end
    join
    for (group = 10; group < 12; group++)
      send_group(group, 0, 0);
    wait_drained();
    check_counters(0, 0, "second core reset");
    check_result(read_id, ID_VALUE, "ID read pending across the core reset");
    check_result(scratch_id, 0, "SCRATCH read pending across the core reset");

    // shortest reset, access right after
    reg_write_word(ADDR_SCRATCH, $urandom);
    wait_host_idle();
    send_group(12, 0, 0);
    send_beats(SET_MAIN, 13, 0, $urandom_range(300, 20), 1'b1, 0, 0);
    fork
      core_reset(1.4, 1'b1);
      begin
        wait (!rst_n);
        wait (rst_n);
        reg_post(1'b0, ADDR_SCRATCH, 32'h0, scratch_id);
      end
    join
    send_group(14, 0, 0);
    send_group(15, 0, 0);
    check_result(scratch_id, 0, "SCRATCH read in the first cycle after the reset");
    wait_drained();
    check_counters(0, 0, "core reset");
    for (int index = 0; index < 8; index++)
      check_coefficient($urandom_range(COEFFICIENTS - 1, 0));
  endtask

  // REGISTER RESET
  task automatic test_reg_reset();
    int index;
    int id;
    int read_id;
    int high_id;
    int low_id;
    logic [31:0] written;
    reg_gap_max = 2;
    idle_junk_data = 1'b1;
    load_coefficients(SET_MAIN);

    // commit against the shortest reset
    index = $urandom_range(COEFFICIENTS - 1, 0);
    write_coefficient(index, ~coef_main[index]);
    reg_write_word(coef_low(index), coef_main[index][31:0]);
    reg_post(1'b1, coef_high(index), coef_main[index][63:32], id);
    reg_wait_presented(id);
    @(negedge reg_clk);
    fork
      reg_reset(8.0);
      begin
        wait (!reg_rst_n);
        reg_post(1'b0, coef_high(index), 32'h0, high_id);
        reg_post(1'b0, coef_low(index), 32'h0, low_id);
      end
    join
    coef_model[index] = coef_main[index];
    check_result(high_id, coef_main[index][63:32], "high word committed across the register reset");
    check_result(low_id, coef_main[index][31:0], "low word committed across the register reset");

    // mid-traffic
    traffic_running = 1'b1;
    fork
      begin
        for (int group = 0; group < 12; group++) begin
          send_group(group, 0, 0);
          drive_idle($urandom_range(3, 0) == 0 ? $urandom_range(40, 1) : 0);
        end
        traffic_running = 1'b0;
      end
      begin
        wait (groups_total >= 2);

        // write in flight
        written = $urandom;
        reg_post(1'b1, ADDR_SCRATCH, written, id);
        reg_wait_presented(id);
        repeat ($urandom_range(3, 1))
          @(negedge reg_clk);
        fork
          reg_reset(4.0 * $urandom_range(6, 2));
          begin
            wait (!reg_rst_n);
            reg_post(1'b0, ADDR_SCRATCH, 32'h0, read_id);
          end
        join
        check_result(read_id, written, "SCRATCH after a write met the register reset");
        scratch_model = written;

        // read in flight
        reg_post(1'b0, ADDR_ID, 32'h0, id);
        reg_wait_presented(id);
        repeat ($urandom_range(2, 0))
          @(negedge reg_clk);
        fork
          reg_reset(4.0 * $urandom_range(4, 2));
          begin
            wait (!reg_rst_n);
            reg_post(1'b0, ADDR_ID, 32'h0, read_id);
          end
        join
        reg_wait(id);
        if (!host_abandoned[id%RESULT_SLOTS] && host_result[id%RESULT_SLOTS] !== ID_VALUE)
          fail("ID read acknowledged with wrong data at the register reset");
        check_result(read_id, ID_VALUE, "ID in the first cycle after the register reset");

        // commit while blocks run
        index = $urandom_range(COEFFICIENTS - 1, 0);
        reg_write_word(coef_low(index), coef_main[index][31:0]);
        reg_post(1'b1, coef_high(index), coef_main[index][63:32], id);
        reg_wait_presented(id);
        @(negedge reg_clk);
        reg_reset(12.0);
        check_coefficient(index);

        // no access pending
        wait_host_idle();
        fork
          reg_reset(8.0);
          begin
            wait (!reg_rst_n);
            reg_post(1'b0, ADDR_SCRATCH, 32'h0, read_id);
          end
        join
        check_result(read_id, scratch_model, "SCRATCH after a register reset");
        register_activity();
      end
    join
    wait_drained();
    check_counters(0, 0, "register reset");
    wait_cycles(3 * FRAME);
    reg_expect(ADDR_STATUS, 0, "STATUS after the traffic");
  endtask

  // STALE STATE
  task automatic test_stale();
    int group;
    int started;
    load_coefficients(SET_MAIN);

    // engines stopped
    for (group = 0; group < 3; group++)
      send_group(group, 0, 0);
    wait_drained();
    wait_cycles(3 * FRAME);
    reg_expect(ADDR_STATUS, 0, "STATUS before the reset");
    core_reset(1.4, 1'b0);
    wait_cycles(2 * FRAME);
    reg_expect(ADDR_STATUS, 0, "STATUS after the reset");
    check_counters(0, 0, "after a reset of stopped engines");
    lane_rotation = LANES - 1;
    for (group = 3; group < 6; group++)
      send_group(group, 0, 0);
    wait_drained();
    check_counters(0, 0, "blocks after the reset");

    // partial block waiting
    send_beats(SET_MAIN, 6, 0, $urandom_range(BLOCK_LENGTH - 2, 0), 1'b1, 0, 0);
    wait_cycles(1200);
    core_reset(1.4, 1'b0);
    for (group = 7; group < 9; group++)
      send_group(group, 0, 0);
    wait_drained();
    check_counters(0, 0, "after a partial block");

    // complete block not yet sent
    send_group(9, 0, 0);
    wait_cycles($urandom_range(30, 0));
    core_reset(1.4, 1'b0);
    wait_cycles(8 * FRAME);
    for (group = 10; group < 12; group++)
      send_group(group, 0, 0);
    wait_drained();
    check_counters(0, 0, "after a complete block");

    // output running
    started = blocks_started;
    for (group = 12; group < 15; group++)
      send_group(group, 0, 0);
    wait (blocks_started > started);
    wait_cycles($urandom_range(150, 0));
    core_reset(1.4, 1'b0);
    for (group = 15; group < 18; group++)
      send_group(group, 0, 0);
    wait_drained();
    check_counters(0, 0, "after output was cut");
  endtask

  // COEFFICIENT CHANGE
  // Blocks in flight while the new set is written mix old and new coefficients bin by bin, so only their
  // framing is checked. A block whose first beat follows the acknowledge of the last write must match the
  // new set.
  task automatic test_coef_change();
    bit changed;
    int group;
    reg_gap_max = 1;
    load_coefficients(SET_MAIN);
    send_group(0, 0, 0);
    send_group(1, 0, 0);
    wait_drained();

    changed = 1'b0;
    group = 2;
    fork
      begin
        load_coefficients(SET_ALT);
        changed = 1'b1;
      end
      begin
        while (!changed) begin
          send_group_checked(SET_MAIN, group, SET_UNCHECKED, 2, 2);
          group++;
          drive_idle($urandom_range(200, 0));
        end
        for (int count = 0; count < 4; count++) begin
          send_group_checked(SET_MAIN, group, SET_ALT, 0, 0);
          group++;
        end
      end
    join
    wait_drained();
    check_counters(0, 0, "coefficient change");
    for (int index = 0; index < 8; index++)
      check_coefficient($urandom_range(COEFFICIENTS - 1, 0));
  endtask

  // REGISTERS
  task automatic test_registers();
    int strays;
    int id;
    int last_stray;
    int count_low;
    int count_high;
    logic [31:0] value;
    logic [11:0] unmapped [17];
    int ids [8];
    logic [31:0] values [8];

    // reset values
    reg_gap_max = 0;
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_STATUS, 0, "STATUS after reset");
    reg_expect(ADDR_SCRATCH, 0, "SCRATCH after reset");
    check_counters(0, 0, "after reset");

    // read-only registers
    reg_write_word(ADDR_ID, ~ID_VALUE);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 0, "STATUS after a write");

    // SCRATCH bits
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      reg_write_word(ADDR_SCRATCH, 32'h1 << bit_index);
      reg_expect(ADDR_SCRATCH, 32'h1 << bit_index, "SCRATCH walking one");
      reg_write_word(ADDR_SCRATCH, ~(32'h1 << bit_index));
      reg_expect(ADDR_SCRATCH, ~(32'h1 << bit_index), "SCRATCH walking zero");
    end

    // back-to-back requests
    for (int index = 0; index < 8; index++) begin
      values[index] = $urandom;
      if (index % 2 == 0)
        reg_post(1'b1, ADDR_SCRATCH, values[index], ids[index]);
      else
        reg_post(1'b0, ADDR_SCRATCH, 32'h0, ids[index]);
    end
    for (int index = 1; index < 8; index += 2)
      check_result(ids[index], values[index-1], "SCRATCH back to back");
    scratch_model = values[6];

    // state to compare against
    reg_gap_max = 2;
    load_coefficients(SET_MAIN);
    strays = $urandom_range(20, 3);
    send_strays(strays);
    send_beats(SET_MAIN, 0, 0, 9, 1'b1, 0, 0);
    send_group(0, 0, 0);
    wait_cycles(16);
    check_counters(START_EARLY | START_MISSING, strays + 1, "errors");

    // unmapped addresses
    unmapped = '{12'h006, 12'h007, 12'h00D, 12'h015, 12'h025, 12'h045, 12'h085, 12'h105, 12'h205,
                 12'h405, 12'h7FF, 12'hA00, 12'hA01, 12'hC05, 12'hE00, 12'hBFF, 12'hFFF};
    foreach (unmapped[index])
      reg_write_word(unmapped[index], $urandom);
    foreach (unmapped[index])
      reg_expect(unmapped[index], 0, "unmapped address");
    reg_expect(ADDR_ID, ID_VALUE, "ID after unmapped writes");
    reg_expect(ADDR_SCRATCH, scratch_model, "SCRATCH after unmapped writes");
    check_counters(START_EARLY | START_MISSING, strays + 1, "after unmapped writes");
    check_coefficient(0);
    check_coefficient(2);
    check_coefficient(255);

    // clears
    reg_write_word(ADDR_ERRORS, 0);
    reg_expect(ADDR_ERRORS, START_EARLY | START_MISSING, "ERRORS after writing 0");
    reg_write_word(ADDR_ERRORS, OVERFLOW);
    reg_expect(ADDR_ERRORS, START_EARLY | START_MISSING, "ERRORS after clearing overflow");
    reg_write_word(ADDR_ERRORS, START_MISSING);
    reg_expect(ADDR_ERRORS, START_EARLY, "ERRORS after clearing start_missing");
    reg_write_word(ADDR_ERRORS, 32'hFFFF_FFFF);
    reg_expect(ADDR_ERRORS, 0, "ERRORS after clearing all");
    reg_expect(ADDR_ERROR_COUNT, strays + 1, "ERROR_COUNT after clearing ERRORS");
    reg_write_word(ADDR_ERROR_COUNT, 32'h0000_FFFF);
    reg_expect(ADDR_ERROR_COUNT, 0, "ERROR_COUNT after the write");
    reg_write_word(ADDR_BLOCK_COUNT, 32'h1234_5678);
    groups_accepted = 0;
    check_counters(0, 0, "after the clears");

    // clears against new errors
    last_stray = 0;
    fork
      begin
        send_strays(300);
        last_stray = cycle + 1;
      end
      begin
        wait_cycles(40);
        reg_post(1'b1, ADDR_ERRORS, START_MISSING, id);
        reg_wait(id);
        wait_cycles(10);
        reg_post(1'b1, ADDR_ERROR_COUNT, 0, id);
        reg_wait(id);
      end
    join
    wait_cycles(16);
    reg_expect(ADDR_ERRORS, START_MISSING, "ERRORS cleared against new errors");
    count_low = last_stray - host_ack_cycle[id%RESULT_SLOTS];
    count_high = last_stray - host_present_cycle[id%RESULT_SLOTS] + 8;
    reg_read_word(ADDR_ERROR_COUNT, value);
    if (value < count_low || value > count_high)
      fail($sformatf("ERROR_COUNT %0d after a clear against new errors, expected %0d to %0d", value, count_low,
                     count_high));
    clear_errors();

    // saturation
    send_strays(65540);
    wait_cycles(16);
    reg_expect(ADDR_ERROR_COUNT, 32'h0000_FFFF, "ERROR_COUNT saturated");
    reg_expect(ADDR_ERRORS, START_MISSING, "ERRORS after saturation");
    clear_errors();

    // block count
    for (int group = 1; group < 4; group++)
      send_group(group, 0, 0);
    wait_cycles(16);
    check_counters(0, 0, "three groups");
    reg_write_word(ADDR_BLOCK_COUNT, 0);
    groups_accepted = 0;
    reg_expect(ADDR_BLOCK_COUNT, 0, "BLOCK_COUNT after the write");
    wait_drained();
    wait_cycles(3 * FRAME);
    reg_expect(ADDR_STATUS, 0, "STATUS when idle");
  endtask

  // STRESS
  // Every stress block passes every engine.
  task automatic test_stress();
    idle_junk_data = 1'b1;
    idle_junk_start = 1'b1;
    reg_gap_max = 4;
    load_coefficients(SET_STRESS);
    traffic_running = 1'b1;
    fork
      begin
        for (int group = 0; group < LANES * STRESS_GROUPS; group++) begin
          lane_rotation = group / STRESS_GROUPS;
          send_group_checked(SET_STRESS, group, SET_STRESS, 6, 6);
          drive_idle($urandom_range(1, 0) == 0 ? 0 : $urandom_range(60, 1));
        end
        traffic_running = 1'b0;
      end
      register_activity();
    join
    wait_drained();
    check_counters(0, 0, "stress");
  endtask

  // RUN
  task automatic finish_run();
    wait_drained();
    wait_cycles(2 * FRAME);
    wait_host_idle();
    $display("blocks out %0d, latency max %0d cycles, register acknowledge max %0d reg_clk cycles", blocks_received,
             latency_max, ack_latency_max);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  initial begin : main
    real watchdog_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh("tests/cases/blocks_in.hex", blocks_in);
    $readmemh("tests/cases/blocks_out.hex", blocks_out);
    $readmemh("tests/cases/blocks_out_alt.hex", blocks_out_alt);
    $readmemh("tests/cases/blocks_stress_in.hex", stress_in);
    $readmemh("tests/cases/blocks_stress_out.hex", stress_out);
    $readmemh("tests/cases/coef.hex", coef_main);
    $readmemh("tests/cases/coef_alt.hex", coef_alt);
    $readmemh("tests/cases/coef_stress.hex", coef_stress);
    for (int index = 0; index < COEFFICIENTS; index++)
      coef_model[index] = '0;
    for (int index = 0; index < RESULT_SLOTS; index++) begin
      host_result[index] = '0;
      host_abandoned[index] = 1'b0;
      host_ack_time[index] = 0.0;
      host_present_cycle[index] = 0;
      host_ack_cycle[index] = 0;
    end
    for (int index = 0; index < 1024; index++) begin
      output_start_cycle[index] = 0;
      group_start_cycle[index] = 0;
    end
    $display("test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);

    case (test_name)
      "registers": watchdog_us = 400.0;
      default: watchdog_us = 200.0;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run not finished after %0.0f us", watchdog_us));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    initial_reset();
    case (test_name)
      "workload": test_workload();
      "coef": test_coef();
      "gaps": test_gaps();
      "drain": test_drain();
      "framing": test_framing();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "stale": test_stale();
      "coef_change": test_coef_change();
      "registers": test_registers();
      "stress": test_stress();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
