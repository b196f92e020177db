// Unit bench of the five SRAM wrappers and their clock gates.
`timescale 1ns / 1ps
module sram_tb;

  logic clk = 0;
  logic scan_en = 0;
  logic run = 0;

  int   errors [5];
  int   reads [5];
  logic gate_mismatch [5];
  int   failures;

  always #0.333 clk = ~clk;

  sram_two_port_check #(.DEPTH(128), .WIDTH(64), .SEED(11)) u_rf128x64 (
    .clk, .scan_en, .run, .errors(errors[0]), .reads(reads[0]), .gate_mismatch(gate_mismatch[0]));
  sram_two_port_check #(.DEPTH(64), .WIDTH(64), .SEED(23)) u_rf64x64 (
    .clk, .scan_en, .run, .errors(errors[1]), .reads(reads[1]), .gate_mismatch(gate_mismatch[1]));
  sram_two_port_check #(.DEPTH(32), .WIDTH(46), .SEED(37)) u_rf32x46 (
    .clk, .scan_en, .run, .errors(errors[2]), .reads(reads[2]), .gate_mismatch(gate_mismatch[2]));
  sram_single_port_check #(.WIDTH(64), .SEED(41)) u_sp256x64 (
    .clk, .scan_en, .run, .errors(errors[3]), .reads(reads[3]), .gate_mismatch(gate_mismatch[3]));
  sram_single_port_check #(.WIDTH(32), .SEED(53)) u_sp256x32 (
    .clk, .scan_en, .run, .errors(errors[4]), .reads(reads[4]), .gate_mismatch(gate_mismatch[4]));

  string names [5] = '{"rf128x64", "rf64x64", "rf32x46", "sp256x64", "sp256x32"};

  // SEQUENCE
  // Random traffic, then idle cycles with the test enable forcing every gate
  // open, then traffic again to show that the idle cycles wrote nothing.
  initial begin
    repeat (3) @(negedge clk);
    run = 1;
    repeat (3000) @(negedge clk);
    run = 0;
    repeat (4) @(negedge clk);
    scan_en = 1;
    repeat (20) @(negedge clk);
    scan_en = 0;
    run = 1;
    repeat (2000) @(negedge clk);
    run = 0;
    repeat (4) @(negedge clk);
    failures = 0;
    for (int index = 0; index < 5; index++) begin
      if (errors[index] == 0 && !gate_mismatch[index] && reads[index] > 500) begin
        $display("PASS sram_%s (%0d reads)", names[index], reads[index]);
      end
      else begin
        $display("FAIL sram_%s (%0d errors, %0d reads, gate mismatch %0d)", names[index],
                 errors[index], reads[index], gate_mismatch[index]);
        failures++;
      end
    end
    $finish;
  end

endmodule
