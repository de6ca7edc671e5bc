// ============================================================================
// estimator_loop_slow_engine.sv : engine stand-in with a 13-cycle loop
// ============================================================================

// Takes the engine's records and commands at its ports and runs each record
// through 4 iterations whose write-back comes 13 cycles after the state read,
// one more than allowed. The estimator check must fail on it.
module rc_engine
  import rc_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 smp_block_start,
  input  logic                 dmp_valid,
  input  logic [127:0]         dmp_data,
  output logic                 dmp_credit,
  output logic                 meas_valid,
  output logic [127:0]         meas_data,
  input  logic                 meas_credit,
  input  logic                 cmd_valid,
  input  logic [63:0]          cmd_data,
  output logic                 cmd_credit,
  output logic                 cmd_ready,
  input  logic                 reg_in_valid,
  input  logic [REG_WIDTH-1:0] reg_in_data,
  output logic                 reg_out_valid,
  output logic [REG_WIDTH-1:0] reg_out_data,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  localparam int LOOP_CYCLES = 13;
  localparam int ITERATIONS  = 4;

  assign reg_out_valid = 1'b0;
  assign reg_out_data  = '0;
  assign scan_out      = '0;

  // estimator signals under the names that the harness reads
  if (1) begin : u_estimator
    logic       state_read;
    logic       state_write;
    logic [8:0] state_channel;
    logic [1:0] tag_kind [1:16];
  end

  logic [2:0] beat;
  logic [8:0] arriving;
  logic [8:0] queue [4];
  logic [2:0] count;
  logic [8:0] channel;
  logic       busy;
  logic [4:0] step;
  logic [2:0] iteration;
  logic       second_beat;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cmd_ready   <= 1'b0;
      cmd_credit  <= 1'b0;
      dmp_credit  <= 1'b0;
      meas_valid  <= 1'b0;
      beat        <= '0;
      count       <= '0;
      busy        <= 1'b0;
      second_beat <= 1'b0;
      u_estimator.state_read  <= 1'b0;
      u_estimator.state_write <= 1'b0;
    end else begin
      cmd_ready   <= 1'b1;
      cmd_credit  <= cmd_valid;
      dmp_credit  <= 1'b0;
      meas_valid  <= second_beat;
      second_beat <= 1'b0;
      u_estimator.state_read  <= 1'b0;
      u_estimator.state_write <= 1'b0;

      // records queue whole, a credit returns as one leaves the queue
      if (dmp_valid) begin
        beat <= beat == 3'd4 ? 3'd0 : beat + 3'd1;
        if (beat == 3'd3) begin
          arriving <= dmp_data[104 +: 9];
        end
      end
      if (!busy && count != 0) begin
        busy       <= 1'b1;
        channel    <= queue[0];
        step       <= '0;
        iteration  <= '0;
        dmp_credit <= 1'b1;
        queue[0:2] <= queue[1:3];
      end
      if (dmp_valid && beat == 3'd4) begin
        queue[(!busy && count != 0) ? count - 3'd1 : count] <= arriving;
      end
      count <= count + 3'(dmp_valid && beat == 3'd4) - 3'(!busy && count != 0);

      // read, write-back after the loop, next read one cycle later
      if (busy) begin
        step <= step == 5'(LOOP_CYCLES) ? 5'd0 : step + 5'd1;
        if (step == 5'd0) begin
          u_estimator.state_read    <= 1'b1;
          u_estimator.state_channel <= channel;
        end
        if (step == 5'(LOOP_CYCLES)) begin
          u_estimator.state_write   <= 1'b1;
          u_estimator.state_channel <= channel;
          iteration <= iteration + 3'd1;
          if (iteration == 3'(ITERATIONS - 1)) begin
            busy        <= 1'b0;
            meas_valid  <= 1'b1;
            second_beat <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    meas_data = {119'd0, channel};
    for (int offset = 1; offset <= 16; offset++) begin
      u_estimator.tag_kind[offset] = 2'd0;
    end
  end

endmodule
