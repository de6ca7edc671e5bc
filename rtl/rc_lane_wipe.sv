// ============================================================================
// rc_lane_wipe.sv : carrier wipe-off of one sample
// ============================================================================

module rc_lane_wipe (
  input  logic [7:0]        sample,
  input  logic signed [3:0] cosine,
  input  logic signed [3:0] sine,
  output logic signed [7:0] wiped_i,
  output logic signed [7:0] wiped_q
);

  logic signed [3:0] sample_i;
  logic signed [3:0] sample_q;

  assign sample_i = sample[7:4];
  assign sample_q = sample[3:0];

  assign wiped_i = sample_i * cosine + sample_q * sine;
  assign wiped_q = sample_q * cosine - sample_i * sine;

endmodule
