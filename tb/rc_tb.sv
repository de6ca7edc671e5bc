// ============================================================================
// rc_tb.sv : self-checking top-level testbench of rhone_corr
// ============================================================================

module rc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rc_model_pkg::*;
  import rc_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Schedule constants
  // --------------------------------------------------------------------------
  localparam longint BLOCK_CYCLES    = 10304;
  localparam longint SLOT_CYCLES     = 320;
  localparam longint FORWARD_LATENCY = 5;
  // Guards around a slot start, in cycles, cover the command and ring paths
  // into the partitions. Fills wait until the slot that asked has ended.
  localparam longint EARLY_GUARD     = 64;
  localparam longint LATE_GUARD      = 160;
  localparam longint ENGINE_GUARD    = 256;
  localparam longint FILL_DELAY      = 400;
  // Words reach the sample buffer a few cycles after the pins.
  localparam longint WRITE_GUARD     = 16;
  // The slots of a block have read their samples this long after the first
  // starts. A first word a few cycles before a block's first slot may still
  // find it chosen.
  localparam longint SLOTS_END       = 10179;
  localparam longint CHOICE_GUARD    = 16;
  // A channel's refill request counts at its write-back, this long after the
  // slot starts, and a fill reaches the chip bank some cycles after the pins.
  // A fill that lands before the write-back is applied ahead of the request,
  // and closer than the guard the order is left open.
  localparam longint REQUEST_OFFSET  = 280;
  localparam longint FILL_LATENCY    = 10;
  localparam longint REQUEST_GUARD   = 24;
  localparam longint NEVER           = 64'h3FFF_FFFF_FFFF_FFFF;

  // Outputs must be low once the reset has passed the top's two-stage
  // synchronizer, the two partition pipeline registers and the port registers.
  localparam longint RESET_ENTRY_CYCLES = 8;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic          clk_core;
  logic          clk_ring;
  logic          rst_core_n;
  logic          rst_ring_n;
  logic          smp_in_valid;
  logic [63:0]   smp_in_data;
  logic          smp_out_valid;
  logic [63:0]   smp_out_data;
  logic          meas_valid;
  logic [127:0]  meas_data;
  logic          meas_ready;
  logic          cmd_valid;
  logic [63:0]   cmd_data;
  logic          cmd_ready;
  logic          chip_req_valid;
  logic [8:0]    chip_req_channel;
  logic          chip_req_half;
  logic          chip_req_ready;
  logic          chip_fill_valid;
  logic [8:0]    chip_fill_channel;
  logic          chip_fill_half;
  logic [31:0]   chip_fill_data;
  logic          chip_fill_ready;
  logic          ring_in_valid;
  logic [31:0]   ring_in_data;
  logic          ring_out_valid;
  logic [31:0]   ring_out_data;
  logic          scan_en;
  logic          test_mode;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  rhone_corr dut (.*);

  // --------------------------------------------------------------------------
  // Run selection and clocks
  // --------------------------------------------------------------------------
  string  test_name;
  real    period_ns;
  real    core_high_ns;
  real    core_low_ns;
  int     errors;
  longint cycle;
  longint ring_cycle;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.6788;
    core_high_ns = period_ns / 2.0;
    core_low_ns  = period_ns - core_high_ns;
  end

  initial begin
    clk_core = 1'b0;
    #0.1;
    forever begin
      #(core_low_ns) clk_core = 1'b1;
      #(core_high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    clk_ring = 1'b0;
    #0.37;
    forever begin
      #5.0 clk_ring = 1'b1;
      #5.0 clk_ring = 1'b0;
    end
  end

  // Mismatches are printed as they occur and raised as one $error at the end,
  // because Verilator stops at the first $error and the run must still close.
  int shown_limit;

  function automatic void fail(string message);
    errors++;
    if (errors <= shown_limit) $display("MISMATCH [cycle %0d] %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in run %s", errors, test_name);
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Bench state: knobs
  // --------------------------------------------------------------------------
  bit     drops_allowed;
  bit     requests_may_wait;
  int     meas_ready_mode;
  int     chip_ready_mode;
  int     sample_mode;
  int     seed;
  bit     fill_hold [512];
  bit     core_in_reset;
  longint reset_assert_cycle;
  longint reset_release_cycle;
  bit     ring_in_reset;
  bit     core_ready_seen;
  bit     verbose;

  // --------------------------------------------------------------------------
  // Model state
  // --------------------------------------------------------------------------
  typedef struct {
    int          kind;
    logic [63:0] value;
    logic [1:0]  bank;
    logic        half;
    longint      first;
    longint      last;
    int          id;
  } update_t;

  localparam int UPDATE_COMMAND  = 0;
  localparam int UPDATE_REGISTER = 1;
  localparam int UPDATE_FILL     = 2;
  localparam int UPDATE_REQUEST  = 3;

  typedef struct {
    int                    alternatives;
    logic [3:0][639:0]     record;
    lane_state_t [3:0]     post;
    logic [3:0][1:0]       request;
    longint                block;
    longint                slot_time;
  } expect_t;

  typedef struct {
    longint lane_order;
    int     channel;
    int     status;
    logic   flag;
  } lane_entry_t;

  lane_state_t    lane_state [512];
  engine_state_t  engine_state [512];
  logic [16383:0] shape;
  update_t        cluster_updates [512][$];
  update_t        engine_updates [512][$];
  expect_t        expected [512][$];
  lane_entry_t    lane_log [16][$];
  logic           requests_expected [512][$];
  longint         requests_expected_block [512][$];
  int             requests_matched [512];
  logic           requests_seen [512][$];
  longint         requests_seen_time [512][$];
  longint         request_left [512];
  int             requests_lost [512];
  int             lane_drops [16];
  bit             lane_drop_pending [16];
  int             update_id;

  longint         word_count;
  logic [4095:0]  block_samples [8];
  longint         block_start [longint];
  longint         block_ready [longint];
  longint         last_block_start;
  longint         schedule_blocks [$];
  int             schedule_slot;
  int             overrun_count;
  int             unknown_count;
  longint         records_kept;
  longint         records_by_block [longint];
  longint         records_matched_by_block [longint];
  longint         records_labelled [longint];
  logic           record_underrun [longint];
  string          record_note [int];

  // blocks in the sample buffer or in the lanes' slots
  longint         block_first [longint];
  longint         lane_blocks [$];

  // forwarded samples
  logic [63:0]    forward_words [$];
  longint         forward_times [$];
  longint         forward_latency_max;
  longint         forward_optional_before;

  // refill responder
  typedef struct {
    int          channel;
    logic        half;
    logic [31:0] data;
    longint      due;
  } fill_t;
  fill_t          fill_queue [$];
  fill_t          fill_held [$];
  longint         fill_lap [512][2];

  // chip requests as taken at the pins, kept whole for direct checks
  logic           port_request_half [512][$];
  longint         port_request_time [512][$];

  // command driver
  logic [63:0]    command_queue [$];
  logic           cmd_ready_previous;
  logic           fill_ready_previous;
  logic [1:0]     meas_ready_history;
  logic [1:0]     chip_ready_history;

  // measurement beats
  logic [127:0]   meas_beat0;
  bit             meas_have_beat0;

  // --------------------------------------------------------------------------
  // Model: reset
  // --------------------------------------------------------------------------
  function automatic void model_reset();
    for (int c = 0; c < 512; c++) begin
      lane_state[c]   = cluster_sweep(lane_state[c]);
      engine_state[c] = '0;
      cluster_updates[c].delete();
      engine_updates[c].delete();
      expected[c].delete();
      requests_expected[c].delete();
      requests_expected_block[c].delete();
      requests_matched[c] = 0;
      requests_seen[c].delete();
      requests_seen_time[c].delete();
      request_left[c]  = -NEVER;
      requests_lost[c] = 0;
      fill_hold[c] = 1'b0;
    end
    for (int l = 0; l < 16; l++) begin
      lane_log[l].delete();
      lane_drops[l]        = 0;
      lane_drop_pending[l] = 1'b0;
    end
    word_count       = 0;
    last_block_start = -NEVER;
    block_start.delete();
    block_ready.delete();
    schedule_blocks.delete();
    schedule_slot    = 0;
    overrun_count    = 0;
    unknown_count    = 0;
    records_kept     = 0;
    records_by_block.delete();
    records_matched_by_block.delete();
    records_labelled.delete();
    record_underrun.delete();
    block_first.delete();
    lane_blocks.delete();
    fill_queue.delete();
    fill_held.delete();
    record_note.delete();
    meas_have_beat0  = 1'b0;
    forward_optional_before = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Model: updates from commands, registers and fills
  // --------------------------------------------------------------------------
  function automatic lane_state_t apply_cluster(lane_state_t state, update_t update);
    lane_state_t result;
    case (update.kind)
      UPDATE_COMMAND:  return cluster_command(state, update.value);
      UPDATE_REGISTER: return cluster_register_write(state, update.bank, update.half, update.value[31:0]);
      UPDATE_REQUEST: begin
        result        = state;
        result.refill = refill_requested(state.refill, update.half);
        return result;
      end
      default:         return refill_write(state, update.half, update.value[31:0]);
    endcase
  endfunction

  function automatic engine_state_t apply_engine(engine_state_t state, update_t update);
    if (update.kind == UPDATE_COMMAND) return engine_command(state, update.value);
    return engine_register_write(state, update.bank, update.value[31:0]);
  endfunction

  function automatic int push_update(bit engine, int channel, int kind, logic [63:0] value,
                                     logic [1:0] bank, logic half, longint first, longint last);
    update_t update;
    update.kind  = kind;
    update.value = value;
    update.bank  = bank;
    update.half  = half;
    update.first = first;
    update.last  = last;
    update.id    = ++update_id;
    if (engine) begin
      engine_updates[channel].push_back(update);
    end else if (kind == UPDATE_FILL) begin
      insert_fill(channel, update);
    end else begin
      cluster_updates[channel].push_back(update);
    end
    return update.id;
  endfunction

  // A fill goes ahead of the first request whose write-back is still to come.
  function automatic void insert_fill(int channel, update_t fill);
    for (int i = 0; i < cluster_updates[channel].size(); i++) begin
      if (cluster_updates[channel][i].kind == UPDATE_REQUEST
          && cluster_updates[channel][i].first > fill.first + FILL_LATENCY) begin
        cluster_updates[channel].insert(i, fill);
        return;
      end
    end
    cluster_updates[channel].push_back(fill);
  endfunction

  // A request goes behind the fills taken before its write-back and ahead of
  // commands and register writes, which wait while the channel is in use.
  function automatic void insert_request(int channel, logic half, longint block, longint when);
    update_t request;
    request.kind  = UPDATE_REQUEST;
    request.value = 64'(block);
    request.bank  = 2'd0;
    request.half  = half;
    request.first = when;
    request.last  = when;
    request.id    = ++update_id;
    if (verbose) $display("request made channel %0d half %0d block %0d cycle %0d", channel, half, block, when);
    for (int i = 0; i < cluster_updates[channel].size(); i++) begin
      if (cluster_updates[channel][i].kind != UPDATE_FILL
          || cluster_updates[channel][i].first + FILL_LATENCY >= when) begin
        cluster_updates[channel].insert(i, request);
        return;
      end
    end
    cluster_updates[channel].push_back(request);
  endfunction

  function automatic void finish_register_update(bit engine, int channel, int id, longint last,
                                                 bit performed);
    if (engine) begin
      for (int i = 0; i < engine_updates[channel].size(); i++) begin
        if (engine_updates[channel][i].id == id) begin
          if (performed) engine_updates[channel][i].last = last;
          else engine_updates[channel].delete(i);
          return;
        end
      end
    end else begin
      for (int i = 0; i < cluster_updates[channel].size(); i++) begin
        if (cluster_updates[channel][i].id == id) begin
          if (performed) cluster_updates[channel][i].last = last;
          else cluster_updates[channel].delete(i);
          return;
        end
      end
    end
  endfunction

  // settled state for register reads
  function automatic lane_state_t settled_lane(int channel);
    lane_state_t state;
    state = lane_state[channel];
    for (int i = 0; i < cluster_updates[channel].size(); i++) state = apply_cluster(state, cluster_updates[channel][i]);
    return state;
  endfunction

  function automatic engine_state_t settled_engine(int channel);
    engine_state_t state;
    state = engine_state[channel];
    for (int i = 0; i < engine_updates[channel].size(); i++) state = apply_engine(state, engine_updates[channel][i]);
    return state;
  endfunction

  function automatic void command_taken(logic [63:0] word, longint when);
    logic [2:0] route;
    int         channel;
    route   = command_route(word);
    channel = int'(word[59:51]);
    if (verbose) $display("command %h channel %0d cycle %0d", word[63:60], channel, when);
    if (route[0]) void'(push_update(0, channel, UPDATE_COMMAND, word, 2'd0, 1'b0, when, when));
    if (route[1]) void'(push_update(1, channel, UPDATE_COMMAND, word, 2'd0, 1'b0, when, when));
    if (route[2] && unknown_count < 65535) unknown_count++;
  endfunction

  // --------------------------------------------------------------------------
  // Model: refill requests
  // --------------------------------------------------------------------------
  function automatic void match_requests(int channel);
    while (requests_expected[channel].size() > 0 && requests_seen[channel].size() > 0) begin
      if (requests_expected[channel][0] !== requests_seen[channel][0]) begin
        fail($sformatf("channel %0d refill request %0d (block %0d) for half %0d, expected half %0d",
                       channel, requests_matched[channel] + 1, requests_expected_block[channel][0],
                       requests_seen[channel][0], requests_expected[channel][0]));
      end
      request_left[channel] = requests_seen_time[channel][0];
      void'(requests_expected[channel].pop_front());
      void'(requests_expected_block[channel].pop_front());
      void'(requests_seen[channel].pop_front());
      void'(requests_seen_time[channel].pop_front());
      requests_matched[channel]++;
    end
  endfunction

  function automatic void expect_request(int channel, logic half, longint block);
    if (verbose) $display("expect request channel %0d half %0d block %0d", channel, half, block);
    requests_expected[channel].push_back(half);
    requests_expected_block[channel].push_back(block);
    match_requests(channel);
  endfunction

  function automatic string missing_request(int channel);
    return $sformatf("channel %0d refill request %0d (block %0d, half %0d) never came", channel,
                     requests_matched[channel] + 1, requests_expected_block[channel][0],
                     requests_expected[channel][0]);
  endfunction

  // A SETUP discards the requests of its channel that are still in the
  // cluster, which the model does not follow, so every earlier request must
  // have left by then.
  function automatic void check_setup(int channel, update_t update);
    if (update.kind != UPDATE_COMMAND || update.value[63:60] != OP_SETUP) return;
    if (requests_expected[channel].size() > 0 || request_left[channel] >= update.first) begin
      fail($sformatf("bench: SETUP of channel %0d in cycle %0d meets a refill request still on its way out",
                     channel, update.first));
    end
  endfunction

  // A fill and a request of one channel too close to order
  function automatic void check_order(int channel, update_t update);
    update_t     next;
    lane_state_t state;
    lane_state_t one;
    lane_state_t other;
    longint      apart;
    if (cluster_updates[channel].size() == 0) return;
    next = cluster_updates[channel][0];
    if (!((update.kind == UPDATE_REQUEST && next.kind == UPDATE_FILL)
          || (update.kind == UPDATE_FILL && next.kind == UPDATE_REQUEST))) return;
    apart = next.first - update.first + ((update.kind == UPDATE_FILL) ? -FILL_LATENCY : FILL_LATENCY);
    if (apart >= REQUEST_GUARD || apart <= -REQUEST_GUARD) return;
    state = lane_state[channel];
    one   = apply_cluster(apply_cluster(state, update), next);
    other = apply_cluster(apply_cluster(state, next), update);
    if (one != other || request_kept(state.refill) != request_kept(apply_cluster(state, update).refill)) begin
      fail($sformatf("bench: channel %0d fill and refill request in cycles %0d and %0d, whose order decides the outcome",
                     channel, update.first, next.first));
    end
  endfunction

  // Applies the channel's oldest update for good. A request made while 3 are
  // outstanding, or after one was lost, is lost and never leaves.
  function automatic void consume_update(int channel);
    update_t     update;
    lane_state_t state;
    update = cluster_updates[channel].pop_front();
    state  = lane_state[channel];
    check_order(channel, update);
    check_setup(channel, update);
    if (update.kind == UPDATE_REQUEST) begin
      if (request_kept(state.refill)) begin
        expect_request(channel, update.half, longint'(update.value));
      end else begin
        requests_lost[channel]++;
        if (verbose) $display("request lost channel %0d half %0d cycle %0d", channel, update.half, update.first);
      end
    end
    lane_state[channel] = apply_cluster(state, update);
  endfunction

  // Each channel's updates up to its last request whose write-back has
  // passed, so that the requests to expect are known
  function automatic void settle_requests();
    int last;
    for (int c = 0; c < 512; c++) begin
      last = -1;
      for (int i = 0; i < cluster_updates[c].size(); i++) begin
        if (cluster_updates[c][i].kind == UPDATE_REQUEST && cluster_updates[c][i].first + REQUEST_GUARD < cycle) last = i;
      end
      for (int i = 0; i <= last; i++) consume_update(c);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Model: one channel slot
  // --------------------------------------------------------------------------
  function automatic void compute_slot(int channel, longint block, longint slot_time);
    lane_state_t  base;
    lane_state_t  state;
    slot_result_t result;
    expect_t      entry;
    update_t      ambiguous [$];
    bit           duplicate;
    bit           any_dump;
    bit           all_dump;
    bit           any_active;
    longint       source;
    bit           mixed;

    // open earlier outcome
    for (int i = 0; i < expected[channel].size(); i++) begin
      if (expected[channel][i].alternatives > 1) begin
        fail($sformatf("bench: channel %0d slot of block %0d computed before an earlier record resolved",
                       channel, block));
      end
    end

    // updates that certainly landed before the swap-in
    while (cluster_updates[channel].size() > 0
           && cluster_updates[channel][0].last < slot_time - EARLY_GUARD) begin
      consume_update(channel);
    end
    if (requests_expected[channel].size() > 0 && !requests_may_wait) begin
      fail(missing_request(channel));
      requests_expected[channel].delete();
      requests_expected_block[channel].delete();
    end

    // stale refill requests
    while (requests_seen[channel].size() > 0 && requests_seen_time[channel][0] < slot_time - EARLY_GUARD) begin
      fail($sformatf("channel %0d: unexpected refill request for half %0d in cycle %0d",
                     channel, requests_seen[channel][0], requests_seen_time[channel][0]));
      void'(requests_seen[channel].pop_front());
      void'(requests_seen_time[channel].pop_front());
    end

    // An update that lands near the swap window can take effect in this slot or
    // the next. Every split of such updates is kept as an outcome, and the
    // channel's record later selects the one the design took.
    base = lane_state[channel];
    while (cluster_updates[channel].size() > 0
           && cluster_updates[channel][0].first <= slot_time + LATE_GUARD) begin
      if (cluster_updates[channel][0].kind == UPDATE_REQUEST) begin
        fail($sformatf("bench: channel %0d refill request of cycle %0d near the swap-in of block %0d",
                       channel, cluster_updates[channel][0].first, block));
      end
      check_setup(channel, cluster_updates[channel][0]);
      ambiguous.push_back(cluster_updates[channel].pop_front());
    end

    // A slot that starts after a later block has written over its half reads
    // that block's samples. A slot during that write reads a mix that the
    // model does not give, so no run may have an enabled channel there.
    source = block;
    while (block_ready.exists(source + 2) && block_ready[source + 2] + WRITE_GUARD < slot_time) source += 2;
    mixed = block_first.exists(source + 2)
            && block_first[source + 2] < slot_time + SLOT_CYCLES + WRITE_GUARD;

    // outcome for each split of the ambiguous updates
    entry.alternatives = 0;
    entry.block        = block;
    entry.slot_time    = slot_time;
    entry.record       = '0;
    entry.post         = '0;
    entry.request      = '0;
    any_dump   = 1'b0;
    all_dump   = 1'b1;
    any_active = 1'b0;
    for (int k = 0; k <= ambiguous.size(); k++) begin
      state = base;
      for (int i = 0; i < k; i++) state = apply_cluster(state, ambiguous[i]);
      result = lane_slot(state, block_samples[source % 8], 9'(channel), 7'(block));
      state  = result.state;
      for (int i = k; i < ambiguous.size(); i++) state = apply_cluster(state, ambiguous[i]);
      any_active = any_active | result.active;
      duplicate  = 1'b0;
      for (int a = 0; a < entry.alternatives; a++) begin
        if (entry.post[a] == state && entry.record[a] == result.record
            && entry.request[a] == {result.refill, result.refill_half}) duplicate = 1'b1;
      end
      if (!duplicate) begin
        if (entry.alternatives == 4) begin
          fail("bench: more than four outcomes for one slot");
        end else begin
          entry.record[entry.alternatives]  = result.record;
          entry.post[entry.alternatives]    = state;
          entry.request[entry.alternatives] = {result.refill, result.refill_half};
          entry.alternatives++;
          any_dump = any_dump | result.dump;
          all_dump = all_dump & result.dump;
        end
      end
    end
    if (any_active && mixed) begin
      fail($sformatf("bench: channel %0d slot of block %0d reads its half while block %0d writes it",
                     channel, block, source + 2));
    end

    if (entry.alternatives == 1) begin
      lane_state[channel] = entry.post[0];
      if (entry.request[0][1]) insert_request(channel, entry.request[0][0], block, slot_time + REQUEST_OFFSET);
      if (!any_dump) return;
    end else if (!all_dump) begin
      fail($sformatf("bench: ambiguous update for channel %0d in a slot without a record", channel));
      lane_state[channel] = entry.post[0];
      return;
    end
    expected[channel].push_back(entry);
    lane_log[channel / 32].push_back('{block * 32 + channel % 32, channel, 0, 1'b0});
  endfunction

  // slots in schedule order
  function automatic void model_tick();
    longint slot_time;
    if (schedule_blocks.size() == 0) return;
    slot_time = block_start[schedule_blocks[0]] + SLOT_CYCLES * schedule_slot;
    if (cycle < slot_time + LATE_GUARD) return;
    for (int lane = 0; lane < 16; lane++) begin
      compute_slot(lane * 32 + schedule_slot, schedule_blocks[0], slot_time);
    end
    schedule_slot++;
    if (schedule_slot == 32) begin
      schedule_slot = 0;
      void'(schedule_blocks.pop_front());
    end
  endfunction

  // --------------------------------------------------------------------------
  // Model: sample words and blocks
  // --------------------------------------------------------------------------
  // The first word of block k overruns while block k-2 waits or the lanes
  // are in the slots of block k-2 or an earlier one. The blocks before k that
  // have not started are then lost, and the lanes take block k next.
  function automatic void first_word(longint block, longint when);
    bit     overrun;
    longint kept [$];
    overrun = 1'b0;
    foreach (lane_blocks[i]) begin
      if (lane_blocks[i] <= block - 2 && when < block_start[lane_blocks[i]] + SLOTS_END) overrun = 1'b1;
    end
    if (!overrun) return;
    overrun_count++;
    if (verbose) $display("overrun at block %0d cycle %0d", block, when);
    last_block_start = -NEVER;
    foreach (lane_blocks[i]) begin
      if (block_start[lane_blocks[i]] <= when) begin
        kept.push_back(lane_blocks[i]);
        last_block_start = block_start[lane_blocks[i]];
      end else begin
        if (block_start[lane_blocks[i]] < when + CHOICE_GUARD) begin
          fail($sformatf("bench: block %0d starts in cycle %0d, too near the overrun of cycle %0d",
                         lane_blocks[i], block_start[lane_blocks[i]], when));
        end
        if (verbose) $display("block %0d lost", lane_blocks[i]);
        for (int j = schedule_blocks.size() - 1; j >= 0; j--) begin
          if (schedule_blocks[j] == lane_blocks[i]) schedule_blocks.delete(j);
        end
        block_start.delete(lane_blocks[i]);
      end
    end
    lane_blocks = kept;
  endfunction

  function automatic void word_taken(logic [63:0] word, longint when);
    longint block;
    int     index;
    block = word_count / 64;
    index = int'(word_count % 64);
    block_samples[block % 8][64*index +: 64] = word;
    if (index == 0) begin
      block_first[block] = when;
      if (block >= 2) first_word(block, when);
    end
    if (verbose && index == 63) $display("block %0d last word cycle %0d", block, when);
    if (index == 63) begin
      block_ready[block] = when;
      block_start[block] = (when + 1 > last_block_start + BLOCK_CYCLES) ? when + 1
                                                                     : last_block_start + BLOCK_CYCLES;
      last_block_start = block_start[block];
      schedule_blocks.push_back(block);
      while (lane_blocks.size() > 0 && block_start[lane_blocks[0]] + SLOTS_END < when) void'(lane_blocks.pop_front());
      lane_blocks.push_back(block);
    end
    word_count++;
    forward_words.push_back(word);
    forward_times.push_back(when);
  endfunction

  // --------------------------------------------------------------------------
  // Model: measurement records
  // --------------------------------------------------------------------------
  function automatic void mark_lane(int channel, longint block, int status, logic flag);
    int lane;
    lane = channel / 32;
    for (int i = 0; i < lane_log[lane].size(); i++) begin
      if (lane_log[lane][i].lane_order == block * 32 + channel % 32 && lane_log[lane][i].status == 0) begin
        lane_log[lane][i].status = status;
        lane_log[lane][i].flag   = flag;
        return;
      end
    end
  endfunction

  function automatic longint record_key(int channel, longint block);
    return block * 512 + longint'(channel);
  endfunction

  function automatic void record_arrived(logic [255:0] meas, longint when);
    int             channel;
    logic [15:0]    block16;
    expect_t        entry;
    engine_state_t  base;
    engine_state_t  state;
    engine_result_t result;
    engine_result_t first_result;
    logic [639:0]   record;
    int             definite;
    int             ambiguous;
    bit             found;

    channel = int'(meas[8:0]);
    block16 = meas[24:9];
    if (verbose) $display("record channel %0d block %0d cycle %0d", channel, block16, when);
    if (records_labelled.exists(longint'(block16))) records_labelled[longint'(block16)]++;
    else records_labelled[longint'(block16)] = 1;

    // records lost on the way
    while (expected[channel].size() > 0 && expected[channel][0].block[15:0] != block16) begin
      if (!drops_allowed) begin
        fail($sformatf("channel %0d record of block %0d missing (got block %0d)",
                       channel, expected[channel][0].block, block16));
      end
      if (expected[channel][0].alternatives > 1) fail("bench: open outcome in a dropped record");
      mark_lane(channel, expected[channel][0].block, 2, 1'b0);
      void'(expected[channel].pop_front());
    end
    if (expected[channel].size() == 0) begin
      fail($sformatf("unexpected measurement record for channel %0d block %0d", channel, block16));
      return;
    end
    entry = expected[channel].pop_front();

    // engine updates that certainly landed before this record
    base     = engine_state[channel];
    definite = 0;
    while (definite < engine_updates[channel].size()
           && engine_updates[channel][definite].last < entry.slot_time + ENGINE_GUARD) begin
      base = apply_engine(base, engine_updates[channel][definite]);
      definite++;
    end
    ambiguous = engine_updates[channel].size() - definite;

    found = 1'b0;
    for (int a = 0; a < entry.alternatives && !found; a++) begin
      for (int k = 0; k <= ambiguous && !found; k++) begin
        state = base;
        for (int i = 0; i < k; i++) state = apply_engine(state, engine_updates[channel][definite + i]);
        record      = entry.record[a];
        record[487] = meas[32];
        result      = engine_record(record, state, shape,
                                    full_block_index(entry.block[6:0], (word_count + 63) / 64));
        if (a == 0 && k == 0) first_result = result;
        if (result.meas === meas) begin
          found = 1'b1;
          engine_state[channel] = result.next;
          for (int i = 0; i < definite + k; i++) void'(engine_updates[channel].pop_front());
          if (entry.alternatives > 1) begin
            lane_state[channel] = entry.post[a];
            if (entry.request[a][1]) begin
              insert_request(channel, entry.request[a][0], entry.block, entry.slot_time + REQUEST_OFFSET);
            end
          end
        end
      end
    end

    if (!found) begin
      string detail;
      detail = "";
      if (meas[33] !== first_result.meas[33]) begin
        detail = $sformatf(", history restart bit %b, expected %b", meas[33], first_result.meas[33]);
      end
      if (record_note.exists(channel)) detail = {detail, "\n  ", record_note[channel]};
      fail($sformatf("channel %0d block %0d record mismatch%s\n  got      %h\n  expected %h",
                     channel, entry.block, detail, meas, first_result.meas));
      engine_state[channel] = first_result.next;
      for (int i = 0; i < definite; i++) void'(engine_updates[channel].pop_front());
      if (entry.alternatives > 1) begin
        lane_state[channel] = entry.post[0];
        if (entry.request[0][1]) begin
          insert_request(channel, entry.request[0][0], entry.block, entry.slot_time + REQUEST_OFFSET);
        end
      end
    end
    if (found) begin
      if (records_matched_by_block.exists(entry.block)) records_matched_by_block[entry.block]++;
      else records_matched_by_block[entry.block] = 1;
    end
    record_underrun[record_key(channel, entry.block)] = meas[31];
    record_note.delete(channel);
    mark_lane(channel, entry.block, 1, meas[32]);
    records_kept++;
    if (records_by_block.exists(entry.block)) records_by_block[entry.block]++;
    else records_by_block[entry.block] = 1;
  endfunction

  // drop flags and counters
  function automatic void reconcile_drops();
    for (int c = 0; c < 512; c++) begin
      while (expected[c].size() > 0) begin
        if (!drops_allowed) fail($sformatf("channel %0d record of block %0d never came",
                                           c, expected[c][0].block));
        mark_lane(c, expected[c][0].block, 2, 1'b0);
        void'(expected[c].pop_front());
      end
    end
    for (int l = 0; l < 16; l++) begin
      while (lane_log[l].size() > 0) begin
        if (lane_log[l][0].status == 2) begin
          if (lane_drops[l] < 65535) lane_drops[l]++;
          lane_drop_pending[l] = 1'b1;
        end else begin
          if (lane_log[l][0].flag !== lane_drop_pending[l]) begin
            fail($sformatf("lane %0d record of channel %0d: drop flag %b, expected %b",
                           l, lane_log[l][0].channel, lane_log[l][0].flag, lane_drop_pending[l]));
          end
          lane_drop_pending[l] = 1'b0;
        end
        void'(lane_log[l].pop_front());
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Core clock: drivers and monitors
  // --------------------------------------------------------------------------
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk_core) begin
    logic [255:0] record;
    logic [63:0]  noise;
    longint       latency;
    bit           checking;

    checking = core_in_reset && cycle >= reset_assert_cycle + RESET_ENTRY_CYCLES;

    // outputs held low in reset
    if (checking) begin
      if (smp_out_valid !== 1'b0) fail("smp_out_valid not 0 in core reset");
      if (meas_valid !== 1'b0) fail("meas_valid not 0 in core reset");
      if (chip_req_valid !== 1'b0) fail("chip_req_valid not 0 in core reset");
      if (cmd_ready !== 1'b0) fail("cmd_ready not 0 in core reset");
      if (chip_fill_ready !== 1'b0) fail("chip_fill_ready not 0 in core reset");
    end

    // forwarded samples
    while (forward_times.size() > 0 && forward_times[0] < forward_optional_before
           && cycle > forward_times[0] + FORWARD_LATENCY) begin
      void'(forward_words.pop_front());
      void'(forward_times.pop_front());
    end
    if (smp_out_valid === 1'b1 && !checking) begin
      if (forward_words.size() == 0) begin
        // from a random start the forward stages hold anything until reset
        if (!core_in_reset) fail("smp_out_valid with no word in flight");
      end else begin
        latency = cycle - forward_times[0];
        if (latency > forward_latency_max) forward_latency_max = latency;
        if (latency != FORWARD_LATENCY) fail($sformatf("forward latency %0d cycles", latency));
        if (smp_out_data !== forward_words[0]) begin
          fail($sformatf("forwarded word %h, expected %h", smp_out_data, forward_words[0]));
        end
        void'(forward_words.pop_front());
        void'(forward_times.pop_front());
      end
    end else if (smp_out_valid !== 1'b0 && !core_in_reset) begin
      fail("smp_out_valid unknown");
    end else if (forward_times.size() > 0 && cycle > forward_times[0] + FORWARD_LATENCY) begin
      fail($sformatf("word taken in cycle %0d never forwarded", forward_times[0]));
      void'(forward_words.pop_front());
      void'(forward_times.pop_front());
    end

    // taken sample words
    if (smp_in_valid && !core_in_reset) word_taken(smp_in_data, cycle);

    // command link
    if (cmd_valid && !core_in_reset) command_taken(cmd_data, cycle);
    if (!core_in_reset && cmd_ready === 1'b1) core_ready_seen <= 1'b1;
    if (command_queue.size() > 0 && cmd_ready_previous === 1'b1 && !core_in_reset) begin
      cmd_valid <= 1'b1;
      cmd_data  <= command_queue.pop_front();
    end else begin
      cmd_valid <= 1'b0;
      cmd_data  <= '0;
    end
    cmd_ready_previous <= (cmd_ready === 1'b1);

    // measurement link
    if (meas_valid === 1'b1 && !core_in_reset) begin
      if (meas_ready_history[1] !== 1'b1) fail("meas_valid without meas_ready two cycles before");
      if (!meas_have_beat0) begin
        meas_beat0      = meas_data;
        meas_have_beat0 = 1'b1;
      end else begin
        meas_have_beat0 = 1'b0;
        record = {meas_data, meas_beat0};
        record_arrived(record, cycle);
      end
    end else if (meas_valid !== 1'b0 && !core_in_reset) begin
      fail("meas_valid unknown");
    end
    case (meas_ready_mode)
      0:       meas_ready <= 1'b1;
      1:       meas_ready <= 1'b0;
      default: begin
        noise = mix(64'(cycle) ^ 64'(seed));
        meas_ready <= noise[3:0] > 4'd5;
      end
    endcase
    meas_ready_history <= {meas_ready_history[0], meas_ready};

    // chip requests
    if (chip_req_valid === 1'b1 && !core_in_reset) begin
      if (chip_ready_history[1] !== 1'b1) fail("chip_req_valid without chip_req_ready two cycles before");
      if (verbose) $display("request channel %0d half %0d cycle %0d", chip_req_channel, chip_req_half, cycle);
      requests_seen[chip_req_channel].push_back(chip_req_half);
      requests_seen_time[chip_req_channel].push_back(cycle);
      port_request_half[chip_req_channel].push_back(chip_req_half);
      port_request_time[chip_req_channel].push_back(cycle);
      match_requests(int'(chip_req_channel));
      begin
        fill_t fill;
        fill.channel = int'(chip_req_channel);
        fill.half    = chip_req_half;
        fill.data    = chip_half(fill.channel, 64 * fill_lap[fill.channel][fill.half] + 32 * fill.half);
        fill.due     = cycle + FILL_DELAY;
        fill_lap[fill.channel][fill.half]++;
        if (fill_hold[fill.channel]) fill_held.push_back(fill);
        else fill_queue.push_back(fill);
      end
    end else if (chip_req_valid !== 1'b0 && !core_in_reset) begin
      fail("chip_req_valid unknown");
    end
    case (chip_ready_mode)
      0:       chip_req_ready <= 1'b1;
      2:       chip_req_ready <= 1'b0;
      default: begin
        noise = mix(64'(cycle) * 3 ^ 64'(seed));
        chip_req_ready <= noise[2:0] > 3'd2;
      end
    endcase
    chip_ready_history <= {chip_ready_history[0], chip_req_ready};

    // chip fills
    if (chip_fill_valid && !core_in_reset) begin
      if (verbose) $display("fill channel %0d half %0d cycle %0d", chip_fill_channel, chip_fill_half, cycle);
      void'(push_update(0, int'(chip_fill_channel), UPDATE_FILL, {32'd0, chip_fill_data}, 2'd0,
                        chip_fill_half, cycle, cycle));
    end
    if (fill_queue.size() > 0 && fill_queue[0].due <= cycle + 1 && fill_ready_previous === 1'b1
        && !core_in_reset) begin
      fill_t fill;
      fill = fill_queue.pop_front();
      chip_fill_valid   <= 1'b1;
      chip_fill_channel <= 9'(fill.channel);
      chip_fill_half    <= fill.half;
      chip_fill_data    <= fill.data;
    end else begin
      chip_fill_valid   <= 1'b0;
      chip_fill_channel <= '0;
      chip_fill_half    <= 1'b0;
      chip_fill_data    <= '0;
    end
    fill_ready_previous <= (chip_fill_ready === 1'b1);

    if (!core_in_reset) model_tick();
  end

  // --------------------------------------------------------------------------
  // Register ring: driver and monitor
  // --------------------------------------------------------------------------
  typedef struct {
    logic [31:0] header;
    logic [31:0] data;
    longint      core_time;
  } ring_answer_t;

  logic [32:0]   ring_transmit [$];
  logic [31:0]   pass_words [$];
  longint        pass_due [$];
  ring_answer_t  ring_answers [int];
  logic [31:0]   ring_header;
  bit            ring_have_header;
  int            ring_tag;

  // A gated packet waits for a ring edge in a bin that the mask allows. The
  // bins split each cycle of the engine's phase wheel, counted from the last
  // core reset release, into the halves before and after mid-cycle, since the
  // ring edge's place within the core cycle also moves the packet's arrival.
  localparam int WHEEL_CYCLES = 12;
  localparam int WHEEL_BINS   = 2 * WHEEL_CYCLES;

  bit            ring_gate_armed;
  logic [23:0]   ring_gate_mask;
  longint        ring_gate_cycle;
  int            ring_gate_bin;
  realtime       core_edge_time;
  realtime       core_edge_period;

  always @(posedge clk_core) begin
    core_edge_period = $realtime - core_edge_time;
    core_edge_time   = $realtime;
  end

  function automatic int wheel_position(longint when);
    return int'((when - reset_release_cycle) % longint'(WHEEL_CYCLES));
  endfunction

  function automatic int wheel_bin();
    bit late;
    late = 2.0 * ($realtime - core_edge_time) >= core_edge_period;
    return 2 * wheel_position(cycle) + int'(late);
  endfunction

  always @(posedge clk_ring) begin
    ring_cycle <= ring_cycle + 1;

    // Words pass on one cycle after they arrive. An answer goes out only
    // between passing packets, and the words that arrive meanwhile follow it
    // in order, back to back.
    if (ring_in_reset) begin
      ring_have_header = 1'b0;
      pass_words.delete();
      pass_due.delete();
    end
    if (ring_in_reset && ring_out_valid === 1'b1 && ring_cycle > 3) begin
      fail("ring_out_valid in ring reset");
    end
    if (!ring_in_reset && ring_out_valid === 1'b1) begin
      if (!ring_have_header && pass_due.size() > 0 && pass_due[0] <= ring_cycle
          && ring_out_data === pass_words[0]) begin
        if (ring_cycle > pass_due[0] + 2) fail($sformatf("ring word %h passed on late", pass_words[0]));
        void'(pass_words.pop_front());
        void'(pass_due.pop_front());
      end else if (!ring_have_header) begin
        if (pass_due.size() > 0 && pass_due[0] < ring_cycle) begin
          fail($sformatf("ring answer %h ahead of waiting word %h", ring_out_data, pass_words[0]));
        end
        ring_header      = ring_out_data;
        ring_have_header = 1'b1;
      end else begin
        ring_have_header = 1'b0;
        if (ring_header[31:28] != RING_NODE || ring_header[26] !== 1'b1) begin
          fail($sformatf("ring answer header %h", ring_header));
        end else if (ring_answers.exists(int'(ring_header[24:16]))) begin
          fail($sformatf("second answer for ring tag %0d", ring_header[24:16]));
        end else begin
          ring_answers[int'(ring_header[24:16])] = '{ring_header, ring_out_data, cycle};
        end
      end
    end else if (!ring_in_reset) begin
      if (ring_have_header) begin
        fail("ring packet split");
        ring_have_header = 1'b0;
      end
      if (ring_out_valid !== 1'b0 && ring_cycle > 3) fail("ring_out_valid unknown");
      if (pass_due.size() > 0 && pass_due[0] <= ring_cycle) begin
        fail($sformatf("ring word %h not passed on", pass_words[0]));
        void'(pass_words.pop_front());
        void'(pass_due.pop_front());
      end
    end

    // words out
    if (ring_transmit.size() > 0 && (!ring_gate_armed || ring_gate_mask[wheel_bin()])) begin
      {ring_in_valid, ring_in_data} <= ring_transmit.pop_front();
      if (ring_gate_armed) begin
        ring_gate_armed = 1'b0;
        ring_gate_cycle = cycle;
        ring_gate_bin   = wheel_bin();
      end
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= '0;
    end
  end

  // packet out, passed-on words expected
  task automatic ring_send(logic [31:0] header, logic [31:0] data, bit passes, int gap = 0);
    @(negedge clk_ring);
    if (passes) begin
      pass_words.push_back(header);
      pass_due.push_back(ring_cycle + 2 + ring_transmit.size());
      pass_words.push_back(data);
      pass_due.push_back(ring_cycle + 3 + gap + ring_transmit.size());
    end
    ring_transmit.push_back({1'b1, header});
    repeat (gap) ring_transmit.push_back({1'b0, 32'd0});
    ring_transmit.push_back({1'b1, data});
  endtask

  task automatic ring_start(logic write, logic [15:0] address, logic [31:0] data, output int tag,
                            input int gap = 0);
    tag      = ring_tag;
    ring_tag = (ring_tag + 1) % 512;
    ring_answers.delete(tag);
    ring_send({RING_NODE, write, 2'b00, 9'(tag), address}, data, 1'b0, gap);
  endtask

  task automatic ring_wait(int tag, int timeout_ring_cycles, output ring_answer_t answer,
                           output bit answered);
    answered = 1'b0;
    for (int i = 0; i < timeout_ring_cycles && !answered; i++) begin
      @(posedge clk_ring);
      #0.01;
      if (ring_answers.exists(tag)) begin
        answer   = ring_answers[tag];
        answered = 1'b1;
        ring_answers.delete(tag);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Register map of the model
  // --------------------------------------------------------------------------
  typedef enum int {REG_UNMAPPED, REG_BANK, REG_SHAPE, REG_ESTIMATOR, REG_READ_ONLY} register_kind_t;

  function automatic register_kind_t register_kind(logic [15:0] address);
    logic [12:0] offset;
    offset = address[12:0];
    case (address[15:13])
      3'd0, 3'd1, 3'd2, 3'd3: begin
        if (!offset[12] && offset[9:8] == 2'b00) return REG_BANK;
        if (offset[12:3] == 10'h200 && offset[2:0] <= 3'd5) return REG_READ_ONLY;
        return REG_UNMAPPED;
      end
      3'd4: begin
        if (offset[12:9] == 4'b0000) return REG_SHAPE;
        if (offset[12:11] == 2'b01) return REG_ESTIMATOR;
        if (offset <= 13'h1002 && offset >= 13'h1000) return REG_READ_ONLY;
        return REG_UNMAPPED;
      end
      3'd7: begin
        if (offset <= 13'h0002) return REG_READ_ONLY;
        return REG_UNMAPPED;
      end
      default: return REG_UNMAPPED;
    endcase
  endfunction

  function automatic logic [31:0] register_value(logic [15:0] address);
    logic [12:0]   offset;
    int            channel;
    lane_state_t   lane;
    engine_state_t engine;
    offset = address[12:0];
    case (register_kind(address))
      REG_BANK: begin
        channel = int'({address[14:13], offset[7:1]});
        lane    = settled_lane(channel);
        return cluster_register_read(lane, offset[11:10], offset[0]);
      end
      REG_SHAPE: return shape[64 * int'(offset[8:1]) + 32 * int'(offset[0]) +: 32];
      REG_ESTIMATOR: begin
        channel = int'(offset[10:2]);
        engine  = settled_engine(channel);
        return engine.state[32 * offset[1:0] +: 32];
      end
      REG_READ_ONLY: begin
        if (address[15:13] == 3'd7) begin
          case (offset[1:0])
            2'd0:    return IDENTITY;
            2'd1:    return 32'(unknown_count);
            default: return 32'((word_count + 63) / 64);
          endcase
        end else if (address[15:13] == 3'd4) begin
          case (offset[1:0])
            2'd0:    return 32'(records_kept);
            2'd1:    return 32'd0;
            default: return 32'h0000_0100;
          endcase
        end else begin
          case (offset[2:0])
            3'd4:    return 32'(overrun_count);
            3'd5:    return {23'd0, 1'b1, 6'd0, address[14:13]};
            default: return 32'(lane_drops[4 * address[14:13] + offset[1:0]]);
          endcase
        end
      end
      default: return 32'd0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Register accesses
  // --------------------------------------------------------------------------
  task automatic register_write(logic [15:0] address, logic [31:0] data, bit expect_error = 0);
    int             tag;
    int             id;
    int             channel;
    bit             engine_side;
    bit             answered;
    ring_answer_t   answer;
    register_kind_t kind;
    kind        = register_kind(address);
    id          = -1;
    engine_side = 1'b0;
    channel     = 0;
    if (kind == REG_BANK) begin
      channel = int'({address[14:13], address[7:1]});
      id = push_update(0, channel, UPDATE_REGISTER, {32'd0, data}, address[11:10], address[0],
                       cycle, NEVER);
    end else if (kind == REG_ESTIMATOR) begin
      engine_side = 1'b1;
      channel     = int'(address[10:2]);
      id = push_update(1, channel, UPDATE_REGISTER, {32'd0, data}, address[1:0], 1'b0, cycle, NEVER);
    end
    ring_start(1'b1, address, data, tag);
    ring_wait(tag, 400, answer, answered);
    if (!answered) begin
      fail($sformatf("no ring answer to write of %h", address));
      return;
    end
    if (kind == REG_UNMAPPED || kind == REG_READ_ONLY || expect_error) begin
      if (answer.header[25] !== 1'b1) fail($sformatf("write to %h answered without error", address));
    end else if (answer.header[25] !== 1'b0) begin
      fail($sformatf("write to %h answered with error", address));
    end
    if (id >= 0) finish_register_update(engine_side, channel, id, answer.core_time,
                                        answer.header[25] === 1'b0);
    if (kind == REG_SHAPE && answer.header[25] === 1'b0) begin
      shape[64 * int'(address[8:1]) + 32 * int'(address[0]) +: 32] = data;
    end
  endtask

  task automatic register_check(logic [15:0] address, bit expect_error = 0);
    int           tag;
    bit           answered;
    bit           error_expected;
    ring_answer_t answer;
    logic [31:0]  value;
    ring_start(1'b0, address, 32'hDEAD_BEEF, tag);
    ring_wait(tag, 400, answer, answered);
    if (!answered) begin
      fail($sformatf("no ring answer to read of %h", address));
      return;
    end
    error_expected = expect_error || register_kind(address) == REG_UNMAPPED;
    value          = error_expected ? 32'd0 : register_value(address);
    if (answer.header[25] !== error_expected) begin
      fail($sformatf("read of %h: error bit %b, expected %b", address, answer.header[25], error_expected));
    end else if (answer.data !== value) begin
      fail($sformatf("read of %h gave %h, expected %h", address, answer.data, value));
    end
  endtask

  function automatic logic [15:0] bank_address(int channel, int bank, int half);
    return {3'(channel / 128), 1'b0, 2'(bank), 2'b00, 7'(channel % 128), 1'(half)};
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus tasks
  // --------------------------------------------------------------------------
  // Background stimulus runs in fork...join_none branches that count
  // themselves done in a module variable. Verilator loses the join of a plain
  // fork inside a task once it splits large functions, and a join_none branch
  // must not touch the automatic variables of the task that started it.
  int branches_done;

  task automatic join_branches(int count);
    wait (branches_done == count);
  endtask

  task automatic send_command(logic [63:0] word);
    command_queue.push_back(word);
  endtask

  task automatic wait_commands();
    while (command_queue.size() > 0) @(posedge clk_core);
    repeat (40) @(posedge clk_core);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(posedge clk_core);
  endtask

  function automatic logic [63:0] next_word(longint index);
    case (sample_mode)
      1:       return 64'h8888_8888_8888_8888;
      default: return random_word(index, seed);
    endcase
  endfunction

  longint words_fed;

  // Words change on the falling edge. Verilator with --timing can let a
  // nonblocking drive from a process resumed at the rising edge reach the
  // design in that same edge. With pairs set, words come two in consecutive
  // cycles every twice the spacing, so that a cluster's sample queue fills.
  task automatic feed_words(int count, int spacing, bit pairs = 1'b0);
    for (int i = 0; i < count; i++) begin
      @(negedge clk_core);
      smp_in_valid <= 1'b1;
      smp_in_data  <= next_word(words_fed);
      words_fed++;
      if (!pairs || i % 2 == 1 || i == count - 1) begin
        @(negedge clk_core);
        smp_in_valid <= 1'b0;
        smp_in_data  <= '0;
        repeat ((pairs ? 2 * spacing - 1 : spacing) - 2) @(negedge clk_core);
      end
    end
  endtask

  task automatic setup_channel(int channel, channel_config_t settings);
    send_command(command(OP_CARRIER_FREQ, channel, {16'd0, settings.carrier_freq}));
    send_command(command(OP_CODE_RATE, channel, {16'd0, settings.code_rate}));
    send_command(command(OP_CARRIER_PHASE, channel, {16'd0, settings.carrier_phase}));
    send_command(code_phase_command(channel, settings.fraction, settings.window, settings.segment));
    send_command(chips_command(channel, 1'b0, chip_half(channel, 0)));
    send_command(chips_command(channel, 1'b1, chip_half(channel, 32)));
    send_command(taps_command(channel, settings.narrow, settings.wide, settings.reflected));
    send_command(weights_command(channel, settings.rho, settings.beta));
    send_command(loop_command(channel, settings.shift, settings.iterations, settings.tau));
    send_command(setup_command(channel, settings.length, settings.signal_type, 1'b1));
    fill_lap[channel][0] = 1;
    fill_lap[channel][1] = 1;
  endtask

  task automatic write_shape(logic [3:0] types);
    for (int t = 0; t < 4; t++) begin
      if (types[t]) begin
        for (int step = 0; step < 64; step++) begin
          register_write({3'd4, 4'd0, 2'(t), 6'(step), 1'b0}, shape_word(2'(t), 6'(step)));
        end
      end
    end
  endtask

  task automatic wait_core_ready();
    core_ready_seen = 1'b0;
    for (int i = 0; i < 5000 && !core_ready_seen; i++) @(posedge clk_core);
    if (!core_ready_seen) fail("cmd_ready never rose after reset");
    @(posedge clk_core);
  endtask

  task automatic assert_core_reset();
    @(posedge clk_core);
    #0.05;
    rst_core_n              = 1'b0;
    core_in_reset           = 1'b1;
    reset_assert_cycle      = cycle;
    model_reset();
    forward_optional_before = cycle + 1;
    command_queue.delete();
  endtask

  task automatic release_core_reset();
    @(posedge clk_core);
    #0.05;
    rst_core_n          = 1'b1;
    reset_release_cycle = cycle;
    core_ready_seen     = 1'b0;
    repeat (2) @(posedge clk_core);
    core_in_reset = 1'b0;
    forward_words.delete();
    forward_times.delete();
    model_reset();
  endtask

  task automatic bring_up();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    core_in_reset = 1'b1;
    ring_in_reset = 1'b1;
    reset_assert_cycle = 0;
    repeat (6) @(posedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (3) @(posedge clk_ring);
    ring_in_reset = 1'b0;
    release_core_reset();
    wait_core_ready();
  endtask

  // wait for the last records
  task automatic drain();
    wait_until(last_block_start + BLOCK_CYCLES + 3000);
  endtask

  function automatic longint slot_start(longint block, int slot);
    return block_start[block] + SLOT_CYCLES * slot;
  endfunction

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  task automatic wait_block(longint block);
    while (word_count < 64 * (block + 1)) @(posedge clk_core);
  endtask

  task automatic run_workload();
    channel_config_t settings;
    longint          span;
    longint          records;

    // Every prompt starts a few chips below half B and crosses into it, so
    // each channel reads both halves and asks for a refill, and the chip
    // link stalls at random. Every channel runs four estimator iterations,
    // which is the engine's heaviest load.
    chip_ready_mode = 1;
    for (int c = 0; c < 512; c++) begin
      int channel;
      channel  = (c % 4) * 128 + c / 4;
      settings = random_config(channel, seed);
      settings.signal_type = (channel % 2) ? 2'd3 : 2'd0;
      settings.window      = 6'(24 + channel % 8);
      settings.iterations  = 2'd3;
      setup_channel(channel, settings);
    end
    write_shape(4'b1001);
    wait_commands();
    feed_words(128, 192);
    span = 128 * 192;
    drain();
    records = 0;
    for (longint b = 0; b < 2; b++) if (records_by_block.exists(b)) records += records_by_block[b];
    $display("FIGURE channel_samples_per_kcycle %0d", records * 512 * 1000 / span);
    $display("FIGURE forward_latency_cycles %0d", forward_latency_max);
    if (records != 1024) fail($sformatf("%0d records over two blocks, expected 1024", records));
  endtask

  // small channel group
  task automatic setup_group(int channels [$], logic [11:0] length, int types);
    channel_config_t settings;
    foreach (channels[i]) begin
      settings = random_config(channels[i], seed);
      settings.signal_type = 2'(i % types);
      settings.length      = length;
      setup_channel(channels[i], settings);
    end
  endtask

  task automatic run_core_reset();
    int           group [$];
    int           tag;
    int           tag_in_reset;
    bit           answered;
    ring_answer_t answer;
    group = '{5, 170, 300, 477};
    setup_group(group, 12'd1, 2);
    write_shape(4'b0011);
    wait_commands();
    feed_words(128, 164);
    feed_words(20, 164);

    // reset in mid-block
    ring_start(1'b0, 16'hE000, 32'h0, tag);
    repeat (2) @(posedge clk_ring);
    branches_done = 0;
    fork
      begin
        feed_words(10, 37);
        branches_done++;
      end
    join_none
    assert_core_reset();
    repeat (6) @(posedge clk_ring);
    ring_start(1'b0, 16'hE000, 32'h0, tag_in_reset);
    repeat (12) @(posedge clk_ring);
    register_write(bank_address(170, 1, 1), 32'h5A5A_A5A5, 1'b1);
    repeat (8) @(posedge clk_ring);
    join_branches(1);
    ring_wait(tag, 200, answer, answered);
    if (answered && answer.header[25] === 1'b0 && answer.data !== IDENTITY) fail("identity read across reset");
    ring_wait(tag_in_reset, 200, answer, answered);
    if (!answered) fail("no answer to a ring access in core reset");
    else if (answer.header[25] !== 1'b1) fail("ring access in core reset answered without error");

    // accesses right after reset
    send_command(command(OP_CARRIER_FREQ, 170, 48'h0000_1234_5678));
    branches_done = 0;
    fork
      begin
        release_core_reset();
        branches_done++;
      end
    join_none
    @(posedge clk_ring);
    ring_start(1'b0, 16'hE000, 32'h0, tag);
    ring_wait(tag, 200, answer, answered);
    if (!answered) fail("no answer to the first ring access after core reset");
    else if (answer.header[25] === 1'b0 && answer.data !== IDENTITY) fail("identity read after reset");
    join_branches(1);
    wait_core_ready();
    wait_commands();

    // idle until set up again
    feed_words(128, 164);
    drain();
    register_check(16'hE000);
    register_check(16'hE001);
    register_check(16'hE002);
    register_check(bank_address(170, 1, 0));
    register_check(bank_address(170, 1, 1));
    register_check(bank_address(170, 2, 0));
    for (int w = 0; w < 4; w++) register_check({3'd4, 2'b01, 9'd170, 2'(w)});
    register_check({3'd2, 13'h1005});
    register_check({3'd4, 13'h1002});
    register_check({3'd4, 13'h1000});

    setup_group(group, 12'd1, 2);
    wait_commands();
    feed_words(128, 164);
    drain();
    register_check({3'd4, 13'h1000});
  endtask

  task automatic pulse_ring_reset();
    @(negedge clk_ring);
    rst_ring_n    = 1'b0;
    ring_in_reset = 1'b1;
    repeat (3) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (2) @(posedge clk_ring);
    ring_in_reset = 1'b0;
  endtask

  task automatic run_ring_reset();
    int           group [$];
    int           tag;
    int           next_tag;
    bit           answered;
    ring_answer_t answer;
    logic [31:0]  written;
    logic [15:0]  target;
    logic [15:0]  held;
    logic [15:0]  other;
    int           refused_read;
    longint       block;
    longint       sent;
    group  = '{33, 200};
    target = bank_address(400, 1, 1);
    held   = bank_address(33, 1, 1);
    other  = bank_address(200, 1, 0);
    setup_group(group, 12'd1, 1);
    write_shape(4'b0001);
    register_write(target, 32'h7777_0000);
    wait_commands();
    branches_done = 0;
    fork
      begin
        feed_words(320, 164);
        branches_done++;
      end
    join_none
    repeat (40) @(posedge clk_ring);

    // words of other nodes pass unchanged
    ring_send(32'h3800_1234, 32'hCAFE_F00D, 1'b1);
    ring_send(32'h5401_0002, 32'h0000_0001, 1'b1);
    repeat (8) @(posedge clk_ring);

    // accesses that arrive during another
    ring_start(1'b0, 16'hE000, 32'h0, tag);
    ring_start(1'b1, target, 32'h1111_2222, next_tag);
    ring_start(1'b0, target, 32'h3333_4444, refused_read);
    ring_wait(next_tag, 100, answer, answered);
    if (!answered || answer.header[26:25] !== 2'b11) fail("overlapping ring write not refused");
    ring_wait(refused_read, 100, answer, answered);
    if (!answered || answer.header[26:25] !== 2'b11 || answer.data !== 32'd0) begin
      fail("overlapping ring read not refused with data 0");
    end
    ring_wait(tag, 200, answer, answered);
    if (!answered || answer.data !== IDENTITY) fail("first of overlapping accesses lost");
    register_check(target);

    // an answer among passing packets
    ring_start(1'b0, bank_address(200, 1, 0), 32'h0, tag);
    for (int i = 0; i < 12; i++) ring_send(32'h3000_0100 + 32'(i), 32'hC0DE_0000 + 32'(i), 1'b1);
    ring_wait(tag, 100, answer, answered);
    if (!answered || answer.header[25] !== 1'b0 || answer.data !== register_value(bank_address(200, 1, 0))) begin
      fail("answer among passing packets lost or wrong");
    end

    // idle cycles inside a packet
    for (int gap = 1; gap < 3; gap++) begin
      ring_start(1'b1, target, 32'h0BAD_0000 + 32'(gap), tag, gap);
      ring_wait(tag, 100, answer, answered);
      if (!answered || answer.header[25] !== 1'b0) fail($sformatf("write with %0d idle cycles inside not done", gap));
      else void'(push_update(0, 400, UPDATE_REGISTER, 64'h0BAD_0000 + 64'(gap), 2'd1, 1'b1, cycle, cycle));
      register_check(target);
    end

    // ring reset mid-access
    for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
      for (int i = 0; i < repeat_count; i++) register_check(16'hE000);
      written = 32'hA5A5_0000 + 32'(repeat_count);
      ring_start(1'b1, target, written, tag);
      repeat (1 + repeat_count % 2) @(posedge clk_ring);
      pulse_ring_reset();
      ring_answers.delete(tag);
      ring_start(1'b0, bank_address(33, 1, 0), 32'h0, next_tag);
      ring_wait(next_tag, 200, answer, answered);
      if (!answered) fail("no answer to the first access after ring reset");
      else if (answer.header[25] !== 1'b0 || answer.data !== register_value(bank_address(33, 1, 0))) begin
        fail($sformatf("first access after ring reset answered %h %h", answer.header, answer.data));
      end
      if (ring_answers.exists(tag)) fail("answer to an access cut by ring reset");

      // cut write whole or absent
      ring_start(1'b0, target, 32'h0, next_tag);
      ring_wait(next_tag, 200, answer, answered);
      if (!answered) begin
        fail("no answer to read-back after ring reset");
      end else if (answer.data === written) begin
        void'(push_update(0, 400, UPDATE_REGISTER, {32'd0, written}, 2'd1, 1'b1, cycle, cycle));
      end else if (answer.data !== register_value(target)) begin
        fail($sformatf("write cut by ring reset left %h", answer.data));
      end
    end

    // late acknowledge across a ring reset
    // A write to a channel in use is held until its write-back, so its
    // acknowledge comes well after the ring reset. The next access reuses the
    // packet tag, and both parities of the handshake toggle are tried.
    for (int lead = 0; lead < 2; lead++) begin
      pulse_ring_reset();
      for (int i = 0; i < lead; i++) register_check(16'hE000);
      block = word_count / 64;
      wait_block(block);
      wait_until(slot_start(block, 33 % 32) + 40);
      written = register_value(held);
      ring_start(1'b1, held, written, tag);
      sent = cycle;
      repeat (6) @(posedge clk_ring);
      pulse_ring_reset();
      ring_answers.delete(tag);
      ring_send({RING_NODE, 1'b0, 2'b00, 9'(tag), other}, 32'h0, 1'b0);
      ring_wait(tag, 200, answer, answered);
      if (!answered) begin
        fail("no answer to the access after a held access was cut");
      end else if (answer.header[25] !== 1'b0 || answer.data !== register_value(other)) begin
        fail($sformatf("access after a held access was cut answered %h %h", answer.header, answer.data));
      end else if (answer.core_time < sent + 200) begin
        fail($sformatf("cut access was not held: next answer %0d cycles after it", answer.core_time - sent));
      end
      if (verbose) $display("held access cut in cycle %0d, next answer %0d cycles later", sent, answer.core_time - sent);
      repeat (40) @(posedge clk_ring);
      if (ring_answers.exists(tag)) fail("late acknowledge of a cut access answered");
      register_check(held);
    end
    join_branches(1);
    drain();
    register_check(target);
  endtask

  task automatic run_backpressure();
    int group [$];
    int crowd [$];
    int tag;
    bit answered;
    ring_answer_t answer;
    channel_config_t settings;
    // Three channels share lane 0 of cluster 0, so its dump buffer is still
    // full at its next dump while the measurement link is stalled.
    group = '{2, 20, 9, 103, 510};
    drops_allowed = 1'b1;
    setup_group(group, 12'd1, 2);

    // Sixteen channels in other lanes dump first in blocks 2 and 3, the one in
    // slot 0 already in block 1, while the link is stalled. Channel 510's
    // record of block 1 then waits in the front slot for an estimator context
    // while the queue slot it came from takes the fourth record of block 2,
    // which has another signal type.
    for (int k = 0; k < 16; k++) begin
      crowd.push_back(128 * (k % 4) + 32 * (1 + k / 4 % 3) + 2 * k);
      settings = random_config(crowd[k], seed);
      settings.signal_type = 2'((k / 4) % 2);
      settings.length      = (k == 0) ? 12'd2 : 12'(3 + k % 2);
      setup_channel(crowd[k], settings);
    end
    write_shape(4'b0011);
    wait_commands();
    meas_ready_mode = 2;
    feed_words(64, 164);
    branches_done = 0;
    fork
      begin
        feed_words(320, 164);
        branches_done++;
      end
    join_none
    wait_block(0);
    wait_until(block_start[0] + 500);
    meas_ready_mode = 1;
    wait_until(block_start[0] + 4 * BLOCK_CYCLES);
    meas_ready_mode = 0;
    join_branches(1);
    drain();
    reconcile_drops();
    foreach (group[l]) begin
      register_check({3'(group[l] / 128), 10'h200, 3'((group[l] / 32) % 4)});
    end
    if (lane_drops[0] == 0) fail("no record was dropped in lane 0 of cluster 0");
    register_check({3'd4, 13'h1000});
    ring_start(1'b0, {3'd4, 13'h1001}, 32'h0, tag);
    ring_wait(tag, 400, answer, answered);
    if (!answered || answer.data == 32'd0) fail("no record was held behind an earlier one");
  endtask

  localparam int LATE_FIRST = 44;

  task automatic run_refill();
    channel_config_t settings;
    int              late;
    int              reflected;
    int              near;
    chip_ready_mode = 1;

    // largest reflected offset
    reflected = 37;
    settings = random_config(reflected, seed);
    settings.window      = 6'd33;
    settings.fraction    = 32'h1000_0000;
    settings.narrow      = 8'd8;
    settings.wide        = 8'd32;
    settings.reflected   = 8'd255;
    settings.signal_type = 2'd0;
    setup_channel(reflected, settings);
    // pilot with its wide early tap three chips ahead of the prompt
    near = 38;
    settings.wide        = 8'd200;
    settings.reflected   = 8'd0;
    settings.signal_type = 2'd3;
    setup_channel(near, settings);

    // Late refills. Seven channels in each cluster have their fills held and
    // then released together, which is more than the cluster's fill credits.
    for (int i = 0; i < 28; i++) begin
      late = LATE_FIRST + 128 * (i / 7) + i % 7;
      settings = random_config(late, seed);
      settings.window      = 6'(28 - 3 * (i % 7));
      settings.fraction    = 32'h0;
      settings.code_rate   = 32'd167_772_160;
      settings.reflected   = 8'd16;
      settings.signal_type = 2'd0;
      setup_channel(late, settings);
      fill_hold[late] = 1'b1;
    end
    write_shape(4'b1001);
    wait_commands();
    branches_done = 0;
    fork
      begin
        feed_words(384, 164, 1'b1);
        branches_done++;
      end
    join_none
    wait_block(2);
    wait_until(block_start[2] + BLOCK_CYCLES + 2000);
    // each cluster's fills go out back to back
    for (int i = 0; i < 28; i++) fill_hold[LATE_FIRST + 128 * (i / 7) + i % 7] = 1'b0;
    for (int cluster = 0; cluster < 4; cluster++) begin
      foreach (fill_held[i]) begin
        if (fill_held[i].channel / 128 == cluster) begin
          fill_held[i].due = cycle + 10;
          fill_queue.push_back(fill_held[i]);
        end
      end
    end
    fill_held.delete();
    join_branches(1);
    drain();
  endtask

  // Late fills. Each channel asks for half A in block 0 and its fill is held.
  // Channel RENEWED_CHANNEL then gets a new satellite and channel
  // DISABLED_CHANNEL is disabled, both before their fills arrive. The fill of
  // RESET_CHANNEL arrives after a core reset. No late fill may be written.
  localparam int RENEWED_CHANNEL  = 7;
  localparam int DISABLED_CHANNEL = 140;
  localparam int RESET_CHANNEL    = 300;

  // window in the design and in the model, against the chips last commanded
  task automatic window_check(int channel, longint first_chip);
    logic [63:0] window;
    lane_state_t state;
    window = {chip_half(channel, first_chip + 32), chip_half(channel, first_chip)};
    state  = settled_lane(channel);
    if (state.chips !== window) begin
      fail($sformatf("model: channel %0d window %h, expected %h", channel, state.chips, window));
    end
    register_check(bank_address(channel, 3, 0));
    register_check(bank_address(channel, 3, 1));
  endtask

  task automatic run_t5();
    channel_config_t settings;
    int              late [$];
    fill_t           stale [$];
    late = '{RENEWED_CHANNEL, DISABLED_CHANNEL, RESET_CHANNEL};

    // trailing tap leaves half A in block 0
    foreach (late[i]) begin
      settings = random_config(late[i], seed);
      settings.window      = 6'd28;
      settings.fraction    = 32'h0;
      settings.reflected   = 8'd16;
      settings.signal_type = 2'd0;
      setup_channel(late[i], settings);
      fill_hold[late[i]] = 1'b1;
    end
    write_shape(4'b0001);
    wait_commands();
    branches_done = 0;
    fork
      begin
        feed_words(3 * 64, 164);
        branches_done++;
      end
    join_none

    // new satellite and disable while the fills are held
    wait_block(1);
    wait_until(block_start[1] + 5000);
    if (fill_held.size() != 3) fail($sformatf("%0d refill requests held, expected 3", fill_held.size()));
    settings = random_config(RENEWED_CHANNEL, seed + 1);
    send_command(code_phase_command(RENEWED_CHANNEL, settings.fraction, 6'd10, settings.segment));
    send_command(chips_command(RENEWED_CHANNEL, 1'b0, chip_half(RENEWED_CHANNEL, 1000)));
    send_command(chips_command(RENEWED_CHANNEL, 1'b1, chip_half(RENEWED_CHANNEL, 1032)));
    send_command(setup_command(RENEWED_CHANNEL, 12'd1, 2'd0, 1'b1));
    send_command(setup_command(DISABLED_CHANNEL, 12'd1, 2'd0, 1'b0));

    // stale fills arrive before block 2, whose slot of the new satellite
    // reads half A
    wait_until(block_start[1] + 8000);
    while (fill_held.size() > 0) begin
      fill_t fill;
      fill = fill_held.pop_front();
      if (fill.channel == RESET_CHANNEL) begin
        stale.push_back(fill);
      end else begin
        fill.due = cycle + 10;
        fill_queue.push_back(fill);
      end
    end
    join_branches(1);
    drain();
    window_check(RENEWED_CHANNEL, 1000);
    window_check(DISABLED_CHANNEL, 0);

    // fill for a request made before a core reset
    assert_core_reset();
    repeat (40) @(posedge clk_core);
    release_core_reset();
    wait_core_ready();
    foreach (stale[i]) begin
      stale[i].due = cycle + 10;
      fill_queue.push_back(stale[i]);
    end
    while (fill_queue.size() > 0) @(posedge clk_core);
    repeat (200) @(posedge clk_core);
    window_check(RESET_CHANNEL, 0);
  endtask

  // The trailing tap of EDGE_CHANNEL starts block 0 at window position 23.475
  // and reaches 32 between samples 511 and 512. Half A is therefore left in
  // block 0's slot, which only the phase written back at its end shows. Half
  // B is left near sample 384 of block 4, and the taps read half A again in
  // block 5.
  localparam int          EDGE_CHANNEL  = 37;
  localparam int          EDGE_BLOCKS   = 6;
  localparam int          EDGE_SPACING  = 170;
  localparam longint      EDGE_SETTLE   = 1_000;
  localparam logic [31:0] EDGE_RATE     = 32'h0444_4444;
  localparam logic [31:0] EDGE_FRACTION = 32'hF999_9A22;
  localparam logic [31:0] EDGE_CHIPS    = 32'hC8F4_69E2;

  // block whose slot of the channel started last before the cycle
  function automatic longint slot_block(int channel, longint when);
    longint block;
    block = -1;
    while (block_start.exists(block + 1) && slot_start(block + 1, channel % 32) <= when) block++;
    return block;
  endfunction

  function automatic string half_name(logic half);
    return half ? "B" : "A";
  endfunction

  task automatic run_refill_slot_edge();
    channel_config_t settings;
    logic            expected_half [$];
    longint          expected_block [$];
    logic [31:0]     filled;
    logic            half;
    longint          when;
    longint          block;
    int              seen;
    int              tag;
    bit              answered;
    ring_answer_t    answer;

    settings = random_config(EDGE_CHANNEL, seed);
    send_command(command(OP_CARRIER_FREQ, EDGE_CHANNEL, {16'd0, settings.carrier_freq}));
    send_command(command(OP_CODE_RATE, EDGE_CHANNEL, {16'd0, EDGE_RATE}));
    send_command(command(OP_CARRIER_PHASE, EDGE_CHANNEL, {16'd0, settings.carrier_phase}));
    send_command(code_phase_command(EDGE_CHANNEL, EDGE_FRACTION, 6'd23, 6'd3));
    send_command(chips_command(EDGE_CHANNEL, 1'b0, EDGE_CHIPS));
    send_command(chips_command(EDGE_CHANNEL, 1'b1, chip_half(EDGE_CHANNEL, 32)));
    send_command(taps_command(EDGE_CHANNEL, 8'd8, 8'd32, 8'd16));
    send_command(weights_command(EDGE_CHANNEL, settings.rho, settings.beta));
    send_command(loop_command(EDGE_CHANNEL, settings.shift, settings.iterations, settings.tau));
    send_command(setup_command(EDGE_CHANNEL, 12'd1, 2'd0, 1'b1));
    fill_lap[EDGE_CHANNEL][0] = 1;
    fill_lap[EDGE_CHANNEL][1] = 1;
    write_shape(4'b0001);
    wait_commands();

    feed_words(EDGE_BLOCKS * 64, EDGE_SPACING);
    wait_until(slot_start(longint'(EDGE_BLOCKS) - 1, EDGE_CHANNEL % 32) + EDGE_SETTLE);

    // requests at the pins
    // They are checked here as well as against the model, so that the lane
    // and the model cannot agree on a wrong rule.
    expected_half  = '{1'b0, 1'b1};
    expected_block = '{0, 4};
    seen = port_request_half[EDGE_CHANNEL].size();
    for (int i = 0; i < seen || i < expected_half.size(); i++) begin
      if (i >= seen) begin
        fail($sformatf("channel %0d refill request %0d (half %s, block %0d) never came",
                       EDGE_CHANNEL, i + 1, half_name(expected_half[i]), expected_block[i]));
        continue;
      end
      half  = port_request_half[EDGE_CHANNEL][i];
      when  = port_request_time[EDGE_CHANNEL][i];
      block = slot_block(EDGE_CHANNEL, when);
      if (verbose) $display("channel %0d request half %s block %0d cycle %0d", EDGE_CHANNEL, half_name(half), block, when);
      if (i >= expected_half.size()) begin
        fail($sformatf("channel %0d refill request %0d for half %s in block %0d (cycle %0d) not expected",
                       EDGE_CHANNEL, i + 1, half_name(half), block, when));
      end else if (half !== expected_half[i] || block != expected_block[i]) begin
        fail($sformatf("channel %0d refill request %0d for half %s in block %0d (cycle %0d), expected half %s in block %0d",
                       EDGE_CHANNEL, i + 1, half_name(half), block, when,
                       half_name(expected_half[i]), expected_block[i]));
      end
    end

    // half A after block 5, refilled with chips 64 to 95
    filled = chip_half(EDGE_CHANNEL, 64);
    ring_start(1'b0, bank_address(EDGE_CHANNEL, 3, 0), 32'h0, tag);
    ring_wait(tag, 400, answer, answered);
    if (!answered || answer.header[25] !== 1'b0) begin
      fail($sformatf("channel %0d chip bank half A not read after block %0d", EDGE_CHANNEL, EDGE_BLOCKS - 1));
    end else if (answer.data === EDGE_CHIPS) begin
      fail($sformatf("channel %0d chip bank half A after block %0d still holds the commanded chips %h, expected the fill %h",
                     EDGE_CHANNEL, EDGE_BLOCKS - 1, answer.data, filled));
    end else if (answer.data !== filled) begin
      fail($sformatf("channel %0d chip bank half A after block %0d reads %h, expected the fill %h",
                     EDGE_CHANNEL, EDGE_BLOCKS - 1, answer.data, filled));
    end
    drain();
  endtask

  task automatic run_integrations();
    channel_config_t settings;
    int              saturating;
    int              two;
    int              three;
    int              pilot;
    int              renewed;
    int              crossing;
    sample_mode = 1;

    saturating = 161;
    settings = random_config(saturating, seed);
    settings.carrier_freq  = 32'd0;
    settings.carrier_phase = 32'h2000_0000;
    settings.code_rate     = 32'd0;
    settings.length        = 12'd13;
    // An L1C pilot held off the BOC(6,1) chips, so that only the BOC(1,1) I
    // sums saturate and each tap's flag rests on one accumulator.
    settings.signal_type   = 2'd3;
    settings.segment       = 6'd15;
    setup_channel(saturating, settings);

    two = 70;
    settings = random_config(two, seed);
    settings.length      = 12'd2;
    settings.signal_type = 2'd1;
    setup_channel(two, settings);

    three = 290;
    settings = random_config(three, seed);
    settings.length      = 12'd3;
    settings.signal_type = 2'd2;
    setup_channel(three, settings);

    pilot = 415;
    settings = random_config(pilot, seed);
    settings.length      = 12'd3;
    settings.signal_type = 2'd3;
    setup_channel(pilot, settings);

    renewed = 230;
    settings = random_config(renewed, seed);
    settings.length      = 12'd2;
    settings.signal_type = 2'd0;
    setup_channel(renewed, settings);

    // An L1C pilot whose prompt stays in the second half of a data chip for
    // all of block 0, so that its prompt sums are large. Its narrow early
    // tap, 1.125 chips ahead, leaves the BOC(6,1) chip at segment position 4
    // between samples 416 and 417, the only pair of the block with a BOC(1,1)
    // replica on its odd sample alone. The carrier phase turns the samples
    // into Q, and a rho near 4 weights the prompt so that one step of that
    // tap's Q sum moves the discriminator.
    crossing = 12;
    settings = random_config(crossing, seed);
    settings.carrier_freq  = 32'd0;
    settings.carrier_phase = 32'hE000_0000;
    settings.code_rate     = 32'd3_355_443;
    settings.fraction      = 32'd2_362_232_013;
    settings.window        = 6'd10;
    settings.segment       = 6'd3;
    settings.narrow        = 8'd72;
    settings.wide          = 8'd96;
    settings.reflected     = 8'd200;
    settings.signal_type   = 2'd3;
    settings.rho           = 16'hFFFF;
    settings.tau           = 12'hFFF;
    setup_channel(crossing, settings);
    wait_commands();

    // The shape table is not cleared by reset, so every type is written
    // before the first record reads it.
    write_shape(4'b1111);
    branches_done = 0;
    fork
      begin
        feed_words(13 * 64, 164);
        branches_done++;
      end
    join_none

    // taps changed mid-stream
    for (int block = 0; block < 12; block++) begin
      wait_block(block);
      wait_until(block_start[block] + 5000);
      if (block == 9) send_command(taps_command(two, 8'd40, 8'd28, 8'd12));
      else if (block % 2 == 1) send_command(taps_command(two, 8'(3 + block), 8'(20 + 2 * block), 8'(21 * block)));
      if (block % 3 != 0) send_command(taps_command(three, 8'(10 + block), 8'(30 + block), 8'(255 - 9 * block)));
      if (block == 5) send_command(taps_command(pilot, 8'd16, 8'd48, 8'd255));
      if (block == 4) begin
        settings = random_config(renewed, seed + 1);
        send_command(command(OP_CARRIER_FREQ, renewed, {16'd0, settings.carrier_freq}));
        send_command(code_phase_command(renewed, settings.fraction, settings.window, settings.segment));
        send_command(chips_command(renewed, 1'b0, chip_half(renewed, 1000)));
        send_command(chips_command(renewed, 1'b1, chip_half(renewed, 1032)));
        send_command(command(OP_CODE_RATE, renewed, {16'd0, settings.code_rate}));
        send_command(taps_command(renewed, settings.narrow, settings.wide, settings.reflected));
        send_command(weights_command(renewed, settings.rho, settings.beta));
        send_command(loop_command(renewed, settings.shift, settings.iterations, settings.tau));
        send_command(setup_command(renewed, 12'd1, 2'd2, 1'b1));
      end
    end
    join_branches(1);
    drain();
  endtask

  typedef struct {
    longint      time_to_send;
    logic [63:0] word;
  } timed_command_t;

  localparam int BANK_WRITE_CHANNEL  = 35;
  localparam int SWEEP_LANE_FIRST    = 384 + 64;
  localparam int STATE_WRITE_CHANNEL = 384 + 25;
  localparam int NEXT_SLOT_CHANNEL   = 64 + 6;
  localparam int LENGTH_LANE_FIRST   = 128 + 32;
  localparam int LENGTH_OFFSET       = -17;

  // register writes at slot phases
  task automatic register_writes_at_phases();
    for (int block = 1; block < 6; block++) begin
      wait_block(block);
      wait_until(slot_start(block, BANK_WRITE_CHANNEL % 32) - 200 + 90 * block);
      register_write(bank_address(BANK_WRITE_CHANNEL, 1, 0), 32'h0100_0000 * block + 32'h1234);
      wait_until(slot_start(block, STATE_WRITE_CHANNEL % 32) + SLOT_CYCLES + 40 + 30 * block);
      register_write({3'd4, 2'b01, 9'(STATE_WRITE_CHANNEL), 2'd2}, 32'h4000_3000 + 32'(block));
    end
  endtask

  task automatic run_commands();
    int             group [$];
    int             offsets [$];
    logic [3:0]     opcodes [$];
    timed_command_t events [$];
    timed_command_t event_entry;
    logic [63:0]    value;
    logic [3:0]     opcode;
    int             channel;
    int             index;
    longint         start;
    int             sweep [$];
    int             next_slot [$];
    int             length_lane [$];
    group   = '{BANK_WRITE_CHANNEL, 128 + 64 + 9, 256 + 96 + 17, STATE_WRITE_CHANNEL};
    for (int slot = 0; slot < 32; slot++) sweep.push_back(SWEEP_LANE_FIRST + slot);
    offsets = '{-60, -20, 0, 6, 14, 30, 48, 63, 70, 130, 250, 318, 326, 340, 360, 380, 400, 430,
                -40, 10, 100, 300};
    opcodes = '{OP_CARRIER_FREQ, OP_CODE_RATE, OP_CARRIER_PHASE, OP_CODE_PHASE, OP_TAPS,
                OP_SETUP, OP_CHIPS};
    setup_group(group, 12'd1, 2);
    setup_group(sweep, 12'd1, 2);
    next_slot = '{NEXT_SLOT_CHANNEL};
    setup_group(next_slot, 12'd1, 1);
    for (int slot = 0; slot < 16; slot++) length_lane.push_back(LENGTH_LANE_FIRST + slot);
    setup_group(length_lane, 12'd2, 1);
    length_lane = '{LENGTH_LANE_FIRST + 31};
    setup_group(length_lane, 12'd1, 1);
    write_shape(4'b0011);

    // every opcode, including unknown ones
    send_command(command(OP_NOP, 3, 48'h0));
    send_command(command(4'hA, 4, 48'h1));
    send_command(command(4'hF, 500, 48'h2));
    wait_commands();

    branches_done = 0;
    fork
      begin
        feed_words(7 * 64, 164);
        branches_done++;
      end
      begin
        register_writes_at_phases();
        branches_done++;
      end
    join_none

    for (int block = 1; block < 6; block++) begin
      wait_block(block);
      events.delete();

      // cluster commands at every phase of the slot
      for (int k = 1; k < 4; k++) begin
        channel = group[k];
        start   = slot_start(block, channel % 32);
        value   = mix(64'(block * 16 + k + seed));
        index   = block * 3 + k;
        opcode  = opcodes[index % 7];
        case (opcode)
          OP_TAPS:       value = taps_command(channel, value[7:0] % 40, value[15:8] % 80, value[23:16]);
          OP_SETUP:      value = setup_command(channel, 12'd1, 2'(index % 2), 1'b1);
          OP_CHIPS:      value = chips_command(channel, lane_state[channel].chan[5], value[31:0]);
          OP_CODE_RATE:  value = command(OP_CODE_RATE, channel, {16'd0, 32'd71_000_000 + 32'(value[19:0])});
          OP_CODE_PHASE: value = code_phase_command(channel, value[31:0], value[37:32], 6'(value[45:40] % 33));
          default:       value = command(opcode, channel, value[47:0]);
        endcase
        events.push_back('{start + offsets[index % offsets.size()] - 3, value});
      end

      // Each slot of one lane gets its carrier phase command 3 cycles later
      // than the slot before, so that one meets its own swap-in read, and
      // its weights command 8 cycles later, so that one meets its record's
      // state write in the engine.
      if (block == 2 || block == 3) begin
        foreach (sweep[slot]) begin
          start = slot_start(block, slot);
          value = mix(64'(block * 32 + slot));
          events.push_back('{start - 48 + 3 * slot + block - 2 - 3,
                             command(OP_CARRIER_PHASE, sweep[slot], {16'd0, value[31:0]})});
          events.push_back('{start + SLOT_CYCLES + 8 * slot + 4 * (block - 2),
                             weights_command(sweep[slot], 16'(10000 + 37 * slot), 16'(4000 + 11 * slot))});
        end
      end

      // A SETUP of the channel in slot 31 of one lane comes one cycle later
      // in each of slots 0 to 15, counted from the slot start. One of its
      // accumulator writes then falls in the cycle before that lane loads a
      // channel of another integration length.
      if (block == 2 || block == 3) begin
        for (int slot = 0; slot < 16; slot++) begin
          events.push_back('{slot_start(block, slot) + LENGTH_OFFSET + slot + 16 * (block - 2),
                             setup_command(LENGTH_LANE_FIRST + 31, 12'd1, 2'd0, 1'b1)});
        end
      end

      // A command during the compute phase of the slot before its channel's
      // takes effect in this block, because the channel is not yet in use.
      start = slot_start(block, NEXT_SLOT_CHANNEL % 32);
      value = mix(64'(block * 7 + 3));
      events.push_back('{start - 120 - 25 * block, command(OP_CARRIER_PHASE, NEXT_SLOT_CHANNEL, {16'd0, value[31:0]})});

      // engine commands near the estimator
      start = slot_start(block, group[1] % 32) + SLOT_CYCLES + 64;
      events.push_back('{start + 20 * block, weights_command(group[1], 16'(9000 + 500 * block), 16'(3000 + 100 * block))});
      start = slot_start(block, group[2] % 32) + SLOT_CYCLES + 64;
      events.push_back('{start + 15 * block + 5, loop_command(group[2], 4'(block % 4), 2'(block % 4), 12'(700 * block))});
      events.sort(x) with (x.time_to_send);
      foreach (events[i]) begin
        wait_until(events[i].time_to_send);
        send_command(events[i].word);
      end
    end
    join_branches(2);
    drain();
    foreach (group[k]) begin
      for (int bank = 0; bank < 4; bank++) begin
        register_check(bank_address(group[k], bank, 0));
        register_check(bank_address(group[k], bank, 1));
      end
      for (int w = 0; w < 4; w++) register_check({3'd4, 2'b01, 9'(group[k]), 2'(w)});
    end
    register_check(16'hE001);
    register_check({3'd4, 13'h1001});
  endtask

  localparam int FILL_BURST = 10;

  task automatic run_registers();
    logic [15:0] read_only [$];
    logic [15:0] unmapped [$];
    logic [15:0] address;
    logic [63:0] value;

    // values after reset
    register_check(16'hE000);
    register_check(16'hE001);
    register_check(16'hE002);
    for (int k = 0; k < 4; k++) begin
      for (int l = 0; l < 6; l++) register_check({3'(k), 10'h200, 3'(l)});
      register_check(bank_address(128 * k + 17 * k + 3, 2, 0));
      register_check(bank_address(128 * k + 17 * k + 3, 2, 1));
    end
    for (int r = 0; r < 3; r++) register_check({3'd4, 13'h1000 + 13'(r)});
    for (int w = 0; w < 4; w++) register_check({3'd4, 2'b01, 9'd300, 2'(w)});

    // read-only registers refuse writes
    read_only = '{16'hE000, 16'hE001, 16'hE002, {3'd1, 13'h1000}, {3'd2, 13'h1004},
                  {3'd3, 13'h1005}, {3'd4, 13'h1000}, {3'd4, 13'h1001}, {3'd4, 13'h1002}};
    foreach (read_only[i]) begin
      register_write(read_only[i], 32'hFFFF_FFFF);
      register_check(read_only[i]);
    end

    // unmapped addresses
    unmapped = '{16'hE003, 16'hF000, 16'hA000, 16'hC000, {3'd0, 13'h0100}, {3'd1, 13'h0200},
                 {3'd2, 13'h1006}, {3'd3, 13'h1008}, {3'd4, 13'h0200}, {3'd4, 13'h1003}, {3'd4, 13'h0600}};
    foreach (unmapped[i]) begin
      register_write(unmapped[i], 32'h1234_5678);
      register_check(unmapped[i]);
    end

    // read and write registers
    for (int bank = 0; bank < 4; bank++) begin
      for (int half = 0; half < 2; half++) begin
        address = bank_address(77 + 128 * bank, bank, half);
        value   = mix(64'(bank * 2 + half));
        if (bank == 2 && half == 1) value[31:30] = 2'b00;
        register_write(address, value[31:0]);
        register_check(address);
      end
    end
    for (int half = 0; half < 2; half++) begin
      address = {3'd4, 4'd0, 8'd201, 1'(half)};
      register_write(address, 32'h00C0_FFEE + 32'(half));
      register_check(address);
    end
    for (int w = 0; w < 4; w++) begin
      address = {3'd4, 2'b01, 9'd451, 2'(w)};
      register_write(address, 32'h1357_9BDF ^ 32'(w << 8));
      register_check(address);
    end
    for (int step = 0; step < 4; step++) begin
      address = {3'd4, 4'd0, 2'(step), 6'(step * 9), 1'b0};
      register_write(address, shape_word(2'(step), 6'(step * 9)));
      register_check(address);
    end

    // A burst of fills for one cluster arrives faster than its bank updates
    // take them, and the top must hold back those beyond the cluster's credits.
    // No half was requested, so every fill is dropped and each window keeps
    // the chips of its CHIPS commands. The checked words are also written
    // over the ring first, since the SRAMs start from any state in gate-level
    // runs.
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < FILL_BURST; i++) begin
        send_command(chips_command(128 * k + 40 + i, 1'b0, chip_half(128 * k + 40 + i, 0)));
        send_command(chips_command(128 * k + 40 + i, 1'b1, chip_half(128 * k + 40 + i, 32)));
      end
    end
    wait_commands();
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < FILL_BURST; i++) begin
        value = mix(64'(64 * k + i) ^ 64'h0C1E);
        register_write(bank_address(128 * k + 40 + i, 3, i % 2), value[31:0]);
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < FILL_BURST; i++) begin
        fill_t fill;
        value        = mix(64'(64 * k + i) ^ 64'h0F11);
        fill.channel = 128 * k + 40 + i;
        fill.half    = 1'(i);
        fill.data    = value[31:0];
        fill.due     = cycle;
        fill_queue.push_back(fill);
      end
      while (fill_queue.size() > 0) @(posedge clk_core);
      repeat (200) @(posedge clk_core);
      for (int i = 0; i < FILL_BURST; i++) register_check(bank_address(128 * k + 40 + i, 3, i % 2));
    end

    // one overrun, with every channel idle
    feed_words(64, 164);
    feed_words(64, 9);
    feed_words(1, 9);
    wait_until(last_block_start + BLOCK_CYCLES + 400);
    feed_words(63, 9);
    drain();
    for (int k = 0; k < 4; k++) register_check({3'(k), 13'h1004});
    register_check(16'hE002);
    ring_send(32'h1800_0000, 32'h0000_0000, 1'b1);
    repeat (6) @(posedge clk_ring);
  endtask

  // Each burst feeds 30 blocks at one word in 5 cycles, which the sample
  // buffer still writes while the lanes read. Its first block is processed
  // meanwhile, so every block from the third on finds its half still held
  // and counts as an overrun, 28 a burst. The next burst waits until the
  // blocks left in both halves have had their slots.
  localparam int OVERRUN_BURSTS      = 3;
  localparam int OVERRUN_BURST_WORDS = 30 * 64;

  task automatic run_overruns();
    for (int burst = 0; burst < OVERRUN_BURSTS; burst++) begin
      if (burst > 0) wait_until(last_block_start + BLOCK_CYCLES + 1000);
      feed_words(OVERRUN_BURST_WORDS, 5);
      repeat (40) @(posedge clk_core);
      for (int k = 0; k < 4; k++) register_check({3'(k), 13'h1004});
    end
    if (overrun_count != 28 * OVERRUN_BURSTS) begin
      fail($sformatf("bench: %0d overruns counted, expected %0d", overrun_count, 28 * OVERRUN_BURSTS));
    end
    register_check(16'hE002);
  endtask

  // Channels leave a half in every slot while the chip request link is held:
  // six over the four lanes of cluster 0, seventeen over those of cluster 1,
  // four in one lane of cluster 2 and all of cluster 3. A channel makes one
  // request a block, so the held blocks leave 3 outstanding, the most that a
  // channel keeps.
  localparam int     HOLD_BLOCKS  = 3;
  localparam int     HOLD_SPACING = 170;
  localparam longint HOLD_RELEASE = 11_000;
  localparam longint HOLD_ANSWER  = 2_000;

  // The link is then held again for four blocks at the legal rate, with only
  // the lane of cluster 2 enabled. Three of its channels lose their fourth
  // request and start again with a SETUP in the block after. The fourth, at
  // half the code rate, makes two requests and loses none.
  localparam int     LOSS_SLOW      = 291;
  localparam longint LOSS_FIRST     = 4;
  localparam int     LOSS_BLOCKS    = 6;
  localparam int     LOSS_SPACING   = 161;
  localparam longint LOSS_FEED      = 1_600;
  localparam longint LOSS_SETTLE    = 300;
  localparam longint LOSS_RELEASE   = 9_500;
  localparam longint LOSS_RESTART   = 9_300;

  function automatic int requests_waiting();
    int count;
    settle_requests();
    count = 0;
    for (int c = 0; c < 512; c++) count += requests_expected[c].size();
    return count;
  endfunction

  function automatic void check_underrun(int channel, longint block, logic flag, string when);
    longint key;
    key = record_key(channel, block);
    if (!record_underrun.exists(key)) begin
      fail($sformatf("channel %0d block %0d, %s: no matching record", channel, block, when));
    end else if (record_underrun[key] !== flag) begin
      fail($sformatf("channel %0d block %0d, %s: chip underrun %b, expected %b",
                     channel, block, when, record_underrun[key], flag));
    end
  endfunction

  task automatic run_request_hold();
    int              group [$];
    int              lossy [$];
    int              made_in_cluster [4];
    int              out_in_cluster [4];
    int              matched_before [512];
    int              channel;
    int              out;
    longint          released;
    longint          matched;
    longint          loss_block;
    longint          after_fills;
    logic [63:0]     window;
    lane_state_t     state;
    channel_config_t settings;
    chip_ready_mode = 2;

    group = '{0, 20, 40, 60, 80, 100};
    for (int k = 0; k < 17; k++) group.push_back(128 + 7 * k);
    for (int k = 0; k < 4; k++) group.push_back(LOSS_SLOW + 8 * k);
    for (int k = 0; k < 128; k++) group.push_back(384 + k);
    for (int k = 1; k < 4; k++) lossy.push_back(LOSS_SLOW + 8 * k);
    for (int k = 0; k < 4; k++) begin
      made_in_cluster[k] = 0;
      out_in_cluster[k]  = 0;
    end

    // A code rate a little above 2^28 moves the window 32 chips a block.
    foreach (group[i]) begin
      settings = random_config(group[i], seed);
      settings.code_rate   = 32'h1000_0000 + 32'(97 * group[i]);
      settings.signal_type = 2'd0;
      setup_channel(group[i], settings);
    end
    write_shape(4'b0001);
    wait_commands();

    // blocks with the link held
    requests_may_wait = 1'b1;
    feed_words(HOLD_BLOCKS * 64, HOLD_SPACING);
    wait_until(block_ready[longint'(HOLD_BLOCKS) - 1] + HOLD_RELEASE);
    settle_requests();
    foreach (group[i]) begin
      channel = group[i];
      made_in_cluster[channel / 128] += requests_expected[channel].size();
      if (requests_expected[channel].size() != HOLD_BLOCKS || requests_lost[channel] != 0) begin
        fail($sformatf("bench: channel %0d kept %0d and lost %0d refill requests in the held blocks, expected %0d kept",
                       channel, requests_expected[channel].size(), requests_lost[channel], HOLD_BLOCKS));
      end
    end

    // every held request out once the link is ready
    chip_ready_mode = 0;
    released        = cycle;
    while (cycle < released + HOLD_ANSWER && requests_waiting() > 0) @(posedge clk_core);
    foreach (group[i]) begin
      channel = group[i];
      out_in_cluster[channel / 128] += HOLD_BLOCKS - requests_expected[channel].size();
    end
    for (int k = 0; k < 4; k++) begin
      if (out_in_cluster[k] != made_in_cluster[k]) begin
        fail($sformatf("cluster %0d: %0d of %0d refill requests made while chip_req_ready was low came out",
                       k, out_in_cluster[k], made_in_cluster[k]));
      end
    end
    foreach (group[i]) begin
      channel = group[i];
      if (requests_expected[channel].size() > 0) begin
        fail($sformatf("%s: %0d of the channel's %0d requests made while chip_req_ready was low came out",
                       missing_request(channel), HOLD_BLOCKS - requests_expected[channel].size(), HOLD_BLOCKS));
        requests_matched[channel] += requests_expected[channel].size();
        requests_expected[channel].delete();
        requests_expected_block[channel].delete();
      end
    end
    requests_may_wait = 1'b0;

    // Each fill answers the oldest request in turn, so every one is written
    // and the window holds the last fill of each half.
    while (fill_queue.size() > 0) @(posedge clk_core);
    repeat (200) @(posedge clk_core);
    foreach (group[i]) begin
      channel = group[i];
      state   = settled_lane(channel);
      window  = {chip_half(channel, 64 * fill_lap[channel][1] - 32),
                 chip_half(channel, 64 * fill_lap[channel][0] - 64)};
      if (state.refill.outstanding != 2'd0 || state.refill.lost) begin
        fail($sformatf("model: channel %0d has %0d refill requests outstanding after their fills",
                       channel, state.refill.outstanding));
      end
      if (state.chips !== window) begin
        fail($sformatf("model: channel %0d window %h after its fills, expected %h", channel, state.chips, window));
      end
    end
    foreach (group[i]) begin
      if (group[i] % 128 == 0 || group[i] == LOSS_SLOW) begin
        register_check(bank_address(group[i], 3, 0));
        register_check(bank_address(group[i], 3, 1));
      end
    end

    // a block after the fills
    feed_words(64, HOLD_SPACING);

    // the next blocks at the legal rate, the first complete once block 3's
    // slots are over
    wait_until(block_start[longint'(HOLD_BLOCKS)] + LOSS_FEED);
    branches_done = 0;
    fork
      begin
        feed_words(LOSS_BLOCKS * 64, LOSS_SPACING);
        branches_done++;
      end
    join_none

    // Only the lane of cluster 2 stays enabled, its first channel at half the
    // code rate. The SETUPs go in slot order, since a cluster applies one in
    // several cycles and each must land before its channel's next slot.
    wait_until(block_start[longint'(HOLD_BLOCKS)] + BLOCK_CYCLES + LOSS_SETTLE);
    for (int slot = 0; slot < 32; slot++) begin
      foreach (group[i]) begin
        if (group[i] % 32 == slot && group[i] / 32 != LOSS_SLOW / 32) begin
          send_command(setup_command(group[i], 12'd1, 2'd0, 1'b0));
        end
      end
    end
    send_command(command(OP_CODE_RATE, LOSS_SLOW, {16'd0, 32'h0800_0000 + 32'(97 * LOSS_SLOW)}));
    chip_ready_mode   = 2;
    requests_may_wait = 1'b1;

    // The fourth request made while the link is held is lost.
    loss_block = LOSS_FIRST + 3;
    wait_block(loss_block);
    wait_until(block_start[loss_block] + LOSS_RELEASE);
    settle_requests();
    foreach (lossy[i]) begin
      channel = lossy[i];
      if (requests_expected[channel].size() != 3 || requests_lost[channel] != 1) begin
        fail($sformatf("bench: channel %0d kept %0d and lost %0d refill requests in four held blocks, expected 3 and 1",
                       channel, requests_expected[channel].size(), requests_lost[channel]));
      end
    end
    if (requests_expected[LOSS_SLOW].size() != 2 || requests_lost[LOSS_SLOW] != 0) begin
      fail($sformatf("bench: channel %0d kept %0d and lost %0d refill requests in four held blocks, expected 2 and 0",
                     LOSS_SLOW, requests_expected[LOSS_SLOW].size(), requests_lost[LOSS_SLOW]));
    end
    for (int c = 0; c < 512; c++) matched_before[c] = requests_matched[c];
    chip_ready_mode = 0;
    released        = cycle;
    while (cycle < released + HOLD_ANSWER && requests_waiting() > 0) @(posedge clk_core);
    requests_may_wait = 1'b0;
    repeat (200) @(posedge clk_core);
    foreach (lossy[i]) begin
      channel = lossy[i];
      out     = requests_matched[channel] - matched_before[channel] + requests_seen[channel].size();
      if (out != 3) begin
        fail($sformatf("channel %0d: %0d refill requests came out of the 4 made while chip_req_ready was low, expected 3",
                       channel, out));
      end
    end

    // The fills of a channel that lost a request are dropped.
    while (fill_queue.size() > 0) @(posedge clk_core);
    repeat (200) @(posedge clk_core);
    foreach (lossy[i]) begin
      register_check(bank_address(lossy[i], 3, 0));
      register_check(bank_address(lossy[i], 3, 1));
    end

    // new window and chips, then SETUP, between the slots of the next two blocks
    wait_block(loss_block + 1);
    wait_until(block_start[loss_block + 1] + LOSS_RESTART);
    foreach (lossy[i]) begin
      channel = lossy[i];
      send_command(code_phase_command(channel, 32'd0, 6'd0, 6'd0));
      send_command(chips_command(channel, 1'b0, chip_half(channel, 0)));
      send_command(chips_command(channel, 1'b1, chip_half(channel, 32)));
      send_command(setup_command(channel, 12'd1, 2'd0, 1'b1));
      fill_lap[channel][0] = 1;
      fill_lap[channel][1] = 1;
    end
    join_branches(1);
    drain();

    // records after the fills of the first hold
    after_fills = longint'(HOLD_BLOCKS);
    matched     = records_matched_by_block.exists(after_fills) ? records_matched_by_block[after_fills] : 0;
    if (matched != longint'(group.size())) begin
      fail($sformatf("block %0d after the fills: %0d of %0d records matched", HOLD_BLOCKS, matched, group.size()));
    end
    foreach (group[i]) check_underrun(group[i], after_fills, 1'b0, "after the fills of its held requests");

    // underrun from the lost request until the SETUP, and none after it
    foreach (lossy[i]) begin
      check_underrun(lossy[i], loss_block + 1, 1'b1, "after its fourth held request was lost, before a SETUP");
      check_underrun(lossy[i], loss_block + 2, 1'b0, "after a SETUP with new chips");
    end
    check_underrun(LOSS_SLOW, loss_block + 1, 1'b0, "after the fills of its two held requests");
    check_underrun(LOSS_SLOW, loss_block + 2, 1'b0, "after the fills of its two held requests");
  endtask

  // Blocks 1 and 2 come at one word in 7 cycles, so block 2's first word
  // arrives while block 0 is in its slots, one overrun that loses blocks 0
  // and 1. After four block times without a word, blocks 3 to 6 come at the
  // legal rate, then blocks 7 and 8 at one word in 7 cycles, a second overrun
  // that loses blocks 6 and 7. From block 9 on first words come 10,304 cycles
  // apart, which overruns nothing.
  localparam int     RECOVERY_SLOW   = 192;
  localparam int     RECOVERY_FAST   = 7;
  localparam int     RECOVERY_LEGAL  = 161;
  localparam longint RECOVERY_GAP    = 49_152;
  localparam longint RECOVERY_SECOND = 6;
  localparam longint RECOVERY_LAST   = 11;
  localparam longint RECOVERY_ALIGN  = 1;

  task automatic overrun_counters(int expected_count, string when);
    int           tag;
    bit           answered;
    ring_answer_t answer;
    for (int k = 0; k < 4; k++) begin
      ring_start(1'b0, {3'(k), 13'h1004}, 32'h0, tag);
      ring_wait(tag, 400, answer, answered);
      if (!answered) begin
        fail($sformatf("no ring answer to the overrun counter of cluster %0d", k));
      end else if (answer.header[25] !== 1'b0 || answer.data !== 32'(expected_count)) begin
        fail($sformatf("cluster %0d overrun counter reads %0d %s, expected %0d", k, answer.data, when,
                       expected_count));
      end
    end
  endtask

  task automatic run_overrun_recovery();
    int     group [$];
    longint matched;
    longint apart;
    bit     lost;
    bit     overrun_in_slots;
    group = '{0, 31, 64, 200, 300, 511};
    setup_group(group, 12'd1, 1);
    write_shape(4'b0001);
    wait_commands();
    feed_words(64, RECOVERY_SLOW);
    feed_words(2 * 64, RECOVERY_FAST);
    wait_until(block_ready[2] + RECOVERY_GAP);
    branches_done = 0;
    fork
      begin
        feed_words(int'(RECOVERY_SECOND - 2) * 64, RECOVERY_LEGAL);
        feed_words(2 * 64, RECOVERY_FAST);
        wait_until(block_first[RECOVERY_SECOND + 2] + BLOCK_CYCLES - RECOVERY_ALIGN);
        feed_words(int'(RECOVERY_LAST - RECOVERY_SECOND - 2) * 64, RECOVERY_LEGAL);
        branches_done++;
      end
    join_none
    wait_block(RECOVERY_SECOND - 1);
    if (overrun_count != 1) fail($sformatf("bench: %0d overruns in the model, expected 1", overrun_count));
    overrun_counters(1, "after one overrun");
    join_branches(1);
    drain();

    // first words after the second overrun
    for (longint block = RECOVERY_SECOND + 3; block <= RECOVERY_LAST; block++) begin
      apart = block_first[block] - block_first[block - 1];
      if (apart < BLOCK_CYCLES || apart > BLOCK_CYCLES + 8) begin
        fail($sformatf("bench: block %0d's first word %0d cycles after block %0d's", block, apart, block - 1));
      end
    end

    // A lost block gives no records, except the one in its slots, whose later
    // slots read the samples of the block that overran it. Every other block
    // comes whole, in order, labelled and formed from its own samples.
    for (longint block = 0; block <= RECOVERY_LAST; block++) begin
      overrun_in_slots = block == 0 || block == RECOVERY_SECOND;
      lost             = block == 1 || block == RECOVERY_SECOND + 1;
      matched          = records_matched_by_block.exists(block) ? records_matched_by_block[block] : 0;
      if (lost) begin
        if (records_labelled.exists(block)) begin
          fail($sformatf("block %0d, lost to an overrun, gave %0d records", block, records_labelled[block]));
        end
      end else if (overrun_in_slots && matched != longint'(group.size())) begin
        fail($sformatf("block %0d, in its slots at an overrun: %0d of %0d records came out in order, labelled %0d, the later ones formed from block %0d's samples",
                       block, matched, group.size(), block, block + 2));
      end else if (matched != longint'(group.size())) begin
        fail($sformatf("block %0d: %0d of %0d records came out in order, labelled %0d and formed from its own samples",
                       block, matched, group.size(), block));
      end
    end

    if (overrun_count != 2) fail($sformatf("bench: %0d overruns in the model, expected 2", overrun_count));
    overrun_counters(2, "after a second overrun and legal input after it");
  endtask

  // --------------------------------------------------------------------------
  // Ring writes cut by a core reset
  // --------------------------------------------------------------------------
  localparam int CUT_HOLD_CYCLES = 5;

  int cut_performed;
  int cut_refused;

  // The core reset falls the given number of core cycles after the write's
  // header is on the pins and is held for CUT_HOLD_CYCLES. Once the core is
  // ready again the word is read, and an answer with error must mean that
  // the word still holds its old value.
  task automatic cut_write(logic [15:0] address, logic [31:0] old_value, logic [31:0] new_value,
                           int delay, bit read_only, output logic [31:0] now_value);
    int           tag;
    int           read_tag;
    bit           answered;
    bit           read_answered;
    ring_answer_t answer;
    ring_answer_t read_back;
    longint       header_cycle;
    string        access;
    now_value = old_value;

    ring_start(1'b1, address, new_value, tag);
    @(posedge clk_ring);
    header_cycle = cycle;
    wait_until(header_cycle + longint'(delay));
    assert_core_reset();
    access = $sformatf("write of %h to %h cut by a core reset %0d cycles after its header",
                       new_value, address, reset_assert_cycle - header_cycle);
    repeat (CUT_HOLD_CYCLES - 1) @(posedge clk_core);
    release_core_reset();
    wait_core_ready();
    ring_wait(tag, 400, answer, answered);
    ring_start(1'b0, address, 32'h0, read_tag);
    ring_wait(read_tag, 400, read_back, read_answered);

    // one answer each
    if (!answered) begin
      fail($sformatf("%s: no answer", access));
    end else if (answer.header[27] !== 1'b1 || answer.header[15:0] !== address) begin
      fail($sformatf("%s: answer header %h", access, answer.header));
    end else if (answer.data !== new_value) begin
      fail($sformatf("%s: answer carries %h, not the write data", access, answer.data));
    end
    if (!read_answered) begin
      fail($sformatf("no answer to the read after the %s", access));
      return;
    end
    if (read_back.header[25] !== 1'b0) begin
      fail($sformatf("read after the %s answered with error", access));
      return;
    end
    repeat (20) @(posedge clk_ring);
    if (ring_answers.exists(tag)) fail($sformatf("%s: second answer", access));
    if (ring_answers.exists(read_tag)) fail($sformatf("read after the %s: second answer", access));
    if (!answered) return;

    // error status only for a write not performed
    if (read_back.data !== old_value && read_back.data !== new_value) begin
      fail($sformatf("%s: read gives %h, neither the old value %h nor the new", access,
                     read_back.data, old_value));
    end else if (read_only && answer.header[25] !== 1'b1) begin
      fail($sformatf("%s: answered without error, but the register is read-only", access));
    end else if (answer.header[25] === 1'b1 && read_back.data === new_value) begin
      fail($sformatf("%s: answered with error although performed (read gives the new value %h)",
                     access, new_value));
    end else if (answer.header[25] === 1'b0 && read_back.data === old_value) begin
      fail($sformatf("%s: answered without error but not performed (read gives the old value %h)",
                     access, old_value));
    end
    if (read_back.data === new_value) cut_performed++;
    else cut_refused++;
    now_value = read_back.data;
    if (verbose) $display("%s: error %b, read %h", access, answer.header[25], read_back.data);
  endtask

  localparam int CUT_CHANNEL = 77;

  // Reset delays are sparse outside 50 to 110 cycles after the header, the
  // band in which the acknowledge is on its way back, and dense inside it.
  function automatic int cut_delay(int index, int dense_step, int sparse_step);
    int sparse_low;
    int dense;
    sparse_low = (50 + sparse_step - 1) / sparse_step;
    dense      = (110 - 50) / dense_step + 1;
    if (index < sparse_low) return index * sparse_step;
    if (index < sparse_low + dense) return 50 + (index - sparse_low) * dense_step;
    return 110 + (index - sparse_low - dense + 1) * sparse_step;
  endfunction

  task automatic run_ring_reset_write();
    logic [15:0] shape_address;
    logic [15:0] rate_address;
    logic [31:0] value;
    logic [31:0] next_value;
    int          delay;
    int          trial;
    shape_address = {3'd4, 4'd0, 8'h62, 1'b1};
    rate_address  = bank_address(CUT_CHANNEL, 1, 1);
    trial         = 0;

    // shape-table word
    register_write(shape_address, 32'h0062_0001);
    value = register_value(shape_address);
    for (int index = 0; ; index++) begin
      delay = cut_delay(index, 1, 4);
      if (delay > 160) break;
      trial++;
      next_value = {8'h5A, 8'(trial), 16'(delay)};
      cut_write(shape_address, value, next_value, delay, 1'b0, value);
      shape[64 * 'h62 + 32 +: 32] = value;
    end

    // code rate, a cluster bank word that the reset sweep keeps
    register_write(rate_address, 32'h0444_4444);
    value = register_value(rate_address);
    for (int index = 0; ; index++) begin
      delay = cut_delay(index, 3, 6);
      if (delay > 160) break;
      trial++;
      next_value = {8'h0C, 8'(trial), 16'(delay)};
      cut_write(rate_address, value, next_value, delay, 1'b0, value);
      lane_state[CUT_CHANNEL].rate[63:32] = value;
    end

    // read-only top register
    for (int index = 0; index < 4; index++) begin
      delay = 20 + 40 * index;
      trial++;
      cut_write(16'hE000, IDENTITY, {8'hE0, 8'(trial), 16'(delay)}, delay, 1'b1, value);
    end
    $display("ring_reset_write: %0d writes performed, %0d not performed", cut_performed, cut_refused);
    if (cut_performed == 0 || cut_refused == 0) fail("bench: the reset sweep did not reach both outcomes");
  endtask

  // --------------------------------------------------------------------------
  // Ring accesses of the engine that meet a command
  // --------------------------------------------------------------------------
  // A packet reaches the engine's node a fixed time after its header, and a
  // command a fixed time after it is sent, but where both fall on the phase
  // wheel is not seen at the pins. So headers are placed in every bin of the
  // wheel, and for each bin the command follows at MEET_STEPS offsets a wheel
  // apart, from MEET_FIRST on. One of these pairs reaches the node in the
  // cycle in which the command is decided.
  localparam int MEET_FIRST  = 38;
  localparam int MEET_STEPS  = 4;
  localparam int MEET_BLOCKS = 3;
  localparam int MEET_GAP    = 2;
  // A channel meets nothing from two slots before its slot start until its
  // record has surely left the engine.
  localparam longint MEET_BEFORE = 2 * SLOT_CYCLES;
  localparam longint MEET_AFTER  = 3 * SLOT_CYCLES;

  localparam int ACCESS_STATE_READ  = 0;
  localparam int ACCESS_STATE_WRITE = 1;
  localparam int ACCESS_TABLE_READ  = 2;

  localparam int MEET_SETUP  = 0;
  localparam int MEET_ENGINE = 1;

  // channels in use in the engine, from this slot of block 1 on
  localparam int     IN_USE_TRIALS     = 6;
  localparam int     IN_USE_FIRST_SLOT = 8;
  localparam longint IN_USE_DELAY      = 360;

  int meet_trials;
  int in_use_written [$];
  bit in_use_done;

  function automatic longint meet_block_start(int block);
    return block_start[0] + BLOCK_CYCLES * block;
  endfunction

  // far from every slot of the run, with a slot still to come
  function automatic bit meet_free(int channel, longint when);
    longint start;
    int     slot;
    bit     later;
    later = 1'b0;
    slot  = channel % 32;
    for (int block = 0; block < MEET_BLOCKS; block++) begin
      start = meet_block_start(block) + SLOT_CYCLES * slot;
      if (when > start - MEET_BEFORE && when < start + MEET_AFTER) return 1'b0;
      if (start > when + MEET_BEFORE) later = 1'b1;
    end
    return later && !record_note.exists(channel);
  endfunction

  // A channel for one role: one whose history the model holds as kept
  // when kept is set.
  function automatic int meet_channel(longint when, int count, int avoid, bit kept, int salt);
    logic [63:0]   noise;
    int            channel;
    engine_state_t state;
    for (int attempt = 0; attempt < 400; attempt++) begin
      noise   = mix(64'(salt) * 64'd7919 + 64'(attempt));
      channel = int'(noise[31:0] % 32'(count));
      state   = settled_engine(channel);
      if (channel != avoid && meet_free(channel, when) && (!kept || state.history[240] === 1'b1)) begin
        return channel;
      end
    end
    return -1;
  endfunction

  function automatic string opcode_name(logic [3:0] opcode);
    case (opcode)
      OP_SETUP:   return "SETUP";
      OP_WEIGHTS: return "WEIGHTS";
      OP_LOOP:    return "LOOP";
      default:    return $sformatf("command %h", opcode);
    endcase
  endfunction

  function automatic logic [63:0] meet_command(int kind, int channel, int trial);
    lane_state_t lane;
    logic [63:0] noise;
    lane  = settled_lane(channel);
    noise = mix(64'(trial) ^ 64'h5E7C);
    if (kind == MEET_SETUP) return setup_command(channel, lane.acc1[254:243], lane.chan[61:60], 1'b1);
    if (trial % 2 == 0) return loop_command(channel, noise[3:0] % 4, noise[5:4], noise[17:6]);
    return weights_command(channel, 16'd12000 + 16'(noise[27:16]), 16'd4000 + 16'(noise[43:32]));
  endfunction

  // One set covers targets on the wheel, each bin or each whole cycle, with
  // steps offsets a wheel apart for each target. SETUP sets take the three
  // kinds of access in turn, and the others reads of state and table.
  task automatic meet_set(int command_kind, bit by_bin, int steps);
    int           taken [WHEEL_BINS];
    int           targets;
    int           trials;
    int           target;
    logic [23:0]  mask;
    int           x;
    int           y;
    int           id;
    int           tag;
    int           position;
    int           offset;
    int           kind;
    bit           answered;
    logic [15:0]  address;
    logic [31:0]  data;
    logic [31:0]  value;
    logic [63:0]  word;
    logic [63:0]  noise;
    ring_answer_t answer;
    string        access;
    foreach (taken[i]) taken[i] = 0;
    targets = by_bin ? WHEEL_BINS : WHEEL_CYCLES;
    trials  = targets * steps;
    for (int trial = 0; trial < trials; trial++) begin
      meet_trials++;
      if (command_kind == MEET_SETUP) kind = trial % 3;
      else kind = (trial % 2 == 0) ? ACCESS_STATE_READ : ACCESS_TABLE_READ;
      y = meet_channel(cycle + 300, (kind == ACCESS_TABLE_READ) ? 64 : 512, -1, 1'b1, 2 * meet_trials);
      x = meet_channel(cycle + 300, 512, y, 1'b0, 2 * meet_trials + 1);
      if (x < 0 || y < 0) begin
        fail($sformatf("bench: no channel far from its slot for meeting %0d", meet_trials));
        return;
      end
      noise = mix(64'(meet_trials) ^ 64'hAC7);
      data  = 32'h0;
      id    = -1;
      if (kind == ACCESS_TABLE_READ) begin
        address = {3'd4, 4'd0, 7'(y), 1'(trial), 1'b0};
        access  = $sformatf("shape-table word %0d", 2 * y + trial % 2);
      end else begin
        address = {3'd4, 2'b01, 9'(y), 2'(trial)};
        access  = $sformatf("estimator-state quarter %0d", trial % 4);
      end
      if (kind == ACCESS_STATE_WRITE) begin
        data = noise[31:0];
        id   = push_update(1, y, UPDATE_REGISTER, {32'd0, data}, address[1:0], 1'b0, cycle, NEVER);
      end

      // header in a target still short of offsets
      mask = '0;
      for (int bin = 0; bin < WHEEL_BINS; bin++) mask[bin] = taken[by_bin ? bin : bin / 2] < steps;
      ring_gate_mask  = mask;
      ring_gate_armed = 1'b1;
      ring_start(kind == ACCESS_STATE_WRITE, address, data, tag);
      while (ring_gate_armed) @(posedge clk_ring);
      position = ring_gate_bin / 2;
      target   = by_bin ? ring_gate_bin : position;
      offset   = MEET_FIRST + position
               + WHEEL_CYCLES * ((taken[target] * (MEET_STEPS / steps) + position) % MEET_STEPS);
      taken[target]++;
      word = meet_command(command_kind, x, trial);
      wait_until(ring_gate_cycle + longint'(offset));
      send_command(word);
      if (kind == ACCESS_STATE_WRITE) access = $sformatf("ring write of channel %0d's %s", y, access);
      else access = $sformatf("ring read of channel %0d's %s", y, access);
      record_note[y] = $sformatf("channel %0d met a %s of channel %0d sent %0d cycles after the header of a %s",
                                 y, opcode_name(word[63:60]), x, offset, access);
      record_note[x] = $sformatf("channel %0d took a %s sent %0d cycles after the header of a %s",
                                 x, opcode_name(word[63:60]), offset, access);

      // Answer and value. The gap lets the core side's busy flag fall before
      // the next header, so that every packet takes the same time to the
      // engine.
      ring_wait(tag, 400, answer, answered);
      repeat (MEET_GAP) @(posedge clk_ring);
      if (verbose) $display("meeting %0d: header %0d bin %0d offset %0d answer %0d x %0d y %0d",
                            meet_trials, ring_gate_cycle, ring_gate_bin, offset, answer.core_time, x, y);
      if (!answered) begin
        fail($sformatf("no answer to the %s", access));
        if (id >= 0) finish_register_update(1, y, id, cycle, 1'b0);
        continue;
      end
      if (answer.header[25] !== 1'b0) fail($sformatf("%s answered with error", access));
      if (id >= 0) begin
        finish_register_update(1, y, id, answer.core_time, answer.header[25] === 1'b0);
      end else begin
        value = register_value(address);
        if (answer.data !== value) fail($sformatf("%s gave %h, expected %h", access, answer.data, value));
      end

      // channels in use at once in block 1
      if (!in_use_done && cycle >= meet_block_start(1) + SLOT_CYCLES * IN_USE_FIRST_SLOT) meet_in_use();
    end
  endtask

  // A SETUP and a write of the rho and beta quarter for channels whose
  // records of block 1 are in the engine, at delays across the record's stay.
  // Both are held until the record's last write-back, so that the next
  // record shows them. Each channel has no other update on its way, so that
  // its block 1 record tells whether the update came before it.
  function automatic int in_use_channel(int slot, int first_lane, int avoid);
    int channel;
    for (int lane = 0; lane < 16; lane++) begin
      channel = 32 * ((first_lane + lane) % 16) + slot;
      if (channel != avoid && engine_updates[channel].size() == 0 && !record_note.exists(channel)) begin
        return channel;
      end
    end
    return -1;
  endfunction

  task automatic meet_in_use();
    int           first;
    int           slot;
    longint       delay;
    int           x;
    int           y;
    int           tag;
    int           id;
    bit           answered;
    logic [15:0]  address;
    logic [31:0]  data;
    logic [63:0]  noise;
    ring_answer_t answer;
    in_use_done = 1'b1;
    first       = int'((cycle - meet_block_start(1)) / SLOT_CYCLES) + 1;
    for (int trial = 0; trial < IN_USE_TRIALS; trial++) begin
      slot = first + trial;
      x    = in_use_channel(slot, 5 * trial + 3, -1);
      y    = in_use_channel(slot, 5 * trial + 10, x);
      if (x < 0 || y < 0) begin
        fail($sformatf("bench: no idle channel in slot %0d for a meeting in use", slot));
        return;
      end
      delay = IN_USE_DELAY + 40 * trial;
      wait_until(meet_block_start(1) + SLOT_CYCLES * slot + delay);
      send_command(meet_command(MEET_SETUP, x, trial));
      if (verbose) $display("in use: SETUP of channel %0d and write of channel %0d in cycle %0d", x, y, cycle);
      record_note[x] = $sformatf("channel %0d took a SETUP while its record of block 1 was in the engine", x);
      noise   = mix(64'(trial) ^ 64'h1E5E);
      address = {3'd4, 2'b01, 9'(y), 2'd2};
      data    = noise[31:0];
      id      = push_update(1, y, UPDATE_REGISTER, {32'd0, data}, 2'd2, 1'b0, cycle, NEVER);
      record_note[y] = {$sformatf("channel %0d took a write of rho and beta", y),
                        " while its record of block 1 was in the engine"};
      in_use_written.push_back(y);
      ring_start(1'b1, address, data, tag);
      ring_wait(tag, 400, answer, answered);
      if (!answered) begin
        fail($sformatf("no answer to the write of %h while its channel was in use", address));
        finish_register_update(1, y, id, cycle, 1'b0);
      end else begin
        if (answer.header[25] !== 1'b0) fail($sformatf("write of %h in use answered with error", address));
        finish_register_update(1, y, id, answer.core_time, answer.header[25] === 1'b0);
      end
    end
  endtask

  task automatic run_setup_collision();
    channel_config_t settings;

    // Each window starts 4 chips into half B, and the trailing tap stays in
    // that half for the three blocks, so that no channel asks for a refill.
    for (int c = 0; c < 512; c++) begin
      settings = random_config(c, seed);
      settings.signal_type = 2'(c % 2);
      settings.window      = 6'd36;
      setup_channel(c, settings);
    end
    write_shape(4'b0011);
    wait_commands();
    branches_done = 0;
    fork
      begin
        feed_words(MEET_BLOCKS * 64, 161);
        branches_done++;
      end
    join_none

    wait_block(0);
    wait_until(slot_start(0, 5));
    meet_set(MEET_SETUP, 1'b1, MEET_STEPS);
    meet_set(MEET_ENGINE, 1'b0, 1);
    $display("setup_collision: %0d meetings, %0d of them with a channel in use", meet_trials + IN_USE_TRIALS,
             IN_USE_TRIALS);
    join_branches(1);
    drain();

    // every command and write reached a record
    for (int c = 0; c < 512; c++) begin
      if (engine_updates[c].size() > 0) begin
        fail($sformatf("channel %0d: %0d engine updates never reached a record", c, engine_updates[c].size()));
      end
    end
    foreach (in_use_written[i]) begin
      for (int w = 0; w < 4; w++) register_check({3'd4, 2'b01, 9'(in_use_written[i]), 2'(w)});
    end
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  longint watchdog_cycles;

  initial begin
    errors              = 0;
    cycle               = 0;
    ring_cycle          = 0;
    seed                = 7;
    drops_allowed       = 1'b0;
    requests_may_wait   = 1'b0;
    meas_ready_mode     = 0;
    chip_ready_mode     = 0;
    sample_mode         = 0;
    words_fed           = 0;
    update_id           = 0;
    ring_tag            = 0;
    ring_have_header    = 1'b0;
    forward_latency_max = 0;
    core_in_reset       = 1'b1;
    ring_in_reset       = 1'b1;
    reset_assert_cycle  = 0;
    reset_release_cycle = 0;
    cut_performed       = 0;
    cut_refused         = 0;
    meet_trials         = 0;
    in_use_done         = 1'b0;
    ring_gate_armed     = 1'b0;
    ring_gate_mask      = '1;
    ring_gate_cycle     = 0;
    ring_gate_bin       = 0;
    core_edge_time      = 0.0;
    core_edge_period    = 1.0;
    cmd_ready_previous  = 1'b0;
    fill_ready_previous = 1'b0;
    meas_ready_history  = '0;
    chip_ready_history  = '0;
    smp_in_valid        = 1'b0;
    smp_in_data         = '0;
    meas_ready          = 1'b0;
    cmd_valid           = 1'b0;
    cmd_data            = '0;
    chip_req_ready      = 1'b0;
    chip_fill_valid     = 1'b0;
    chip_fill_channel   = '0;
    chip_fill_half      = 1'b0;
    chip_fill_data      = '0;
    ring_in_valid       = 1'b0;
    ring_in_data        = '0;
    scan_en             = 1'b0;
    test_mode           = 1'b0;
    scan_in             = '0;
    rst_core_n          = 1'b0;
    rst_ring_n          = 1'b0;
    shape               = '0;
    for (int c = 0; c < 512; c++) begin
      lane_state[c]  = '0;
      fill_lap[c][0] = 0;
      fill_lap[c][1] = 0;
    end
    model_reset();
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("shown=%d", shown_limit)) shown_limit = 40;
    verbose = $test$plusargs("verbose");

    case (test_name)
      "workload":     watchdog_cycles = 120_000;
      "integrations": watchdog_cycles = 260_000;
      "request_hold",
      "overrun_recovery": watchdog_cycles = 220_000;
      default:        watchdog_cycles = 160_000;
    endcase

    bring_up();
    case (test_name)
      "workload":         run_workload();
      "core_reset":       run_core_reset();
      "ring_reset":       run_ring_reset();
      "backpressure":     run_backpressure();
      "refill":           run_refill();
      "integrations":     run_integrations();
      "commands":         run_commands();
      "registers":        run_registers();
      "overruns":         run_overruns();
      "t5":               run_t5();
      "refill_slot_edge": run_refill_slot_edge();
      "request_hold":     run_request_hold();
      "overrun_recovery": run_overrun_recovery();
      "ring_reset_write": run_ring_reset_write();
      "setup_collision":  run_setup_collision();
      default:            fail($sformatf("unknown run %s", test_name));
    endcase
    reconcile_drops();
    settle_requests();
    for (int c = 0; c < 512; c++) begin
      if (requests_expected[c].size() > 0) fail(missing_request(c));
      if (requests_seen[c].size() > 0) fail($sformatf("channel %0d unexpected refill request", c));
    end
    $display("run %s: %0d cycles, %0d records", test_name, cycle, records_kept);
    finish_run();
  end

  initial begin
    #1;
    while (cycle < watchdog_cycles) @(posedge clk_core);
    fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

endmodule
