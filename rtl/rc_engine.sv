// ============================================================================
// rc_engine.sv : discriminator and multipath estimator partition
// ============================================================================

module rc_engine
  import rc_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,

  input  logic                        smp_block_start,

  // merged dump records
  input  logic                        dmp_valid,
  input  logic [127:0]                dmp_data,
  output logic                        dmp_credit,

  // measurement records to the top
  output logic                        meas_valid,
  output logic [127:0]                meas_data,
  input  logic                        meas_credit,

  // commands from the top
  input  logic                        cmd_valid,
  input  logic [63:0]                 cmd_data,
  output logic                        cmd_credit,
  output logic                        cmd_ready,

  // internal register ring
  input  logic                        reg_in_valid,
  input  logic [REG_WIDTH-1:0]        reg_in_data,
  output logic                        reg_out_valid,
  output logic [REG_WIDTH-1:0]        reg_out_data,

  // scan
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [7:0]                  scan_in,
  output logic [7:0]                  scan_out
);

endmodule
