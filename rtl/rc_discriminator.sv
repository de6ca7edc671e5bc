// ============================================================================
// rc_discriminator.sv : double-delta discriminator and delay update
// ============================================================================

module rc_discriminator (
  input  logic                clk,
  input  logic                rst_n,

  // finished estimator context
  input  logic                result_valid,
  output logic                result_ready,
  input  logic                result_partial,
  input  logic [8:0]          result_channel,
  input  logic [1:0]          result_signal,
  input  logic [7:0]          result_reflected,
  input  logic [15:0]         result_flags,
  input  logic [39:0]         result_prompt,
  input  logic [45:0]         result_error,
  input  logic                tail_valid,
  input  logic [39:0]         tail_value,

  // state read-modify-write in the service slot
  output logic                state_request,
  input  logic                state_grant,
  output logic                state_write,
  output logic [8:0]          state_channel,
  output logic [127:0]        state_write_data,
  input  logic [127:0]        state_data,

  // channels held
  output logic                compute_busy,
  output logic [8:0]          compute_channel,
  output logic                update_busy,
  output logic [8:0]          update_channel,

  // record to the formatter
  output logic                record_valid,
  input  logic                record_accept,
  output logic [8:0]          record_channel,
  output logic [1:0]          record_signal,
  output logic [7:0]          record_reflected,
  output logic [15:0]         record_flags,
  output logic [39:0]         record_prompt,
  output logic [23:0]         record_disc,
  output logic [39:0]         record_power,
  output logic [105:0]        record_state
);

  function automatic logic signed [15:0] saturate_16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sh7fff;
    end else if (value < -17'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  logic [1:0]         signal_type;
  logic [7:0]         reflected;
  logic [15:0]        flags;
  logic signed [19:0] prompt_i;
  logic signed [19:0] prompt_q;
  logic signed [22:0] error_i;
  logic signed [22:0] error_q;
  logic [2:0]         compute_step;
  logic               compute_done;
  logic               tail_pending;
  logic               update_free;

  // step 0 and 1 load D_I D_I and D_Q D_Q, step 2 and 3 E_I D_I and E_Q D_Q,
  // and step 7 is the last sum
  assign result_ready = !compute_busy;
  assign compute_done = compute_busy && compute_step == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compute_busy <= 1'b0;
      compute_step <= '0;
    end else begin
      if (result_valid && result_ready) begin
        compute_busy <= 1'b1;
        compute_step <= '0;
      end else if (compute_done) begin
        compute_busy <= !update_free;
      end else if (compute_busy && !(compute_step == 3'd2 && tail_pending)) begin
        compute_step <= compute_step + 3'd1;
      end
    end
  end

  // A record taken before its last correction product waits in step 2 for
  // that term, which the tail brings 4 cycles after the hand-off.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_pending <= 1'b0;
    end else if (result_valid && result_ready) begin
      tail_pending <= result_partial;
    end else if (tail_valid) begin
      tail_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_ready) begin
      compute_channel <= result_channel;
      signal_type     <= result_signal;
      reflected       <= result_reflected;
      flags           <= result_flags;
      prompt_i        <= result_prompt[19:0];
      prompt_q        <= result_prompt[39:20];
      error_i         <= result_error[22:0];
      error_q         <= result_error[45:23];
    end else if (tail_valid) begin
      error_i <= error_i + 23'($signed(tail_value[19:0]));
      error_q <= error_q + 23'($signed(tail_value[39:20]));
    end
  end

  // registered operands, with the sum that each product goes to
  logic signed [22:0] operand_a;
  logic signed [19:0] operand_b;
  logic               operand_load;
  logic               sum_valid [1:3];
  logic [1:0]         sum_kind  [1:3];

  assign operand_load = compute_busy && compute_step < 3'd4 && !(compute_step == 3'd2 && tail_pending);

  always_ff @(posedge clk) begin
    case (compute_step[1:0])
      2'd0:    operand_a <= 23'(prompt_i);
      2'd1:    operand_a <= 23'(prompt_q);
      2'd2:    operand_a <= error_i;
      default: operand_a <= error_q;
    endcase
    operand_b <= compute_step[0] ? prompt_q : prompt_i;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 3; stage++) begin
        sum_valid[stage] <= 1'b0;
      end
    end else begin
      sum_valid[1] <= operand_load;
      sum_valid[2] <= sum_valid[1];
      sum_valid[3] <= sum_valid[2];
    end
    sum_kind[1] <= compute_step[1:0];
    sum_kind[2] <= sum_kind[1];
    sum_kind[3] <= sum_kind[2];
  end

  logic signed [42:0] product;
  logic signed [43:0] disc_sum;
  logic signed [43:0] power_sum;

  rc_multiplier #(.A_WIDTH(23), .B_WIDTH(20), .B_SIGNED(1'b1), .SLICE(5)) u_product (
    .clk     (clk),
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
  );

  // kind 0 and 2 start a sum, 1 and 3 add to it
  always_ff @(posedge clk) begin
    if (sum_valid[3] && !sum_kind[3][1]) begin
      power_sum <= (sum_kind[3][0] ? power_sum : 44'sd0) + 44'(product);
    end
    if (sum_valid[3] && sum_kind[3][1]) begin
      disc_sum <= (sum_kind[3][0] ? disc_sum : 44'sd0) + 44'(product);
    end
  end

  // --------------------------------------------------------------------------
  // Delay update
  // --------------------------------------------------------------------------

  // |E| < 3 * 2^20 and |D| <= 2^19, so disc always fits in 24 bits and needs
  // no saturation
  logic               update_valid;
  logic               update_written;
  logic [1:0]         update_step;
  logic signed [23:0] disc;
  logic signed [15:0] delay_next;

  assign update_free = !update_valid || record_accept;
  assign update_busy = update_valid && !update_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid   <= 1'b0;
      update_written <= 1'b0;
      update_step    <= '0;
    end else begin
      if (compute_done && update_free) begin
        update_valid   <= 1'b1;
        update_written <= 1'b0;
        update_step    <= '0;
      end else if (record_accept) begin
        update_valid <= 1'b0;
      end else if (state_grant) begin
        update_step <= 2'd1;
      end else if (update_step != 2'd0) begin
        update_step    <= update_step + 2'd1;
        update_written <= update_written || update_step == 2'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compute_done && update_free) begin
      update_channel   <= compute_channel;
      record_signal    <= signal_type;
      record_reflected <= reflected;
      record_flags     <= flags;
      record_prompt    <= {prompt_q, prompt_i};
      disc             <= disc_sum[43:20];
      record_power     <= power_sum[39:0];
    end
  end

  assign delay_next = saturate_16(17'($signed(state_data[67:52])) + 17'(disc >>> 8));

  always_ff @(posedge clk) begin
    if (update_step == 2'd2) begin
      record_state <= {state_data[105:68], delay_next, state_data[51:0]};
    end
  end

  assign state_request    = update_busy && update_step == 2'd0;
  assign state_write      = update_step == 2'd3;
  assign state_channel    = update_channel;
  assign state_write_data = {22'd0, record_state};

  assign record_valid   = update_valid && update_written;
  assign record_channel = update_channel;
  assign record_disc    = disc;

  // The checks below judge the discriminator only once its reset has acted: from a
  // random power-up state its registers hold any value until the
  // synchronous reset reaches them. This flag drives no logic.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a tail term always finds its record waiting in step 2
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && tail_valid) begin
      assert (compute_busy && tail_pending && compute_step == 3'd2);
    end
  end

endmodule
