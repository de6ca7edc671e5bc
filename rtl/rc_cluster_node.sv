// ============================================================================
// rc_cluster_node.sv : command queue and register ring node
// ============================================================================

module rc_cluster_node
  import rc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              cluster_id,
  input  logic                    sweep_done,

  // commands
  input  logic                    cmd_valid,
  input  logic [63:0]             cmd_data,
  output logic                    cmd_credit,
  output logic                    cmd_ready,
  output logic                    command_valid,
  output logic [3:0]              command_opcode,
  output logic [6:0]              command_channel,
  output logic [43:0]             command_payload,
  input  logic                    command_pop,

  // register ring
  input  logic                    reg_in_valid,
  input  logic [REG_WIDTH-1:0]    reg_in_data,
  output logic                    reg_out_valid,
  output logic [REG_WIDTH-1:0]    reg_out_data,

  // bank registers through the update engine
  output logic                    register_valid,
  output logic                    register_write,
  output logic [1:0]              register_bank,
  output logic [6:0]              register_channel,
  output logic                    register_half,
  output logic [31:0]             register_data,
  input  logic                    register_done,
  input  logic [31:0]             register_read_data,

  // counters
  input  logic [LANES-1:0][15:0]  drop_count,
  input  logic [15:0]             overrun_count
);

  // --------------------------------------------------------------------------
  // Command queue
  // --------------------------------------------------------------------------
  localparam int ENTRY_BITS = 4 + 7 + 44;
  localparam int COUNT_BITS = $clog2(CLUSTER_CMD_DEPTH) + 1;

  logic [CLUSTER_CMD_DEPTH-1:0][ENTRY_BITS-1:0]  queue;
  logic [COUNT_BITS-1:0]                         count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + cmd_valid - command_pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CLUSTER_CMD_DEPTH - 1; i++) begin
      if (command_pop) begin
        queue[i] <= queue[i + 1];
      end
    end
    if (cmd_valid) begin
      queue[count - command_pop] <= {cmd_data[63:60], cmd_data[57:51], cmd_data[43:0]};
    end
  end

  assign command_valid   = (count != '0);
  assign command_opcode  = queue[0][54:51];
  assign command_channel = queue[0][50:44];
  assign command_payload = queue[0][43:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_credit <= 1'b0;
      cmd_ready  <= 1'b0;
    end else begin
      cmd_credit <= command_pop;
      cmd_ready  <= sweep_done;
    end
  end

  // The checks below judge the node only once its reset has acted: from a
  // random power-up state its registers hold any value until the
  // synchronous reset reaches them. This flag drives no logic.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  no_command_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(cmd_valid && !command_pop && (count == COUNT_BITS'(CLUSTER_CMD_DEPTH))));

  // --------------------------------------------------------------------------
  // Register decode
  // --------------------------------------------------------------------------
  logic [15:0]  in_address;
  logic         in_write;
  logic         owned;
  logic         bank_word;
  logic         status_page;
  logic         drop_register;
  logic         overrun_register;
  logic         status_register;
  logic [31:0]  status_data;

  assign in_address       = reg_in_data[REG_ADDR_LSB +: 16];
  assign in_write         = reg_in_data[REG_WRITE_BIT];
  assign owned            = reg_in_valid && !reg_in_data[REG_DONE_BIT]
                         && (in_address[15:13] == {1'b0, cluster_id});
  assign bank_word        = !in_address[12] && (in_address[9:8] == 2'd0);
  assign status_page      = in_address[12] && (in_address[11:3] == 9'd0);
  assign drop_register    = status_page && (in_address[2:0] < 3'(LANES));
  assign overrun_register = status_page && (in_address[2:0] == 3'd4);
  assign status_register  = status_page && (in_address[2:0] == 3'd5);

  always_comb begin
    status_data = '0;
    if (drop_register) begin
      status_data[15:0] = drop_count[in_address[1:0]];
    end else if (overrun_register) begin
      status_data[15:0] = overrun_count;
    end else if (status_register) begin
      status_data[1:0] = cluster_id;
      status_data[8]   = sweep_done;
    end
  end

  // --------------------------------------------------------------------------
  // Packet handling
  // --------------------------------------------------------------------------
  // A bank access holds the packet until the update engine is done. The
  // read-only registers answer in the next cycle, and a write to them or an
  // unmapped address comes back with error set and data 0.
  logic                   holding;
  logic [REG_WIDTH-1:0]   held_packet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding        <= 1'b0;
      register_valid <= 1'b0;
      reg_out_valid  <= 1'b0;
    end else begin
      reg_out_valid <= 1'b0;
      if (register_done) begin
        holding        <= 1'b0;
        register_valid <= 1'b0;
        reg_out_valid  <= 1'b1;
      end else if (owned && bank_word) begin
        holding        <= 1'b1;
        register_valid <= 1'b1;
      end else if (reg_in_valid) begin
        reg_out_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (owned && bank_word) begin
      held_packet      <= reg_in_data;
      register_write   <= in_write;
      register_bank    <= in_address[11:10];
      register_channel <= in_address[7:1];
      register_half    <= in_address[0];
      register_data    <= reg_in_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (register_done) begin
      reg_out_data                 <= held_packet;
      reg_out_data[REG_DONE_BIT]   <= 1'b1;
      reg_out_data[REG_ERROR_BIT]  <= 1'b0;
      if (!held_packet[REG_WRITE_BIT]) begin
        reg_out_data[31:0] <= register_read_data;
      end
    end else if (owned) begin
      reg_out_data                 <= reg_in_data;
      reg_out_data[REG_DONE_BIT]   <= 1'b1;
      if (in_write || !(drop_register || overrun_register || status_register)) begin
        reg_out_data[REG_ERROR_BIT] <= 1'b1;
        reg_out_data[31:0]          <= '0;
      end else begin
        reg_out_data[REG_ERROR_BIT] <= 1'b0;
        reg_out_data[31:0]          <= status_data;
      end
    end else begin
      reg_out_data <= reg_in_data;
    end
  end

  one_packet: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(holding && reg_in_valid));

endmodule
