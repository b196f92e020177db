// Two's complement clamp to a narrower width.
module cde_saturate #(
  parameter int IN_WIDTH = 13,
  parameter int OUT_WIDTH = 12
) (
  input  logic [IN_WIDTH-1:0]  value_in,
  output logic [OUT_WIDTH-1:0] value_out
);

  logic sign;
  logic above;
  logic below;

  assign sign = value_in[IN_WIDTH-1];
  assign above = !sign && (value_in[IN_WIDTH-2:OUT_WIDTH-1] != '0);
  assign below = sign && (value_in[IN_WIDTH-2:OUT_WIDTH-1] != '1);

  always_comb begin
    if (above) begin
      value_out = {1'b0, {(OUT_WIDTH-1){1'b1}}};
    end else if (below) begin
      value_out = {1'b1, {(OUT_WIDTH-1){1'b0}}};
    end else begin
      value_out = value_in[OUT_WIDTH-1:0];
    end
  end

endmodule
