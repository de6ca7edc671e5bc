// ============================================================================
// rc_dump_queue.sv : four-record dump queue of the engine
// ============================================================================

module rc_dump_queue
  import rc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // beats from the dump port register
  input  logic          beat_valid,
  input  logic [127:0]  beat_data,

  // oldest record not yet started
  output logic          head_valid,
  output logic [1:0]    head_slot,
  output logic [8:0]    head_channel,
  input  logic          start,

  // record being combined
  input  logic [1:0]    read_slot,
  input  logic [3:0]    value_index,
  output logic [19:0]   value_boc11,
  output logic [19:0]   value_boc61,
  output logic [14:0]   read_flags,
  output logic [8:0]    read_channel,
  output logic [7:0]    read_narrow,
  output logic [7:0]    read_wide,
  output logic [7:0]    read_reflected,
  output logic [1:0]    read_signal,
  input  logic          pop
);

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  // Only record bits [503:0] and [537:512] are kept. Slot bit 504 holds
  // record bit 512.
  localparam int SLOT_BITS = 530;

  logic [SLOT_BITS-1:0] slot_data [ENGINE_DUMP_DEPTH];
  logic [3:0]           slot_full;
  logic [1:0]           write_slot;
  logic [2:0]           write_beat;
  logic [1:0]           start_slot;
  logic [1:0]           pop_slot;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < ENGINE_DUMP_DEPTH; slot++) begin
      if (beat_valid && write_slot == 2'(slot)) begin
        case (write_beat)
          3'd0:    slot_data[slot][127:0]   <= beat_data;
          3'd1:    slot_data[slot][255:128] <= beat_data;
          3'd2:    slot_data[slot][383:256] <= beat_data;
          3'd3:    slot_data[slot][503:384] <= beat_data[119:0];
          default: slot_data[slot][529:504] <= beat_data[25:0];
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full  <= '0;
      write_slot <= '0;
      write_beat <= '0;
      start_slot <= '0;
      pop_slot   <= '0;
    end else begin
      if (beat_valid) begin
        if (write_beat == 3'd4) begin
          write_beat             <= '0;
          write_slot             <= write_slot + 2'd1;
          slot_full[write_slot]  <= 1'b1;
        end else begin
          write_beat <= write_beat + 3'd1;
        end
      end
      if (start) begin
        start_slot <= start_slot + 2'd1;
      end
      if (pop) begin
        slot_full[pop_slot] <= 1'b0;
        pop_slot            <= pop_slot + 2'd1;
      end
    end
  end

  // a started record stays full until popped, so the head is the start slot
  // only while it is full and not the record still being combined
  logic [3:0] slot_started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_started <= '0;
    end else begin
      if (start) begin
        slot_started[start_slot] <= 1'b1;
      end
      if (pop) begin
        slot_started[pop_slot] <= 1'b0;
      end
    end
  end

  assign head_valid   = slot_full[start_slot] && !slot_started[start_slot];
  assign head_slot    = start_slot;
  assign head_channel = slot_data[start_slot][496:488];

  // --------------------------------------------------------------------------
  // Record being combined
  // --------------------------------------------------------------------------

  logic [SLOT_BITS-1:0] record;
  logic [2:0]           tap;
  logic [4:0]           boc11_index;

  assign record = slot_data[read_slot];

  // value 2t+c takes accumulators 4t+c (BOC(1,1)) and 4t+2+c (BOC(6,1))
  assign tap         = value_index[3:1];
  assign boc11_index = {tap, 2'b00} + {4'b0000, value_index[0]};

  always_comb begin
    value_boc11 = '0;
    value_boc61 = '0;
    for (int index = 0; index < ACCUMULATORS; index++) begin
      if (boc11_index == index[4:0]) begin
        value_boc11 = record[20*index +: 20];
      end
      if (boc11_index + 5'd2 == index[4:0]) begin
        value_boc61 = record[20*index +: 20];
      end
    end
  end

  // block index, dropped, underrun and tap overflow flags
  assign read_flags     = {record[503:497], record[487:480]};
  assign read_channel   = record[496:488];
  assign read_narrow    = record[511:504];
  assign read_wide      = record[519:512];
  assign read_reflected = record[527:520];
  assign read_signal    = record[529:528];

  // The checks below judge the dump queue only once its reset has acted: from a
  // random power-up state its registers hold any value until the
  // synchronous reset reaches them. This flag drives no logic.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the top sends only with a credit
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && beat_valid && write_beat == 3'd0) begin
      assert (!slot_full[write_slot]);
    end
  end

endmodule
