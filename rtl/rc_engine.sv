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

  // chains are stitched by the flow
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Input port registers
  // --------------------------------------------------------------------------

  logic                 reset_n;
  logic                 block_start_port;
  logic                 dump_valid_port;
  logic [127:0]         dump_data_port;
  logic                 meas_credit_port;
  logic                 command_valid_port;
  logic [63:0]          command_data_port;
  logic                 register_valid_port;
  logic [REG_WIDTH-1:0] register_data_port;

  // rst_n is registered like every other port, so the engine enters and
  // leaves reset one cycle after its pin, in step with the clusters.
  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
  end

  // No reset here, so that no gate stands between pin and flip-flop. The top
  // holds these pins low for the whole reset, which clears them.
  always_ff @(posedge clk_core) begin
    block_start_port    <= smp_block_start;
    dump_valid_port     <= dmp_valid;
    meas_credit_port    <= meas_credit;
    command_valid_port  <= cmd_valid;
    register_valid_port <= reg_in_valid;
    dump_data_port      <= dmp_data;
    command_data_port   <= cmd_data;
    register_data_port  <= reg_in_data;
  end

  // --------------------------------------------------------------------------
  // Phase wheel, reset sweep and block count
  // --------------------------------------------------------------------------

  // latest_block is the index of the last block started, all ones before
  // the first
  logic [3:0]  phase;
  logic        sweep_done;
  logic [7:0]  sweep_address;
  logic [15:0] latest_block;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      phase         <= '0;
      sweep_done    <= 1'b0;
      sweep_address <= '0;
      latest_block  <= '1;
    end else begin
      phase <= phase == 4'd11 ? 4'd0 : phase + 4'd1;
      if (!sweep_done) begin
        sweep_address <= sweep_address + 8'd1;
        sweep_done    <= sweep_address == 8'd255;
      end
      latest_block <= latest_block + {15'd0, block_start_port};
    end
  end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  // dump queue
  logic         head_valid;
  logic [1:0]   head_slot;
  logic [8:0]   head_channel;
  logic         record_start;
  logic [1:0]   read_slot;
  logic [3:0]   value_index;
  logic [19:0]  value_boc11;
  logic [19:0]  value_boc61;
  logic [14:0]  read_flags;
  logic [8:0]   read_channel;
  logic [7:0]   read_narrow;
  logic [7:0]   read_wide;
  logic [7:0]   read_reflected;
  logic [1:0]   read_signal;
  logic         record_pop;

  // memory read data, two cycles after the request
  logic [127:0] state_data;
  logic [255:0] history_data;
  logic [63:0]  table_data;

  rc_dump_queue u_dump_queue (
    .clk            (clk_core),
    .rst_n          (reset_n),
    .beat_valid     (dump_valid_port),
    .beat_data      (dump_data_port),
    .head_valid     (head_valid),
    .head_slot      (head_slot),
    .head_channel   (head_channel),
    .start          (record_start),
    .read_slot      (read_slot),
    .value_index    (value_index),
    .value_boc11    (value_boc11),
    .value_boc61    (value_boc61),
    .read_flags     (read_flags),
    .read_channel   (read_channel),
    .read_narrow    (read_narrow),
    .read_wide      (read_wide),
    .read_reflected (read_reflected),
    .read_signal    (read_signal),
    .pop            (record_pop)
  );

  // combiner and front slot
  logic               head_in_use;
  logic               head_held_by_command;
  logic               record_held;
  logic               start_pending;
  logic [8:0]         start_channel;
  logic               front_state_read;
  logic [8:0]         front_state_channel;
  logic               front_history_read;
  logic               history_capture;
  logic [8:0]         front_history_channel;
  logic               combined_valid;
  logic [3:0]         combined_index;
  logic signed [19:0] combined_value;
  logic [3:0]         combined_shift;
  logic [8:0]         combined_channel;
  logic               context_available;
  logic               front_valid;
  logic [8:0]         front_channel;
  logic               deposit;
  logic [1:0]         front_signal;
  logic [7:0]         front_narrow;
  logic [7:0]         front_wide;
  logic [7:0]         front_reflected;
  logic [15:0]        front_flags;
  logic [11:0]        front_tau;
  logic [15:0]        front_d;
  logic [15:0]        front_rho;
  logic [15:0]        front_beta;
  logic [3:0]         front_shift;
  logic [1:0]         front_iterations;

  rc_combiner u_combiner (
    .clk                  (clk_core),
    .rst_n                (reset_n),
    .decision_phase       (phase == 4'd8),
    .sweep_done           (sweep_done),
    .head_valid           (head_valid),
    .head_slot            (head_slot),
    .head_channel         (head_channel),
    .head_in_use          (head_in_use),
    .head_held_by_command (head_held_by_command),
    .start                (record_start),
    .start_pending        (start_pending),
    .start_channel        (start_channel),
    .read_slot            (read_slot),
    .value_index          (value_index),
    .value_boc11          (value_boc11),
    .value_boc61          (value_boc61),
    .read_flags           (read_flags),
    .read_channel         (read_channel),
    .read_narrow          (read_narrow),
    .read_wide            (read_wide),
    .read_reflected       (read_reflected),
    .read_signal          (read_signal),
    .pop                  (record_pop),
    .record_held          (record_held),
    .state_read           (front_state_read),
    .state_channel        (front_state_channel),
    .state_data           (state_data),
    .history_read         (front_history_read),
    .history_channel      (front_history_channel),
    .history_valid        (history_data[240]),
    .history_capture      (history_capture),
    .combined_valid       (combined_valid),
    .combined_index       (combined_index),
    .combined_value       (combined_value),
    .combined_shift       (combined_shift),
    .combined_channel     (combined_channel),
    .context_available    (context_available),
    .front_valid          (front_valid),
    .front_channel        (front_channel),
    .deposit              (deposit),
    .front_signal         (front_signal),
    .front_narrow         (front_narrow),
    .front_wide           (front_wide),
    .front_reflected      (front_reflected),
    .front_flags          (front_flags),
    .front_tau            (front_tau),
    .front_d              (front_d),
    .front_rho            (front_rho),
    .front_beta           (front_beta),
    .front_shift          (front_shift),
    .front_iterations     (front_iterations)
  );

  // smoother
  logic         smoother_write;
  logic [8:0]   smoother_channel;
  logic [255:0] smoother_data;

  rc_smoother u_smoother (
    .clk                   (clk_core),
    .rst_n                 (reset_n),
    .combined_valid        (combined_valid),
    .combined_index        (combined_index),
    .combined_value        (combined_value),
    .combined_shift        (combined_shift),
    .combined_channel      (combined_channel),
    .history_capture       (history_capture),
    .history_data          (history_data),
    .history_write         (smoother_write),
    .history_write_channel (smoother_channel),
    .history_write_data    (smoother_data)
  );

  // estimator
  logic [3:0]   context_busy;
  logic [35:0]  context_channels;
  logic         estimator_table_read;
  logic [7:0]   estimator_table_address;
  logic         estimator_state_read;
  logic         estimator_state_write;
  logic [8:0]   estimator_state_channel;
  logic [127:0] estimator_state_data;
  logic         estimator_history_read;
  logic [8:0]   estimator_history_channel;
  logic         result_valid;
  logic         result_ready;
  logic         result_partial;
  logic [8:0]   result_channel;
  logic [1:0]   result_signal;
  logic [7:0]   result_reflected;
  logic [15:0]  result_flags;
  logic [39:0]  result_prompt;
  logic [45:0]  result_error;
  logic         tail_valid;
  logic [39:0]  tail_value;

  rc_estimator u_estimator (
    .clk                (clk_core),
    .rst_n              (reset_n),
    .phase              (phase),
    .deposit            (deposit),
    .deposit_channel    (front_channel),
    .deposit_signal     (front_signal),
    .deposit_narrow     (front_narrow),
    .deposit_wide       (front_wide),
    .deposit_reflected  (front_reflected),
    .deposit_flags      (front_flags),
    .deposit_tau        (front_tau),
    .deposit_d          (front_d),
    .deposit_rho        (front_rho),
    .deposit_beta       (front_beta),
    .deposit_shift      (front_shift),
    .deposit_iterations (front_iterations),
    .context_available  (context_available),
    .context_busy       (context_busy),
    .context_channels   (context_channels),
    .table_read         (estimator_table_read),
    .table_address      (estimator_table_address),
    .table_data         (table_data),
    .state_read         (estimator_state_read),
    .state_write        (estimator_state_write),
    .state_channel      (estimator_state_channel),
    .state_write_data   (estimator_state_data),
    .state_data         (state_data),
    .history_read       (estimator_history_read),
    .history_channel    (estimator_history_channel),
    .history_data       (history_data),
    .result_valid       (result_valid),
    .result_ready       (result_ready),
    .result_partial     (result_partial),
    .result_channel     (result_channel),
    .result_signal      (result_signal),
    .result_reflected   (result_reflected),
    .result_flags       (result_flags),
    .result_prompt      (result_prompt),
    .result_error       (result_error),
    .tail_valid         (tail_valid),
    .tail_value         (tail_value)
  );

  // discriminator
  logic         disc_state_request;
  logic         disc_state_grant;
  logic         disc_state_write;
  logic [8:0]   disc_state_channel;
  logic [127:0] disc_state_data;
  logic         compute_busy;
  logic [8:0]   compute_channel;
  logic         update_busy;
  logic [8:0]   update_channel;
  logic         record_valid;
  logic         record_accept;
  logic [8:0]   record_channel;
  logic [1:0]   record_signal;
  logic [7:0]   record_reflected;
  logic [15:0]  record_flags;
  logic [39:0]  record_prompt;
  logic [23:0]  record_disc;
  logic [39:0]  record_power;
  logic [105:0] record_state;

  rc_discriminator u_discriminator (
    .clk              (clk_core),
    .rst_n            (reset_n),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_partial   (result_partial),
    .result_channel   (result_channel),
    .result_signal    (result_signal),
    .result_reflected (result_reflected),
    .result_flags     (result_flags),
    .result_prompt    (result_prompt),
    .result_error     (result_error),
    .tail_valid       (tail_valid),
    .tail_value       (tail_value),
    .state_request    (disc_state_request),
    .state_grant      (disc_state_grant),
    .state_write      (disc_state_write),
    .state_channel    (disc_state_channel),
    .state_write_data (disc_state_data),
    .state_data       (state_data),
    .compute_busy     (compute_busy),
    .compute_channel  (compute_channel),
    .update_busy      (update_busy),
    .update_channel   (update_channel),
    .record_valid     (record_valid),
    .record_accept    (record_accept),
    .record_channel   (record_channel),
    .record_signal    (record_signal),
    .record_reflected (record_reflected),
    .record_flags     (record_flags),
    .record_prompt    (record_prompt),
    .record_disc      (record_disc),
    .record_power     (record_power),
    .record_state     (record_state)
  );

  // formatter and measurement port
  rc_formatter u_formatter (
    .clk              (clk_core),
    .rst_n            (reset_n),
    .latest_block     (latest_block),
    .record_valid     (record_valid),
    .record_accept    (record_accept),
    .record_channel   (record_channel),
    .record_signal    (record_signal),
    .record_reflected (record_reflected),
    .record_flags     (record_flags),
    .record_prompt    (record_prompt),
    .record_disc      (record_disc),
    .record_power     (record_power),
    .record_state     (record_state),
    .meas_valid       (meas_valid),
    .meas_data        (meas_data),
    .meas_credit      (meas_credit_port)
  );

  // command queue and register node
  logic         command_taken;
  logic         node_holds_channel;
  logic [8:0]   node_channel;
  logic         node_channel_in_use;
  logic         node_state_request;
  logic         node_state_grant;
  logic         node_state_write;
  logic [127:0] node_state_data;
  logic         node_table_request;
  logic         node_table_grant;
  logic         node_table_write;
  logic [7:0]   node_table_address;
  logic [63:0]  node_table_data;
  logic         node_history_clear;

  rc_engine_node u_node (
    .clk              (clk_core),
    .rst_n            (reset_n),
    .phase            (phase),
    .sweep_done       (sweep_done),
    .cmd_valid        (command_valid_port),
    .cmd_data         (command_data_port),
    .cmd_taken        (command_taken),
    .reg_in_valid     (register_valid_port),
    .reg_in_data      (register_data_port),
    .reg_out_valid    (reg_out_valid),
    .reg_out_data     (reg_out_data),
    .record_done      (record_accept),
    .record_held      (record_held),
    .holds_channel    (node_holds_channel),
    .channel          (node_channel),
    .channel_in_use   (node_channel_in_use),
    .state_request    (node_state_request),
    .state_grant      (node_state_grant),
    .state_write      (node_state_write),
    .state_write_data (node_state_data),
    .state_data       (state_data),
    .table_request    (node_table_request),
    .table_grant      (node_table_grant),
    .table_write      (node_table_write),
    .table_address    (node_table_address),
    .table_write_data (node_table_data),
    .table_data       (table_data),
    .history_clear    (node_history_clear)
  );

  // --------------------------------------------------------------------------
  // Output port registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      dmp_credit <= 1'b0;
      cmd_credit <= 1'b0;
      cmd_ready  <= 1'b0;
    end else begin
      dmp_credit <= record_pop;
      cmd_credit <= command_taken;
      cmd_ready  <= sweep_done;
    end
  end

  // --------------------------------------------------------------------------
  // Channels in use
  // --------------------------------------------------------------------------

  // a record holds its channel from its start until its last state write
  logic [7:0] holder_valid;
  logic [8:0] holder_channel [8];

  always_comb begin
    holder_valid[0]   = front_valid;
    holder_channel[0] = front_channel;
    holder_valid[7]   = start_pending;
    holder_channel[7] = start_channel;
    for (int index = 0; index < 4; index++) begin
      holder_valid[index+1]   = context_busy[index];
      holder_channel[index+1] = context_channels[9*index +: 9];
    end
    holder_valid[5]   = compute_busy;
    holder_channel[5] = compute_channel;
    holder_valid[6]   = update_busy;
    holder_channel[6] = update_channel;
    head_in_use         = 1'b0;
    node_channel_in_use = 1'b0;
    for (int index = 0; index < 8; index++) begin
      if (holder_valid[index] && holder_channel[index] == head_channel) begin
        head_in_use = 1'b1;
      end
      if (holder_valid[index] && holder_channel[index] == node_channel) begin
        node_channel_in_use = 1'b1;
      end
    end
  end

  assign head_held_by_command = node_holds_channel && node_channel == head_channel;

  // --------------------------------------------------------------------------
  // Service slot
  // --------------------------------------------------------------------------

  // Phase 0 reads and phase 3 writes belong to one read-modify-write, given
  // in turn to the discriminator and the node when both wait.
  logic service_phase;
  logic node_first;
  logic service_node;

  assign service_phase     = phase == 4'd0;
  assign disc_state_grant  = service_phase && disc_state_request && (!node_state_request || !node_first);
  assign node_state_grant  = service_phase && node_state_request && !disc_state_grant;
  assign node_table_grant  = service_phase && node_table_request;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      node_first   <= 1'b0;
      service_node <= 1'b0;
    end else begin
      if (disc_state_request && node_state_request && service_phase) begin
        node_first <= !node_first;
      end
      if (service_phase) begin
        service_node <= node_state_grant;
      end
    end
  end

  logic [8:0] service_channel;

  assign service_channel = (service_phase ? node_state_grant : service_node) ? node_channel : disc_state_channel;

  // --------------------------------------------------------------------------
  // Estimator state memories
  // --------------------------------------------------------------------------

  logic         state_enable     [2];
  logic         state_write      [2];
  logic [7:0]   state_address    [2];
  logic [127:0] state_write_data [2];
  logic [127:0] state_read_data  [2];
  logic         state_read_half  [1:2];
  logic         state_read_now;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      state_enable[half]     = 1'b0;
      state_write[half]      = 1'b0;
      state_address[half]    = sweep_address;
      state_write_data[half] = '0;
      if (!sweep_done) begin
        state_enable[half] = 1'b1;
        state_write[half]  = 1'b1;
      end else if (estimator_state_read || estimator_state_write) begin
        state_enable[half]     = estimator_state_channel[8] == half[0];
        state_write[half]      = estimator_state_write;
        state_address[half]    = estimator_state_channel[7:0];
        state_write_data[half] = estimator_state_data;
      end else if (front_state_read) begin
        state_enable[half]  = front_state_channel[8] == half[0];
        state_address[half] = front_state_channel[7:0];
      end else if (disc_state_grant || node_state_grant || disc_state_write || node_state_write) begin
        state_enable[half]     = service_channel[8] == half[0];
        state_write[half]      = disc_state_write || node_state_write;
        state_address[half]    = service_channel[7:0];
        state_write_data[half] = node_state_write ? node_state_data : disc_state_data;
      end
    end
  end

  always_comb begin
    if (estimator_state_read) begin
      state_read_now = estimator_state_channel[8];
    end else if (front_state_read) begin
      state_read_now = front_state_channel[8];
    end else begin
      state_read_now = service_channel[8];
    end
  end

  always_ff @(posedge clk_core) begin
    state_read_half[1] <= state_read_now;
    state_read_half[2] <= state_read_half[1];
  end

  for (genvar half = 0; half < 2; half++) begin : g_state
    rc_sram_256x128 u_state (
      .clk        (clk_core),
      .enable     (state_enable[half]),
      .write      (state_write[half]),
      .address    (state_address[half]),
      .write_data (state_write_data[half]),
      .read_data  (state_read_data[half])
    );
  end

  assign state_data = state_read_data[state_read_half[2]];

  // --------------------------------------------------------------------------
  // Tap history memories
  // --------------------------------------------------------------------------

  logic         history_enable     [2];
  logic         history_write      [2];
  logic [7:0]   history_address    [2];
  logic [255:0] history_write_data [2];
  logic [127:0] history_read_data  [4];
  logic         history_read_half  [1:2];
  logic         history_read_now;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      history_enable[half]     = 1'b0;
      history_write[half]      = 1'b0;
      history_address[half]    = sweep_address;
      history_write_data[half] = '0;
      if (!sweep_done) begin
        history_enable[half] = 1'b1;
        history_write[half]  = 1'b1;
      end else if (estimator_history_read) begin
        history_enable[half]  = estimator_history_channel[8] == half[0];
        history_address[half] = estimator_history_channel[7:0];
      end else if (front_history_read) begin
        history_enable[half]  = front_history_channel[8] == half[0];
        history_address[half] = front_history_channel[7:0];
      end else if (smoother_write) begin
        history_enable[half]     = smoother_channel[8] == half[0];
        history_write[half]      = 1'b1;
        history_address[half]    = smoother_channel[7:0];
        history_write_data[half] = smoother_data;
      end else if (node_history_clear) begin
        history_enable[half]  = node_channel[8] == half[0];
        history_write[half]   = 1'b1;
        history_address[half] = node_channel[7:0];
      end
    end
    history_read_now = estimator_history_read ? estimator_history_channel[8] : front_history_channel[8];
  end

  always_ff @(posedge clk_core) begin
    history_read_half[1] <= history_read_now;
    history_read_half[2] <= history_read_half[1];
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_history
    rc_sram_256x128 u_history (
      .clk        (clk_core),
      .enable     (history_enable[macro/2]),
      .write      (history_write[macro/2]),
      .address    (history_address[macro/2]),
      .write_data (history_write_data[macro/2][128*(macro%2) +: 128]),
      .read_data  (history_read_data[macro])
    );
  end

  assign history_data = history_read_half[2] ? {history_read_data[3], history_read_data[2]}
                                             : {history_read_data[1], history_read_data[0]};

  // --------------------------------------------------------------------------
  // Shape table
  // --------------------------------------------------------------------------

  logic       table_enable;
  logic       table_write;
  logic [7:0] table_address;

  always_comb begin
    table_enable  = estimator_table_read || node_table_grant || node_table_write;
    table_write   = node_table_write;
    table_address = estimator_table_read ? estimator_table_address : node_table_address;
  end

  rc_sram_256x64 u_shape_table (
    .clk        (clk_core),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (node_table_data),
    .read_data  (table_data)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The checks below judge the engine only once its reset has acted: from a
  // random power-up state its registers hold any value until the
  // synchronous reset reaches them. This flag drives no logic.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the phase plan keeps every memory to one request a cycle
  always_ff @(posedge clk_core) begin
    if (reset_n && reset_seen && sweep_done) begin
      assert ($countones({estimator_state_read, estimator_state_write, front_state_read,
                          disc_state_grant || node_state_grant, disc_state_write, node_state_write}) <= 1);
      assert ($countones({estimator_history_read, front_history_read, smoother_write, node_history_clear}) <= 1);
      assert ($countones({estimator_table_read, node_table_grant, node_table_write}) <= 1);
    end
  end

endmodule
