// First-octant cosine and sine tables, written by generate_twiddle_table.py.
module cde_twiddle_table #(
  parameter int POINTS = 64
) (
  input  logic [5:0]  index,
  output logic [10:0] cosine,
  output logic [9:0]  sine
);

  logic [20:0] entry;

  assign cosine = entry[20:10];
  assign sine = entry[9:0];

  // Entries 0 to POINTS / 8 hold q(cos t) and q(sin t) for t = 2 pi index / POINTS.
  generate
    if (POINTS == 64) begin : g_points_64
      always_comb begin
        case (index)
          6'd0: entry = {11'd1024, 10'd0};
          6'd1: entry = {11'd1019, 10'd100};
          6'd2: entry = {11'd1004, 10'd200};
          6'd3: entry = {11'd980, 10'd297};
          6'd4: entry = {11'd946, 10'd392};
          6'd5: entry = {11'd903, 10'd483};
          6'd6: entry = {11'd851, 10'd569};
          6'd7: entry = {11'd792, 10'd650};
          6'd8: entry = {11'd724, 10'd724};
          default: entry = '0;
        endcase
      end
    end else if (POINTS == 256) begin : g_points_256
      always_comb begin
        case (index)
          6'd0: entry = {11'd1024, 10'd0};
          6'd1: entry = {11'd1024, 10'd25};
          6'd2: entry = {11'd1023, 10'd50};
          6'd3: entry = {11'd1021, 10'd75};
          6'd4: entry = {11'd1019, 10'd100};
          6'd5: entry = {11'd1016, 10'd125};
          6'd6: entry = {11'd1013, 10'd150};
          6'd7: entry = {11'd1009, 10'd175};
          6'd8: entry = {11'd1004, 10'd200};
          6'd9: entry = {11'd999, 10'd224};
          6'd10: entry = {11'd993, 10'd249};
          6'd11: entry = {11'd987, 10'd273};
          6'd12: entry = {11'd980, 10'd297};
          6'd13: entry = {11'd972, 10'd321};
          6'd14: entry = {11'd964, 10'd345};
          6'd15: entry = {11'd955, 10'd369};
          6'd16: entry = {11'd946, 10'd392};
          6'd17: entry = {11'd936, 10'd415};
          6'd18: entry = {11'd926, 10'd438};
          6'd19: entry = {11'd915, 10'd460};
          6'd20: entry = {11'd903, 10'd483};
          6'd21: entry = {11'd891, 10'd505};
          6'd22: entry = {11'd878, 10'd526};
          6'd23: entry = {11'd865, 10'd548};
          6'd24: entry = {11'd851, 10'd569};
          6'd25: entry = {11'd837, 10'd590};
          6'd26: entry = {11'd822, 10'd610};
          6'd27: entry = {11'd807, 10'd630};
          6'd28: entry = {11'd792, 10'd650};
          6'd29: entry = {11'd775, 10'd669};
          6'd30: entry = {11'd759, 10'd688};
          6'd31: entry = {11'd742, 10'd706};
          6'd32: entry = {11'd724, 10'd724};
          default: entry = '0;
        endcase
      end
    end else if (POINTS == 320) begin : g_points_320
      always_comb begin
        case (index)
          6'd0: entry = {11'd1024, 10'd0};
          6'd1: entry = {11'd1024, 10'd20};
          6'd2: entry = {11'd1023, 10'd40};
          6'd3: entry = {11'd1022, 10'd60};
          6'd4: entry = {11'd1021, 10'd80};
          6'd5: entry = {11'd1019, 10'd100};
          6'd6: entry = {11'd1017, 10'd120};
          6'd7: entry = {11'd1014, 10'd140};
          6'd8: entry = {11'd1011, 10'd160};
          6'd9: entry = {11'd1008, 10'd180};
          6'd10: entry = {11'd1004, 10'd200};
          6'd11: entry = {11'd1000, 10'd219};
          6'd12: entry = {11'd996, 10'd239};
          6'd13: entry = {11'd991, 10'd259};
          6'd14: entry = {11'd986, 10'd278};
          6'd15: entry = {11'd980, 10'd297};
          6'd16: entry = {11'd974, 10'd316};
          6'd17: entry = {11'd967, 10'd335};
          6'd18: entry = {11'd961, 10'd354};
          6'd19: entry = {11'd954, 10'd373};
          6'd20: entry = {11'd946, 10'd392};
          6'd21: entry = {11'd938, 10'd410};
          6'd22: entry = {11'd930, 10'd429};
          6'd23: entry = {11'd921, 10'd447};
          6'd24: entry = {11'd912, 10'd465};
          6'd25: entry = {11'd903, 10'd483};
          6'd26: entry = {11'd893, 10'd500};
          6'd27: entry = {11'd883, 10'd518};
          6'd28: entry = {11'd873, 10'd535};
          6'd29: entry = {11'd862, 10'd552};
          6'd30: entry = {11'd851, 10'd569};
          6'd31: entry = {11'd840, 10'd586};
          6'd32: entry = {11'd828, 10'd602};
          6'd33: entry = {11'd816, 10'd618};
          6'd34: entry = {11'd804, 10'd634};
          6'd35: entry = {11'd792, 10'd650};
          6'd36: entry = {11'd779, 10'd665};
          6'd37: entry = {11'd765, 10'd680};
          6'd38: entry = {11'd752, 10'd695};
          6'd39: entry = {11'd738, 10'd710};
          6'd40: entry = {11'd724, 10'd724};
          default: entry = '0;
        endcase
      end
    end
  endgenerate

endmodule
