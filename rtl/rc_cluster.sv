// ============================================================================
// rc_cluster.sv : 128-channel correlator cluster partition
// ============================================================================

module rc_cluster
  import rc_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,
  input  logic [1:0]                  cluster_id,

  // sample broadcast
  input  logic                        smp_valid,
  input  logic                        smp_block_start,
  input  logic [63:0]                 smp_data,

  // dump records to the top merge
  output logic                        dmp_request,
  input  logic                        dmp_grant,
  output logic                        dmp_valid,
  output logic [127:0]                dmp_data,

  // commands from the top
  input  logic                        cmd_valid,
  input  logic [63:0]                 cmd_data,
  output logic                        cmd_credit,
  output logic                        cmd_ready,

  // code-chip refill
  output logic                        chip_req_valid,
  output logic [CHIP_REQ_WIDTH-1:0]   chip_req_data,
  input  logic                        chip_req_credit,
  input  logic                        chip_fill_valid,
  input  logic [CHIP_FILL_WIDTH-1:0]  chip_fill_data,
  output logic                        chip_fill_credit,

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
