// ============================================================================
// rc_lane.sv : correlator lane, one channel slot at a time
// ============================================================================

module rc_lane
  import rc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic [8:0]   load_channel,
  input  logic [6:0]   load_block,
  input  logic [63:0]  load_phase,
  input  logic [63:0]  load_rate,
  input  logic [63:0]  load_channel_word,
  input  logic [63:0]  load_chips,
  input  logic [255:0] load_acc0,
  input  logic [255:0] load_acc1,
  input  logic [1:0]   load_pending,
  input  logic         sample_valid,
  input  logic [15:0]  sample_pair,
  output logic         done,
  output logic         done_active,
  output logic [63:0]  done_phase,
  output logic [63:0]  done_channel_word,
  output logic [255:0] done_acc0,
  output logic [255:0] done_acc1,
  output logic         done_dump,
  output logic [639:0] done_record,
  output logic         done_refill,
  output logic         done_refill_half
);

  logic                                   fresh;
  logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0] start_value;
  logic [TAPS-1:0]                        start_overflow;

  logic                                   enable;
  logic [1:0]                             signal_type;
  logic [7:0]                             narrow;
  logic [7:0]                             wide;
  logic [7:0]                             reflected;
  logic [7:0]                             next_narrow;
  logic [7:0]                             next_wide;
  logic [7:0]                             next_reflected;
  logic [8:0]                             channel;
  logic [6:0]                             block;
  logic [12:0]                            block_count;
  logic [11:0]                            length;
  logic [11:0]                            least_length;
  logic                                   dump;

  logic                                   prime;
  logic                                   prime_1;
  logic [7:0]                             pair_count;
  logic                                   advance;
  logic                                   advance_1;
  logic                                   advance_2;
  logic                                   first_1;
  logic                                   first_2;
  logic                                   last_1;
  logic                                   last_2;
  logic                                   last_3;

  logic [31:0]                            carrier_phase;
  logic [31:0]                            code_fraction;
  logic [5:0]                             window;
  logic [5:0]                             segment;
  logic [1:0][7:0]                        wiped_i;
  logic [1:0][7:0]                        wiped_q;
  logic [1:0][TAPS-1:0][3:0]              tap_position;
  logic [1:0][TAPS-1:0]                   tap_half_chip;
  logic [1:0][TAPS-1:0]                   tap_subchip_odd;
  logic [9:0]                             near_chip;
  logic [9:0]                             near_half;
  logic [9:0]                             near_pilot;
  logic                                   odd_step;
  logic [TAPS-1:0][1:0][3:0]              select;
  logic [TAPS-1:0][1:0]                   negate;
  logic                                   underrun;
  logic                                   trailing_start;
  logic                                   trailing_end;
  logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0] value;
  logic [TAPS-1:0]                        overflow;

  // --------------------------------------------------------------------------
  // Swap-in
  // --------------------------------------------------------------------------
  // A block count of 0 starts an integration: accumulators and flags start
  // at 0 and the next offsets become the current ones.
  assign fresh = (load_acc0[251:240] == 12'd0);

  assign start_value    = fresh ? '0 : {load_acc1[239:0], load_acc0[239:0]};
  assign start_overflow = fresh ? '0 : {load_acc1[242:240], load_acc0[255:253]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (load) begin
      enable <= load_channel_word[62];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      signal_type    <= load_channel_word[61:60];
      next_narrow    <= load_channel_word[43:36];
      next_wide      <= load_channel_word[51:44];
      next_reflected <= load_channel_word[59:52];
      narrow         <= fresh ? load_channel_word[43:36] : load_channel_word[19:12];
      wide           <= fresh ? load_channel_word[51:44] : load_channel_word[27:20];
      reflected      <= fresh ? load_channel_word[59:52] : load_channel_word[35:28];
      channel        <= load_channel;
      block          <= load_block;
      length         <= load_acc1[254:243];
    end
  end

  // --------------------------------------------------------------------------
  // Integration count
  // --------------------------------------------------------------------------
  // The count is incremented in the cycle after swap-in and compared in the
  // cycle after that, well before the first sample arrives.
  assign least_length = (length == 12'd0) ? 12'd1 : length;

  always_ff @(posedge clk) begin
    if (load) begin
      block_count <= {1'b0, load_acc0[251:240]};
    end else if (prime) begin
      block_count <= block_count + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump <= 1'b0;
    end else if (prime_1) begin
      dump <= (block_count >= {1'b0, least_length});
    end
  end

  // --------------------------------------------------------------------------
  // Slot sequence
  // --------------------------------------------------------------------------
  // The sequencer drives the samples from its own registers, so they enter
  // the NCO step and the first stage registers directly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prime   <= 1'b0;
      prime_1 <= 1'b0;
    end else begin
      prime   <= load;
      prime_1 <= prime;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_count <= 8'd0;
    end else if (load) begin
      pair_count <= 8'd0;
    end else if (sample_valid) begin
      pair_count <= pair_count + 8'd1;
    end
  end

  assign advance = sample_valid && enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_1 <= 1'b0;
      advance_2 <= 1'b0;
      first_1   <= 1'b0;
      first_2   <= 1'b0;
      last_1    <= 1'b0;
      last_2    <= 1'b0;
      last_3    <= 1'b0;
      done      <= 1'b0;
    end else begin
      advance_1 <= advance;
      advance_2 <= advance_1;
      first_1   <= sample_valid && (pair_count == 8'd0);
      first_2   <= first_1;
      last_1    <= sample_valid && (pair_count == 8'd255);
      last_2    <= last_1;
      last_3    <= last_2;
      done      <= last_3;
    end
  end

  // --------------------------------------------------------------------------
  // Carrier, code, replicas and accumulators
  // --------------------------------------------------------------------------
  rc_lane_carrier u_carrier (
    .clk            (clk),
    .load           (load),
    .load_phase     (load_phase[31:0]),
    .load_frequency (load_rate[31:0]),
    .advance        (advance),
    .sample_pair    (sample_pair),
    .phase          (carrier_phase),
    .wiped_i        (wiped_i),
    .wiped_q        (wiped_q)
  );

  rc_lane_code u_code (
    .clk             (clk),
    .load            (load),
    .load_fraction   (load_phase[63:32]),
    .load_rate       (load_rate[63:32]),
    .load_window     (load_channel_word[5:0]),
    .load_segment    (load_channel_word[11:6]),
    .load_chips      (load_chips),
    .advance         (advance),
    .advance_1       (advance_1),
    .narrow          (narrow),
    .wide            (wide),
    .reflected       (reflected),
    .fraction        (code_fraction),
    .window          (window),
    .segment         (segment),
    .tap_position    (tap_position),
    .tap_half_chip   (tap_half_chip),
    .tap_subchip_odd (tap_subchip_odd),
    .near_chip       (near_chip),
    .near_half       (near_half),
    .near_pilot      (near_pilot),
    .odd_step        (odd_step)
  );

  rc_lane_replica u_replica (
    .clk             (clk),
    .rst_n           (rst_n),
    .load            (load),
    .load_pending    (load_pending),
    .load_underrun   (load_acc0[252] && !fresh),
    .pilot           (signal_type == SIGNAL_L1C_PILOT),
    .narrow          (narrow),
    .wide            (wide),
    .reflected       (reflected),
    .valid           (advance_2),
    .first           (first_2),
    .last            (last_2),
    .tap_position    (tap_position),
    .tap_half_chip   (tap_half_chip),
    .tap_subchip_odd (tap_subchip_odd),
    .near_chip       (near_chip),
    .near_half       (near_half),
    .near_pilot      (near_pilot),
    .odd_step        (odd_step),
    .window          (window),
    .fraction_high   (code_fraction[31:26]),
    .select          (select),
    .negate          (negate),
    .underrun        (underrun),
    .trailing_start  (trailing_start),
    .trailing_end    (trailing_end)
  );

  rc_lane_accumulators u_accumulators (
    .clk           (clk),
    .load          (load),
    .load_value    (start_value),
    .load_overflow (start_overflow),
    .wiped_i       (wiped_i),
    .wiped_q       (wiped_q),
    .select        (select),
    .negate        (negate),
    .value         (value),
    .overflow      (overflow)
  );

  // --------------------------------------------------------------------------
  // Refill request
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_refill <= 1'b0;
    end else if (last_3) begin
      done_refill <= enable && (trailing_start != trailing_end);
    end
  end

  assign done_refill_half = trailing_start;

  // --------------------------------------------------------------------------
  // Write-back and record
  // --------------------------------------------------------------------------
  assign done_active = enable;
  assign done_dump   = enable && dump;
  assign done_phase  = {code_fraction, carrier_phase};

  assign done_channel_word = {1'b0, enable, signal_type,
                              next_reflected, next_wide, next_narrow,
                              reflected, wide, narrow,
                              segment, window};

  assign done_acc0 = dump ? 256'd0 : {overflow[2:0], underrun, block_count[11:0], value[11:0]};
  assign done_acc1 = {1'b0, length, dump ? 243'd0 : {overflow[5:3], value[23:12]}};

  assign done_record = {102'd0, signal_type, reflected, wide, narrow,
                        8'd0, block, channel,
                        1'b0, underrun, overflow, value};

endmodule
