// ============================================================================
// rc_command_split.sv : command queue and in-order dispatch
// ============================================================================

module rc_command_split
  import rc_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,

  // north pins
  input  logic        cmd_valid,
  input  logic [63:0] cmd_data,
  output logic        cmd_ready,

  // partitions: 0 to 3 the clusters, 4 the engine
  input  logic [4:0]  partition_ready,
  input  logic [4:0]  partition_credit,
  output logic [4:0]  partition_valid,
  output logic [63:0] partition_data,

  output logic [15:0] unknown_commands
);

  localparam int QUEUE_DEPTH = 4;

  logic            port_valid;
  logic [63:0]     port_data;
  logic [4:0]      ready_q;
  logic [4:0]      credit_q;
  logic            ready_delay1;
  logic            ready_delay2;

  logic [3:0]      port_opcode;
  logic            port_known;
  logic            port_unknown;
  logic            port_to_cluster;
  logic            port_to_engine;
  logic [4:0]      port_destination;

  logic [68:0]     head;
  logic [2:0]      count;
  logic [4:0]      destination;
  logic [4:0]      has_credit;
  logic            send;
  logic [4:0][2:0] credits;
  logic [4:0]      space_needed;

  // --------------------------------------------------------------------------
  // Port and partition-side registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      ready_q    <= '0;
      credit_q   <= '0;
    end else begin
      port_valid <= cmd_valid;
      ready_q    <= partition_ready;
      credit_q   <= partition_credit;
    end
  end

  always_ff @(posedge clk_core) begin
    port_data <= cmd_data;
  end

  // --------------------------------------------------------------------------
  // Opcode check and destination
  // --------------------------------------------------------------------------
  // NOP and unknown opcodes never enter the queue. The destination is decoded
  // here and queued with the command, to keep the decode off the send path.
  assign port_opcode     = port_data[63:60];
  assign port_known      = port_valid && port_opcode >= OP_CARRIER_FREQ && port_opcode <= OP_LOOP;
  assign port_unknown    = port_valid && port_opcode > OP_LOOP;
  assign port_to_cluster = port_opcode <= OP_CHIPS;
  assign port_to_engine  = port_opcode == OP_SETUP || port_opcode >= OP_WEIGHTS;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      port_destination[k] = port_to_cluster && port_data[59:58] == 2'(k);
    end
    port_destination[4] = port_to_engine;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      unknown_commands <= '0;
    end else if (port_unknown && unknown_commands != 16'hffff) begin
      unknown_commands <= unknown_commands + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------
  rc_queue #(
    .WIDTH (69),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .push      (port_known),
    .push_data ({port_destination, port_data}),
    .pop       (send),
    .head      (head),
    .count     (count)
  );

  // --------------------------------------------------------------------------
  // Credit check
  // --------------------------------------------------------------------------
  assign destination = head[68:64];

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      has_credit[k] = credits[k] != '0;
    end
  end

  // Commands leave in arrival order, so the head waits for every one of its
  // destinations to hold a credit.
  assign send = count != '0 && (destination & ~has_credit) == '0;

  // --------------------------------------------------------------------------
  // Dispatch and credits
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      partition_valid <= '0;
      for (int k = 0; k < 4; k++) begin
        credits[k] <= 3'(CLUSTER_CMD_DEPTH);
      end
      credits[4] <= 3'(ENGINE_CMD_DEPTH);
    end else begin
      partition_valid <= send ? destination : 5'd0;
      for (int k = 0; k < 5; k++) begin
        credits[k] <= credits[k] - 3'(send && destination[k]) + 3'(credit_q[k]);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    partition_data <= head[63:0];
  end

  // --------------------------------------------------------------------------
  // Ready with a latency of 2 cycles
  // --------------------------------------------------------------------------
  // A word may still arrive for each of the last three ready cycles, and one
  // more for the ready being decided, so all of them need room in the queue.
  // A command leaving in this cycle is not counted, to keep the path short.
  assign space_needed = 5'(count) + 5'(port_known)
                      + 5'(cmd_ready) + 5'(ready_delay1) + 5'(ready_delay2);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cmd_ready    <= 1'b0;
      ready_delay1 <= 1'b0;
      ready_delay2 <= 1'b0;
    end else begin
      cmd_ready    <= &ready_q && space_needed < 5'(QUEUE_DEPTH);
      ready_delay1 <= cmd_ready;
      ready_delay2 <= ready_delay1;
    end
  end

endmodule
