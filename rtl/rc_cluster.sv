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

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  // Inputs go straight into these flip-flops and carry no reset, so that no
  // gate stands between pin and register. The top holds every valid low while
  // rst_n is asserted.
  logic                        reset_n;
  logic [1:0]                  id;
  logic                        smp_valid_q;
  logic                        smp_block_start_q;
  logic [63:0]                 smp_data_q;
  logic                        dmp_grant_q;
  logic                        cmd_valid_q;
  logic [63:0]                 cmd_data_q;
  logic                        chip_req_credit_q;
  logic                        chip_fill_valid_q;
  logic [CHIP_FILL_WIDTH-1:0]  chip_fill_data_q;
  logic                        reg_in_valid_q;
  logic [REG_WIDTH-1:0]        reg_in_data_q;

  always_ff @(posedge clk_core) begin
    reset_n           <= rst_n;
    id                <= cluster_id;
    smp_valid_q       <= smp_valid;
    smp_block_start_q <= smp_block_start;
    smp_data_q        <= smp_data;
    dmp_grant_q       <= dmp_grant;
    cmd_valid_q       <= cmd_valid;
    cmd_data_q        <= cmd_data;
    chip_req_credit_q <= chip_req_credit;
    chip_fill_valid_q <= chip_fill_valid;
    chip_fill_data_q  <= chip_fill_data;
    reg_in_valid_q    <= reg_in_valid;
    reg_in_data_q     <= reg_in_data;
  end

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Sample buffer
  // --------------------------------------------------------------------------
  logic             slot_start;
  logic             slot_half;
  logic             half_release;
  logic             sample_valid;
  logic [15:0]      sample_pair;
  logic             slot_end;
  logic [1:0]       half_full;
  logic [1:0][6:0]  half_index;
  logic [15:0]      overrun_count;

  rc_sample_buffer u_sample_buffer (
    .clk            (clk_core),
    .rst_n          (reset_n),
    .word_valid     (smp_valid_q),
    .word_start     (smp_block_start_q),
    .word_data      (smp_data_q),
    .slot_start     (slot_start),
    .slot_half      (slot_half),
    .half_release   (half_release),
    .sample_valid   (sample_valid),
    .sample_pair    (sample_pair),
    .slot_end       (slot_end),
    .half_full      (half_full),
    .half_index     (half_index),
    .overrun_count  (overrun_count)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  logic                        lane_run;
  logic [LANES-1:0]            load;
  logic [4:0]                  load_slot;
  logic [6:0]                  load_block;
  logic [1:0]                  load_pending;
  logic [LANES-1:0]            done;
  logic [LANES-1:0]            done_active;
  logic [LANES-1:0][63:0]      done_phase;
  logic [LANES-1:0][63:0]      done_channel_word;
  logic [LANES-1:0][255:0]     done_acc0;
  logic [LANES-1:0][255:0]     done_acc1;
  logic [LANES-1:0]            done_dump;
  logic [LANES-1:0][DUMP_BITS-1:0] done_record;
  logic [LANES-1:0]            done_refill;
  logic [LANES-1:0]            done_refill_half;

  logic [LANES-1:0]            dump_capture;
  logic                        refill_set;
  logic [6:0]                  refill_channel;
  logic                        refill_half;
  logic [6:0]                  pending_channel;
  logic [1:0]                  pending_flags;
  logic                        fill_pending;
  logic                        pending_clear;
  logic [6:0]                  pending_clear_channel;
  logic                        pending_clear_half;
  logic                        refill_discard;

  logic                        update_request;
  logic [2:0]                  update_bank;
  logic                        update_write;
  logic [6:0]                  update_channel;
  logic                        update_acc_word;
  logic [63:0]                 update_data;
  logic [11:0]                 update_length;
  logic                        update_clear;
  logic                        update_half;
  logic                        update_busy;
  logic [4:0]                  update_slot;
  logic                        update_grant;
  logic                        sweep_done;
  logic                        current_valid;
  logic [4:0]                  current_slot;
  logic                        previous_valid;
  logic [4:0]                  previous_slot;

  logic [3:0]                  bank_enable;
  logic [3:0]                  bank_write;
  logic [3:0][6:0]             bank_address;
  logic [3:0][63:0]            bank_write_data;
  logic [3:0][63:0]            bank_read_data;
  logic [LANES-1:0]            acc_enable;
  logic [LANES-1:0]            acc_write;
  logic [LANES-1:0][5:0]       acc_address;
  logic [LANES-1:0][255:0]     acc_write_data;
  logic [LANES-1:0][255:0]     acc_read_data;

  rc_sequencer u_sequencer (
    .clk                    (clk_core),
    .rst_n                  (reset_n),
    .half_full              (half_full),
    .half_index             (half_index),
    .slot_end               (slot_end),
    .slot_start             (slot_start),
    .slot_half              (slot_half),
    .half_release           (half_release),
    .lane_run               (lane_run),
    .load                   (load),
    .load_slot              (load_slot),
    .load_block             (load_block),
    .load_pending           (load_pending),
    .lane_done              (done[0]),
    .done_active            (done_active),
    .done_phase             (done_phase),
    .done_channel_word      (done_channel_word),
    .done_acc0              (done_acc0),
    .done_acc1              (done_acc1),
    .done_dump              (done_dump),
    .done_refill            (done_refill),
    .done_refill_half       (done_refill_half),
    .dump_capture           (dump_capture),
    .refill_set             (refill_set),
    .refill_channel         (refill_channel),
    .refill_half            (refill_half),
    .pending_channel        (pending_channel),
    .pending_flags          (pending_flags),
    .pending_clear          (pending_clear),
    .pending_clear_channel  (pending_clear_channel),
    .pending_clear_half     (pending_clear_half),
    .refill_discard         (refill_discard),
    .update_request         (update_request),
    .update_bank            (update_bank),
    .update_write           (update_write),
    .update_channel         (update_channel),
    .update_acc_word        (update_acc_word),
    .update_data            (update_data),
    .update_length          (update_length),
    .update_clear           (update_clear),
    .update_half            (update_half),
    .update_busy            (update_busy),
    .update_slot            (update_slot),
    .update_grant           (update_grant),
    .sweep_done             (sweep_done),
    .current_valid          (current_valid),
    .current_slot           (current_slot),
    .previous_valid         (previous_valid),
    .previous_slot          (previous_slot),
    .bank_enable            (bank_enable),
    .bank_write             (bank_write),
    .bank_address           (bank_address),
    .bank_write_data        (bank_write_data),
    .acc_enable             (acc_enable),
    .acc_write              (acc_write),
    .acc_address            (acc_address),
    .acc_write_data         (acc_write_data)
  );

  // --------------------------------------------------------------------------
  // Command and register node
  // --------------------------------------------------------------------------
  logic                    command_valid;
  logic [3:0]              command_opcode;
  logic [6:0]              command_channel;
  logic [43:0]             command_payload;
  logic                    command_pop;
  logic                    register_valid;
  logic                    register_write;
  logic [1:0]              register_bank;
  logic [6:0]              register_channel;
  logic                    register_half;
  logic [31:0]             register_data;
  logic                    register_done;
  logic [31:0]             register_read_data;
  logic [LANES-1:0][15:0]  drop_count;

  rc_cluster_node u_node (
    .clk                 (clk_core),
    .rst_n               (reset_n),
    .cluster_id          (id),
    .sweep_done          (sweep_done),
    .cmd_valid           (cmd_valid_q),
    .cmd_data            (cmd_data_q),
    .cmd_credit          (cmd_credit),
    .cmd_ready           (cmd_ready),
    .command_valid       (command_valid),
    .command_opcode      (command_opcode),
    .command_channel     (command_channel),
    .command_payload     (command_payload),
    .command_pop         (command_pop),
    .reg_in_valid        (reg_in_valid_q),
    .reg_in_data         (reg_in_data_q),
    .reg_out_valid       (reg_out_valid),
    .reg_out_data        (reg_out_data),
    .register_valid      (register_valid),
    .register_write      (register_write),
    .register_bank       (register_bank),
    .register_channel    (register_channel),
    .register_half       (register_half),
    .register_data       (register_data),
    .register_done       (register_done),
    .register_read_data  (register_read_data),
    .drop_count          (drop_count),
    .overrun_count       (overrun_count)
  );

  // --------------------------------------------------------------------------
  // Bank update engine
  // --------------------------------------------------------------------------
  logic         fill_valid;
  logic [6:0]   fill_channel;
  logic         fill_half;
  logic [31:0]  fill_chips;
  logic         fill_pop;

  rc_bank_update u_update (
    .clk                 (clk_core),
    .rst_n               (reset_n),
    .sweep_done          (sweep_done),
    .current_valid       (current_valid),
    .current_slot        (current_slot),
    .previous_valid      (previous_valid),
    .previous_slot       (previous_slot),
    .fill_valid          (fill_valid),
    .fill_channel        (fill_channel),
    .fill_half           (fill_half),
    .fill_chips          (fill_chips),
    .fill_pop            (fill_pop),
    .fill_pending        (fill_pending),
    .register_valid      (register_valid),
    .register_write      (register_write),
    .register_bank       (register_bank),
    .register_channel    (register_channel),
    .register_half       (register_half),
    .register_data       (register_data),
    .register_done       (register_done),
    .register_read_data  (register_read_data),
    .command_valid       (command_valid),
    .command_opcode      (command_opcode),
    .command_channel     (command_channel),
    .command_payload     (command_payload),
    .command_pop         (command_pop),
    .update_request      (update_request),
    .update_bank         (update_bank),
    .update_write        (update_write),
    .update_channel      (update_channel),
    .update_acc_word     (update_acc_word),
    .update_data         (update_data),
    .update_length       (update_length),
    .update_clear        (update_clear),
    .update_half         (update_half),
    .update_busy         (update_busy),
    .update_slot         (update_slot),
    .update_grant        (update_grant),
    .bank_read_data      (bank_read_data)
  );

  // --------------------------------------------------------------------------
  // Refill unit
  // --------------------------------------------------------------------------
  rc_refill u_refill (
    .clk                    (clk_core),
    .rst_n                  (reset_n),
    .request_set            (refill_set),
    .request_channel        (refill_channel),
    .request_half           (refill_half),
    .pending_clear          (pending_clear),
    .pending_clear_channel  (pending_clear_channel),
    .pending_clear_half     (pending_clear_half),
    .request_discard        (refill_discard),
    .pending_channel        (pending_channel),
    .pending_flags          (pending_flags),
    .fill_pending           (fill_pending),
    .chip_req_valid         (chip_req_valid),
    .chip_req_data          (chip_req_data),
    .chip_req_credit        (chip_req_credit_q),
    .chip_fill_valid        (chip_fill_valid_q),
    .chip_fill_data         (chip_fill_data_q),
    .chip_fill_credit       (chip_fill_credit),
    .fill_valid             (fill_valid),
    .fill_channel           (fill_channel),
    .fill_half              (fill_half),
    .fill_chips             (fill_chips),
    .fill_pop               (fill_pop)
  );

  // --------------------------------------------------------------------------
  // Dump buffer
  // --------------------------------------------------------------------------
  rc_dump_buffer u_dump_buffer (
    .clk          (clk_core),
    .rst_n        (reset_n),
    .capture      (dump_capture),
    .record       (done_record),
    .dmp_request  (dmp_request),
    .dmp_grant    (dmp_grant_q),
    .dmp_valid    (dmp_valid),
    .dmp_data     (dmp_data),
    .drop_count   (drop_count)
  );

  // --------------------------------------------------------------------------
  // Phase, rate, channel and chip banks
  // --------------------------------------------------------------------------
  rc_sram_128x64 u_phase_bank (
    .clk        (clk_core),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  rc_sram_128x64 u_rate_bank (
    .clk        (clk_core),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  rc_sram_128x64 u_channel_bank (
    .clk        (clk_core),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  rc_sram_128x64 u_chip_bank (
    .clk        (clk_core),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  // The lane clock stays open while reset is asserted, so that the
  // synchronous reset reaches every lane flip-flop.
  logic lane_clock_enable;

  assign lane_clock_enable = lane_run || !reset_n;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic          lane_clk;
    logic [255:0]  acc_word0;

    rc_clock_gate u_lane_gate (
      .clk         (clk_core),
      .enable      (lane_clock_enable),
      .test_enable (test_mode),
      .gated_clk   (lane_clk)
    );

    rc_sram_64x256 u_acc_bank (
      .clk        (clk_core),
      .enable     (acc_enable[l]),
      .write      (acc_write[l]),
      .address    (acc_address[l]),
      .write_data (acc_write_data[l]),
      .read_data  (acc_read_data[l])
    );

    // Word 0 is read one cycle before word 1, and this copy holds it for the
    // load cycle.
    always_ff @(posedge clk_core) begin
      acc_word0 <= acc_read_data[l];
    end

    rc_lane u_lane (
      .clk                (lane_clk),
      .rst_n              (reset_n),
      .load               (load[l]),
      .load_channel       ({id, 2'(l), load_slot}),
      .load_block         (load_block),
      .load_phase         (bank_read_data[0]),
      .load_rate          (bank_read_data[1]),
      .load_channel_word  (bank_read_data[2]),
      .load_chips         (bank_read_data[3]),
      .load_acc0          (acc_word0),
      .load_acc1          (acc_read_data[l]),
      .load_pending       (load_pending),
      .sample_valid       (sample_valid),
      .sample_pair        (sample_pair),
      .done               (done[l]),
      .done_active        (done_active[l]),
      .done_phase         (done_phase[l]),
      .done_channel_word  (done_channel_word[l]),
      .done_acc0          (done_acc0[l]),
      .done_acc1          (done_acc1[l]),
      .done_dump          (done_dump[l]),
      .done_record        (done_record[l]),
      .done_refill        (done_refill[l]),
      .done_refill_half   (done_refill_half[l])
    );
  end

  // The checks below judge the cluster only once its reset has acted: from a
  // random power-up state its registers hold any value until the
  // synchronous reset reaches them. This flag drives no logic.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  lanes_in_step: assert property (@(posedge clk_core) disable iff (reset_n !== 1'b1 || !reset_seen)
    (done == '0) || (done == '1));

endmodule
