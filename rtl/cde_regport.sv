// Register port with its reg_clk host side and clk core side.
module cde_regport #(
  parameter int NUM_ENGINES = 2
) (
  // HOST PORT
  input  logic                   reg_clk,
  input  logic                   reg_rst,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // CORE
  input  logic                   clk,
  input  logic                   rst,
  output logic                   coef_req,
  output logic                   coef_write,
  output logic [7:0]             coef_addr,
  output logic [63:0]            coef_wdata,
  input  logic [NUM_ENGINES-1:0] coef_done,
  input  logic [63:0]            coef_rdata,
  input  logic [NUM_ENGINES-1:0] engine_busy,
  input  logic [NUM_ENGINES-1:0] engine_waiting,
  input  logic [NUM_ENGINES-1:0] engine_running,
  input  logic                   err_start_early,
  input  logic                   err_start_missing,
  input  logic                   err_overflow,
  input  logic                   block_accepted
);

  logic        request;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] held_staging;
  logic        core_ack;
  logic        core_busy;
  logic [31:0] core_rdata;

  cde_regport_host u_host (
    .reg_clk      (reg_clk),
    .reg_rst      (reg_rst),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (request),
    .held_write   (held_write),
    .held_addr    (held_addr),
    .held_wdata   (held_wdata),
    .held_staging (held_staging),
    .core_ack     (core_ack),
    .core_busy    (core_busy),
    .core_rdata   (core_rdata)
  );

  cde_regport_core #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_core (
    .clk               (clk),
    .rst               (rst),
    .host_request      (request),
    .host_write        (held_write),
    .host_addr         (held_addr),
    .host_wdata        (held_wdata),
    .host_staging      (held_staging),
    .core_ack          (core_ack),
    .core_busy         (core_busy),
    .core_rdata        (core_rdata),
    .coef_req          (coef_req),
    .coef_write        (coef_write),
    .coef_addr         (coef_addr),
    .coef_wdata        (coef_wdata),
    .coef_done         (coef_done),
    .coef_rdata        (coef_rdata),
    .engine_busy       (engine_busy),
    .engine_waiting    (engine_waiting),
    .engine_running    (engine_running),
    .err_start_early   (err_start_early),
    .err_start_missing (err_start_missing),
    .err_overflow      (err_overflow),
    .block_accepted    (block_accepted)
  );

endmodule
