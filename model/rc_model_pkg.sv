// ============================================================================
// rc_model_pkg.sv : bit-exact reference model of lane and engine
// ============================================================================

package rc_model_pkg;

  // --------------------------------------------------------------------------
  // State and result types
  // --------------------------------------------------------------------------
  // A channel's refill requests not yet answered, the half of the oldest
  // and whether one was lost
  typedef struct packed {
    logic [1:0]   outstanding;
    logic         oldest;
    logic         lost;
  } refill_t;

  typedef struct packed {
    logic [63:0]  phase;
    logic [63:0]  rate;
    logic [63:0]  chan;
    logic [63:0]  chips;
    logic [255:0] acc0;
    logic [255:0] acc1;
    refill_t      refill;
  } lane_state_t;

  typedef struct packed {
    logic         active;
    logic         dump;
    logic         refill;
    logic         refill_half;
    logic [639:0] record;
    lane_state_t  state;
  } slot_result_t;

  typedef struct packed {
    logic [127:0] state;
    logic [255:0] history;
  } engine_state_t;

  typedef struct packed {
    logic [255:0]  meas;
    engine_state_t next;
  } engine_result_t;

  // --------------------------------------------------------------------------
  // Arithmetic helpers
  // --------------------------------------------------------------------------
  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low  = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint signed20(logic [19:0] bits);
    return longint'(signed'(bits));
  endfunction

  function automatic longint signed16(logic [15:0] bits);
    return longint'(signed'(bits));
  endfunction

  function automatic int modulo33(longint value);
    longint result;
    result = value % 33;
    if (result < 0) result = result + 33;
    return int'(result);
  endfunction

  // --------------------------------------------------------------------------
  // Wipe-off table
  // --------------------------------------------------------------------------
  function automatic int cosine(logic [3:0] k);
    case (k)
      4'd0:    return 7;
      4'd1:    return 6;
      4'd2:    return 5;
      4'd3:    return 3;
      4'd4:    return 0;
      4'd5:    return -3;
      4'd6:    return -5;
      4'd7:    return -6;
      4'd8:    return -7;
      4'd9:    return -6;
      4'd10:   return -5;
      4'd11:   return -3;
      4'd12:   return 0;
      4'd13:   return 3;
      4'd14:   return 5;
      default: return 6;
    endcase
  endfunction

  function automatic int sine(logic [3:0] k);
    return cosine(k - 4'd4);
  endfunction

  // --------------------------------------------------------------------------
  // Outstanding refill requests
  // --------------------------------------------------------------------------
  function automatic logic [1:0] pending_flags(refill_t refill);
    logic [1:0] flags;
    for (int h = 0; h < 2; h++) begin
      flags[h] = refill.lost || refill.outstanding >= 2'd2
              || (refill.outstanding == 2'd1 && refill.oldest == 1'(h));
    end
    return flags;
  endfunction

  function automatic logic request_kept(refill_t refill);
    return !refill.lost && refill.outstanding != 2'd3;
  endfunction

  // A request out of turn follows a move of the window and starts the count
  // again.
  function automatic refill_t refill_requested(refill_t refill, logic half);
    refill_t result;
    result = refill;
    if (!request_kept(refill)) begin
      result.outstanding = 2'd0;
      result.lost        = 1'b1;
    end else if (refill.outstanding != 2'd0 && half == (refill.oldest ^ refill.outstanding[0])) begin
      result.outstanding = refill.outstanding + 2'd1;
    end else begin
      result.outstanding = 2'd1;
      result.oldest      = half;
    end
    return result;
  endfunction

  function automatic logic answers_oldest(refill_t refill, logic half);
    return !refill.lost && refill.outstanding != 2'd0 && refill.oldest == half;
  endfunction

  function automatic refill_t refill_answered(refill_t refill, logic half);
    refill_t result;
    result = refill;
    if (answers_oldest(refill, half)) begin
      result.outstanding = refill.outstanding - 2'd1;
      result.oldest      = !half;
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Lane work on one channel slot
  // --------------------------------------------------------------------------
  function automatic slot_result_t lane_slot(
    lane_state_t    in_state,
    logic [4095:0]  samples,
    logic [8:0]     channel,
    logic [6:0]     block_low
  );
    slot_result_t result;
    logic [63:0]  chan;
    logic [11:0]  count;
    logic [11:0]  length;
    logic [11:0]  next_count;
    longint       acc [24];
    logic [5:0]   overflow;
    logic         underrun;
    int           offset [6];
    int           largest;
    logic [31:0]  carrier_phase;
    logic [31:0]  carrier_freq;
    logic [31:0]  fraction;
    logic [31:0]  code_rate;
    logic [37:0]  code_phase;
    logic [37:0]  sample_phase;
    logic [37:0]  tap_phase;
    logic [37:0]  trail_first;
    logic [37:0]  trail_last;
    logic [31:0]  theta;
    logic [7:0]   sample;
    logic [5:0]   position;
    logic [31:0]  tap_fraction;
    logic [5:0]   tap_distance;
    logic         pilot;
    int           sigma;
    int           sigma_n;
    int           segment;
    int           chip_sign;
    int           replica [2];
    int           boc6_index;
    int           wiped [2];
    int           i_value;
    int           q_value;
    int           kind;
    longint       pair_sum [24];
    longint       advance;
    longint       sum;
    logic [37:0]  end_phase;
    logic [1:0]   flags;

    result       = '0;
    result.state = in_state;
    chan         = in_state.chan;
    result.active = chan[62];
    if (!chan[62]) return result;

    // integration start
    count  = in_state.acc0[251:240];
    length = in_state.acc1[254:243];
    if (count == 12'd0) begin
      chan[19:12] = chan[43:36];
      chan[27:20] = chan[51:44];
      chan[35:28] = chan[59:52];
      for (int k = 0; k < 24; k++) acc[k] = 0;
      overflow = '0;
      underrun = 1'b0;
    end else begin
      for (int k = 0; k < 12; k++) acc[k] = signed20(in_state.acc0[20*k +: 20]);
      for (int k = 12; k < 24; k++) acc[k] = signed20(in_state.acc1[20*(k-12) +: 20]);
      overflow = {in_state.acc1[242:240], in_state.acc0[255:253]};
      underrun = in_state.acc0[252];
    end

    // tap offsets
    offset[0] = int'(chan[27:20]);
    offset[1] = int'(chan[19:12]);
    offset[2] = 0;
    offset[3] = -int'(chan[19:12]);
    offset[4] = -int'(chan[27:20]);
    offset[5] = -int'(chan[35:28]);
    largest = int'(chan[19:12]);
    if (int'(chan[27:20]) > largest) largest = int'(chan[27:20]);
    if (int'(chan[35:28]) > largest) largest = int'(chan[35:28]);

    carrier_phase = in_state.phase[31:0];
    fraction      = in_state.phase[63:32];
    carrier_freq  = in_state.rate[31:0];
    code_rate     = in_state.rate[63:32];
    code_phase    = {chan[5:0], fraction};
    sigma         = int'(chan[11:6]);
    pilot         = (chan[61:60] == 2'd3);
    flags         = pending_flags(in_state.refill);

    // correlation, two samples a compute cycle
    for (int cycle = 0; cycle < 256; cycle++) begin
      for (int k = 0; k < 24; k++) pair_sum[k] = 0;

      for (int n = 2 * cycle; n < 2 * cycle + 2; n++) begin
        sample   = samples[8*n +: 8];
        i_value  = int'(signed'(sample[7:4]));
        q_value  = int'(signed'(sample[3:0]));
        theta    = carrier_phase + 32'(n) * carrier_freq;
        wiped[0] = i_value * cosine(theta[31:28]) + q_value * sine(theta[31:28]);
        wiped[1] = q_value * cosine(theta[31:28]) - i_value * sine(theta[31:28]);

        sample_phase = code_phase + 38'(n) * 38'(code_rate);
        advance      = (longint'(fraction) + longint'(n) * longint'(code_rate)) >>> 32;
        sigma_n      = modulo33(longint'(sigma) + advance);

        for (int t = 0; t < 6; t++) begin
          tap_phase    = sample_phase + 38'(longint'(offset[t]) * 64'd67108864);
          position     = tap_phase[37:32];
          tap_fraction = tap_phase[31:0];
          chip_sign    = in_state.chips[position] ? -1 : 1;
          replica[0]   = tap_fraction[31] ? -chip_sign : chip_sign;
          boc6_index   = (int'(tap_fraction[31:20]) * 12) >>> 12;
          replica[1]   = boc6_index[0] ? -chip_sign : chip_sign;

          if (pilot) begin
            tap_distance = tap_phase[37:32] - sample_phase[37:32];
            segment      = modulo33(longint'(sigma_n) + longint'(signed'(tap_distance)));
            if (segment == 0 || segment == 4 || segment == 6 || segment == 29) begin
              replica[0] = 0;
            end else begin
              replica[1] = 0;
            end
          end

          if (flags[position[5]]) underrun = 1'b1;

          for (int b = 0; b < 2; b++) begin
            for (int c = 0; c < 2; c++) begin
              kind = 4 * t + 2 * b + c;
              pair_sum[kind] = pair_sum[kind] + longint'(replica[b] * wiped[c]);
            end
          end
        end
      end

      // saturating accumulate
      for (int k = 0; k < 24; k++) begin
        sum = acc[k] + pair_sum[k];
        if (sum > 524287 || sum < -524288) overflow[k / 4] = 1'b1;
        acc[k] = saturate(sum, 20);
      end
    end

    // refill request from the trailing tap
    trail_first = code_phase - 38'(longint'(largest) * 64'd67108864);
    trail_last  = code_phase + 38'd512 * 38'(code_rate) - 38'(longint'(largest) * 64'd67108864);
    if (trail_first[37] != trail_last[37]) begin
      result.refill      = 1'b1;
      result.refill_half = trail_first[37];
    end

    // state update
    end_phase = code_phase + 38'd512 * 38'(code_rate);
    advance   = (longint'(fraction) + 64'd512 * longint'(code_rate)) >>> 32;
    result.state.phase[31:0]  = carrier_phase + 32'd512 * carrier_freq;
    result.state.phase[63:32] = end_phase[31:0];
    chan[5:0]  = end_phase[37:32];
    chan[11:6] = 6'(modulo33(longint'(sigma) + advance));
    result.state.chan = chan;

    // integration end
    next_count = count + 12'd1;
    if (next_count >= ((length == 12'd0) ? 12'd1 : length)) begin
      result.dump = 1'b1;
      for (int k = 0; k < 24; k++) result.record[20*k +: 20] = acc[k][19:0];
      result.record[485:480] = overflow;
      result.record[486]     = underrun;
      result.record[487]     = 1'b0;
      result.record[496:488] = channel;
      result.record[503:497] = block_low;
      result.record[519:512] = chan[19:12];
      result.record[527:520] = chan[27:20];
      result.record[535:528] = chan[35:28];
      result.record[537:536] = chan[61:60];
      result.state.acc0 = '0;
      result.state.acc1 = '0;
      result.state.acc1[254:243] = length;
    end else begin
      result.state.acc0 = '0;
      result.state.acc1 = '0;
      for (int k = 0; k < 12; k++) result.state.acc0[20*k +: 20] = acc[k][19:0];
      for (int k = 12; k < 24; k++) result.state.acc1[20*(k-12) +: 20] = acc[k][19:0];
      result.state.acc0[251:240] = next_count;
      result.state.acc0[252]     = underrun;
      result.state.acc0[255:253] = overflow[2:0];
      result.state.acc1[242:240] = overflow[5:3];
      result.state.acc1[254:243] = length;
    end

    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Cluster side of commands, register writes and refills
  // --------------------------------------------------------------------------
  function automatic lane_state_t cluster_command(lane_state_t state, logic [63:0] command);
    lane_state_t result;
    result = state;
    case (command[63:60])
      4'h1: result.rate[31:0]  = command[31:0];
      4'h2: result.rate[63:32] = command[31:0];
      4'h3: result.phase[31:0] = command[31:0];
      4'h4: begin
        result.phase[63:32] = command[31:0];
        result.chan[5:0]    = command[37:32];
        result.chan[11:6]   = command[43:38];
      end
      4'h5: begin
        result.chan[43:36] = command[7:0];
        result.chan[51:44] = command[15:8];
        result.chan[59:52] = command[23:16];
        if (!state.chan[62]) begin
          result.chan[19:12] = command[7:0];
          result.chan[27:20] = command[15:8];
          result.chan[35:28] = command[23:16];
        end
      end
      4'h6: begin
        result.chan[61:60]         = command[13:12];
        result.chan[62]            = command[14];
        result.acc0[255:240]       = '0;
        result.acc1[242:240]       = '0;
        result.acc1[254:243]       = command[11:0];
        result.refill              = '0;
      end
      4'h7: begin
        result.chips[32*command[32] +: 32] = command[31:0];
        result.refill                      = refill_answered(state.refill, command[32]);
      end
      default: ;
    endcase
    return result;
  endfunction

  function automatic lane_state_t cluster_register_write(
    lane_state_t state, logic [1:0] bank, logic half, logic [31:0] data);
    lane_state_t result;
    result = state;
    case (bank)
      2'd0: result.phase[32*half +: 32] = data;
      2'd1: result.rate[32*half +: 32]  = data;
      2'd2: result.chan[32*half +: 32]  = data;
      default: result.chips[32*half +: 32] = data;
    endcase
    return result;
  endfunction

  function automatic logic [31:0] cluster_register_read(
    lane_state_t state, logic [1:0] bank, logic half);
    case (bank)
      2'd0:    return state.phase[32*half +: 32];
      2'd1:    return state.rate[32*half +: 32];
      2'd2:    return state.chan[32*half +: 32];
      default: return state.chips[32*half +: 32];
    endcase
  endfunction

  // A fill that does not answer the oldest outstanding request is dropped.
  function automatic lane_state_t refill_write(lane_state_t state, logic half, logic [31:0] chips);
    lane_state_t result;
    result = state;
    if (!answers_oldest(state.refill, half)) return result;
    result.chips[32*half +: 32] = chips;
    result.refill               = refill_answered(state.refill, half);
    return result;
  endfunction

  // state after the reset sweep
  function automatic lane_state_t cluster_sweep(lane_state_t state);
    lane_state_t result;
    result         = state;
    result.chan    = '0;
    result.acc0    = '0;
    result.refill  = '0;
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Command routing: bit 0 cluster, bit 1 engine, bit 2 counted as unknown
  // --------------------------------------------------------------------------
  function automatic logic [2:0] command_route(logic [63:0] command);
    case (command[63:60])
      4'h0:                         return 3'b000;
      4'h1, 4'h2, 4'h3, 4'h4, 4'h5: return 3'b001;
      4'h6:                         return 3'b011;
      4'h7:                         return 3'b001;
      4'h8, 4'h9:                   return 3'b010;
      default:                      return 3'b100;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Engine side of commands and register writes
  // --------------------------------------------------------------------------
  function automatic engine_state_t engine_command(engine_state_t state, logic [63:0] command);
    engine_state_t result;
    result = state;
    case (command[63:60])
      4'h6: if (command[14]) result.history = '0;
      4'h8: begin
        result.state[83:68] = command[31:16];
        result.state[99:84] = command[15:0];
      end
      4'h9: begin
        result.state[103:100] = command[3:0];
        result.state[105:104] = command[5:4];
        result.state[51:40]   = command[17:6];
        result.state[39:0]    = '0;
        result.state[67:52]   = '0;
      end
      default: ;
    endcase
    return result;
  endfunction

  function automatic engine_state_t engine_register_write(
    engine_state_t state, logic [1:0] quarter, logic [31:0] data);
    engine_state_t result;
    result = state;
    // reserved bits stay 0, as the design keeps them
    result.state[32*quarter +: 32] = data;
    result.state[127:106]          = '0;
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Shape lookup, x in 1/1024 chip and never negative
  // --------------------------------------------------------------------------
  function automatic longint shape_value(
    logic [16383:0] shape, logic [1:0] signal_type, longint x);
    longint      limited;
    logic [11:0] bits;
    logic [63:0] word;
    limited = (x > 4095) ? 4095 : x;
    bits    = 12'(limited);
    word    = shape[64 * {signal_type, bits[11:6]} +: 64];
    return saturate(signed16(word[15:0]) + ((signed16(word[31:16]) * longint'(bits[5:0])) >>> 6), 16);
  endfunction

  // --------------------------------------------------------------------------
  // Full block index from the record's low 7 bits and the engine's count
  // --------------------------------------------------------------------------
  function automatic logic [15:0] full_block_index(logic [6:0] low, longint block_count);
    longint top;
    longint value;
    top   = block_count - 1;
    value = (top & ~longint'(127)) | longint'(low);
    if (value > top) value = value - 128;
    return value[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // Engine work on one dump record
  // --------------------------------------------------------------------------
  function automatic engine_result_t engine_record(
    logic [639:0]    record,
    engine_state_t   in_state,
    logic [16383:0]  shape,
    logic [15:0]     block_index
  );
    engine_result_t result;
    logic [127:0]   state;
    logic [1:0]     signal_type;
    longint         rho;
    longint         beta;
    int             shift;
    int             iterations;
    longint         combined [12];
    longint         history [12];
    logic           restarted;
    longint         a_i;
    longint         a_q;
    longint         tau;
    longint         direct;
    longint         shape_r;
    longint         d_i;
    longint         d_q;
    longint         error_term;
    longint         step;
    longint         delta [5];
    longint         corrected_i [5];
    longint         corrected_q [5];
    longint         e_i;
    longint         e_q;
    longint         disc;
    longint         power;
    longint         narrow;
    longint         wide;
    longint         reflected;

    state       = in_state.state;
    signal_type = record[537:536];
    rho         = longint'(state[83:68]);
    beta        = longint'(state[99:84]);
    shift       = int'(state[103:100]);
    iterations  = int'(state[105:104]) + 1;
    narrow      = longint'(record[519:512]);
    wide        = longint'(record[527:520]);
    reflected   = longint'(record[535:528]);

    // combiner
    for (int t = 0; t < 6; t++) begin
      for (int c = 0; c < 2; c++) begin
        combined[2*t+c] = saturate((rho * signed20(record[20*(4*t+c) +: 20])
                                  - beta * signed20(record[20*(4*t+2+c) +: 20])) >>> 14, 20);
      end
    end

    // smoother
    restarted = !in_state.history[240];
    for (int v = 0; v < 12; v++) begin
      if (restarted) begin
        history[v] = combined[v];
      end else begin
        history[v] = signed20(in_state.history[20*v +: 20]);
        history[v] = saturate(history[v] + ((combined[v] - history[v]) >>> shift), 20);
      end
    end

    // estimator iterations
    a_i    = signed20(state[19:0]);
    a_q    = signed20(state[39:20]);
    tau    = longint'(state[51:40]);
    direct = signed16(state[67:52]);
    d_i    = 0;
    d_q    = 0;
    for (int iteration = 0; iteration < iterations; iteration++) begin
      shape_r = shape_value(shape, signal_type, tau);
      d_i = saturate(history[4] - ((a_i * shape_r) >>> 14), 20);
      d_q = saturate(history[5] - ((a_q * shape_r) >>> 14), 20);
      a_i = saturate(history[10] - ((d_i * shape_r) >>> 14), 20);
      a_q = saturate(history[11] - ((d_q * shape_r) >>> 14), 20);
    end

    // reflected delay toward the reflected tap
    error_term = 16 * reflected - tau;
    step       = clamp(error_term >>> 2, -64, 64);
    tau        = clamp(tau + step, 0, 4095);

    // Correction uses tau after the update above, in the order the steps are
    // defined.
    delta[0] = 16 * wide;
    delta[1] = 16 * narrow;
    delta[3] = -16 * narrow;
    delta[4] = -16 * wide;
    for (int t = 0; t < 5; t++) begin
      if (t != 2) begin
        error_term = delta[t] + tau;
        if (error_term < 0) error_term = -error_term;
        shape_r = shape_value(shape, signal_type, error_term);
        corrected_i[t] = saturate(history[2*t]   - ((a_i * shape_r) >>> 14), 20);
        corrected_q[t] = saturate(history[2*t+1] - ((a_q * shape_r) >>> 14), 20);
      end
    end

    // discriminator
    e_i    = 2 * (corrected_i[1] - corrected_i[3]) - (corrected_i[0] - corrected_i[4]);
    e_q    = 2 * (corrected_q[1] - corrected_q[3]) - (corrected_q[0] - corrected_q[4]);
    disc   = saturate((e_i * d_i + e_q * d_q) >>> 20, 24);
    power  = d_i * d_i + d_q * d_q;
    direct = saturate(direct + (disc >>> 8), 16);

    // written-back state and history
    state[19:0]  = a_i[19:0];
    state[39:20] = a_q[19:0];
    state[51:40] = tau[11:0];
    state[67:52] = direct[15:0];
    result.next.state   = state;
    result.next.history = '0;
    for (int v = 0; v < 12; v++) result.next.history[20*v +: 20] = history[v][19:0];
    result.next.history[240] = 1'b1;

    // measurement record, beat 0 low
    result.meas            = '0;
    result.meas[8:0]       = record[496:488];
    result.meas[24:9]      = block_index;
    result.meas[30:25]     = record[485:480];
    result.meas[31]        = record[486];
    result.meas[32]        = record[487];
    result.meas[33]        = restarted;
    result.meas[35:34]     = signal_type;
    result.meas[87:64]     = disc[23:0];
    result.meas[127:88]    = power[39:0];
    result.meas[147:128]   = d_i[19:0];
    result.meas[167:148]   = d_q[19:0];
    result.meas[183:168]   = direct[15:0];
    result.meas[195:184]   = tau[11:0];
    result.meas[215:196]   = a_i[19:0];
    result.meas[235:216]   = a_q[19:0];
    result.meas[243:236]   = record[535:528];
    return result;
  endfunction

endpackage
