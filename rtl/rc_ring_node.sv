// ============================================================================
// rc_ring_node.sv : register ring node on clk_ring
// ============================================================================

module rc_ring_node
  import rc_pkg::*;
(
  input  logic        clk_ring,
  input  logic        rst_n,

  // south pins
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // to the core side, held while the request is up
  output logic        request,
  output logic        request_tag,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,

  // from the core side, on clk_core
  input  logic        acknowledge,
  input  logic        acknowledge_tag,
  input  logic        acknowledge_error,
  input  logic [31:0] acknowledge_data,
  input  logic        core_busy,
  input  logic        core_running,
  input  logic        write_performed
);

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    ISSUE,
    WAIT,
    ANSWER_HEADER,
    ANSWER_DATA
  } state_t;

  state_t      state;

  logic        acknowledge_seen;
  logic        busy_seen;
  logic        core_seen;
  logic        acknowledged;

  logic        in_data_phase;
  logic        zero_data;
  logic        in_ours;
  logic        take_header;
  logic        reject_header;
  logic        take_data;
  logic        pass_valid;
  logic [31:0] pass_word;

  logic [8:0]  packet_tag;
  logic        answer_error;
  logic [31:0] answer_header;

  logic [31:0] queue_word [2];
  logic        queue_write_pointer;
  logic        queue_read_pointer;
  logic [1:0]  queue_count;
  logic        out_data_phase;
  logic        emit_header;
  logic        emit_data;
  logic        queue_pop;
  logic        queue_push;
  logic        pass_direct;

  // --------------------------------------------------------------------------
  // Synchronizers from clk_core
  // --------------------------------------------------------------------------
  // busy resets to high, so after a ring reset no request is raised until
  // the core side has finished anything it took before. core_running resets
  // to high, so an access right after a ring reset is not refused while the
  // synchronizer refills.
  rc_sync #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (clk_ring),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  rc_sync #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk   (clk_ring),
    .rst_n (rst_n),
    .d     (core_busy),
    .q     (busy_seen)
  );

  rc_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_sync (
    .clk   (clk_ring),
    .rst_n (rst_n),
    .d     (core_running),
    .q     (core_seen)
  );

  // --------------------------------------------------------------------------
  // Input packet framing
  // --------------------------------------------------------------------------
  // The word after a header is its data word, and every valid word toggles
  // the phase.
  always_ff @(posedge clk_ring) begin
    if (!rst_n) begin
      in_data_phase <= 1'b0;
      zero_data     <= 1'b0;
    end else if (ring_in_valid) begin
      in_data_phase <= !in_data_phase;
      zero_data     <= reject_header && !ring_in_data[27];
    end
  end

  assign in_ours       = ring_in_valid
                      && !in_data_phase
                      && ring_in_data[31:28] == RING_NODE_ID
                      && !ring_in_data[26];
  assign take_header   = in_ours && state == IDLE;
  assign reject_header = in_ours && state != IDLE;
  assign take_data     = ring_in_valid && in_data_phase && state == COLLECT;
  assign pass_valid    = ring_in_valid && !take_header && !take_data;

  // A packet refused while busy leaves with done and error set, and a refused
  // read carries 0.
  always_comb begin
    pass_word = ring_in_data;
    if (reject_header) begin
      pass_word[26] = 1'b1;
      pass_word[25] = 1'b1;
    end
    if (in_data_phase && zero_data) begin
      pass_word = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------
  // While the synchronized core reset is seen, an access not yet issued is
  // answered at once with error status. One waiting for its acknowledge is
  // answered from write_performed if no acknowledge came. That flag settles
  // within three core cycles of the reset, well before this synchronizer
  // shows it, and holds until the request falls.
  assign acknowledged = acknowledge_seen && acknowledge_tag == request_tag;

  always_ff @(posedge clk_ring) begin
    if (!rst_n) begin
      state       <= IDLE;
      request     <= 1'b0;
      request_tag <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take_header) begin
            state <= COLLECT;
          end
        end
        COLLECT: begin
          if (take_data) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (!core_seen) begin
            state <= ANSWER_HEADER;
          end else if (!busy_seen) begin
            request     <= 1'b1;
            request_tag <= !request_tag;
            state       <= WAIT;
          end
        end
        WAIT: begin
          if (acknowledged || !core_seen) begin
            request <= 1'b0;
            state   <= ANSWER_HEADER;
          end
        end
        ANSWER_HEADER: begin
          if (emit_header) begin
            state <= ANSWER_DATA;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Access fields and answer
  // --------------------------------------------------------------------------
  // request_data holds the write data, and takes the read value once the
  // acknowledge has been seen.
  always_ff @(posedge clk_ring) begin
    if (take_header) begin
      request_write   <= ring_in_data[27];
      packet_tag      <= ring_in_data[24:16];
      request_address <= ring_in_data[15:0];
      answer_error    <= 1'b0;
    end
    if (take_data) begin
      request_data <= ring_in_data;
    end
    if (state == WAIT && acknowledged) begin
      answer_error <= acknowledge_error;
      if (!request_write) begin
        request_data <= acknowledge_data;
      end
    end else if ((state == ISSUE || state == WAIT) && !core_seen) begin
      // a matching acknowledge_tag shows that the core side took this request
      answer_error <= !(state == WAIT && request_write && write_performed
                        && acknowledge_tag == request_tag);
      if (!request_write) begin
        request_data <= '0;
      end
    end
  end

  assign answer_header = {RING_NODE_ID, request_write, 1'b1, answer_error, packet_tag, request_address};

  // --------------------------------------------------------------------------
  // Output and pass queue
  // --------------------------------------------------------------------------
  // The answer goes out only between passing packets and with the queue
  // empty. Words that arrive meanwhile wait in the queue, which never holds
  // more than the two words of one answer.
  assign emit_header = state == ANSWER_HEADER && queue_count == '0 && !out_data_phase;
  assign emit_data   = state == ANSWER_DATA;
  assign queue_pop   = !emit_header && !emit_data && queue_count != '0;
  assign queue_push  = pass_valid && (emit_header || emit_data || queue_count != '0);
  assign pass_direct = pass_valid && !queue_push;

  always_ff @(posedge clk_ring) begin
    if (!rst_n) begin
      queue_write_pointer <= 1'b0;
      queue_read_pointer  <= 1'b0;
      queue_count         <= '0;
      out_data_phase      <= 1'b0;
      ring_out_valid      <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= !queue_write_pointer;
      end
      if (queue_pop) begin
        queue_read_pointer <= !queue_read_pointer;
      end
      queue_count    <= queue_count + 2'(queue_push) - 2'(queue_pop);
      if (queue_pop || pass_direct) begin
        out_data_phase <= !out_data_phase;
      end
      ring_out_valid <= emit_header || emit_data || queue_pop || pass_direct;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (queue_push) begin
      queue_word[queue_write_pointer] <= pass_word;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (emit_header) begin
      ring_out_data <= answer_header;
    end else if (emit_data) begin
      ring_out_data <= request_data;
    end else if (queue_pop) begin
      ring_out_data <= queue_word[queue_read_pointer];
    end else begin
      ring_out_data <= pass_word;
    end
  end

endmodule
