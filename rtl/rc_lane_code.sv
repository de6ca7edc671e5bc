// ============================================================================
// rc_lane_code.sv : code NCO, segment count and tap phases
// ============================================================================

module rc_lane_code
  import rc_pkg::*;
(
  input  logic                         clk,

  input  logic                         load,
  input  logic [31:0]                  load_fraction,
  input  logic [31:0]                  load_rate,
  input  logic [5:0]                   load_window,
  input  logic [5:0]                   load_segment,
  input  logic [63:0]                  load_chips,
  input  logic                         advance,
  input  logic                         advance_1,
  input  logic [7:0]                   narrow,
  input  logic [7:0]                   wide,
  input  logic [7:0]                   reflected,

  output logic [31:0]                  fraction,
  output logic [5:0]                   window,
  output logic [5:0]                   segment,

  output logic [1:0][TAPS-1:0][3:0]    tap_position,
  output logic [1:0][TAPS-1:0]         tap_half_chip,
  output logic [1:0][TAPS-1:0]         tap_subchip_odd,
  output logic [9:0]                   near_chip,
  output logic [9:0]                   near_half,
  output logic [9:0]                   near_pilot,
  output logic                         odd_step
);

  logic [31:0]          rate;
  logic [63:0]          chips;
  logic [31:0]          fraction_even;
  logic [32:0]          sum_even;
  logic [32:0]          sum_odd;
  logic [1:0]           carry_even;
  logic [5:0]           window_even;
  logic [5:0]           segment_even;
  logic [6:0]           segment_sum;
  logic [5:0]           segment_start;

  logic [1:0][5:0]      fraction_high_0;
  logic [1:0][6:0]      triple_low_0;
  logic [1:0][5:0]      fraction_high_1;
  logic [1:0]           fraction_bit_1;
  logic [1:0]           triple_carry_1;
  logic                 odd_step_1;

  logic [127:0]         chips_twice;
  logic [127:0]         chips_turned;
  logic [9:0]           chip_window;
  logic [9:0]           half_window;
  logic [9:0]           pilot_window;
  logic [1:0][TAPS-1:0][3:0] position;
  logic [1:0][TAPS-1:0] half_chip;
  logic [1:0][TAPS-1:0] subchip_odd;
  logic [TAPS-1:0][7:0] offset;

  // --------------------------------------------------------------------------
  // Slot constants
  // --------------------------------------------------------------------------
  // The chips are kept turned by four positions, so that bit y holds window
  // position y-4 and the ten positions around the prompt start at bit 0.
  always_ff @(posedge clk) begin
    if (load) begin
      rate  <= load_rate;
      chips <= {load_chips[59:0], load_chips[63:60]};
    end
  end

  // --------------------------------------------------------------------------
  // Fraction accumulator
  // --------------------------------------------------------------------------
  // The fraction steps by 2r and the chip and segment counts follow one
  // cycle later, which splits the 38-bit code phase addition in two. The odd
  // sample is r further on, and its carry is the chip step between the two.
  assign sum_even = {1'b0, fraction_even} + {1'b0, rate[30:0], 1'b0};
  assign sum_odd  = {1'b0, fraction_even} + {1'b0, rate};

  always_ff @(posedge clk) begin
    if (load) begin
      fraction_even <= load_fraction;
    end else if (advance) begin
      fraction_even <= sum_even[31:0];
    end
  end

  always_ff @(posedge clk) begin
    carry_even <= {1'b0, sum_even[32]} + {1'b0, rate[31]};
  end

  // --------------------------------------------------------------------------
  // Chip and segment counts
  // --------------------------------------------------------------------------
  assign segment_start = (load_segment >= 6'd33) ? load_segment - 6'd33 : load_segment;
  assign segment_sum   = {1'b0, segment_even} + {5'd0, carry_even};

  always_ff @(posedge clk) begin
    if (load) begin
      window_even  <= load_window;
      segment_even <= segment_start;
    end else if (advance_1) begin
      window_even  <= window_even + {4'd0, carry_even};
      segment_even <= (segment_sum >= 7'd33) ? 6'(segment_sum - 7'd33) : segment_sum[5:0];
    end
  end

  assign fraction = fraction_even;
  assign window   = window_even;
  assign segment  = segment_even;

  // --------------------------------------------------------------------------
  // Sample fractions
  // --------------------------------------------------------------------------
  assign fraction_high_0[0] = fraction_even[31:26];
  assign fraction_high_0[1] = sum_odd[31:26];
  assign triple_low_0[0]    = {1'b0, fraction_even[25:20]} + {1'b0, fraction_even[24:20], 1'b0};
  assign triple_low_0[1]    = {1'b0, sum_odd[25:20]} + {1'b0, sum_odd[24:20], 1'b0};

  always_ff @(posedge clk) begin
    fraction_high_1   <= fraction_high_0;
    fraction_bit_1[0] <= fraction_even[25];
    fraction_bit_1[1] <= sum_odd[25];
    triple_carry_1[0] <= triple_low_0[0][6];
    triple_carry_1[1] <= triple_low_0[1][6];
    odd_step_1        <= sum_odd[32];
  end

  // --------------------------------------------------------------------------
  // Tap phases
  // --------------------------------------------------------------------------
  assign offset[TAP_WIDE_EARLY]   = wide;
  assign offset[TAP_NARROW_EARLY] = narrow;
  assign offset[TAP_PROMPT]       = 8'd0;
  assign offset[TAP_NARROW_LATE]  = narrow;
  assign offset[TAP_WIDE_LATE]    = wide;
  assign offset[TAP_REFLECTED]    = reflected;

  for (genvar s = 0; s < 2; s++) begin : g_sample
    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      rc_lane_tap_phase #(
        .LATE (t > TAP_PROMPT)
      ) u_tap (
        .fraction_high (fraction_high_1[s]),
        .fraction_bit  (fraction_bit_1[s]),
        .triple_carry  (triple_carry_1[s]),
        .offset        (offset[t]),
        .position      (position[s][t]),
        .half_chip     (half_chip[s][t]),
        .subchip_odd   (subchip_odd[s][t])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Window around the even prompt
  // --------------------------------------------------------------------------
  // Bit j of each vector describes window position (prompt + j - 4) of the
  // even sample, and segment position (sigma + j - 4) mod 33.
  assign chips_twice  = {chips, chips};
  assign chips_turned = chips_twice >> window_even;
  assign chip_window  = chips_turned[9:0];

  for (genvar j = 0; j < 10; j++) begin : g_near
    logic [5:0] place;
    logic [6:0] around;
    logic [6:0] reduced;

    assign place          = window_even + 6'(j + 60);
    assign half_window[j] = place[5];

    assign around          = {1'b0, segment_even} + 7'(j + 29);
    assign reduced         = (around >= 7'd66) ? around - 7'd66 : (around >= 7'd33) ? around - 7'd33 : around;
    assign pilot_window[j] = (reduced == 7'd0) || (reduced == 7'd4) || (reduced == 7'd6) || (reduced == 7'd29);
  end

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    tap_position    <= position;
    tap_half_chip   <= half_chip;
    tap_subchip_odd <= subchip_odd;
    near_chip       <= chip_window;
    near_half       <= half_window;
    near_pilot      <= pilot_window;
    odd_step        <= odd_step_1;
  end

endmodule
