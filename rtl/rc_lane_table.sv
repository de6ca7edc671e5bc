// ============================================================================
// rc_lane_table.sv : 16-step cosine and sine table
// ============================================================================

module rc_lane_table (
  input  logic [3:0] index,
  output logic [3:0] cosine,
  output logic [3:0] sine
);

  always_comb begin
    case (index)
      4'd0:    cosine = 4'd7;
      4'd1:    cosine = 4'd6;
      4'd2:    cosine = 4'd5;
      4'd3:    cosine = 4'd3;
      4'd4:    cosine = 4'd0;
      4'd5:    cosine = -4'd3;
      4'd6:    cosine = -4'd5;
      4'd7:    cosine = -4'd6;
      4'd8:    cosine = -4'd7;
      4'd9:    cosine = -4'd6;
      4'd10:   cosine = -4'd5;
      4'd11:   cosine = -4'd3;
      4'd12:   cosine = 4'd0;
      4'd13:   cosine = 4'd3;
      4'd14:   cosine = 4'd5;
      default: cosine = 4'd6;
    endcase
  end

  always_comb begin
    case (index)
      4'd0:    sine = 4'd0;
      4'd1:    sine = 4'd3;
      4'd2:    sine = 4'd5;
      4'd3:    sine = 4'd6;
      4'd4:    sine = 4'd7;
      4'd5:    sine = 4'd6;
      4'd6:    sine = 4'd5;
      4'd7:    sine = 4'd3;
      4'd8:    sine = 4'd0;
      4'd9:    sine = -4'd3;
      4'd10:   sine = -4'd5;
      4'd11:   sine = -4'd6;
      4'd12:   sine = -4'd7;
      4'd13:   sine = -4'd6;
      4'd14:   sine = -4'd5;
      default: sine = -4'd3;
    endcase
  end

endmodule
