// ============================================================================
// rc_lane_tb.sv : unit testbench of one lane against the model
// ============================================================================

module rc_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rc_model_pkg::*;
  import rc_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Lane under test
  // --------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         load;
  logic [8:0]   load_channel;
  logic [6:0]   load_block;
  logic [63:0]  load_phase;
  logic [63:0]  load_rate;
  logic [63:0]  load_channel_word;
  logic [63:0]  load_chips;
  logic [255:0] load_acc0;
  logic [255:0] load_acc1;
  logic [1:0]   load_pending;
  logic         sample_valid;
  logic [15:0]  sample_pair;
  logic         done;
  logic         done_active;
  logic [63:0]  done_phase;
  logic [63:0]  done_channel_word;
  logic [255:0] done_acc0;
  logic [255:0] done_acc1;
  logic         done_dump;
  logic [639:0] done_record;
  logic         done_refill;
  logic         done_refill_half;

  rc_lane dut (.*);

  // --------------------------------------------------------------------------
  // Clock and checks
  // --------------------------------------------------------------------------
  localparam int LONG_BLOCKS  = 4095;
  localparam int SHORT_BLOCKS = 6;

  real    period_ns;
  int     errors;
  longint cycle;
  longint expected_done_by;
  bit     waiting;
  bit     done_seen;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.6788;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns - period_ns / 2.0) clk = 1'b0;
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("MISMATCH [cycle %0d] %s", cycle, message);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && done === 1'b1) begin
      if (!waiting) fail("done outside a slot");
    end else if (rst_n && done !== 1'b0) begin
      fail("done unknown");
    end
  end

  task automatic check_done(slot_result_t expected, int block);
    if (done_active !== expected.active) fail($sformatf("block %0d done_active %b", block, done_active));
    if (!expected.active) begin
      if (done_dump !== 1'b0 || done_refill !== 1'b0) fail($sformatf("block %0d inactive slot acted", block));
      return;
    end
    if (done_phase !== expected.state.phase) begin
      fail($sformatf("block %0d phase %h, expected %h", block, done_phase, expected.state.phase));
    end
    if (done_channel_word !== expected.state.chan) begin
      fail($sformatf("block %0d channel word %h, expected %h", block, done_channel_word, expected.state.chan));
    end
    if (done_acc0 !== expected.state.acc0) begin
      fail($sformatf("block %0d acc0 %h, expected %h", block, done_acc0, expected.state.acc0));
    end
    if (done_acc1 !== expected.state.acc1) begin
      fail($sformatf("block %0d acc1 %h, expected %h", block, done_acc1, expected.state.acc1));
    end
    if (done_dump !== expected.dump) fail($sformatf("block %0d dump %b", block, done_dump));
    if (expected.dump && done_record !== expected.record) begin
      fail($sformatf("block %0d record\n  got      %h\n  expected %h", block, done_record, expected.record));
    end
    if (done_refill !== expected.refill) fail($sformatf("block %0d refill %b", block, done_refill));
    if (expected.refill && done_refill_half !== expected.refill_half) begin
      fail($sformatf("block %0d refill half %b", block, done_refill_half));
    end
  endtask

  // --------------------------------------------------------------------------
  // One slot: load, 256 sample pairs, done, gap
  // --------------------------------------------------------------------------
  // Inputs change on the falling edge. Verilator with --timing can let a
  // nonblocking drive from a process resumed at the rising edge reach the lane
  // in that same edge.
  task automatic run_slot(lane_state_t state, logic [4095:0] samples, int channel, int block,
                          output slot_result_t expected);
    expected = lane_slot(state, samples, 9'(channel), 7'(block));

    @(negedge clk);
    load              <= 1'b1;
    load_channel      <= 9'(channel);
    load_block        <= 7'(block);
    load_phase        <= state.phase;
    load_rate         <= state.rate;
    load_channel_word <= state.chan;
    load_chips        <= state.chips;
    load_acc0         <= state.acc0;
    load_acc1         <= state.acc1;
    load_pending      <= pending_flags(state.refill);
    @(negedge clk);
    load <= 1'b0;
    repeat (3) @(negedge clk);

    waiting   = 1'b1;
    done_seen = 1'b0;
    for (int i = 0; i < 256; i++) begin
      sample_valid <= 1'b1;
      sample_pair  <= samples[16*i +: 16];
      @(negedge clk);
    end
    sample_valid <= 1'b0;
    sample_pair  <= '0;

    for (int i = 0; i < 25 && !done_seen; i++) begin
      @(negedge clk);
      if (done === 1'b1) begin
        check_done(expected, block);
        done_seen = 1'b1;
      end
    end
    if (!done_seen) fail($sformatf("block %0d: no done within 24 cycles", block));
    @(negedge clk);
    waiting = 1'b0;
    repeat (40) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  function automatic logic [4095:0] block_samples(int block);
    logic [4095:0] samples;
    for (int w = 0; w < 64; w++) begin
      samples[64*w +: 64] = (block < 40) ? 64'h8888_8888_8888_8888 : random_word(64 * block + w, 11);
    end
    return samples;
  endfunction

  initial begin
    lane_state_t  state;
    slot_result_t expected;
    logic [63:0]  noise;
    int           channel;

    errors            = 0;
    cycle             = 0;
    waiting           = 1'b0;
    done_seen         = 1'b0;
    rst_n             = 1'b0;
    load              = 1'b0;
    load_channel      = '0;
    load_block        = '0;
    load_phase        = '0;
    load_rate         = '0;
    load_channel_word = '0;
    load_chips        = '0;
    load_acc0         = '0;
    load_acc1         = '0;
    load_pending      = '0;
    sample_valid      = 1'b0;
    sample_pair       = '0;
    repeat (10) @(negedge clk);
    rst_n <= 1'b1;
    repeat (5) @(negedge clk);

    // long integration, coherent at first so that accumulators saturate
    channel               = 9'd301;
    state                 = '0;
    state.phase           = {32'h0800_0000, 32'h2000_0000};
    state.rate            = '0;
    state.chips           = mix(64'd99);
    state.chan[5:0]       = 6'd20;
    state.chan[11:6]      = 6'd5;
    state.chan[43:36]     = 8'd8;
    state.chan[51:44]     = 8'd24;
    state.chan[59:52]     = 8'd100;
    state.chan[61:60]     = 2'd0;
    state.chan[62]        = 1'b1;
    state.acc1[254:243]   = 12'd4095;
    for (int block = 0; block < LONG_BLOCKS; block++) begin
      noise = mix(64'(block) + 64'd5000);
      if (block == 40) state.rate = {32'd71_582_788, 32'h0123_4567};
      if (block == 2000) state.chan[59:52] = 8'd200;
      if (block % 97 == 50) state.refill = refill_t'(noise[3:0]);
      run_slot(state, block_samples(block), channel, block, expected);
      state = expected.state;
      state.refill = '0;
    end
    if (!expected.dump) fail("no record at the end of the long integration");
    if (expected.record[485:480] == 6'd0) fail("bench: long integration left no overflow flag to check");
    $display("long integration: overflow flags %b, underrun %b", expected.record[485:480], expected.record[486]);

    // short integrations of an L1C pilot channel, and a disabled slot
    state.chan[61:60]   = 2'd3;
    state.acc0          = '0;
    state.acc1          = '0;
    state.acc1[254:243] = 12'd1;
    state.rate          = {32'd71_600_000, 32'h7654_3210};
    for (int block = 0; block < SHORT_BLOCKS; block++) begin
      if (block == SHORT_BLOCKS - 1) state.chan[62] = 1'b0;
      run_slot(state, block_samples(LONG_BLOCKS + block), channel, block, expected);
      state = expected.state;
      state.refill = '0;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #1;
    while (cycle < 64'd1_500_000) @(posedge clk);
    fail("watchdog");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
