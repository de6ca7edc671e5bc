// ============================================================================
// rc_bank_update.sv : read-modify-write of bank words
// ============================================================================

module rc_bank_update
  import rc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               sweep_done,
  input  logic               current_valid,
  input  logic [4:0]         current_slot,
  input  logic               previous_valid,
  input  logic [4:0]         previous_slot,

  // chip fills
  input  logic               fill_valid,
  input  logic [6:0]         fill_channel,
  input  logic               fill_half,
  input  logic [31:0]        fill_chips,
  output logic               fill_pop,
  input  logic               fill_pending,

  // register accesses
  input  logic               register_valid,
  input  logic               register_write,
  input  logic [1:0]         register_bank,
  input  logic [6:0]         register_channel,
  input  logic               register_half,
  input  logic [31:0]        register_data,
  output logic               register_done,
  output logic [31:0]        register_read_data,

  // commands
  input  logic               command_valid,
  input  logic [3:0]         command_opcode,
  input  logic [6:0]         command_channel,
  input  logic [43:0]        command_payload,
  output logic               command_pop,

  // bank requests to the sequencer
  output logic               update_request,
  output logic [2:0]         update_bank,
  output logic               update_write,
  output logic [6:0]         update_channel,
  output logic               update_acc_word,
  output logic [63:0]        update_data,
  output logic [11:0]        update_length,
  output logic               update_clear,
  output logic               update_half,
  output logic               update_busy,
  output logic [4:0]         update_slot,
  input  logic               update_grant,

  input  logic [3:0][63:0]   bank_read_data
);

  localparam logic [2:0] BANK_PHASE   = 3'd0;
  localparam logic [2:0] BANK_CHANNEL = 3'd2;
  localparam logic [2:0] BANK_ACC     = 3'd4;

  // channel word merges
  localparam logic [1:0] MERGE_HALF   = 2'd0;
  localparam logic [1:0] MERGE_CODE   = 2'd1;
  localparam logic [1:0] MERGE_TAPS   = 2'd2;
  localparam logic [1:0] MERGE_SETUP  = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    READ_REQUEST,
    READ_WAIT1,
    READ_WAIT2,
    MERGE,
    WRITE_REQUEST,
    ACC_WORD0,
    ACC_WORD1
  } state_t;

  state_t       state;
  logic [4:0]   todo;
  logic [2:0]   bank;
  logic [6:0]   channel;
  logic         high_half;
  logic [43:0]  data;
  logic [1:0]   merge_mode;
  logic         read_only;
  logic         from_register;
  logic         from_fill;
  logic         clear_pending;
  logic [63:0]  merged;

  // --------------------------------------------------------------------------
  // Source selection: fills, then registers, then commands
  // --------------------------------------------------------------------------
  logic register_in_use;
  logic command_in_use;

  assign register_in_use = (current_valid && (register_channel[4:0] == current_slot))
                        || (previous_valid && (register_channel[4:0] == previous_slot));
  assign command_in_use  = (current_valid && (command_channel[4:0] == current_slot))
                        || (previous_valid && (command_channel[4:0] == previous_slot));

  logic        idle;
  logic        command_acts;
  logic        take_fill;
  logic        take_register;
  logic        take_command;
  logic [4:0]  command_todo;

  assign idle          = (state == IDLE) && sweep_done;
  assign command_acts  = (command_opcode >= OP_CARRIER_FREQ) && (command_opcode <= OP_CHIPS);
  assign take_fill     = idle && fill_valid;
  assign take_register = idle && !fill_valid && register_valid
                      && !(register_write && register_in_use);
  assign take_command  = idle && !fill_valid && !take_register && command_valid
                      && !(command_acts && command_in_use);

  assign fill_pop    = take_fill;
  assign command_pop = take_command;

  // banks touched, one bit each: {acc, chip, channel, rate, phase}
  always_comb begin
    case (command_opcode)
      OP_CARRIER_FREQ:  command_todo = 5'b00010;
      OP_CODE_RATE:     command_todo = 5'b00010;
      OP_CARRIER_PHASE: command_todo = 5'b00001;
      OP_CODE_PHASE:    command_todo = 5'b00101;
      OP_TAPS:          command_todo = 5'b00100;
      OP_SETUP:         command_todo = 5'b10100;
      OP_CHIPS:         command_todo = 5'b01000;
      default:          command_todo = 5'b00000;
    endcase
  end

  // --------------------------------------------------------------------------
  // Next bank of the operation
  // --------------------------------------------------------------------------
  function automatic logic [2:0] first_bank(input logic [4:0] banks);
    first_bank = BANK_ACC;
    for (int b = 3; b >= 0; b--) begin
      if (banks[b]) begin
        first_bank = 3'(b);
      end
    end
  endfunction

  logic [4:0]  start_todo;
  logic [4:0]  todo_left;
  logic        no_write;
  logic        bank_finished;

  always_comb begin
    start_todo = command_todo;
    if (take_fill) begin
      start_todo = 5'b01000;
    end else if (take_register) begin
      start_todo = 5'(1) << register_bank;
    end
  end

  // A fill whose half is no longer pending ends after its read and writes
  // nothing, because it answers a request made before a SETUP, a CHIPS or a
  // core reset of its channel.
  assign no_write      = read_only || (from_fill && !fill_pending);
  assign bank_finished = ((state == MERGE) && no_write)
                      || ((state == WRITE_REQUEST) && update_grant)
                      || ((state == ACC_WORD1) && update_grant);
  assign todo_left     = todo & ~(5'(1) << bank);

  // --------------------------------------------------------------------------
  // Operation registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (take_fill) begin
      channel       <= fill_channel;
      high_half     <= fill_half;
      data          <= {12'd0, fill_chips};
      merge_mode    <= MERGE_HALF;
      read_only     <= 1'b0;
      from_register <= 1'b0;
      from_fill     <= 1'b1;
      clear_pending <= 1'b1;
    end else if (take_register) begin
      channel       <= register_channel;
      high_half     <= register_half;
      data          <= {12'd0, register_data};
      merge_mode    <= MERGE_HALF;
      read_only     <= !register_write;
      from_register <= 1'b1;
      from_fill     <= 1'b0;
      clear_pending <= 1'b0;
    end else if (take_command) begin
      channel       <= command_channel;
      high_half     <= (command_opcode == OP_CODE_RATE) || (command_opcode == OP_CODE_PHASE)
                    || ((command_opcode == OP_CHIPS) && command_payload[32]);
      data          <= command_payload;
      read_only     <= 1'b0;
      from_register <= 1'b0;
      from_fill     <= 1'b0;
      clear_pending <= (command_opcode == OP_CHIPS) || (command_opcode == OP_SETUP);
      case (command_opcode)
        OP_CODE_PHASE: merge_mode <= MERGE_CODE;
        OP_TAPS:       merge_mode <= MERGE_TAPS;
        OP_SETUP:      merge_mode <= MERGE_SETUP;
        default:       merge_mode <= MERGE_HALF;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Step machine
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      todo  <= '0;
      bank  <= BANK_PHASE;
    end else begin
      case (state)
        IDLE: begin
          if ((take_fill || take_register || take_command) && (start_todo != 5'd0)) begin
            todo  <= start_todo;
            bank  <= first_bank(start_todo);
            state <= (start_todo[3:0] == 4'd0) ? ACC_WORD0 : READ_REQUEST;
          end
        end

        READ_REQUEST: begin
          if (update_grant) begin
            state <= READ_WAIT1;
          end
        end

        READ_WAIT1: begin
          state <= READ_WAIT2;
        end

        READ_WAIT2: begin
          state <= MERGE;
        end

        MERGE: begin
          if (!no_write) begin
            state <= WRITE_REQUEST;
          end
        end

        default: begin
          if ((state == ACC_WORD0) && update_grant) begin
            state <= ACC_WORD1;
          end
        end
      endcase

      if (bank_finished) begin
        todo <= todo_left;
        bank <= first_bank(todo_left);
        if (todo_left == 5'd0) begin
          state <= IDLE;
        end else if (todo_left == 5'b10000) begin
          state <= ACC_WORD0;
        end else begin
          state <= READ_REQUEST;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Merge of the old word with the new fields
  // --------------------------------------------------------------------------
  logic [63:0] old_word;
  logic [63:0] half_merge;
  logic [63:0] new_word;

  assign old_word   = bank_read_data[bank[1:0]];
  assign half_merge = high_half ? {data[31:0], old_word[31:0]} : {old_word[63:32], data[31:0]};

  // TAPS sets the current offsets too while the channel is disabled, and
  // SETUP writes the reserved bit 63 as 0.
  always_comb begin
    new_word = half_merge;
    if (bank == BANK_CHANNEL) begin
      case (merge_mode)
        MERGE_CODE:  new_word = {old_word[63:12], data[43:32]};
        MERGE_TAPS:  new_word = {old_word[63:60], data[23:0],
                                 (old_word[62] ? old_word[35:12] : data[23:0]), old_word[11:0]};
        MERGE_SETUP: new_word = {1'b0, data[14:12], old_word[59:0]};
        default:     new_word = half_merge;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == MERGE) begin
      merged <= new_word;
    end
  end

  // A register read ends in MERGE, so its data leaves straight from the bank.
  assign register_read_data = high_half ? old_word[63:32] : old_word[31:0];

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  assign update_request  = (state == READ_REQUEST) || (state == WRITE_REQUEST)
                        || (state == ACC_WORD0) || (state == ACC_WORD1);
  assign update_bank     = bank;
  assign update_write    = (state != READ_REQUEST);
  assign update_channel  = channel;
  assign update_acc_word = (state == ACC_WORD1);
  assign update_data     = merged;
  assign update_length   = data[11:0];
  assign update_clear    = clear_pending;
  assign update_half     = high_half;
  assign update_busy     = (state != IDLE);
  assign update_slot     = channel[4:0];

  assign register_done   = bank_finished && from_register && (todo_left == 5'd0);

endmodule
