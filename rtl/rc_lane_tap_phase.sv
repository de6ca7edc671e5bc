// ============================================================================
// rc_lane_tap_phase.sv : chip step and subchip phase of one tap
// ============================================================================

module rc_lane_tap_phase #(
  parameter logic LATE = 1'b0
) (
  input  logic [5:0] fraction_high,
  input  logic       fraction_bit,
  input  logic       triple_carry,
  input  logic [7:0] offset,
  output logic [3:0] position,
  output logic       half_chip,
  output logic       subchip_odd
);

  logic [9:0] shifted;
  logic [5:0] fraction;
  logic [4:0] triple_high;

  // --------------------------------------------------------------------------
  // Offset
  // --------------------------------------------------------------------------
  // A bias of four chips keeps the sum positive, so position is the chip
  // step plus 4 (0 to 8) and the low six bits are the fraction [31:26].
  if (LATE) begin : g_late
    assign shifted = 10'd256 + {4'd0, fraction_high} - {2'd0, offset};
  end else begin : g_early
    assign shifted = 10'd256 + {4'd0, fraction_high} + {2'd0, offset};
  end

  assign position  = shifted[9:6];
  assign fraction  = shifted[5:0];
  assign half_chip = fraction[5];

  // --------------------------------------------------------------------------
  // BOC(6,1) subchip parity
  // --------------------------------------------------------------------------
  // The subchip (g[31:20] * 12) >> 12 is odd where bit 10 of 3 * g[31:20]
  // is 1. Bits [9:0] of that product reach it only through triple_carry and
  // fraction_bit, which are shared by every tap of the sample.
  assign triple_high = fraction[4:0] + {fraction[3:0], fraction_bit} + {4'd0, triple_carry};
  assign subchip_odd = triple_high[4];

endmodule
