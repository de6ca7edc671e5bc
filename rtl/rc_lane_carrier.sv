// ============================================================================
// rc_lane_carrier.sv : carrier NCO and wipe-off, two samples a cycle
// ============================================================================

module rc_lane_carrier (
  input  logic                  clk,

  input  logic                  load,
  input  logic [31:0]           load_phase,
  input  logic [31:0]           load_frequency,
  input  logic                  advance,
  input  logic [15:0]           sample_pair,

  output logic [31:0]           phase,
  output logic [1:0][7:0]       wiped_i,
  output logic [1:0][7:0]       wiped_q
);

  logic [31:0]             frequency;
  logic [31:0]             phase_even;
  logic [31:0]             phase_odd;
  logic [1:0][3:0]         index;
  logic [1:0][3:0]         cosine;
  logic [1:0][3:0]         sine;

  logic [15:0]             pair_1;
  logic [1:0][3:0]         cosine_1;
  logic [1:0][3:0]         sine_1;
  logic [1:0][7:0]         rotated_i;
  logic [1:0][7:0]         rotated_q;

  // --------------------------------------------------------------------------
  // Phase accumulator
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (load) begin
      frequency <= load_frequency;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      phase_even <= load_phase;
    end else if (advance) begin
      phase_even <= phase_even + {frequency[30:0], 1'b0};
    end
  end

  assign phase_odd = phase_even + frequency;
  assign phase     = phase_even;

  // --------------------------------------------------------------------------
  // Table
  // --------------------------------------------------------------------------
  assign index[0] = phase_even[31:28];
  assign index[1] = phase_odd[31:28];

  for (genvar s = 0; s < 2; s++) begin : g_table
    rc_lane_table u_table (
      .index  (index[s]),
      .cosine (cosine[s]),
      .sine   (sine[s])
    );
  end

  always_ff @(posedge clk) begin
    pair_1   <= sample_pair;
    cosine_1 <= cosine;
    sine_1   <= sine;
  end

  // --------------------------------------------------------------------------
  // Wipe-off
  // --------------------------------------------------------------------------
  for (genvar s = 0; s < 2; s++) begin : g_sample
    rc_lane_wipe u_wipe (
      .sample  (pair_1[8*s+7:8*s]),
      .cosine  (cosine_1[s]),
      .sine    (sine_1[s]),
      .wiped_i (rotated_i[s]),
      .wiped_q (rotated_q[s])
    );
  end

  always_ff @(posedge clk) begin
    wiped_i <= rotated_i;
    wiped_q <= rotated_q;
  end

endmodule
