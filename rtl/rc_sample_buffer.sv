// ============================================================================
// rc_sample_buffer.sv : sample double buffer of a cluster
// ============================================================================

module rc_sample_buffer (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 word_valid,
  input  logic                 word_start,
  input  logic [63:0]          word_data,

  input  logic                 slot_start,
  input  logic                 slot_half,
  input  logic                 half_release,

  output logic                 sample_valid,
  output logic [15:0]          sample_pair,
  output logic                 slot_end,

  output logic [1:0]           half_full,
  output logic [1:0][6:0]      half_index,
  output logic [15:0]          overrun_count
);

  localparam int QUEUE_DEPTH = 2;

  // --------------------------------------------------------------------------
  // Block numbering of arriving words
  // --------------------------------------------------------------------------
  logic             in_block;
  logic [6:0]       blocks_started;
  logic             arrival_half;
  logic [5:0]       arrival_word;
  logic [1:0][6:0]  index_pending;

  logic             entry_half;
  logic [5:0]       entry_word;
  logic             entry_push;

  assign entry_half = word_start ? blocks_started[0] : arrival_half;
  assign entry_word = word_start ? 6'd0 : arrival_word + 6'd1;
  assign entry_push = word_valid && (word_start || in_block);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_block       <= 1'b0;
      blocks_started <= '0;
      arrival_half   <= 1'b0;
      arrival_word   <= '0;
    end else if (entry_push) begin
      in_block     <= 1'b1;
      arrival_half <= entry_half;
      arrival_word <= entry_word;
      if (word_start) begin
        blocks_started <= blocks_started + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_push && word_start) begin
      index_pending[blocks_started[0]] <= blocks_started;
    end
  end

  // --------------------------------------------------------------------------
  // Write queue
  // --------------------------------------------------------------------------
  logic [QUEUE_DEPTH-1:0][63:0]  queue_data;
  logic [QUEUE_DEPTH-1:0]        queue_half;
  logic [QUEUE_DEPTH-1:0][5:0]   queue_word;
  logic [1:0]                    queue_count;
  logic                          queue_full;
  logic                          queue_accept;
  logic                          queue_pop;

  assign queue_full   = (queue_count == 2'(QUEUE_DEPTH));
  assign queue_accept = entry_push && !queue_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(queue_accept) - 2'(queue_pop);
    end
  end

  // Entry 0 is the head. A pushed word goes behind what stays after a pop.
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_data[0] <= queue_data[1];
      queue_half[0] <= queue_half[1];
      queue_word[0] <= queue_word[1];
    end
    if (queue_accept) begin
      queue_data[1'(queue_count - 2'(queue_pop))] <= word_data;
      queue_half[1'(queue_count - 2'(queue_pop))] <= entry_half;
      queue_word[1'(queue_count - 2'(queue_pop))] <= entry_word;
    end
  end

  // --------------------------------------------------------------------------
  // Read schedule: one word every second cycle from slot_start
  // --------------------------------------------------------------------------
  logic        reading;
  logic        read_gap;
  logic [6:0]  read_word;
  logic        read_now;
  logic        read_last;

  assign read_now  = slot_start || (reading && !read_gap);
  assign read_last = reading && !read_gap && (read_word == 7'd127);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading   <= 1'b0;
      read_gap  <= 1'b0;
      read_word <= '0;
    end else if (slot_start) begin
      reading   <= 1'b1;
      read_gap  <= 1'b1;
      read_word <= 7'd1;
    end else if (reading) begin
      read_gap <= !read_gap;
      if (!read_gap) begin
        read_word <= read_word + 7'd1;
      end
      if (read_last) begin
        reading <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Writes take the cycles that reads leave free
  // --------------------------------------------------------------------------
  logic        write_high;
  logic        write_now;
  logic        block_complete;

  assign write_now      = (queue_count != 2'd0) && !read_now;
  assign queue_pop      = write_now && write_high;
  assign block_complete = queue_pop && (queue_word[0] == 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_high <= 1'b0;
    end else if (write_now) begin
      write_high <= !write_high;
    end
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  logic [7:0]   macro_address;
  logic [31:0]  macro_write_data;
  logic [31:0]  read_data;

  assign macro_address    = read_now ? {slot_half, (slot_start ? 7'd0 : read_word)}
                                     : {queue_half[0], queue_word[0], write_high};
  assign macro_write_data = write_high ? queue_data[0][63:32] : queue_data[0][31:0];

  rc_sram_256x32 u_sample_ram (
    .clk        (clk),
    .enable     (read_now || write_now),
    .write      (write_now),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (read_data)
  );

  // --------------------------------------------------------------------------
  // Sample pairs to the lanes
  // --------------------------------------------------------------------------
  logic [2:0]  read_delay;
  logic [2:0]  last_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delay <= '0;
      last_delay <= '0;
    end else begin
      read_delay <= {read_delay[1:0], read_now};
      last_delay <= {last_delay[1:0], read_last};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      slot_end     <= 1'b0;
    end else begin
      sample_valid <= read_delay[1] || read_delay[2];
      slot_end     <= last_delay[2];
    end
  end

  // The upper pair is kept from the read cycle, because a write in the gap
  // cycle changes the macro's output register.
  logic [15:0] upper_pair;

  always_ff @(posedge clk) begin
    if (read_delay[1]) begin
      upper_pair <= read_data[31:16];
    end
  end

  always_ff @(posedge clk) begin
    sample_pair <= read_delay[1] ? read_data[15:0] : upper_pair;
  end

  // --------------------------------------------------------------------------
  // Half status and overrun count
  // --------------------------------------------------------------------------
  // A half waits from its block's completion until the lanes start its first
  // slot, and is busy from then until its release. A block that completes
  // into the busy half waits behind it.
  logic [1:0]  half_waiting;
  logic        half_busy;
  logic        slots_overwritten;
  logic        drop_pending;
  logic        newest_half;
  logic        half_taken;
  logic        block_opening;
  logic        opening_overrun;
  logic        overrun_event;
  logic        complete_late;
  logic        complete_kept;

  assign half_taken    = slot_start && !half_busy;
  assign block_opening = entry_push && word_start;

  // A first word overruns a block that waits or is in its slots in its own
  // half. Once a first word has written over the half in its slots, the next
  // one overruns that block too, because the lanes are a block further behind.
  assign opening_overrun = block_opening
                        && (half_waiting[blocks_started[0]]
                            || (half_busy && ((slot_half == blocks_started[0]) || slots_overwritten)));

  assign overrun_event = (entry_push && queue_full) || opening_overrun;

  // Such an overrun drops every waiting block, so the lanes take the new
  // block next. The block before it can complete a few cycles later from
  // words still in the write queue, and is dropped then.
  assign complete_late = block_complete && (queue_half[0] == blocks_started[0]);
  assign complete_kept = block_complete && !(complete_late && drop_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_waiting      <= '0;
      half_busy         <= 1'b0;
      slots_overwritten <= 1'b0;
      drop_pending      <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (opening_overrun) begin
          half_waiting[h] <= 1'b0;
        end else if (complete_kept && (queue_half[0] == 1'(h))) begin
          half_waiting[h] <= 1'b1;
        end else if (half_taken && (slot_half == 1'(h))) begin
          half_waiting[h] <= 1'b0;
        end
      end

      if (half_taken) begin
        half_busy <= 1'b1;
      end else if (half_release) begin
        half_busy <= 1'b0;
      end

      // The sequencer chooses a half some cycles before its first slot
      // starts. A first word in between drops that block, but the lanes still
      // read it, written over.
      if (half_taken) begin
        slots_overwritten <= !half_waiting[slot_half]
                          || (block_opening && (slot_half == blocks_started[0]));
      end else if (block_opening && half_busy && (slot_half == blocks_started[0])) begin
        slots_overwritten <= 1'b1;
      end

      if (opening_overrun) begin
        drop_pending <= 1'b1;
      end else if (block_opening) begin
        drop_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_complete) begin
      newest_half <= queue_half[0];
    end
  end

  // Only the older of two waiting blocks is offered, so blocks start in order.
  assign half_full[0] = half_waiting[0] && !(half_waiting[1] && !newest_half);
  assign half_full[1] = half_waiting[1] && !(half_waiting[0] && newest_half);

  always_ff @(posedge clk) begin
    if (block_complete) begin
      half_index[queue_half[0]] <= index_pending[queue_half[0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_count <= '0;
    end else if (overrun_event && (overrun_count != 16'hffff)) begin
      overrun_count <= overrun_count + 16'd1;
    end
  end

endmodule
