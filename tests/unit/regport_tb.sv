// Unit bench of the register port with behavioural engine coefficient RAMs.
`timescale 1ns / 1ps
module regport_tb #(
  parameter bit REGISTER_ASYNC_ASSERT = 1'b1
);

  localparam int NUM_ENGINES = 2;
  localparam logic [31:0] ID_VALUE = 32'h0CDE_0000 | 32'(NUM_ENGINES);

  logic        clk = 0;
  logic        reg_clk = 0;
  logic        rst_n = 0;
  logic        reg_rst_n = 0;
  logic        rst;
  logic        reg_rst;

  logic        reg_req = 0;
  logic        reg_write = 0;
  logic [11:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic                   coef_req;
  logic                   coef_write;
  logic [7:0]             coef_addr;
  logic [63:0]            coef_wdata;
  logic [NUM_ENGINES-1:0] coef_done;
  logic [63:0]            coef_rdata [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] engine_busy = 0;
  logic [NUM_ENGINES-1:0] engine_waiting = 0;
  logic [NUM_ENGINES-1:0] engine_running = 0;
  logic                   err_start_early = 0;
  logic                   err_start_missing = 0;
  logic                   err_overflow = 0;
  logic                   block_accepted = 0;

  int          failures = 0;
  int          checks = 0;
  int unsigned state = 7;

  // CLOCKS
  // 1.5 GHz and 250 MHz with a phase that drifts between them.
  always #0.3334 clk = ~clk;
  initial begin
    #1.1;
    forever #2.0 reg_clk = ~reg_clk;
  end

  // DUT
  cde_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst)
  );

  cde_reset_sync #(
    .ASYNC_ASSERT (REGISTER_ASYNC_ASSERT)
  ) u_register_reset (
    .clk         (reg_clk),
    .rst_n_async (reg_rst_n),
    .rst         (reg_rst)
  );

  cde_regport #(.NUM_ENGINES(NUM_ENGINES)) dut (
    .coef_rdata (coef_rdata[0]),
    .*
  );

  function automatic logic [31:0] random_word();
    state = state * 1103515245 + 12345;
    return {state[30:16], state[14:0], state[31], state[15]};
  endfunction

  task automatic fail(input string what);
    failures++;
    $display("regport: %s at %0t", what, $time);
  endtask

  // ENGINE COEFFICIENT MODELS
  // Each engine performs a request once, after 1 to 9 cycles, and must see
  // the request fields stable until it drops.
  logic [63:0] coef_memory [NUM_ENGINES][256];
  int          coef_writes [NUM_ENGINES];
  int          engine_extra_wait = 0;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    int          wait_cycles;
    logic        served;
    logic        seen;
    logic [72:0] fields;

    always @(posedge clk) begin
      coef_done[engine] <= 1'b0;
      if (rst) begin
        served <= 1'b0;
        seen <= 1'b0;
      end
      else if (!coef_req) begin
        served <= 1'b0;
        seen <= 1'b0;
      end
      else begin
        if (!seen) begin
          seen <= 1'b1;
          fields <= {coef_write, coef_addr, coef_wdata};
          wait_cycles = 1 + random_word() % 9 + engine_extra_wait;
        end
        else if ({coef_write, coef_addr, coef_wdata} !== fields) begin
          fail($sformatf("engine %0d request changed while held", engine));
        end
        if (!served) begin
          wait_cycles = wait_cycles - 1;
          if (wait_cycles <= 0 && seen) begin
            served <= 1'b1;
            coef_done[engine] <= 1'b1;
            if (coef_write) begin
              coef_memory[engine][coef_addr] <= coef_wdata;
              coef_writes[engine]++;
            end
            else begin
              coef_rdata[engine] <= coef_memory[engine][coef_addr];
            end
          end
        end
      end
    end
  end

  // PORT PROTOCOL CHECKS
  logic        previous_ack = 0;
  logic [31:0] previous_rdata;

  always @(posedge reg_clk) begin
    if (previous_ack && reg_ack) begin
      fail("reg_ack longer than one cycle");
    end
    if (!reg_ack && previous_rdata !== reg_rdata && $time > 100) begin
      fail("reg_rdata changed without an acknowledge");
    end
    previous_ack <= reg_ack;
    previous_rdata <= reg_rdata;
  end

  // READ DATA STABILITY
  // The core read data must not be loaded between the rise of the core
  // acknowledge that the host samples and the host's capture two reg_clk
  // edges later, even when a core reset withdraws that acknowledge.
  realtime last_rdata_change = 0;
  realtime last_ack_rise = 0;
  realtime sampled_rise [2] = '{-1.0, -1.0};

  always @(posedge clk) begin
    if (dut.u_core.state == dut.u_core.EXECUTE || dut.u_core.state == dut.u_core.COEF_WAIT) begin
      last_rdata_change = $realtime;
    end
  end

  always @(posedge dut.core_ack) begin
    last_ack_rise = $realtime;
  end

  always @(posedge reg_clk) begin
    if (dut.u_host.complete && !reg_rst && last_rdata_change > sampled_rise[1]) begin
      fail("core read data changed while its acknowledge was crossing");
    end
    sampled_rise[0] <= dut.core_ack ? last_ack_rise : -1.0;
    sampled_rise[1] <= sampled_rise[0];
  end

  // HOST
  // Drives a request after a reg_clk edge and samples the acknowledge at the
  // next falling edge, holding the request until it is seen.
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, input int limit = 400);
    int cycles;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    cycles = 0;
    forever begin
      @(negedge reg_clk);
      cycles++;
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        break;
      end
      if (cycles > limit) begin
        fail($sformatf("no acknowledge for address %h", addr));
        rdata = 'x;
        break;
      end
    end
    @(posedge reg_clk);
    #0.2;
    reg_req = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    access(1'b0, addr, 32'b0, data);
    checks++;
    if (data !== value) begin
      fail($sformatf("%s: read %h from %h, expected %h", what, data, addr, value));
    end
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] data;
    access(1'b1, addr, value, data);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
    #0.05;
  endtask

  task automatic pulse_events(input logic [2:0] errors, input logic block, input int count);
    repeat (count) begin
      @(posedge clk);
      #0.05;
      {err_overflow, err_start_missing, err_start_early} = errors;
      block_accepted = block;
      @(posedge clk);
      #0.05;
      {err_overflow, err_start_missing, err_start_early} = 3'b0;
      block_accepted = 1'b0;
    end
  endtask

  // Raise events in the core cycle that registers them as the write lands.
  task automatic write_against_events(input logic [11:0] addr, input logic [31:0] value,
                                      input logic [2:0] errors, input logic block);
    logic [31:0] data;
    fork
      access(1'b1, addr, value, data);
      begin
        @(posedge clk iff dut.u_core.take);
        #0.05;
        {err_overflow, err_start_missing, err_start_early} = errors;
        block_accepted = block;
        @(posedge clk);
        #0.05;
        {err_overflow, err_start_missing, err_start_early} = 3'b0;
        block_accepted = 1'b0;
      end
    join
  endtask

  // RESETS
  task automatic reset_both();
    rst_n = 0;
    reg_rst_n = 0;
    repeat (4) @(posedge reg_clk);
    rst_n = 1;
    reg_rst_n = 1;
    repeat (8) @(posedge reg_clk);
    #0.2;
  endtask

  logic [63:0] reference_coef [256];
  logic [63:0] alternate_coef [256];   // also allowed after a reset race
  logic        uncertain_coef [256];
  logic [31:0] staging;
  logic [31:0] reference_scratch;
  logic [31:0] alternate_scratch;
  logic        uncertain_scratch;
  real         core_reset_time = -1000.0;

  always @(posedge rst) begin
    core_reset_time = $realtime;
  end

  task automatic check_scratch(input string what);
    logic [31:0] data;
    access(1'b0, 12'h005, 32'b0, data);
    checks++;
    if (data === reference_scratch || (uncertain_scratch && data === alternate_scratch)) begin
      reference_scratch = data;
      uncertain_scratch = 0;
    end
    else begin
      fail($sformatf("%s: SCRATCH read %h, expected %h or %h", what, data, reference_scratch,
                     alternate_scratch));
    end
  endtask

  task automatic check_coef(input int m, input string what);
    logic [31:0] low;
    logic [31:0] high;
    access(1'b0, 12'h800 + 12'(2 * m), 32'b0, low);
    access(1'b0, 12'h801 + 12'(2 * m), 32'b0, high);
    checks++;
    if ({high, low} === reference_coef[m] || (uncertain_coef[m] && {high, low} === alternate_coef[m])) begin
      reference_coef[m] = {high, low};
      uncertain_coef[m] = 0;
    end
    else begin
      fail($sformatf("%s: H[%0d] read %h, expected %h", what, m, {high, low}, reference_coef[m]));
    end
  endtask

  task automatic write_coef(input int m, input logic [63:0] value);
    write(12'h800 + 12'(2 * m), value[31:0]);
    write(12'h801 + 12'(2 * m), value[63:32]);
    reference_coef[m] = value;
    uncertain_coef[m] = 0;
    staging = value[31:0];
  endtask

  // Engines must always agree, since every write is broadcast.
  task automatic check_engines_agree();
    for (int m = 0; m < 256; m++) begin
      for (int engine = 1; engine < NUM_ENGINES; engine++) begin
        if (coef_memory[engine][m] !== coef_memory[0][m]) begin
          fail($sformatf("engines 0 and %0d differ at %0d", engine, m));
          return;
        end
      end
    end
  endtask

  // CUT ACCESS CHECKS
  // From the fall of reg_rst_n until the next access is acknowledged, the
  // only acknowledge allowed is one launched on the edge before the fall.
  // The next access is accepted at the earliest on the first edge that sees
  // reg_rst low, and its acknowledge leaves three edges later at the earliest.
  logic        cut_watch = 0;
  logic [31:0] cut_rdata;
  int          cut_edges;
  int          cut_release_edge;

  always @(posedge reg_clk) begin
    if (cut_watch) begin
      cut_edges++;
      if (cut_release_edge == 0 && !reg_rst) begin
        cut_release_edge = cut_edges;
      end
      if (reg_ack === 1'b1 && cut_edges > 1) begin
        if (!reg_req) begin
          fail("acknowledge with no request after a register reset");
        end
        else if (cut_release_edge == 0 || cut_edges - 1 < cut_release_edge + 3) begin
          fail("acknowledge of an access cut by a register reset");
        end
        else begin
          cut_watch = 0;
        end
      end
      if (cut_watch && reg_rdata !== cut_rdata) begin
        fail("reg_rdata changed before the acknowledge after a register reset");
      end
    end
  end

  // Presents an access and cuts it with a reg_rst_n pulse that falls
  // fall_delay after the edge fall_edge edges past the one that first samples
  // reg_req, or after the edge that launches its acknowledge when fall_edge
  // is negative. The host drops reg_req on the first edge after the fall and
  // returns as reg_rst_n rises.
  task automatic cut_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            input int fall_edge, input real fall_delay, input real low_time,
                            output logic acknowledged, output logic [31:0] rdata);
    @(posedge reg_clk);
    #0.2;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    acknowledged = 1'b0;
    rdata = 'x;
    @(posedge reg_clk);
    if (fall_edge < 0) begin
      @(posedge reg_ack);
    end
    repeat (fall_edge) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        fail("access acknowledged before its register reset");
      end
      @(posedge reg_clk);
    end

    #(fall_delay);
    cut_rdata = reg_rdata;
    cut_edges = 0;
    cut_release_edge = 0;
    cut_watch = 1'b1;
    reg_rst_n = 1'b0;
    fork
      begin
        #(low_time);
        reg_rst_n = 1'b1;
      end
      begin
        @(negedge reg_clk);
        if (reg_ack === 1'b1) begin
          acknowledged = 1'b1;
          rdata = reg_rdata;
        end
        @(posedge reg_clk);
        #0.2;
        reg_req = 1'b0;
      end
    join
  endtask

  // Cuts one access of the given kind, presents the next one as reg_rst_n
  // rises and checks it and a few after it.
  task automatic cut_trial(input int kind, input int next_kind, input int fall_edge,
                           input real fall_delay, input real low_time);
    logic        write_access;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] expected;
    logic        acknowledged;
    logic [31:0] cut_data;
    logic [31:0] data;
    logic [31:0] value;
    int          m;

    m = random_word() % 256;
    wdata = random_word();
    case (kind)
      0: {write_access, addr, expected} = {1'b0, 12'h000, ID_VALUE};
      1: {write_access, addr, expected} = {1'b0, 12'h005, reference_scratch};
      2: {write_access, addr, expected} = {1'b1, 12'h005, 32'b0};
      3: {write_access, addr, expected} = {1'b0, 12'h801 + 12'(2 * m), reference_coef[m][63:32]};
      default: {write_access, addr, expected} = {1'b1, 12'h801 + 12'(2 * m), 32'b0};
    endcase
    cut_access(write_access, addr, wdata, fall_edge, fall_delay, low_time, acknowledged, cut_data);

    // Next access at the rise
    if (next_kind == 0) begin
      expect_read(12'h000, ID_VALUE, "ID first after a cut access");
    end
    else if (next_kind == 1) begin
      if (kind == 2) begin
        alternate_scratch = reference_scratch;
        reference_scratch = wdata;
        uncertain_scratch = !acknowledged;
      end
      check_scratch("SCRATCH first after a cut access");
    end
    else begin
      value = random_word();
      access(1'b1, 12'h005, value, data);
      checks++;
      if (data !== 32'b0) begin
        fail($sformatf("SCRATCH write first after a cut access acknowledged with %h", data));
      end
      reference_scratch = value;
      uncertain_scratch = 0;
    end
    cut_watch = 0;

    // Cut access itself
    if (acknowledged) begin
      checks++;
      if (cut_data !== expected) begin
        fail($sformatf("access to %h acknowledged before its register reset with %h, expected %h",
                       addr, cut_data, expected));
      end
    end
    if (kind == 2 && next_kind == 0) begin
      alternate_scratch = reference_scratch;
      reference_scratch = wdata;
      uncertain_scratch = !acknowledged;
      check_scratch("SCRATCH write cut by a register reset");
    end
    if (kind == 4) begin
      alternate_coef[m] = reference_coef[m];
      reference_coef[m] = {wdata, staging};
      uncertain_coef[m] = !acknowledged;
      check_coef(m, "coefficient write cut by a register reset");
    end

    // Following accesses
    value = random_word();
    write(12'h005, value);
    expect_read(12'h005, value, "SCRATCH after a cut access");
    reference_scratch = value;
    expect_read(12'h000, ID_VALUE, "ID after a cut access");
  endtask

  // SEQUENCE
  string phase_names [$];
  int    phase_failures [$];
  int    phase_start;

  task automatic phase_begin();
    phase_start = failures;
  endtask

  task automatic phase_end(input string name);
    phase_names.push_back(name);
    phase_failures.push_back(failures - phase_start);
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] value;
    int          start_cycle;
    int          latency;
    int          m;

    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      coef_writes[engine] = 0;
    end
    coef_done = '0;
    reset_both();

    // REGISTERS
    phase_begin();
    expect_read(12'h000, ID_VALUE, "ID");
    expect_read(12'h001, 32'h0, "STATUS after reset");
    expect_read(12'h002, 32'h0, "ERRORS after reset");
    expect_read(12'h003, 32'h0, "ERROR_COUNT after reset");
    expect_read(12'h004, 32'h0, "BLOCK_COUNT after reset");
    expect_read(12'h005, 32'h0, "SCRATCH after reset");
    for (int index = 0; index < 20; index++) begin
      value = random_word();
      write(12'h005, value);
      expect_read(12'h005, value, "SCRATCH");
    end
    reference_scratch = value;
    uncertain_scratch = 0;
    for (int index = 0; index < 6; index++) begin
      logic [11:0] unused_addr;
      unused_addr = index == 0 ? 12'h006 : index == 1 ? 12'h7FF : index == 2 ? 12'hA00 :
                    index == 3 ? 12'hFFF : index == 4 ? 12'h400 : 12'h00D;
      write(unused_addr, 32'hFFFF_FFFF);
      expect_read(unused_addr, 32'h0, "unused address");
    end
    expect_read(12'h005, reference_scratch, "SCRATCH after unused writes");
    write(12'h000, 32'h1234_5678);
    expect_read(12'h000, ID_VALUE, "ID after write");
    phase_end("regport_registers");

    // STATUS
    phase_begin();
    for (int pattern = 0; pattern < 8; pattern++) begin
      engine_busy = pattern[0] ? NUM_ENGINES'(2) : '0;
      engine_waiting = pattern[1] ? NUM_ENGINES'(1) << (NUM_ENGINES - 1) : '0;
      engine_running = pattern[2] ? NUM_ENGINES'(1) : '0;
      core_cycles(4);
      expect_read(12'h001, 32'(pattern), "STATUS");
    end
    engine_busy = 0;
    engine_waiting = 0;
    engine_running = 0;
    phase_end("regport_status");

    // ERRORS AND COUNTERS
    phase_begin();
    pulse_events(3'b001, 1'b0, 3);
    expect_read(12'h002, 32'h1, "ERRORS start_early");
    expect_read(12'h003, 32'd3, "ERROR_COUNT after three");
    pulse_events(3'b110, 1'b0, 2);
    expect_read(12'h002, 32'h7, "ERRORS all");
    expect_read(12'h003, 32'd7, "ERROR_COUNT two at once");
    write(12'h002, 32'h5);
    expect_read(12'h002, 32'h2, "ERRORS after clearing 0 and 2");
    write_against_events(12'h002, 32'h7, 3'b010, 1'b0);
    expect_read(12'h002, 32'h2, "ERRORS set wins");
    write(12'h002, 32'hFFFF_FFFF);
    expect_read(12'h002, 32'h0, "ERRORS cleared");
    expect_read(12'h003, 32'd8, "ERROR_COUNT before clear");
    write_against_events(12'h003, 32'h0, 3'b111, 1'b1);
    expect_read(12'h003, 32'd0, "ERROR_COUNT write beats increment");
    expect_read(12'h004, 32'd1, "BLOCK_COUNT one");
    pulse_events(3'b111, 1'b0, 21845);
    expect_read(12'h003, 32'hFFFF, "ERROR_COUNT at 65535");
    pulse_events(3'b001, 1'b0, 2);
    expect_read(12'h003, 32'hFFFF, "ERROR_COUNT saturates");
    write(12'h003, 32'h0);
    expect_read(12'h003, 32'h0, "ERROR_COUNT cleared");
    pulse_events(3'b000, 1'b1, 40);
    expect_read(12'h004, 32'd41, "BLOCK_COUNT");
    write_against_events(12'h004, 32'h0, 3'b000, 1'b1);
    expect_read(12'h004, 32'd0, "BLOCK_COUNT write beats increment");
    force dut.u_core.block_count = 32'hFFFF_FFFE;
    core_cycles(1);
    release dut.u_core.block_count;
    pulse_events(3'b000, 1'b1, 3);
    expect_read(12'h004, 32'd1, "BLOCK_COUNT wraps");
    phase_end("regport_errors_counters");

    // COEFFICIENTS
    phase_begin();
    for (m = 0; m < 256; m++) begin
      write_coef(m, {random_word(), random_word()});
    end
    for (m = 0; m < 256; m++) begin
      check_coef(m, "coefficient");
    end
    check_engines_agree();
    value = random_word();
    write(12'h800 + 12'(2 * 17), value);
    expect_read(12'h005, reference_scratch, "read between halves");
    expect_read(12'h801 + 12'(2 * 40), reference_coef[40][63:32], "coefficient read between halves");
    data = random_word();
    write(12'h801 + 12'(2 * 17), data);
    reference_coef[17] = {data, value};
    check_coef(17, "staging kept across reads");
    data = random_word();
    write(12'h801 + 12'(2 * 99), data);
    reference_coef[99] = {data, value};
    check_coef(99, "second high write reuses staging");
    check_engines_agree();
    staging = value;
    phase_end("regport_coefficients");

    // LATENCY
    phase_begin();
    start_cycle = 0;
    fork
      begin
        forever begin
          @(posedge reg_clk);
          start_cycle++;
        end
      end
      begin
        access(1'b0, 12'h005, 32'b0, data);
      end
    join_any
    disable fork;
    latency = start_cycle;
    $display("regport: register read takes %0d reg_clk cycles from request to acknowledge", latency);
    if (latency > 8) begin
      fail("register access slower than expected");
    end
    phase_end("regport_latency");

    // BACK-TO-BACK
    // The next request is presented in the cycle after the acknowledge.
    phase_begin();
    for (int index = 0; index < 30; index++) begin
      value = random_word();
      write(12'h005, value);
      access(1'b0, 12'h005, 32'b0, data);
      checks++;
      if (data !== value) begin
        fail("back-to-back SCRATCH");
      end
    end
    reference_scratch = value;
    phase_end("regport_back_to_back");

    // CORE RESET IN TRAFFIC
    // The core reset lands at a random point of a write or read. A write
    // acknowledged from before the reset may be cleared by it, otherwise it
    // lands after the reset.
    phase_begin();
    for (int trial = 0; trial < 120; trial++) begin
      int  kind;
      real reset_delay;
      value = random_word();
      kind = random_word() % 3;
      reset_delay = (random_word() % 400) * 0.1;
      fork
        begin
          #(reset_delay);
          rst_n = 0;
          #(1.4 + (random_word() % 20) * 0.2);
          rst_n = 1;
        end
        begin
          if (kind == 0) begin
            access(1'b1, 12'h005, value, data);
            alternate_scratch = 0;
            reference_scratch = value;
            uncertain_scratch = 1;
          end
          else if (kind == 1) begin
            m = random_word() % 256;
            value = random_word();
            access(1'b1, 12'h801 + 12'(2 * m), value, data);
            alternate_coef[m] = reference_coef[m];
            reference_coef[m] = {value, staging};
            uncertain_coef[m] = 0;
          end
          else begin
            access(1'b0, 12'h005, 32'b0, data);
            checks++;
            if (data !== reference_scratch && data !== 32'b0) begin
              fail("SCRATCH read across a core reset");
            end
          end
        end
      join
      repeat (6) @(posedge reg_clk);
      #0.2;
      if (kind == 0) begin
        check_scratch("SCRATCH write across a core reset");
      end
      if (kind == 1) begin
        check_coef(m, "coefficient write across a core reset");
      end
    end
    check_engines_agree();
    phase_end("regport_core_reset");

    // ACCESS RIGHT AFTER A CORE RESET
    phase_begin();
    for (int trial = 0; trial < 10; trial++) begin
      rst_n = 0;
      core_cycles(4);
      value = random_word();
      fork
        begin
          core_cycles(2);
          rst_n = 1;
        end
        begin
          write(12'h005, value);
        end
      join
      expect_read(12'h005, value, "write waiting for the core reset");
      reference_scratch = value;
    end
    phase_end("regport_after_core_reset");

    // REGISTER RESET IN TRAFFIC
    // A register reset abandons the access without an acknowledge. Writes
    // that reached the core land.
    phase_begin();
    for (int trial = 0; trial < 80; trial++) begin
      int  kind;
      int  delay_cycles;
      logic acknowledged;
      value = random_word();
      kind = random_word() % 2;
      delay_cycles = random_word() % 8;
      m = random_word() % 256;
      acknowledged = 0;
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = kind == 0 ? 12'h005 : 12'h801 + 12'(2 * m);
      reg_wdata = value;
      repeat (delay_cycles) begin
        @(negedge reg_clk);
        if (reg_ack === 1'b1) begin
          acknowledged = 1;
        end
      end
      reg_rst_n = 0;
      repeat (2) @(negedge reg_clk);
      reg_req = 1'b0;
      repeat (3) @(posedge reg_clk);
      reg_rst_n = 1;
      if (kind == 0) begin
        alternate_scratch = reference_scratch;
        reference_scratch = value;
        uncertain_scratch = !acknowledged;
      end
      else begin
        alternate_coef[m] = reference_coef[m];
        reference_coef[m] = {value, staging};
        uncertain_coef[m] = !acknowledged;
      end
      // First access in the first cycle after the reset ends.
      @(negedge reg_rst);
      #0.2;
      if (kind == 0) begin
        check_scratch("SCRATCH write across a register reset");
      end
      else begin
        check_coef(m, "coefficient write across a register reset");
      end
    end
    check_engines_agree();
    phase_end("regport_register_reset");

    // REGISTER RESET WHILE THE CORE WAITS ON THE ENGINES
    // The first access after the reset must wait for the abandoned handshake.
    phase_begin();
    engine_extra_wait = 120;
    for (int trial = 0; trial < 4; trial++) begin
      m = random_word() % 256;
      value = random_word();
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = 12'h801 + 12'(2 * m);
      reg_wdata = value;
      @(posedge clk iff dut.u_core.state == dut.u_core.COEF_WAIT);
      reg_rst_n = 0;
      repeat (2) @(negedge reg_clk);
      reg_req = 1'b0;
      repeat (2) @(posedge reg_clk);
      reg_rst_n = 1;
      reference_coef[m] = {value, staging};
      @(negedge reg_rst);
      #0.2;
      check_scratch("first read after a register reset during a coefficient write");
      check_coef(m, "coefficient write across a register reset");
    end
    engine_extra_wait = 0;
    phase_end("regport_register_reset_engine_wait");

    // REGISTER RESET LEAVES THE CORE ALONE
    phase_begin();
    write(12'h004, 32'h0);
    pulse_events(3'b000, 1'b1, 6);
    expect_read(12'h004, 32'd6, "BLOCK_COUNT before register reset");
    reg_rst_n = 0;
    repeat (3) @(posedge reg_clk);
    reg_rst_n = 1;
    @(negedge reg_rst);
    #0.2;
    expect_read(12'h004, 32'd6, "BLOCK_COUNT after register reset");
    phase_end("regport_register_reset_core_kept");

    // REGISTER RESET OF TWO CYCLES CUTTING AN ACCESS
    // The pulse falls 1 ns after the edge that first samples reg_req and
    // rises between the second and third edges after the fall.
    phase_begin();
    for (int trial = 0; trial < 45; trial++) begin
      cut_trial(trial % 5, (trial / 5) % 3, 0, 1.0, 8.02);
    end
    check_engines_agree();
    phase_end("regport_register_reset_cut_short");

    // LONGER REGISTER RESET CUTTING AN ACCESS
    phase_begin();
    for (int trial = 0; trial < 60; trial++) begin
      cut_trial(random_word() % 5, random_word() % 3, (trial / 3) % 5 - 1, 0.3 + 0.7 * (trial % 3),
                16.0 + (random_word() % 4) * 3.3);
    end
    check_engines_agree();
    phase_end("regport_register_reset_cut_long");

    // CORE RESET CLEARS CORE REGISTERS AND KEEPS COEFFICIENTS
    phase_begin();
    rst_n = 0;
    core_cycles(3);
    rst_n = 1;
    expect_read(12'h004, 32'd0, "BLOCK_COUNT after core reset");
    expect_read(12'h005, 32'd0, "SCRATCH after core reset");
    reference_scratch = 0;
    for (m = 0; m < 256; m += 37) begin
      check_coef(m, "coefficient kept over a core reset");
    end
    phase_end("regport_core_reset_clears");

    for (int index = 0; index < phase_names.size(); index++) begin
      if (phase_failures[index] == 0) begin
        $display("PASS %s", phase_names[index]);
      end
      else begin
        $display("FAIL %s (%0d errors)", phase_names[index], phase_failures[index]);
      end
    end
    $display("regport: %0d checked reads", checks);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL regport_watchdog");
    $finish;
  end

endmodule
