// ============================================================================
// reset_x_harness.sv : top-level RTL from all-X through reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_harness;

  localparam int RESET_CYCLES = 64;
  localparam int IDLE_CYCLES  = 4000;

  logic clk_core   = 1'b0;
  logic clk_ring   = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  // core clock at 1 ps resolution (678 ps), ring clock 10 ns at an unrelated
  // phase
  always #0.3394 clk_core = ~clk_core;

  initial begin
    #1.7;
    forever #5 clk_ring = ~clk_ring;
  end

  // ==========================================================================
  // Top level with idle inputs
  // ==========================================================================

  logic          smp_out_valid;
  logic [63:0]   smp_out_data;
  logic          meas_valid;
  logic [127:0]  meas_data;
  logic          cmd_ready;
  logic          chip_req_valid;
  logic [8:0]    chip_req_channel;
  logic          chip_req_half;
  logic          chip_fill_ready;
  logic          ring_out_valid;
  logic [31:0]   ring_out_data;
  logic [15:0]   scan_out;

  rhone_corr dut (
    .clk_core          (clk_core),
    .clk_ring          (clk_ring),
    .rst_core_n        (rst_core_n),
    .rst_ring_n        (rst_ring_n),
    .smp_in_valid      (1'b0),
    .smp_in_data       (64'd0),
    .smp_out_valid     (smp_out_valid),
    .smp_out_data      (smp_out_data),
    .meas_valid        (meas_valid),
    .meas_data         (meas_data),
    .meas_ready        (1'b1),
    .cmd_valid         (1'b0),
    .cmd_data          (64'd0),
    .cmd_ready         (cmd_ready),
    .chip_req_valid    (chip_req_valid),
    .chip_req_channel  (chip_req_channel),
    .chip_req_half     (chip_req_half),
    .chip_req_ready    (1'b1),
    .chip_fill_valid   (1'b0),
    .chip_fill_channel (9'd0),
    .chip_fill_half    (1'b0),
    .chip_fill_data    (32'd0),
    .chip_fill_ready   (chip_fill_ready),
    .ring_in_valid     (1'b0),
    .ring_in_data      (32'd0),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (16'd0),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Watched controls
  // ==========================================================================

  // cycle counts core cycles from the release of both resets
  int    cycle = -RESET_CYCLES;
  int    last_unknown [string];
  string order [$];
  int    ready_cycle = -1;
  real   reset_known_ps;

  function automatic void watch(string name, logic unknown);
    if (!last_unknown.exists(name)) begin
      last_unknown[name] = -RESET_CYCLES - 1;
      order.push_back(name);
    end
    if (unknown) begin
      last_unknown[name] = cycle;
    end
    if (unknown && name.substr(name.len() - 5, name.len() - 1) == "rst_n") begin
      reset_known_ps = ($realtime + 0.678) * 1000.0;
    end
  endfunction

  always @(negedge clk_core) begin
    // top outputs
    watch("smp_out_valid", $isunknown(smp_out_valid));
    watch("meas_valid", $isunknown(meas_valid));
    watch("cmd_ready", $isunknown(cmd_ready));
    watch("chip_req_valid", $isunknown(chip_req_valid));
    watch("chip_fill_ready", $isunknown(chip_fill_ready));
    watch("ring_out_valid", $isunknown(ring_out_valid));

    // cluster ports
    watch("u_cluster0.rst_n", $isunknown(dut.u_cluster0.rst_n));
    watch("u_cluster0.smp_valid", $isunknown(dut.u_cluster0.smp_valid));
    watch("u_cluster0.smp_block_start", $isunknown(dut.u_cluster0.smp_block_start));
    watch("u_cluster0.dmp_request", $isunknown(dut.u_cluster0.dmp_request));
    watch("u_cluster0.dmp_grant", $isunknown(dut.u_cluster0.dmp_grant));
    watch("u_cluster0.dmp_valid", $isunknown(dut.u_cluster0.dmp_valid));
    watch("u_cluster0.cmd_valid", $isunknown(dut.u_cluster0.cmd_valid));
    watch("u_cluster0.cmd_credit", $isunknown(dut.u_cluster0.cmd_credit));
    watch("u_cluster0.cmd_ready", $isunknown(dut.u_cluster0.cmd_ready));
    watch("u_cluster0.chip_req_valid", $isunknown(dut.u_cluster0.chip_req_valid));
    watch("u_cluster0.chip_req_credit", $isunknown(dut.u_cluster0.chip_req_credit));
    watch("u_cluster0.chip_fill_valid", $isunknown(dut.u_cluster0.chip_fill_valid));
    watch("u_cluster0.chip_fill_credit", $isunknown(dut.u_cluster0.chip_fill_credit));
    watch("u_cluster0.reg_in_valid", $isunknown(dut.u_cluster0.reg_in_valid));
    watch("u_cluster0.reg_out_valid", $isunknown(dut.u_cluster0.reg_out_valid));

    watch("u_cluster1.rst_n", $isunknown(dut.u_cluster1.rst_n));
    watch("u_cluster1.smp_valid", $isunknown(dut.u_cluster1.smp_valid));
    watch("u_cluster1.smp_block_start", $isunknown(dut.u_cluster1.smp_block_start));
    watch("u_cluster1.dmp_request", $isunknown(dut.u_cluster1.dmp_request));
    watch("u_cluster1.dmp_grant", $isunknown(dut.u_cluster1.dmp_grant));
    watch("u_cluster1.dmp_valid", $isunknown(dut.u_cluster1.dmp_valid));
    watch("u_cluster1.cmd_valid", $isunknown(dut.u_cluster1.cmd_valid));
    watch("u_cluster1.cmd_credit", $isunknown(dut.u_cluster1.cmd_credit));
    watch("u_cluster1.cmd_ready", $isunknown(dut.u_cluster1.cmd_ready));
    watch("u_cluster1.chip_req_valid", $isunknown(dut.u_cluster1.chip_req_valid));
    watch("u_cluster1.chip_req_credit", $isunknown(dut.u_cluster1.chip_req_credit));
    watch("u_cluster1.chip_fill_valid", $isunknown(dut.u_cluster1.chip_fill_valid));
    watch("u_cluster1.chip_fill_credit", $isunknown(dut.u_cluster1.chip_fill_credit));
    watch("u_cluster1.reg_in_valid", $isunknown(dut.u_cluster1.reg_in_valid));
    watch("u_cluster1.reg_out_valid", $isunknown(dut.u_cluster1.reg_out_valid));

    watch("u_cluster2.rst_n", $isunknown(dut.u_cluster2.rst_n));
    watch("u_cluster2.smp_valid", $isunknown(dut.u_cluster2.smp_valid));
    watch("u_cluster2.smp_block_start", $isunknown(dut.u_cluster2.smp_block_start));
    watch("u_cluster2.dmp_request", $isunknown(dut.u_cluster2.dmp_request));
    watch("u_cluster2.dmp_grant", $isunknown(dut.u_cluster2.dmp_grant));
    watch("u_cluster2.dmp_valid", $isunknown(dut.u_cluster2.dmp_valid));
    watch("u_cluster2.cmd_valid", $isunknown(dut.u_cluster2.cmd_valid));
    watch("u_cluster2.cmd_credit", $isunknown(dut.u_cluster2.cmd_credit));
    watch("u_cluster2.cmd_ready", $isunknown(dut.u_cluster2.cmd_ready));
    watch("u_cluster2.chip_req_valid", $isunknown(dut.u_cluster2.chip_req_valid));
    watch("u_cluster2.chip_req_credit", $isunknown(dut.u_cluster2.chip_req_credit));
    watch("u_cluster2.chip_fill_valid", $isunknown(dut.u_cluster2.chip_fill_valid));
    watch("u_cluster2.chip_fill_credit", $isunknown(dut.u_cluster2.chip_fill_credit));
    watch("u_cluster2.reg_in_valid", $isunknown(dut.u_cluster2.reg_in_valid));
    watch("u_cluster2.reg_out_valid", $isunknown(dut.u_cluster2.reg_out_valid));

    watch("u_cluster3.rst_n", $isunknown(dut.u_cluster3.rst_n));
    watch("u_cluster3.smp_valid", $isunknown(dut.u_cluster3.smp_valid));
    watch("u_cluster3.smp_block_start", $isunknown(dut.u_cluster3.smp_block_start));
    watch("u_cluster3.dmp_request", $isunknown(dut.u_cluster3.dmp_request));
    watch("u_cluster3.dmp_grant", $isunknown(dut.u_cluster3.dmp_grant));
    watch("u_cluster3.dmp_valid", $isunknown(dut.u_cluster3.dmp_valid));
    watch("u_cluster3.cmd_valid", $isunknown(dut.u_cluster3.cmd_valid));
    watch("u_cluster3.cmd_credit", $isunknown(dut.u_cluster3.cmd_credit));
    watch("u_cluster3.cmd_ready", $isunknown(dut.u_cluster3.cmd_ready));
    watch("u_cluster3.chip_req_valid", $isunknown(dut.u_cluster3.chip_req_valid));
    watch("u_cluster3.chip_req_credit", $isunknown(dut.u_cluster3.chip_req_credit));
    watch("u_cluster3.chip_fill_valid", $isunknown(dut.u_cluster3.chip_fill_valid));
    watch("u_cluster3.chip_fill_credit", $isunknown(dut.u_cluster3.chip_fill_credit));
    watch("u_cluster3.reg_in_valid", $isunknown(dut.u_cluster3.reg_in_valid));
    watch("u_cluster3.reg_out_valid", $isunknown(dut.u_cluster3.reg_out_valid));

    // engine ports
    watch("u_engine.rst_n", $isunknown(dut.u_engine.rst_n));
    watch("u_engine.smp_block_start", $isunknown(dut.u_engine.smp_block_start));
    watch("u_engine.dmp_valid", $isunknown(dut.u_engine.dmp_valid));
    watch("u_engine.dmp_credit", $isunknown(dut.u_engine.dmp_credit));
    watch("u_engine.meas_valid", $isunknown(dut.u_engine.meas_valid));
    watch("u_engine.meas_credit", $isunknown(dut.u_engine.meas_credit));
    watch("u_engine.cmd_valid", $isunknown(dut.u_engine.cmd_valid));
    watch("u_engine.cmd_credit", $isunknown(dut.u_engine.cmd_credit));
    watch("u_engine.cmd_ready", $isunknown(dut.u_engine.cmd_ready));
    watch("u_engine.reg_in_valid", $isunknown(dut.u_engine.reg_in_valid));
    watch("u_engine.reg_out_valid", $isunknown(dut.u_engine.reg_out_valid));

    if (ready_cycle < 0 && cmd_ready === 1'b1) begin
      ready_cycle = cycle;
    end
    cycle++;
  end

  // ==========================================================================
  // Reset, idle run and report
  // ==========================================================================

  initial begin
    repeat (RESET_CYCLES) begin
      @(negedge clk_core);
    end
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;

    repeat (IDLE_CYCLES) begin
      @(negedge clk_core);
    end

    foreach (order[index]) begin
      $display("signal %s known from %0d", order[index], last_unknown[order[index]] + 1);
    end
    $display("cmd_ready rose at %0d", ready_cycle);
    $display("partition resets known from %0.0f ps", reset_known_ps);
    $display("harness: done after %0d cycles in reset and %0d after", RESET_CYCLES, IDLE_CYCLES);
    $finish;
  end

endmodule
