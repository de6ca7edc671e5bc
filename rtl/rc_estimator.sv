// ============================================================================
// rc_estimator.sv : multipath estimator and tap correction
// ============================================================================

// Each of the 4 contexts starts one pass in every turn of the 12-phase wheel,
// at phase 3k. A pass uses each shared unit at fixed offsets, and every pair
// of offsets on one unit differs by an amount that is not a multiple of 3, so
// passes of different contexts never meet there. Every phase that is a
// multiple of 3 stays free on the memories for the other users.

module rc_estimator (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [3:0]          phase,

  // record from the front slot
  input  logic                deposit,
  input  logic [8:0]          deposit_channel,
  input  logic [1:0]          deposit_signal,
  input  logic [7:0]          deposit_narrow,
  input  logic [7:0]          deposit_wide,
  input  logic [7:0]          deposit_reflected,
  input  logic [15:0]         deposit_flags,
  input  logic [11:0]         deposit_tau,
  input  logic [15:0]         deposit_d,
  input  logic [15:0]         deposit_rho,
  input  logic [15:0]         deposit_beta,
  input  logic [3:0]          deposit_shift,
  input  logic [1:0]          deposit_iterations,
  output logic                context_available,

  // channels held
  output logic [3:0]          context_busy,
  output logic [35:0]         context_channels,

  // shape table
  output logic                table_read,
  output logic [7:0]          table_address,
  input  logic [63:0]         table_data,

  // estimator state
  output logic                state_read,
  output logic                state_write,
  output logic [8:0]          state_channel,
  output logic [127:0]        state_write_data,
  input  logic [127:0]        state_data,

  // tap history
  output logic                history_read,
  output logic [8:0]          history_channel,
  input  logic [255:0]        history_data,

  // finished record to the discriminator
  output logic                result_valid,
  input  logic                result_ready,
  output logic                result_partial,
  output logic [8:0]          result_channel,
  output logic [1:0]          result_signal,
  output logic [7:0]          result_reflected,
  output logic [15:0]         result_flags,
  output logic [39:0]         result_prompt,
  output logic [45:0]         result_error,

  // last error term of a record handed over before its last product
  output logic                tail_valid,
  output logic [39:0]         tail_value
);

  localparam logic [1:0] PASS_ITERATION = 2'd0;
  localparam logic [1:0] PASS_EARLY     = 2'd1;
  localparam logic [1:0] PASS_LATE      = 2'd2;

  localparam int CONTEXTS = 4;
  localparam int OFFSETS  = 16;

  function automatic logic signed [19:0] saturate_20(input logic signed [23:0] value);
    if (value > 24'sd524287) begin
      return 20'sh7ffff;
    end else if (value < -24'sd524288) begin
      return 20'sh80000;
    end
    return value[19:0];
  endfunction

  function automatic logic signed [15:0] saturate_16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sh7fff;
    end else if (value < -17'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // table delay |tau + delta| limited to 4095
  function automatic logic [11:0] table_delay(input logic [11:0] tau, input logic signed [12:0] delta);
    logic signed [13:0] sum;
    logic [12:0]        magnitude;
    sum       = $signed({2'b00, tau}) + 14'(delta);
    magnitude = sum[13] ? 13'(-sum) : sum[12:0];
    return magnitude > 13'd4095 ? 12'd4095 : magnitude[11:0];
  endfunction

  // reflected delay step toward 16 times the reflected offset
  function automatic logic [11:0] next_tau(input logic [11:0] tau, input logic [7:0] reflected);
    logic signed [12:0] error;
    logic signed [12:0] step;
    logic signed [13:0] moved;
    error = $signed({1'b0, reflected, 4'b0000}) - $signed({1'b0, tau});
    step  = error >>> 2;
    if (step > 13'sd64) begin
      step = 13'sd64;
    end else if (step < -13'sd64) begin
      step = -13'sd64;
    end
    moved = $signed({2'b00, tau}) + 14'(step);
    if (moved < 0) begin
      return 12'd0;
    end else if (moved > 14'sd4095) begin
      return 12'd4095;
    end
    return moved[11:0];
  endfunction

  // --------------------------------------------------------------------------
  // Contexts
  // --------------------------------------------------------------------------

  logic                busy          [CONTEXTS];
  logic                finished      [CONTEXTS];
  logic [2:0]          passes        [CONTEXTS];
  logic [8:0]          channel       [CONTEXTS];
  logic [1:0]          signal_type   [CONTEXTS];
  logic [7:0]          narrow        [CONTEXTS];
  logic [7:0]          wide          [CONTEXTS];
  logic [7:0]          reflected     [CONTEXTS];
  logic [15:0]         flags         [CONTEXTS];
  logic [11:0]         tau           [CONTEXTS];
  logic [15:0]         direct_delay  [CONTEXTS];
  logic [15:0]         rho           [CONTEXTS];
  logic [15:0]         beta          [CONTEXTS];
  logic [3:0]          shift         [CONTEXTS];
  logic [1:0]          iterations    [CONTEXTS];
  logic signed [19:0]  prompt_i      [CONTEXTS];
  logic signed [19:0]  prompt_q      [CONTEXTS];
  logic signed [22:0]  error_i       [CONTEXTS];
  logic signed [22:0]  error_q       [CONTEXTS];

  // --------------------------------------------------------------------------
  // Pass pipeline tags
  // --------------------------------------------------------------------------

  logic       pass_start;
  logic [1:0] phase_context;
  logic [1:0] pass_kind;
  logic       pass_last;

  logic       tag_valid   [1:OFFSETS];
  logic [1:0] tag_context [1:OFFSETS];
  logic [1:0] tag_kind    [1:OFFSETS];
  logic       tag_last    [1:OFFSETS];
  logic       tag_handed  [12:15];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int offset = 1; offset <= OFFSETS; offset++) begin
        tag_valid[offset] <= 1'b0;
      end
    end else begin
      tag_valid[1] <= pass_start;
      for (int offset = 2; offset <= OFFSETS; offset++) begin
        tag_valid[offset] <= tag_valid[offset-1];
      end
    end
    tag_context[1] <= phase_context;
    tag_kind[1]    <= pass_kind;
    tag_last[1]    <= pass_last;
    for (int offset = 2; offset <= OFFSETS; offset++) begin
      tag_context[offset] <= tag_context[offset-1];
      tag_kind[offset]    <= tag_kind[offset-1];
      tag_last[offset]    <= tag_last[offset-1];
    end
  end

  // --------------------------------------------------------------------------
  // Hand-off and deposit
  // --------------------------------------------------------------------------

  // A context that waits with its whole error goes first. Otherwise a context
  // is handed over at offset 11 of its last pass, before its last product, so
  // that it can take the next record in time for its pass in the next turn.
  // The discriminator then adds that product from the tail at offset 15.
  logic       finishing;
  logic       handoff;
  logic [1:0] handoff_context;
  logic signed [22:0] error_next_i;
  logic signed [22:0] error_next_q;

  assign finishing = tag_valid[11] && tag_kind[11] == PASS_LATE;

  always_comb begin
    result_valid    = finishing;
    result_partial  = finishing;
    handoff_context = tag_context[11];
    for (int index = CONTEXTS - 1; index >= 0; index--) begin
      if (finished[index]) begin
        result_valid    = 1'b1;
        result_partial  = 1'b0;
        handoff_context = index[1:0];
      end
    end
  end

  assign handoff = result_valid && result_ready;

  always_ff @(posedge clk) begin
    tag_handed[12] <= handoff && result_partial;
    for (int offset = 13; offset <= 15; offset++) begin
      tag_handed[offset] <= tag_handed[offset-1];
    end
  end

  // a context handed off in this cycle takes the deposit, else the lowest idle one
  logic [1:0] idle_context;
  logic [1:0] deposit_context;
  logic [3:0] available;

  always_comb begin
    idle_context = '0;
    for (int index = CONTEXTS - 1; index >= 0; index--) begin
      available[index] = !busy[index];
      if (available[index]) begin
        idle_context = index[1:0];
      end
    end
  end

  assign deposit_context   = handoff ? handoff_context : idle_context;
  assign context_available = (|available) || handoff;

  assign result_channel   = channel[handoff_context];
  assign result_signal    = signal_type[handoff_context];
  assign result_reflected = reflected[handoff_context];
  assign result_flags     = flags[handoff_context];
  assign result_prompt    = {prompt_q[handoff_context], prompt_i[handoff_context]};
  assign result_error     = result_partial ? {error_next_q, error_next_i}
                                           : {error_q[handoff_context], error_i[handoff_context]};

  always_comb begin
    for (int index = 0; index < CONTEXTS; index++) begin
      context_busy[index]            = busy[index];
      context_channels[9*index +: 9] = channel[index];
    end
  end

  // --------------------------------------------------------------------------
  // Pass start
  // --------------------------------------------------------------------------

  always_comb begin
    case (phase)
      4'd0:    phase_context = 2'd0;
      4'd3:    phase_context = 2'd1;
      4'd6:    phase_context = 2'd2;
      default: phase_context = 2'd3;
    endcase
  end

  assign pass_start = (phase == 4'd0 || phase == 4'd3 || phase == 4'd6 || phase == 4'd9) &&
                      busy[phase_context] && !finished[phase_context] &&
                      passes[phase_context] != {1'b0, iterations[phase_context]} + 3'd3;

  always_comb begin
    pass_last = passes[phase_context] == {1'b0, iterations[phase_context]};
    if (passes[phase_context] <= {1'b0, iterations[phase_context]}) begin
      pass_kind = PASS_ITERATION;
    end else if (passes[phase_context] == {1'b0, iterations[phase_context]} + 3'd1) begin
      pass_kind = PASS_EARLY;
    end else begin
      pass_kind = PASS_LATE;
    end
  end

  // --------------------------------------------------------------------------
  // Shape lookup
  // --------------------------------------------------------------------------

  // Operands are taken from the context at offset 0 for lookup A (tap 0 or 3
  // in a correction) and at offset 2 for lookup B (tap 1 or 4), one cycle
  // ahead of the delay arithmetic.
  logic [11:0]        lookup_tau;
  logic signed [12:0] lookup_delta;
  logic [1:0]         lookup_signal;
  logic [1:0]         lookup_context;

  assign lookup_context = tag_context[2];

  always_ff @(posedge clk) begin
    if (pass_start) begin
      lookup_tau    <= tau[phase_context];
      lookup_signal <= signal_type[phase_context];
      case (pass_kind)
        PASS_EARLY: lookup_delta <= $signed({1'b0, wide[phase_context], 4'b0000});
        PASS_LATE:  lookup_delta <= -$signed({1'b0, narrow[phase_context], 4'b0000});
        default:    lookup_delta <= '0;
      endcase
    end else if (tag_valid[2] && tag_kind[2] != PASS_ITERATION) begin
      lookup_tau    <= tau[lookup_context];
      lookup_signal <= signal_type[lookup_context];
      if (tag_kind[2] == PASS_EARLY) begin
        lookup_delta <= $signed({1'b0, narrow[lookup_context], 4'b0000});
      end else begin
        lookup_delta <= -$signed({1'b0, wide[lookup_context], 4'b0000});
      end
    end
  end

  logic [11:0] lookup_delay;
  logic [5:0]  lookup_fraction;

  assign lookup_delay = table_delay(lookup_tau, lookup_delta);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_read <= 1'b0;
    end else begin
      table_read <= tag_valid[1] || (tag_valid[3] && tag_kind[3] != PASS_ITERATION);
    end
    table_address   <= {lookup_signal, lookup_delay[11:6]};
    lookup_fraction <= lookup_delay[5:0];
  end

  // interpolation R = sat16(S + ((D * frac) >>> 6)), in three stages from the
  // table read data
  logic               shape_ready [1:4];
  logic [5:0]         fraction    [1:2];
  logic signed [15:0] captured_shape;
  logic signed [15:0] captured_slope;
  logic [5:0]         captured_fraction;
  logic signed [15:0] held_shape;
  logic signed [21:0] slope_product;
  logic signed [15:0] shape_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 4; stage++) begin
        shape_ready[stage] <= 1'b0;
      end
    end else begin
      shape_ready[1] <= table_read;
      for (int stage = 2; stage <= 4; stage++) begin
        shape_ready[stage] <= shape_ready[stage-1];
      end
    end
    fraction[1]       <= lookup_fraction;
    fraction[2]       <= fraction[1];
    captured_shape    <= table_data[15:0];
    captured_slope    <= table_data[31:16];
    captured_fraction <= fraction[2];
    held_shape        <= captured_shape;
    slope_product     <= captured_slope * $signed({1'b0, captured_fraction});
    if (shape_ready[4]) begin
      shape_value <= saturate_16(17'(held_shape) + 17'(slope_product >>> 6));
    end
  end

  // --------------------------------------------------------------------------
  // Memory requests
  // --------------------------------------------------------------------------

  // state read at offset 5 and write at 16, history reads at 7 and 11
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_read   <= 1'b0;
      state_write  <= 1'b0;
      history_read <= 1'b0;
    end else begin
      state_read   <= tag_valid[4];
      state_write  <= tag_valid[15] && tag_kind[15] == PASS_ITERATION;
      history_read <= tag_valid[6] || tag_valid[10];
    end
    state_channel   <= tag_valid[4] ? channel[tag_context[4]] : channel[tag_context[15]];
    history_channel <= tag_valid[6] ? channel[tag_context[6]] : channel[tag_context[10]];
  end

  // --------------------------------------------------------------------------
  // Complex times real products
  // --------------------------------------------------------------------------

  // Product A starts at offset 8 with a, product B at offset 12 with D (an
  // iteration) or a again (a correction). Each takes three stages, so D joins
  // the operand registers at offset 11, and a is kept aside for a correction.
  logic signed [19:0] multiplier_i;
  logic signed [19:0] multiplier_q;
  logic signed [15:0] multiplier_shape;
  logic signed [19:0] kept_i;
  logic signed [19:0] kept_q;
  logic signed [15:0] second_shape;
  logic signed [19:0] result_i;
  logic signed [19:0] result_q;

  always_ff @(posedge clk) begin
    if (tag_valid[7]) begin
      multiplier_i     <= state_data[19:0];
      multiplier_q     <= state_data[39:20];
      multiplier_shape <= shape_value;
    end else if (tag_valid[11]) begin
      multiplier_i     <= tag_kind[11] == PASS_ITERATION ? result_i : kept_i;
      multiplier_q     <= tag_kind[11] == PASS_ITERATION ? result_q : kept_q;
      multiplier_shape <= second_shape;
    end
    if (tag_valid[8]) begin
      kept_i <= multiplier_i;
      kept_q <= multiplier_q;
    end
    if (tag_valid[9]) begin
      second_shape <= shape_value;
    end
  end

  logic signed [35:0] product_i;
  logic signed [35:0] product_q;

  rc_multiplier #(.A_WIDTH(20), .B_WIDTH(16), .B_SIGNED(1'b1), .SLICE(6)) u_product_i (
    .clk     (clk),
    .a       (multiplier_i),
    .b       (multiplier_shape),
    .product (product_i)
  );

  rc_multiplier #(.A_WIDTH(20), .B_WIDTH(16), .B_SIGNED(1'b1), .SLICE(6)) u_product_q (
    .clk     (clk),
    .a       (multiplier_q),
    .b       (multiplier_shape),
    .product (product_q)
  );

  // term A (P or T0, T3) from the history read at offset 7, term B (Y or T1,
  // T4) from the read at offset 11
  logic [3:0]         term_index;
  logic signed [19:0] term_i;
  logic signed [19:0] term_q;

  always_comb begin
    if (tag_valid[9]) begin
      case (tag_kind[9])
        PASS_EARLY: term_index = 4'd0;
        PASS_LATE:  term_index = 4'd6;
        default:    term_index = 4'd4;
      endcase
    end else begin
      case (tag_kind[13])
        PASS_EARLY: term_index = 4'd2;
        PASS_LATE:  term_index = 4'd8;
        default:    term_index = 4'd10;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[9] || tag_valid[13]) begin
      term_i <= history_data[19:0];
      term_q <= history_data[39:20];
      for (int value = 2; value < 12; value += 2) begin
        if (term_index == value[3:0]) begin
          term_i <= history_data[20*value +: 20];
          term_q <= history_data[20*value + 20 +: 20];
        end
      end
    end
  end

  // term minus product, with 16383 added so that the shift floors the product
  logic signed [37:0] difference_i;
  logic signed [37:0] difference_q;

  assign difference_i = (38'(term_i) <<< 14) + 38'sd16383 - 38'(product_i);
  assign difference_q = (38'(term_q) <<< 14) + 38'sd16383 - 38'(product_q);

  // B's result is held to offset 16 for the state write
  always_ff @(posedge clk) begin
    if (tag_valid[10] || tag_valid[14]) begin
      result_i <= saturate_20(difference_i[37:14]);
      result_q <= saturate_20(difference_q[37:14]);
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  // state write at offset 16, with a from product B
  logic [1:0] write_context;

  assign write_context    = tag_context[16];
  assign state_write_data = {22'd0,
                             iterations[write_context],
                             shift[write_context],
                             beta[write_context],
                             rho[write_context],
                             direct_delay[write_context],
                             tau[write_context],
                             result_q,
                             result_i};

  // E = -T0 + 2 T1 - 2 T3 + T4, gathered over the two correction passes
  logic [1:0]         result_context;
  logic signed [22:0] error_step_i;
  logic signed [22:0] error_step_q;
  logic signed [22:0] error_base_i;
  logic signed [22:0] error_base_q;

  assign result_context = tag_valid[11] ? tag_context[11] : tag_context[15];

  always_comb begin
    error_base_i = error_i[result_context];
    error_base_q = error_q[result_context];
    error_step_i = 23'(result_i);
    error_step_q = 23'(result_q);
    if (tag_valid[11]) begin
      if (tag_kind[11] == PASS_EARLY) begin
        error_base_i = '0;
        error_base_q = '0;
        error_step_i = -23'(result_i);
        error_step_q = -23'(result_q);
      end else begin
        error_step_i = -(23'(result_i) <<< 1);
        error_step_q = -(23'(result_q) <<< 1);
      end
    end else if (tag_kind[15] == PASS_EARLY) begin
      error_step_i = 23'(result_i) <<< 1;
      error_step_q = 23'(result_q) <<< 1;
    end
  end

  assign error_next_i = error_base_i + error_step_i;
  assign error_next_q = error_base_q + error_step_q;

  assign tail_valid = tag_valid[15] && tag_kind[15] == PASS_LATE && tag_handed[15];
  assign tail_value = {result_q, result_i};

  // the reflected delay moves after the last iteration, in time for the
  // lookups of the first correction pass
  logic [11:0] tau_moved;

  always_ff @(posedge clk) begin
    if (tag_valid[9]) begin
      tau_moved <= next_tau(tau[tag_context[9]], reflected[tag_context[9]]);
    end
  end

  // --------------------------------------------------------------------------
  // Context registers
  // --------------------------------------------------------------------------

  logic error_update;

  assign error_update = (tag_valid[11] && tag_kind[11] != PASS_ITERATION) ||
                        (tag_valid[15] && tag_kind[15] != PASS_ITERATION && !tag_handed[15]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < CONTEXTS; index++) begin
        busy[index]     <= 1'b0;
        finished[index] <= 1'b0;
      end
    end else begin
      for (int index = 0; index < CONTEXTS; index++) begin
        if (deposit && deposit_context == index[1:0]) begin
          busy[index]     <= 1'b1;
          finished[index] <= 1'b0;
        end else if (handoff && handoff_context == index[1:0]) begin
          busy[index]     <= 1'b0;
          finished[index] <= 1'b0;
        end else if (tag_valid[15] && tag_kind[15] == PASS_LATE && !tag_handed[15] &&
                     tag_context[15] == index[1:0]) begin
          finished[index] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < CONTEXTS; index++) begin
      if (deposit && deposit_context == index[1:0]) begin
        passes[index]       <= '0;
        channel[index]      <= deposit_channel;
        signal_type[index]  <= deposit_signal;
        narrow[index]       <= deposit_narrow;
        wide[index]         <= deposit_wide;
        reflected[index]    <= deposit_reflected;
        flags[index]        <= deposit_flags;
        tau[index]          <= deposit_tau;
        direct_delay[index] <= deposit_d;
        rho[index]          <= deposit_rho;
        beta[index]         <= deposit_beta;
        shift[index]        <= deposit_shift;
        iterations[index]   <= deposit_iterations;
      end else begin
        if (pass_start && phase_context == index[1:0]) begin
          passes[index] <= passes[index] + 3'd1;
        end
        if (tag_valid[10] && tag_kind[10] == PASS_ITERATION && tag_last[10] &&
            tag_context[10] == index[1:0]) begin
          tau[index] <= tau_moved;
        end
      end
      if (tag_valid[11] && tag_kind[11] == PASS_ITERATION && tag_context[11] == index[1:0]) begin
        prompt_i[index] <= result_i;
        prompt_q[index] <= result_q;
      end
      if (error_update && result_context == index[1:0]) begin
        error_i[index] <= error_next_i;
        error_q[index] <= error_next_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The checks below judge the estimator only once its reset has acted: from a
  // random power-up state its registers hold any value until the
  // synchronous reset reaches them. This flag drives no logic.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // an iteration writes its state back 11 cycles after reading it, within the
  // 12 allowed
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    state_write |-> $past(state_read && tag_kind[5] == PASS_ITERATION, 11) &&
                    $past(state_channel, 11) == state_channel);

  // passes of different contexts never meet on a shared unit
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(tag_valid[8] && tag_valid[12]));
      assert (!(tag_valid[1] && tag_valid[3] && tag_kind[3] != PASS_ITERATION));
      assert (!(state_read && state_write));
      assert (!(tag_valid[6] && tag_valid[10]));
    end
  end

endmodule
