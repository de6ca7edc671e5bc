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

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic       core_rst_n;
  logic [4:0] partition_rst_n;
  logic       ring_rst_n;

  rc_reset_control u_reset_control (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .core_rst_n      (core_rst_n),
    .partition_rst_n (partition_rst_n),
    .ring_rst_n      (ring_rst_n)
  );

  // ==========================================================================
  // Sample path
  // ==========================================================================

  logic        west_valid;
  logic        west_block_start;
  logic [63:0] west_data;
  logic        east_valid;
  logic        east_block_start;
  logic [63:0] east_data;
  logic        block_started;

  rc_sample_path u_sample_path (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .smp_in_valid     (smp_in_valid),
    .smp_in_data      (smp_in_data),
    .smp_out_valid    (smp_out_valid),
    .smp_out_data     (smp_out_data),
    .west_valid       (west_valid),
    .west_block_start (west_block_start),
    .west_data        (west_data),
    .east_valid       (east_valid),
    .east_block_start (east_block_start),
    .east_data        (east_data),
    .block_started    (block_started)
  );

  // ==========================================================================
  // Dump merge
  // ==========================================================================

  logic [3:0]        dump_request;
  logic [3:0]        dump_grant;
  logic [3:0]        dump_valid;
  logic [3:0][127:0] dump_data;
  logic              engine_dump_valid;
  logic [127:0]      engine_dump_data;
  logic              engine_dump_credit;

  rc_dump_merge u_dump_merge (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .cluster_request (dump_request),
    .cluster_grant   (dump_grant),
    .cluster_valid   (dump_valid),
    .cluster_data    (dump_data),
    .engine_valid    (engine_dump_valid),
    .engine_data     (engine_dump_data),
    .engine_credit   (engine_dump_credit)
  );

  // ==========================================================================
  // Measurement queue
  // ==========================================================================

  logic         engine_meas_valid;
  logic [127:0] engine_meas_data;
  logic         engine_meas_credit;

  rc_meas_queue u_meas_queue (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .engine_valid  (engine_meas_valid),
    .engine_data   (engine_meas_data),
    .engine_credit (engine_meas_credit),
    .meas_valid    (meas_valid),
    .meas_data     (meas_data),
    .meas_ready    (meas_ready)
  );

  // ==========================================================================
  // Command split
  // ==========================================================================

  logic [4:0]  command_ready;
  logic [4:0]  command_credit;
  logic [4:0]  command_valid;
  logic [63:0] command_data;
  logic [15:0] unknown_commands;

  rc_command_split u_command_split (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .cmd_valid        (cmd_valid),
    .cmd_data         (cmd_data),
    .cmd_ready        (cmd_ready),
    .partition_ready  (command_ready),
    .partition_credit (command_credit),
    .partition_valid  (command_valid),
    .partition_data   (command_data),
    .unknown_commands (unknown_commands)
  );

  // ==========================================================================
  // Chip requests and fills
  // ==========================================================================

  logic [3:0]                     chip_request_valid;
  logic [3:0][CHIP_REQ_WIDTH-1:0] chip_request_data;
  logic [3:0]                     chip_request_credit;
  logic [3:0]                     chip_fill_valid_out;
  logic [CHIP_FILL_WIDTH-1:0]     chip_fill_data_out;
  logic [3:0]                     chip_fill_credit;

  rc_chip_router u_chip_router (
    .clk_core               (clk_core),
    .rst_n                  (core_rst_n),
    .cluster_request_valid  (chip_request_valid),
    .cluster_request_data   (chip_request_data),
    .cluster_request_credit (chip_request_credit),
    .cluster_fill_valid     (chip_fill_valid_out),
    .cluster_fill_data      (chip_fill_data_out),
    .cluster_fill_credit    (chip_fill_credit),
    .chip_req_valid         (chip_req_valid),
    .chip_req_channel       (chip_req_channel),
    .chip_req_half          (chip_req_half),
    .chip_req_ready         (chip_req_ready),
    .chip_fill_valid        (chip_fill_valid),
    .chip_fill_channel      (chip_fill_channel),
    .chip_fill_half         (chip_fill_half),
    .chip_fill_data         (chip_fill_data),
    .chip_fill_ready        (chip_fill_ready)
  );

  // ==========================================================================
  // Register ring crossing
  // ==========================================================================

  logic        ring_request;
  logic        ring_request_tag;
  logic        ring_request_write;
  logic [15:0] ring_request_address;
  logic [31:0] ring_request_data;
  logic        ring_acknowledge;
  logic        ring_acknowledge_tag;
  logic        ring_acknowledge_error;
  logic [31:0] ring_acknowledge_data;
  logic        ring_busy;
  logic        ring_write_performed;

  rc_ring_node u_ring_node (
    .clk_ring          (clk_ring),
    .rst_n             (ring_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .request           (ring_request),
    .request_tag       (ring_request_tag),
    .request_write     (ring_request_write),
    .request_address   (ring_request_address),
    .request_data      (ring_request_data),
    .acknowledge       (ring_acknowledge),
    .acknowledge_tag   (ring_acknowledge_tag),
    .acknowledge_error (ring_acknowledge_error),
    .acknowledge_data  (ring_acknowledge_data),
    .core_busy         (ring_busy),
    .core_running      (core_rst_n),
    .write_performed   (ring_write_performed)
  );

  logic                 launch_valid;
  logic [REG_WIDTH-1:0] launch_data;

  // Ring order from the top: u_cluster0, u_cluster1, u_engine, u_cluster2,
  // u_cluster3. Index k is the output of the k-th partition in that order.
  logic [4:0]                ring_tap_valid;
  logic [4:0][REG_WIDTH-1:0] ring_tap_data;
  logic [4:0]                ring_stage_valid;
  logic [4:0][REG_WIDTH-1:0] ring_stage_data;
  logic                      ring_head_valid;
  logic [REG_WIDTH-1:0]      ring_head_data;
  logic [4:0]                ring_write_done;

  rc_ring_bridge u_ring_bridge (
    .clk_core          (clk_core),
    .rst_n             (core_rst_n),
    .request           (ring_request),
    .request_tag       (ring_request_tag),
    .request_write     (ring_request_write),
    .request_address   (ring_request_address),
    .request_data      (ring_request_data),
    .acknowledge       (ring_acknowledge),
    .acknowledge_tag   (ring_acknowledge_tag),
    .acknowledge_error (ring_acknowledge_error),
    .acknowledge_data  (ring_acknowledge_data),
    .busy              (ring_busy),
    .write_performed   (ring_write_performed),
    .write_done        (ring_write_done),
    .launch_valid      (launch_valid),
    .launch_data       (launch_data),
    .return_valid      (ring_stage_valid[4]),
    .return_data       (ring_stage_data[4])
  );

  // ==========================================================================
  // Internal register ring
  // ==========================================================================

  rc_top_registers u_top_registers (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .block_started    (block_started),
    .unknown_commands (unknown_commands),
    .in_valid         (launch_valid),
    .in_data          (launch_data),
    .out_valid        (ring_head_valid),
    .out_data         (ring_head_data)
  );

  // boundary registers between partitions
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      ring_stage_valid <= '0;
    end else begin
      ring_stage_valid <= ring_tap_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    ring_stage_data <= ring_tap_data;
  end

  // performed writes at the partition outputs
  // No reset, so that a write finished in the cycle before a partition's own
  // reset is still seen while the top is already in reset.
  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 5; k++) begin
      ring_write_done[k] <= ring_tap_valid[k]
                         && ring_tap_data[k][REG_WRITE_BIT]
                         && ring_tap_data[k][REG_DONE_BIT]
                         && !ring_tap_data[k][REG_ERROR_BIT];
    end
  end

  // ==========================================================================
  // Partitions
  // ==========================================================================

  logic [7:0] scan_cluster0;
  logic [7:0] scan_engine;
  logic [7:0] scan_cluster2;

  rc_cluster u_cluster0 (
    .clk_core         (clk_core),
    .rst_n            (partition_rst_n[0]),
    .cluster_id       (2'd0),
    .smp_valid        (west_valid),
    .smp_block_start  (west_block_start),
    .smp_data         (west_data),
    .dmp_request      (dump_request[0]),
    .dmp_grant        (dump_grant[0]),
    .dmp_valid        (dump_valid[0]),
    .dmp_data         (dump_data[0]),
    .cmd_valid        (command_valid[0]),
    .cmd_data         (command_data),
    .cmd_credit       (command_credit[0]),
    .cmd_ready        (command_ready[0]),
    .chip_req_valid   (chip_request_valid[0]),
    .chip_req_data    (chip_request_data[0]),
    .chip_req_credit  (chip_request_credit[0]),
    .chip_fill_valid  (chip_fill_valid_out[0]),
    .chip_fill_data   (chip_fill_data_out),
    .chip_fill_credit (chip_fill_credit[0]),
    .reg_in_valid     (ring_head_valid),
    .reg_in_data      (ring_head_data),
    .reg_out_valid    (ring_tap_valid[0]),
    .reg_out_data     (ring_tap_data[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_cluster0)
  );

  rc_cluster u_cluster1 (
    .clk_core         (clk_core),
    .rst_n            (partition_rst_n[1]),
    .cluster_id       (2'd1),
    .smp_valid        (west_valid),
    .smp_block_start  (west_block_start),
    .smp_data         (west_data),
    .dmp_request      (dump_request[1]),
    .dmp_grant        (dump_grant[1]),
    .dmp_valid        (dump_valid[1]),
    .dmp_data         (dump_data[1]),
    .cmd_valid        (command_valid[1]),
    .cmd_data         (command_data),
    .cmd_credit       (command_credit[1]),
    .cmd_ready        (command_ready[1]),
    .chip_req_valid   (chip_request_valid[1]),
    .chip_req_data    (chip_request_data[1]),
    .chip_req_credit  (chip_request_credit[1]),
    .chip_fill_valid  (chip_fill_valid_out[1]),
    .chip_fill_data   (chip_fill_data_out),
    .chip_fill_credit (chip_fill_credit[1]),
    .reg_in_valid     (ring_stage_valid[0]),
    .reg_in_data      (ring_stage_data[0]),
    .reg_out_valid    (ring_tap_valid[1]),
    .reg_out_data     (ring_tap_data[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_cluster0),
    .scan_out         (scan_out[7:0])
  );

  rc_engine u_engine (
    .clk_core        (clk_core),
    .rst_n           (partition_rst_n[4]),
    .smp_block_start (east_block_start),
    .dmp_valid       (engine_dump_valid),
    .dmp_data        (engine_dump_data),
    .dmp_credit      (engine_dump_credit),
    .meas_valid      (engine_meas_valid),
    .meas_data       (engine_meas_data),
    .meas_credit     (engine_meas_credit),
    .cmd_valid       (command_valid[4]),
    .cmd_data        (command_data),
    .cmd_credit      (command_credit[4]),
    .cmd_ready       (command_ready[4]),
    .reg_in_valid    (ring_stage_valid[1]),
    .reg_in_data     (ring_stage_data[1]),
    .reg_out_valid   (ring_tap_valid[2]),
    .reg_out_data    (ring_tap_data[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_engine)
  );

  rc_cluster u_cluster2 (
    .clk_core         (clk_core),
    .rst_n            (partition_rst_n[2]),
    .cluster_id       (2'd2),
    .smp_valid        (east_valid),
    .smp_block_start  (east_block_start),
    .smp_data         (east_data),
    .dmp_request      (dump_request[2]),
    .dmp_grant        (dump_grant[2]),
    .dmp_valid        (dump_valid[2]),
    .dmp_data         (dump_data[2]),
    .cmd_valid        (command_valid[2]),
    .cmd_data         (command_data),
    .cmd_credit       (command_credit[2]),
    .cmd_ready        (command_ready[2]),
    .chip_req_valid   (chip_request_valid[2]),
    .chip_req_data    (chip_request_data[2]),
    .chip_req_credit  (chip_request_credit[2]),
    .chip_fill_valid  (chip_fill_valid_out[2]),
    .chip_fill_data   (chip_fill_data_out),
    .chip_fill_credit (chip_fill_credit[2]),
    .reg_in_valid     (ring_stage_valid[2]),
    .reg_in_data      (ring_stage_data[2]),
    .reg_out_valid    (ring_tap_valid[3]),
    .reg_out_data     (ring_tap_data[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_engine),
    .scan_out         (scan_cluster2)
  );

  rc_cluster u_cluster3 (
    .clk_core         (clk_core),
    .rst_n            (partition_rst_n[3]),
    .cluster_id       (2'd3),
    .smp_valid        (east_valid),
    .smp_block_start  (east_block_start),
    .smp_data         (east_data),
    .dmp_request      (dump_request[3]),
    .dmp_grant        (dump_grant[3]),
    .dmp_valid        (dump_valid[3]),
    .dmp_data         (dump_data[3]),
    .cmd_valid        (command_valid[3]),
    .cmd_data         (command_data),
    .cmd_credit       (command_credit[3]),
    .cmd_ready        (command_ready[3]),
    .chip_req_valid   (chip_request_valid[3]),
    .chip_req_data    (chip_request_data[3]),
    .chip_req_credit  (chip_request_credit[3]),
    .chip_fill_valid  (chip_fill_valid_out[3]),
    .chip_fill_data   (chip_fill_data_out),
    .chip_fill_credit (chip_fill_credit[3]),
    .reg_in_valid     (ring_stage_valid[3]),
    .reg_in_data      (ring_stage_data[3]),
    .reg_out_valid    (ring_tap_valid[4]),
    .reg_out_data     (ring_tap_data[4]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_cluster2),
    .scan_out         (scan_out[15:8])
  );

endmodule
