// ============================================================================
// rc_sequencer.sv : slot schedule and bank port arbitration
// ============================================================================

module rc_sequencer
  import rc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // sample buffer
  input  logic [1:0]                    half_full,
  input  logic [1:0][6:0]               half_index,
  input  logic                          slot_end,
  output logic                          slot_start,
  output logic                          slot_half,
  output logic                          half_release,

  // lanes
  output logic                          lane_run,
  output logic [LANES-1:0]              load,
  output logic [4:0]                    load_slot,
  output logic [6:0]                    load_block,
  output logic [1:0]                    load_pending,
  input  logic                          lane_done,
  input  logic [LANES-1:0]              done_active,
  input  logic [LANES-1:0][63:0]        done_phase,
  input  logic [LANES-1:0][63:0]        done_channel_word,
  input  logic [LANES-1:0][255:0]       done_acc0,
  input  logic [LANES-1:0][255:0]       done_acc1,
  input  logic [LANES-1:0]              done_dump,
  input  logic [LANES-1:0]              done_refill,
  input  logic [LANES-1:0]              done_refill_half,

  // dump buffer and refill unit
  output logic [LANES-1:0]              dump_capture,
  output logic                          refill_set,
  output logic [6:0]                    refill_channel,
  output logic                          refill_half,
  output logic [6:0]                    pending_channel,
  input  logic [1:0]                    pending_flags,
  output logic                          pending_clear,
  output logic [6:0]                    pending_clear_channel,
  output logic                          pending_clear_half,
  output logic                          refill_discard,

  // bank update engine
  input  logic                          update_request,
  input  logic [2:0]                    update_bank,
  input  logic                          update_write,
  input  logic [6:0]                    update_channel,
  input  logic                          update_acc_word,
  input  logic [63:0]                   update_data,
  input  logic [11:0]                   update_length,
  input  logic                          update_clear,
  input  logic                          update_half,
  input  logic                          update_busy,
  input  logic [4:0]                    update_slot,
  output logic                          update_grant,
  output logic                          sweep_done,
  output logic                          current_valid,
  output logic [4:0]                    current_slot,
  output logic                          previous_valid,
  output logic [4:0]                    previous_slot,

  // phase, rate, channel and chip banks
  output logic [3:0]                    bank_enable,
  output logic [3:0]                    bank_write,
  output logic [3:0][6:0]               bank_address,
  output logic [3:0][63:0]              bank_write_data,

  // accumulator banks
  output logic [LANES-1:0]              acc_enable,
  output logic [LANES-1:0]              acc_write,
  output logic [LANES-1:0][5:0]         acc_address,
  output logic [LANES-1:0][255:0]       acc_write_data
);

  localparam int BANK_PHASE   = 0;
  localparam int BANK_RATE    = 1;
  localparam int BANK_CHANNEL = 2;
  localparam int BANK_CHIP    = 3;
  localparam int BANK_ACC     = 4;

  // The lane needs 40 cycles from its done to the next load. Write-back step
  // 0 comes two cycles after done, and lane 0 loads four cycles after READ
  // step 0, so READ starts 34 cycles after write-back step 0.
  localparam int LOAD_GAP   = 40;
  localparam int READ_AFTER = LOAD_GAP - 6;
  localparam int READ_STEPS = LANES + 4;

  // --------------------------------------------------------------------------
  // Schedule state
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    SWEEP,
    IDLE,
    READ,
    COMPUTE,
    DRAIN,
    WRITEBACK,
    WAIT
  } state_t;

  state_t      state;
  logic [6:0]  step;
  logic [4:0]  slot;
  logic        done_seen;
  logic        read_hold;
  logic [8:0]  slot_cycle;
  logic        slot_period_over;
  logic        block_ready;

  // The sample buffer offers at most one half, the one with the older block.
  assign block_ready = half_full[0] || half_full[1];

  assign read_hold = (state == READ) && (step == 7'd0)
                  && update_busy && (update_slot == slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= lane_done;
    end
  end

  // Slot period
  // A slot starts every SLOT_CYCLES from the start of its READ step, so the
  // swap window is 64 cycles whatever the lane's done latency.
  always_ff @(posedge clk) begin
    if ((state == IDLE) || ((state == WAIT) && (step == 7'(READ_AFTER - 1)) && slot_period_over)) begin
      slot_cycle <= '0;
    end else if (slot_cycle != 9'(SLOT_CYCLES - 1)) begin
      slot_cycle <= slot_cycle + 9'd1;
    end
  end

  assign slot_period_over = (slot_cycle == 9'(SLOT_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= SWEEP;
      step       <= '0;
      slot       <= '0;
      sweep_done <= 1'b0;
      lane_run   <= 1'b0;
      slot_half  <= 1'b0;
    end else begin
      case (state)
        SWEEP: begin
          step <= step + 7'd1;
          if (step == 7'd127) begin
            state      <= IDLE;
            sweep_done <= 1'b1;
          end
        end

        IDLE: begin
          step <= '0;
          slot <= '0;
          if (block_ready) begin
            state     <= READ;
            lane_run  <= 1'b1;
            slot_half <= half_full[1];
          end
        end

        READ: begin
          if (!read_hold) begin
            step <= step + 7'd1;
          end
          if (step == 7'(READ_STEPS - 1)) begin
            state <= COMPUTE;
          end
        end

        COMPUTE: begin
          step <= '0;
          if (slot_end) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (done_seen) begin
            state <= WRITEBACK;
          end
        end

        WRITEBACK: begin
          step <= step + 7'd1;
          if (step == 7'(LANES - 1)) begin
            state <= WAIT;
            if (slot == 5'd31) begin
              lane_run <= 1'b0;
            end
          end
        end

        WAIT: begin
          if (step != 7'(READ_AFTER - 1)) begin
            step <= step + 7'd1;
          end
          // The gap holds across blocks too, so the last slot waits as well.
          if ((step == 7'(READ_AFTER - 1)) && slot_period_over) begin
            state <= (slot == 5'd31) ? IDLE : READ;
            step  <= '0;
            slot  <= slot + 5'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) && block_ready) begin
      load_block <= half_index[half_full[1]];
    end
  end

  assign load_slot = slot;

  // --------------------------------------------------------------------------
  // Channels in use
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid  <= 1'b0;
      current_slot   <= '0;
      previous_valid <= 1'b0;
      previous_slot  <= '0;
    end else begin
      if ((state == IDLE) && block_ready) begin
        current_valid <= 1'b1;
        current_slot  <= '0;
      end else if ((state == COMPUTE) && slot_end) begin
        previous_valid <= 1'b1;
        previous_slot  <= slot;
        current_valid  <= (slot != 5'd31);
        current_slot   <= slot + 5'd1;
      end else if ((state == WRITEBACK) && (step == 7'(LANES - 1))) begin
        previous_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Swap accesses of this cycle
  // --------------------------------------------------------------------------
  logic                    sweep_step;
  logic                    write_step;
  logic                    read_shared;
  logic [1:0]              read_lane;
  logic                    write_shared;
  logic [1:0]              write_lane;
  logic [LANES-1:0]        acc_read0;
  logic [LANES-1:0]        acc_read1;
  logic [LANES-1:0]        acc_write0;
  logic [LANES-1:0]        acc_write1;
  logic [LANES-1:0]        acc_sweep;
  logic [3:0]              swap_bank;
  logic [LANES-1:0]        swap_acc;

  assign sweep_step   = (state == SWEEP);
  assign write_step   = (state == WRITEBACK);
  assign read_shared  = (state == READ) && (step >= 7'd1) && (step <= 7'(LANES));
  assign read_lane    = 2'(step - 7'd1);
  assign write_lane   = 2'(step);
  assign write_shared = (state == WRITEBACK) && done_active[write_lane];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      acc_read0[l]  = (state == READ) && !read_hold && (step == 7'(l));
      acc_read1[l]  = (state == READ) && (step == 7'(l + 1));
      acc_write0[l] = (state == WRITEBACK) && (step == 7'd0) && done_active[l];
      acc_write1[l] = (state == WRITEBACK) && (step == 7'd1) && done_active[l];
      acc_sweep[l]  = sweep_step && !step[6];
    end
  end

  assign swap_bank[BANK_PHASE]   = read_shared || write_shared;
  assign swap_bank[BANK_RATE]    = read_shared;
  assign swap_bank[BANK_CHANNEL] = read_shared || write_shared || sweep_step;
  assign swap_bank[BANK_CHIP]    = read_shared;
  assign swap_acc                = acc_read0 | acc_read1 | acc_write0 | acc_write1 | acc_sweep;

  // --------------------------------------------------------------------------
  // Update engine takes a bank only in a cycle the swap leaves free
  // --------------------------------------------------------------------------
  logic [1:0]  update_lane;
  logic        update_bank_busy;

  // Write-back makes the refill requests, and the refill unit writes each
  // three cycles after its step. The update engine waits through write-back
  // and three cycles more, so that no fill, CHIPS or SETUP reaches the
  // refill unit while a request is on its way.
  logic        refill_hold;
  logic [2:0]  write_step_past;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_step_past <= '0;
    end else begin
      write_step_past <= {write_step_past[1:0], write_step};
    end
  end

  assign refill_hold = write_step || (write_step_past != 3'd0);

  assign update_lane      = update_channel[6:5];
  assign update_bank_busy = (update_bank == 3'(BANK_ACC)) ? swap_acc[update_lane]
                                                      : swap_bank[update_bank[1:0]];
  assign update_grant     = update_request && !update_bank_busy && !sweep_step
                         && !refill_hold;

  // --------------------------------------------------------------------------
  // Bank control registers
  // --------------------------------------------------------------------------
  logic [3:0]        from_update;
  logic [3:0][1:0]   source_lane;
  logic              channel_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_enable[b] <= swap_bank[b] || (update_grant && (update_bank == 3'(b)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (swap_bank[b]) begin
        bank_write[b]   <= !read_shared;
        bank_address[b] <= read_shared ? {read_lane, slot} : {write_lane, slot};
        from_update[b]  <= 1'b0;
        source_lane[b]  <= write_lane;
      end else begin
        bank_write[b]   <= update_write;
        bank_address[b] <= update_channel;
        from_update[b]  <= 1'b1;
        source_lane[b]  <= write_lane;
      end
    end
    if (sweep_step) begin
      bank_address[BANK_CHANNEL] <= step;
    end
    channel_zero <= sweep_step;
  end

  assign bank_write_data[BANK_PHASE]   = from_update[BANK_PHASE] ? update_data
                                                                 : done_phase[source_lane[BANK_PHASE]];
  assign bank_write_data[BANK_RATE]    = update_data;
  assign bank_write_data[BANK_CHANNEL] = channel_zero ? 64'd0
                                       : from_update[BANK_CHANNEL] ? update_data
                                       : done_channel_word[source_lane[BANK_CHANNEL]];
  assign bank_write_data[BANK_CHIP]    = update_data;

  // Accumulator banks: word 0 and word 1 of the slot, or the update's words
  logic [LANES-1:0]  acc_take_update;
  logic [LANES-1:0]  acc_select0;
  logic [LANES-1:0]  acc_select1;
  logic [LANES-1:0]  acc_select_length;
  logic [11:0]       length_held;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      acc_take_update[l] = update_grant && (update_bank == 3'(BANK_ACC)) && (update_lane == 2'(l));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_enable <= '0;
    end else begin
      acc_enable <= swap_acc | acc_take_update;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      acc_write[l]         <= acc_write0[l] || acc_write1[l] || acc_sweep[l] || !swap_acc[l];
      acc_select0[l]       <= acc_write0[l];
      acc_select1[l]       <= acc_write1[l];
      acc_select_length[l] <= !swap_acc[l] && update_acc_word;
      if (sweep_step) begin
        acc_address[l] <= step[5:0];
      end else if (swap_acc[l]) begin
        acc_address[l] <= {slot, (acc_read1[l] || acc_write1[l])};
      end else begin
        acc_address[l] <= {update_channel[4:0], update_acc_word};
      end
    end
    length_held <= update_length;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      acc_write_data[l] = '0;
      if (acc_select0[l]) begin
        acc_write_data[l] = done_acc0[l];
      end else if (acc_select1[l]) begin
        acc_write_data[l] = done_acc1[l];
      end else if (acc_select_length[l]) begin
        acc_write_data[l][254:243] = length_held;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Loads, refill flags and sample reads
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load         <= '0;
      slot_start   <= 1'b0;
      half_release <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        load[l] <= (state == READ) && (step == 7'(l + 3));
      end
      slot_start   <= (state == READ) && (step == 7'(READ_STEPS - 1));
      half_release <= (state == COMPUTE) && slot_end && (slot == 5'd31);
    end
  end

  // Flags are sampled in the chip bank's read cycle, so that a fill written
  // just before or after the read shows the same state as the chips.
  always_ff @(posedge clk) begin
    pending_channel <= {read_lane, slot};
    load_pending    <= pending_flags;
  end

  // A fill or CHIPS answers with its chip-bank write, and SETUP discards the
  // channel's requests with its first accumulator write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_clear  <= 1'b0;
      refill_discard <= 1'b0;
    end else begin
      pending_clear  <= update_grant && update_write && update_clear
                     && (update_bank == 3'(BANK_CHIP));
      refill_discard <= update_grant && update_write && update_clear
                     && (update_bank == 3'(BANK_ACC)) && !update_acc_word;
    end
  end

  always_ff @(posedge clk) begin
    pending_clear_channel <= update_channel;
    pending_clear_half    <= update_half;
  end

  // --------------------------------------------------------------------------
  // Records and refill requests at write-back
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_capture <= '0;
      refill_set   <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        dump_capture[l] <= write_step && (write_lane == 2'(l)) && done_active[l] && done_dump[l];
      end
      refill_set <= write_step && done_active[write_lane] && done_refill[write_lane];
    end
  end

  always_ff @(posedge clk) begin
    refill_channel <= {write_lane, slot};
    refill_half    <= done_refill_half[write_lane];
  end

endmodule
