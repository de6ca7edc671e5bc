// ============================================================================
// rc_combiner.sv : record start and BOC weight combination
// ============================================================================

module rc_combiner (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                decision_phase,
  input  logic                sweep_done,

  // dump queue
  input  logic                head_valid,
  input  logic [1:0]          head_slot,
  input  logic [8:0]          head_channel,
  input  logic                head_in_use,
  input  logic                head_held_by_command,
  output logic                start,
  output logic                start_pending,
  output logic [8:0]          start_channel,
  output logic [1:0]          read_slot,
  output logic [3:0]          value_index,
  input  logic [19:0]         value_boc11,
  input  logic [19:0]         value_boc61,
  input  logic [14:0]         read_flags,
  input  logic [8:0]          read_channel,
  input  logic [7:0]          read_narrow,
  input  logic [7:0]          read_wide,
  input  logic [7:0]          read_reflected,
  input  logic [1:0]          read_signal,
  output logic                pop,
  output logic                record_held,

  // memories
  output logic                state_read,
  output logic [8:0]          state_channel,
  input  logic [127:0]        state_data,
  output logic                history_read,
  output logic [8:0]          history_channel,
  input  logic                history_valid,
  output logic                history_capture,

  // combined values to the smoother
  output logic                combined_valid,
  output logic [3:0]          combined_index,
  output logic signed [19:0]  combined_value,
  output logic [3:0]          combined_shift,
  output logic [8:0]          combined_channel,

  // front slot, handed to an estimator context
  input  logic                context_available,
  output logic                front_valid,
  output logic [8:0]          front_channel,
  output logic                deposit,
  output logic [1:0]          front_signal,
  output logic [7:0]          front_narrow,
  output logic [7:0]          front_wide,
  output logic [7:0]          front_reflected,
  output logic [15:0]         front_flags,
  output logic [11:0]         front_tau,
  output logic [15:0]         front_d,
  output logic [15:0]         front_rho,
  output logic [15:0]         front_beta,
  output logic [3:0]          front_shift,
  output logic [1:0]          front_iterations
);

  function automatic logic signed [19:0] saturate_20(input logic signed [23:0] value);
    if (value > 24'sd524287) begin
      return 20'sh7ffff;
    end else if (value < -24'sd524288) begin
      return 20'sh80000;
    end
    return value[19:0];
  endfunction

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------

  logic        front_ready;
  logic        started;
  logic        select_active;
  logic [3:0]  select_index;
  logic        held_counted;

  // Starts are decided a cycle ahead to keep the in-use compare off the
  // memory address path. Only a start changes the head, and a deposit in
  // that cycle empties the front slot, so the decision still holds.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= decision_phase && sweep_done && head_valid && !head_in_use &&
               !head_held_by_command && (!front_valid || context_available);
    end
  end

  assign record_held = decision_phase && sweep_done && head_valid && head_in_use && !held_counted;

  assign state_read    = start;
  assign state_channel = head_channel;

  // the record holds its channel before the front slot is loaded
  always_ff @(posedge clk) begin
    if (start) begin
      start_channel <= head_channel;
    end
  end

  assign start_pending = started || (select_active && select_index == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started       <= 1'b0;
      select_active <= 1'b0;
      select_index  <= '0;
      held_counted  <= 1'b0;
    end else begin
      started <= start;
      if (started) begin
        select_active <= 1'b1;
        select_index  <= '0;
      end else if (select_active) begin
        select_active <= select_index != 4'd11;
        select_index  <= select_index + 4'd1;
      end
      if (start) begin
        held_counted <= 1'b0;
      end else if (record_held) begin
        held_counted <= 1'b1;
      end
    end
  end

  // the next record starts while value 11 is still being read, so its slot
  // moves in with the select counter
  logic [1:0] started_slot;

  always_ff @(posedge clk) begin
    if (start) begin
      started_slot <= head_slot;
    end
    if (started) begin
      read_slot <= started_slot;
    end
  end

  assign value_index     = select_index;
  assign pop             = select_active && select_index == 4'd11;
  assign history_read    = select_active && select_index == 4'd1;
  assign history_channel = front_channel;

  // --------------------------------------------------------------------------
  // Front slot
  // --------------------------------------------------------------------------

  logic load_front;

  assign load_front = select_active && select_index == 4'd0;
  assign deposit    = front_valid && front_ready && context_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      front_ready <= 1'b0;
    end else begin
      if (load_front) begin
        front_valid <= 1'b1;
        front_ready <= 1'b0;
      end else if (deposit) begin
        front_valid <= 1'b0;
      end
      if (pop) begin
        front_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_front) begin
      front_channel        <= read_channel;
      front_signal         <= read_signal;
      front_narrow         <= read_narrow;
      front_wide           <= read_wide;
      front_reflected      <= read_reflected;
      front_flags[14:0]    <= read_flags;
      front_tau            <= state_data[51:40];
      front_d              <= state_data[67:52];
      front_rho            <= state_data[83:68];
      front_beta           <= state_data[99:84];
      front_shift          <= state_data[103:100];
      front_iterations     <= state_data[105:104];
    end
    if (select_active && select_index == 4'd3) begin
      front_flags[15] <= !history_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Combiner pipeline
  // --------------------------------------------------------------------------

  logic               value_valid;
  logic [3:0]         value_number;
  logic signed [19:0] boc11;
  logic signed [19:0] boc61;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= select_active;
    end
    value_number <= select_index;
    boc11        <= value_boc11;
    boc61        <= value_boc61;
  end

  // products, ready two cycles after the operands
  logic signed [35:0] rho_product;
  logic signed [35:0] beta_product;
  logic               product_valid [1:2];
  logic [3:0]         product_index [1:2];
  logic [3:0]         product_shift [1:2];
  logic [8:0]         product_channel [1:2];

  rc_multiplier #(.A_WIDTH(20), .B_WIDTH(16), .B_SIGNED(1'b0), .SLICE(6)) u_rho (
    .clk     (clk),
    .a       (boc11),
    .b       (front_rho),
    .product (rho_product)
  );

  rc_multiplier #(.A_WIDTH(20), .B_WIDTH(16), .B_SIGNED(1'b0), .SLICE(6)) u_beta (
    .clk     (clk),
    .a       (boc61),
    .b       (front_beta),
    .product (beta_product)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid[1] <= 1'b0;
      product_valid[2] <= 1'b0;
    end else begin
      product_valid[1] <= value_valid;
      product_valid[2] <= product_valid[1];
    end
    product_index[1]   <= value_number;
    product_shift[1]   <= front_shift;
    product_channel[1] <= front_channel;
    product_index[2]   <= product_index[1];
    product_shift[2]   <= product_shift[1];
    product_channel[2] <= product_channel[1];
  end

  // difference and saturation
  logic signed [37:0] weighted_difference;

  assign weighted_difference = 38'(rho_product) - 38'(beta_product);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combined_valid <= 1'b0;
    end else begin
      combined_valid <= product_valid[2];
    end
    combined_index   <= product_index[2];
    combined_value   <= saturate_20(weighted_difference[37:14]);
    combined_shift   <= product_shift[2];
    combined_channel <= product_channel[2];
  end

  // The history word reaches the smoother one cycle ahead of value 0, in the
  // cycle in which the record before takes its value 11.
  logic history_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_pending <= 1'b0;
      history_capture <= 1'b0;
    end else begin
      history_pending <= history_read;
      history_capture <= history_pending;
    end
  end

endmodule
