// ============================================================================
// rc_engine_node.sv : engine command queue and register ring node
// ============================================================================

module rc_engine_node
  import rc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            phase,
  input  logic                  sweep_done,

  // commands from the port register
  input  logic                  cmd_valid,
  input  logic [63:0]           cmd_data,
  output logic                  cmd_taken,

  // register ring
  input  logic                  reg_in_valid,
  input  logic [REG_WIDTH-1:0]  reg_in_data,
  output logic                  reg_out_valid,
  output logic [REG_WIDTH-1:0]  reg_out_data,

  // event counts
  input  logic                  record_done,
  input  logic                  record_held,

  // channel of the waiting operation
  output logic                  holds_channel,
  output logic [8:0]            channel,
  input  logic                  channel_in_use,

  // estimator state in the service slot
  output logic                  state_request,
  input  logic                  state_grant,
  output logic                  state_write,
  output logic [127:0]          state_write_data,
  input  logic [127:0]          state_data,

  // shape table in the service slot
  output logic                  table_request,
  input  logic                  table_grant,
  output logic                  table_write,
  output logic [7:0]            table_address,
  output logic [63:0]           table_write_data,
  input  logic [63:0]           table_data,

  // tap history clear
  output logic                  history_clear
);

  localparam logic [1:0] OPERATION_NONE  = 2'd0;
  localparam logic [1:0] OPERATION_STATE = 2'd1;
  localparam logic [1:0] OPERATION_TABLE = 2'd2;
  localparam logic [1:0] OPERATION_CLEAR = 2'd3;

  localparam logic [12:0] ADDRESS_PROCESSED = 13'h1000;
  localparam logic [12:0] ADDRESS_HELD      = 13'h1001;
  localparam logic [12:0] ADDRESS_STATUS    = 13'h1002;

  // --------------------------------------------------------------------------
  // Command queue
  // --------------------------------------------------------------------------

  logic [44:0] command_entry [ENGINE_CMD_DEPTH];
  logic [1:0]  command_write;
  logic [1:0]  command_read;
  logic [2:0]  command_count;
  logic        command_valid;
  logic [3:0]  command_opcode;
  logic [8:0]  command_channel;
  logic [31:0] command_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_write <= '0;
      command_read  <= '0;
      command_count <= '0;
    end else begin
      if (cmd_valid) begin
        command_write <= command_write + 2'd1;
      end
      if (cmd_taken) begin
        command_read <= command_read + 2'd1;
      end
      command_count <= command_count + {2'd0, cmd_valid} - {2'd0, cmd_taken};
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      command_entry[command_write] <= {cmd_data[63:51], cmd_data[31:0]};
    end
  end

  assign command_valid   = command_count != 3'd0;
  assign command_opcode  = command_entry[command_read][44:41];
  assign command_channel = command_entry[command_read][40:32];
  assign command_payload = command_entry[command_read][31:0];

  // The checks below judge the node only once its reset has acted: from a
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
    if (rst_n && reset_seen && cmd_valid) begin
      assert (command_count != 3'd4);
    end
  end

  // --------------------------------------------------------------------------
  // Register packet
  // --------------------------------------------------------------------------

  logic                 packet_held;
  logic [REG_WIDTH-1:0] packet;
  logic                 arriving_own;
  logic [12:0]          arriving_address;
  logic                 arriving_table;
  logic                 arriving_state;

  assign arriving_own     = reg_in_valid && !reg_in_data[REG_DONE_BIT] &&
                            reg_in_data[REG_ADDR_LSB+15:REG_ADDR_LSB+13] == UNIT_ENGINE;
  assign arriving_address = reg_in_data[REG_ADDR_LSB+12:REG_ADDR_LSB];
  assign arriving_table   = arriving_address[12:9] == 4'd0;
  assign arriving_state   = arriving_address[12:11] == 2'b01;

  logic        packet_write;
  logic [12:0] packet_address;
  logic [31:0] packet_data;

  assign packet_write   = packet[REG_WRITE_BIT];
  assign packet_address = packet[REG_ADDR_LSB+12:REG_ADDR_LSB];
  assign packet_data    = packet[REG_DATA_LSB+31:REG_DATA_LSB];

  // counters and status answer at once
  logic [31:0] records_processed;
  logic [31:0] records_held;
  logic [31:0] direct_value;
  logic        direct_error;

  always_comb begin
    direct_error = reg_in_data[REG_WRITE_BIT];
    direct_value = '0;
    case (arriving_address)
      ADDRESS_PROCESSED: direct_value = records_processed;
      ADDRESS_HELD:      direct_value = records_held;
      ADDRESS_STATUS:    direct_value = {23'd0, sweep_done, 8'd0};
      default:           direct_error = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      records_processed <= '0;
      records_held      <= '0;
    end else begin
      records_processed <= records_processed + {31'd0, record_done};
      records_held      <= records_held + {31'd0, record_held};
    end
  end

  // --------------------------------------------------------------------------
  // Operation
  // --------------------------------------------------------------------------

  logic        use_packet;
  logic        packet_chosen;
  logic [1:0]  operation;
  logic [1:0]  operation_step;
  logic        operation_packet;
  logic        operation_done;
  logic        packet_done;
  logic [31:0] answer;

  assign use_packet = operation_step != 2'd0 ? operation_packet : packet_chosen;

  // Switch between the held packet and the queued command only at phase 3,
  // after the round's writes, so that a request or clear and the completion
  // decided in one round all act on the same one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_chosen <= 1'b0;
    end else if (phase == 4'd3) begin
      packet_chosen <= packet_held && !packet_done;
    end
  end

  always_comb begin
    if (use_packet) begin
      operation = packet_address[12:9] == 4'd0 ? OPERATION_TABLE : OPERATION_STATE;
      channel   = packet_address[10:2];
    end else begin
      channel = command_channel;
      if (command_opcode == OP_SETUP && command_payload[14]) begin
        operation = OPERATION_CLEAR;
      end else if (command_opcode == OP_WEIGHTS || command_opcode == OP_LOOP) begin
        operation = OPERATION_STATE;
      end else begin
        operation = OPERATION_NONE;
      end
    end
  end

  assign holds_channel = (use_packet || command_valid) &&
                         (operation == OPERATION_STATE || operation == OPERATION_CLEAR);

  // State requests and clears are decided a cycle before their slot to keep
  // the in-use compare off the memory address path. In-use entries only end
  // in that cycle, since records start at phase 9. A clear takes phase 3 of
  // the tap history, because the smoother writes at phase 6 and the front
  // read is at phase 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_request <= 1'b0;
      history_clear <= 1'b0;
    end else begin
      state_request <= sweep_done && phase == 4'd11 && operation_step == 2'd0 &&
                       (use_packet || command_valid) && operation == OPERATION_STATE && !channel_in_use;
      history_clear <= sweep_done && phase == 4'd2 && !use_packet && command_valid &&
                       operation == OPERATION_CLEAR && !channel_in_use;
    end
  end

  assign table_request = sweep_done && operation_step == 2'd0 && use_packet &&
                         operation == OPERATION_TABLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation_step <= '0;
    end else if (state_grant || table_grant) begin
      operation_step <= 2'd1;
    end else if (operation_step != 2'd0) begin
      operation_step <= operation_step + 2'd1;
    end
    if (state_grant || table_grant) begin
      operation_packet <= use_packet;
    end
  end

  assign operation_done = operation_step == 2'd3;
  assign packet_done    = use_packet && operation_done;

  // read in step 0, modify in step 2, write in step 3
  logic [127:0] read_word;
  logic [127:0] modified;

  assign read_word = operation == OPERATION_TABLE ? {64'd0, table_data} : state_data;

  always_comb begin
    modified = read_word;
    if (use_packet) begin
      if (operation == OPERATION_TABLE) begin
        case (packet_address[0])
          1'b0: modified[31:0]  = packet_data;
          1'b1: modified[63:32] = packet_data;
        endcase
      end else begin
        case (packet_address[1:0])
          2'd0: modified[31:0]   = packet_data;
          2'd1: modified[63:32]  = packet_data;
          2'd2: modified[95:64]  = packet_data;
          2'd3: modified[127:96] = packet_data;
        endcase
        modified[127:106] = '0;
      end
    end else if (command_opcode == OP_WEIGHTS) begin
      modified[83:68] = command_payload[31:16];
      modified[99:84] = command_payload[15:0];
    end else begin
      modified[39:0]    = '0;
      modified[51:40]   = command_payload[17:6];
      modified[67:52]   = '0;
      modified[103:100] = command_payload[3:0];
      modified[105:104] = command_payload[5:4];
    end
  end

  logic [127:0] write_word;

  always_ff @(posedge clk) begin
    if (operation_step == 2'd2) begin
      write_word <= modified;
      if (operation == OPERATION_TABLE) begin
        answer <= read_word[32*packet_address[0] +: 32];
      end else begin
        answer <= read_word[32*packet_address[1:0] +: 32];
      end
    end
  end

  // No write in the first cycle of a reset, in which operation_step still
  // stands at 3. The reset drops the packet's answer in that cycle, so the
  // write must not be performed either.
  logic write_operation;

  assign write_operation  = !use_packet || packet_write;
  assign state_write      = operation_done && operation == OPERATION_STATE && write_operation && rst_n;
  assign state_write_data = write_word;
  assign table_write      = operation_done && operation == OPERATION_TABLE && packet_write && rst_n;
  assign table_address    = packet_address[8:1];
  assign table_write_data = write_word[63:0];

  // --------------------------------------------------------------------------
  // Command and packet completion
  // --------------------------------------------------------------------------

  assign cmd_taken = command_valid && !use_packet &&
                     (operation == OPERATION_NONE || history_clear || operation_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_held   <= 1'b0;
      reg_out_valid <= 1'b0;
    end else begin
      if (arriving_own && (arriving_table || arriving_state)) begin
        packet_held <= 1'b1;
      end else if (packet_done) begin
        packet_held <= 1'b0;
      end
      reg_out_valid <= (reg_in_valid && !arriving_own) || (arriving_own && !(arriving_table || arriving_state)) ||
                       packet_done;
    end
  end

  always_ff @(posedge clk) begin
    if (arriving_own) begin
      packet <= reg_in_data;
    end
    if (reg_in_valid && !arriving_own) begin
      reg_out_data <= reg_in_data;
    end else if (arriving_own) begin
      reg_out_data                                    <= reg_in_data;
      reg_out_data[REG_DONE_BIT]                      <= 1'b1;
      reg_out_data[REG_ERROR_BIT]                     <= direct_error;
      if (!reg_in_data[REG_WRITE_BIT]) begin
        reg_out_data[REG_DATA_LSB+31:REG_DATA_LSB] <= direct_error ? 32'd0 : direct_value;
      end
    end else if (packet_done) begin
      reg_out_data                 <= packet;
      reg_out_data[REG_DONE_BIT]   <= 1'b1;
      if (!packet_write) begin
        reg_out_data[REG_DATA_LSB+31:REG_DATA_LSB] <= answer;
      end
    end
  end

  // one packet travels the ring at a time
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && reg_in_valid) begin
      assert (!packet_held);
    end
  end

endmodule
