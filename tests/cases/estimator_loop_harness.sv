// ============================================================================
// estimator_loop_harness.sv : engine records with four estimator iterations
// ============================================================================

`timescale 1ns/1ps

module estimator_loop_harness;

  import rc_pkg::*;

  localparam int RECORDS        = 32;
  localparam int ITERATIONS     = 4;
  localparam int TIMEOUT        = 200000;
  localparam int PASS_ITERATION = 0;

  // both macro pairs of the estimator state
  localparam int CHANNEL_COUNT  = 8;
  localparam logic [8:0] CHANNEL_LIST [CHANNEL_COUNT] = '{
    9'd0, 9'd1, 9'd2, 9'd3, 9'd256, 9'd257, 9'd258, 9'd259
  };

  // core clock at 1 ps resolution (678 ps)
  logic clk_core = 1'b0;
  always #0.3394 clk_core = ~clk_core;

  // ==========================================================================
  // Engine
  // ==========================================================================

  logic                 rst_n           = 1'b0;
  logic                 smp_block_start = 1'b0;
  logic                 dmp_valid       = 1'b0;
  logic [127:0]         dmp_data        = '0;
  logic                 dmp_credit;
  logic                 meas_valid;
  logic [127:0]         meas_data;
  logic                 meas_credit     = 1'b0;
  logic                 cmd_valid       = 1'b0;
  logic [63:0]          cmd_data        = '0;
  logic                 cmd_credit;
  logic                 cmd_ready;
  logic                 reg_out_valid;
  logic [REG_WIDTH-1:0] reg_out_data;
  logic [7:0]           scan_out;

  rc_engine dut (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .smp_block_start (smp_block_start),
    .dmp_valid       (dmp_valid),
    .dmp_data        (dmp_data),
    .dmp_credit      (dmp_credit),
    .meas_valid      (meas_valid),
    .meas_data       (meas_data),
    .meas_credit     (meas_credit),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .cmd_credit      (cmd_credit),
    .cmd_ready       (cmd_ready),
    .reg_in_valid    (1'b0),
    .reg_in_data     ('0),
    .reg_out_valid   (reg_out_valid),
    .reg_out_data    (reg_out_data),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Cycle, credits and the loop measurement
  // ==========================================================================

  // Every drive follows a tick, and every tick samples what the engine drove
  // in the cycle that just ended.
  int cycle;
  int command_credits = ENGINE_CMD_DEPTH;
  int dump_credits    = ENGINE_DUMP_DEPTH;
  int meas_beats;
  int reads;
  int writes;
  int longest;
  int longest_channel;
  int unmatched;
  int last_read [int];

  task automatic tick();
    @(negedge clk_core);
    cycle++;
    command_credits += int'(cmd_credit === 1'b1);
    dump_credits    += int'(dmp_credit === 1'b1);
    meas_credit      = meas_valid === 1'b1;
    meas_beats      += int'(meas_valid === 1'b1);

    if (dut.u_estimator.state_read === 1'b1 && dut.u_estimator.tag_kind[5] == PASS_ITERATION) begin
      last_read[int'(dut.u_estimator.state_channel)] = cycle;
      reads++;
    end
    if (dut.u_estimator.state_write === 1'b1) begin
      writes++;
      if (!last_read.exists(int'(dut.u_estimator.state_channel))) begin
        unmatched++;
      end else if (cycle - last_read[int'(dut.u_estimator.state_channel)] > longest) begin
        longest         = cycle - last_read[int'(dut.u_estimator.state_channel)];
        longest_channel = int'(dut.u_estimator.state_channel);
      end
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic send_command(logic [3:0] opcode, logic [8:0] channel, logic [47:0] payload);
    while (command_credits == 0) begin
      tick();
    end
    command_credits--;
    cmd_valid = 1'b1;
    cmd_data  = {opcode, channel, 3'd0, payload};
    tick();
    cmd_valid = 1'b0;
  endtask

  task automatic send_record(logic [8:0] channel);
    logic [DUMP_BITS-1:0] record;
    record = '0;
    for (int index = 0; index < ACCUMULATORS; index++) begin
      record[20*index +: 20] = 20'($urandom_range(40000)) - 20'd20000;
    end
    record[496:488] = channel;
    record[519:512] = 8'd16;
    record[527:520] = 8'd32;
    record[535:528] = 8'd48;
    while (dump_credits == 0) begin
      tick();
    end
    dump_credits--;
    for (int beat = 0; beat < DUMP_BEATS; beat++) begin
      dmp_valid = 1'b1;
      dmp_data  = record[128*beat +: 128];
      tick();
    end
    dmp_valid = 1'b0;
  endtask

  initial begin
    repeat (16) begin
      tick();
    end
    rst_n = 1'b1;
    while (cmd_ready !== 1'b1 && cycle < TIMEOUT) begin
      tick();
    end

    // block 0 starts, then every channel is set up for 4 iterations
    smp_block_start = 1'b1;
    tick();
    smp_block_start = 1'b0;
    foreach (CHANNEL_LIST[index]) begin
      send_command(OP_SETUP, CHANNEL_LIST[index], 48'h4001);
      send_command(OP_WEIGHTS, CHANNEL_LIST[index], {16'd0, 16'd16384, 16'd4096});
      send_command(OP_LOOP, CHANNEL_LIST[index], {30'd0, 12'd300, 2'(ITERATIONS - 1), 4'd2});
    end

    for (int record = 0; record < RECORDS; record++) begin
      send_record(CHANNEL_LIST[record % CHANNEL_COUNT]);
    end
    while (meas_beats < MEAS_BEATS * RECORDS && cycle < TIMEOUT) begin
      tick();
    end

    $display("records %0d sent, %0d measured", RECORDS, meas_beats / MEAS_BEATS);
    $display("iterations %0d read, %0d written back, %0d expected, %0d without a read",
             reads, writes, RECORDS * ITERATIONS, unmatched);
    $display("longest read to write-back %0d cycles on channel %0d", longest, longest_channel);
    $display("harness: %s after %0d cycles", cycle < TIMEOUT ? "done" : "timed out", cycle);
    $finish;
  end

endmodule
