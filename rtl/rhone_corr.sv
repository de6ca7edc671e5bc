// ============================================================================
// rhone_corr.sv : Rhone-CORR top level
// ============================================================================

module rhone_corr
  import rc_pkg::*;
(
  input  logic          clk_core,
  input  logic          clk_ring,
  input  logic          rst_core_n,
  input  logic          rst_ring_n,

  // west: sample input
  input  logic          smp_in_valid,
  input  logic [63:0]   smp_in_data,

  // east: sample forward
  output logic          smp_out_valid,
  output logic [63:0]   smp_out_data,

  // north: measurement records
  output logic          meas_valid,
  output logic [127:0]  meas_data,
  input  logic          meas_ready,

  // north: commands
  input  logic          cmd_valid,
  input  logic [63:0]   cmd_data,
  output logic          cmd_ready,

  // south: code-chip refill
  output logic          chip_req_valid,
  output logic [8:0]    chip_req_channel,
  output logic          chip_req_half,
  input  logic          chip_req_ready,
  input  logic          chip_fill_valid,
  input  logic [8:0]    chip_fill_channel,
  input  logic          chip_fill_half,
  input  logic [31:0]   chip_fill_data,
  output logic          chip_fill_ready,

  // south: register ring
  input  logic          ring_in_valid,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [31:0]   ring_out_data,

  // south: test
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

endmodule
