// ============================================================================
// rc_lane_replica.sv : replicas, pair selects and chip underrun
// ============================================================================

module rc_lane_replica
  import rc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          load,
  input  logic [1:0]                    load_pending,
  input  logic                          load_underrun,
  input  logic                          pilot,
  input  logic [7:0]                    narrow,
  input  logic [7:0]                    wide,
  input  logic [7:0]                    reflected,

  input  logic                          valid,
  input  logic                          first,
  input  logic                          last,
  input  logic [1:0][TAPS-1:0][3:0]     tap_position,
  input  logic [1:0][TAPS-1:0]          tap_half_chip,
  input  logic [1:0][TAPS-1:0]          tap_subchip_odd,
  input  logic [9:0]                    near_chip,
  input  logic [9:0]                    near_half,
  input  logic [9:0]                    near_pilot,
  input  logic                          odd_step,
  input  logic [5:0]                    window,
  input  logic [5:0]                    fraction_high,

  output logic [TAPS-1:0][1:0][3:0]     select,
  output logic [TAPS-1:0][1:0]          negate,
  output logic                          underrun,
  output logic                          trailing_start,
  output logic                          trailing_end
);

  logic [1:0]                 pending;
  logic [1:0][15:0]           chip_line;
  logic [1:0][15:0]           half_line;
  logic [1:0][15:0]           pilot_line;
  logic [1:0][TAPS-1:0]       chip;
  logic [1:0][TAPS-1:0]       half;
  logic [1:0][TAPS-1:0]       in_pilot_chip;
  logic [1:0][TAPS-1:0][1:0]  zero;
  logic [1:0][TAPS-1:0][1:0]  minus;
  logic [TAPS-1:0][1:0][3:0]  select_next;
  logic [TAPS-1:0][1:0]       negate_next;
  logic [1:0][TAPS-1:0]       reads_pending;
  logic [2:0]                 trailing_tap;
  logic [7:0]                 trailing_offset;
  logic [11:0]                trailing_next;

  always_ff @(posedge clk) begin
    if (load) begin
      pending <= load_pending;
    end
  end

  // --------------------------------------------------------------------------
  // Chip, half and segment of each tap
  // --------------------------------------------------------------------------
  // The odd prompt is odd_step chips after the even one, so the odd sample
  // reads the same vectors one place further on.
  assign chip_line[0]  = {6'd0, near_chip};
  assign half_line[0]  = {6'd0, near_half};
  assign pilot_line[0] = {6'd0, near_pilot};
  assign chip_line[1]  = odd_step ? {7'd0, near_chip[9:1]} : {7'd0, near_chip[8:0]};
  assign half_line[1]  = odd_step ? {7'd0, near_half[9:1]} : {7'd0, near_half[8:0]};
  assign pilot_line[1] = odd_step ? {7'd0, near_pilot[9:1]} : {7'd0, near_pilot[8:0]};

  for (genvar s = 0; s < 2; s++) begin : g_sample
    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      assign chip[s][t]          = chip_line[s][tap_position[s][t]];
      assign half[s][t]          = half_line[s][tap_position[s][t]];
      assign in_pilot_chip[s][t] = pilot_line[s][tap_position[s][t]];
      assign reads_pending[s][t] = pending[half[s][t]];

      assign minus[s][t][REPLICA_BOC11] = chip[s][t] ^ tap_half_chip[s][t];
      assign minus[s][t][REPLICA_BOC61] = chip[s][t] ^ tap_subchip_odd[s][t];
      assign zero[s][t][REPLICA_BOC11]  = pilot && in_pilot_chip[s][t];
      assign zero[s][t][REPLICA_BOC61]  = pilot && !in_pilot_chip[s][t];
    end
  end

  // --------------------------------------------------------------------------
  // Pair selects
  // --------------------------------------------------------------------------
  // The two products of a cycle add up to one of the even value, the odd
  // value, their sum or their difference, or its negation. The accumulators
  // negate by inverting the term and carrying in one.
  for (genvar t = 0; t < TAPS; t++) begin : g_select
    for (genvar b = 0; b < 2; b++) begin : g_replica
      logic even_zero;
      logic odd_zero;
      logic even_minus;
      logic odd_minus;

      assign even_zero  = zero[0][t][b];
      assign odd_zero   = zero[1][t][b];
      assign even_minus = minus[0][t][b];
      assign odd_minus  = minus[1][t][b];

      assign select_next[t][b][0] = valid && !even_zero && odd_zero;
      assign select_next[t][b][1] = valid && even_zero && !odd_zero;
      assign select_next[t][b][2] = valid && !even_zero && !odd_zero && (even_minus == odd_minus);
      assign select_next[t][b][3] = valid && !even_zero && !odd_zero && (even_minus != odd_minus);
      assign negate_next[t][b]    = valid && (even_zero ? (!odd_zero && odd_minus) : even_minus);
    end
  end

  always_ff @(posedge clk) begin
    select <= select_next;
    negate <= negate_next;
  end

  // --------------------------------------------------------------------------
  // Chip underrun
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (load) begin
      underrun <= load_underrun;
    end else if (valid && (|reads_pending)) begin
      underrun <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Trailing tap half at sample 0 and at the next slot's sample 0
  // --------------------------------------------------------------------------
  // By the last sample's stage 2 the code NCO holds the written-back phase,
  // so a crossing between sample 511 and the next slot counts in this slot.
  always_comb begin
    if ((reflected >= wide) && (reflected >= narrow)) begin
      trailing_tap    = 3'(TAP_REFLECTED);
      trailing_offset = reflected;
    end else if (wide >= narrow) begin
      trailing_tap    = 3'(TAP_WIDE_LATE);
      trailing_offset = wide;
    end else begin
      trailing_tap    = 3'(TAP_NARROW_LATE);
      trailing_offset = narrow;
    end
  end

  assign trailing_next = {window, fraction_high} - {4'd0, trailing_offset};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trailing_start <= 1'b0;
      trailing_end   <= 1'b0;
    end else begin
      if (valid && first) begin
        trailing_start <= half[0][trailing_tap];
      end
      if (valid && last) begin
        trailing_end <= trailing_next[11];
      end
    end
  end

endmodule
