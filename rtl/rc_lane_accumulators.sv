// ============================================================================
// rc_lane_accumulators.sv : tap group copies and 24 accumulators
// ============================================================================

module rc_lane_accumulators
  import rc_pkg::*;
(
  input  logic                                    clk,

  input  logic                                    load,
  input  logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0]  load_value,
  input  logic [TAPS-1:0]                         load_overflow,

  input  logic [1:0][7:0]                         wiped_i,
  input  logic [1:0][7:0]                         wiped_q,
  input  logic [TAPS-1:0][1:0][3:0]               select,
  input  logic [TAPS-1:0][1:0]                    negate,

  output logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0]  value,
  output logic [TAPS-1:0]                         overflow
);

  logic [1:0][7:0]                even;
  logic [1:0][7:0]                odd;
  logic [1:0][8:0]                sum;
  logic [1:0][8:0]                difference;

  logic [TAPS-1:0][1:0][7:0]      group_even;
  logic [TAPS-1:0][1:0][7:0]      group_odd;
  logic [TAPS-1:0][1:0][8:0]      group_sum;
  logic [TAPS-1:0][1:0][8:0]      group_difference;

  logic [ACCUMULATORS-1:0]        saturated;

  // --------------------------------------------------------------------------
  // Pair terms, component 0 I and 1 Q
  // --------------------------------------------------------------------------
  assign even[0] = wiped_i[0];
  assign odd[0]  = wiped_i[1];
  assign even[1] = wiped_q[0];
  assign odd[1]  = wiped_q[1];

  for (genvar c = 0; c < 2; c++) begin : g_component
    assign sum[c]        = {even[c][7], even[c]} + {odd[c][7], odd[c]};
    assign difference[c] = {even[c][7], even[c]} - {odd[c][7], odd[c]};
  end

  // --------------------------------------------------------------------------
  // One copy for each tap group
  // --------------------------------------------------------------------------
  // Each copy drives the four accumulators of its tap only, to keep the
  // fan-out of a wiped-off sample off the accumulate path.
  for (genvar t = 0; t < TAPS; t++) begin : g_group
    always_ff @(posedge clk) begin
      group_even[t]       <= even;
      group_odd[t]        <= odd;
      group_sum[t]        <= sum;
      group_difference[t] <= difference;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulators 4t + 2b + c
  // --------------------------------------------------------------------------
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    for (genvar b = 0; b < 2; b++) begin : g_replica
      for (genvar c = 0; c < 2; c++) begin : g_component
        rc_lane_accumulator u_accumulator (
          .clk        (clk),
          .load       (load),
          .load_value (load_value[4*t+2*b+c]),
          .even       (group_even[t][c]),
          .odd        (group_odd[t][c]),
          .sum        (group_sum[t][c]),
          .difference (group_difference[t][c]),
          .select     (select[t][b]),
          .negate     (negate[t][b]),
          .value      (value[4*t+2*b+c]),
          .saturated  (saturated[4*t+2*b+c])
        );
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tap overflow flags
  // --------------------------------------------------------------------------
  for (genvar t = 0; t < TAPS; t++) begin : g_flag
    always_ff @(posedge clk) begin
      if (load) begin
        overflow[t] <= load_overflow[t];
      end else if (|saturated[4*t+3:4*t]) begin
        overflow[t] <= 1'b1;
      end
    end
  end

endmodule
