// Output link framer: one frame per CB, abort frames, CRC and latency measurement.
module pusch_tx
  import pusch_pkg::*;
(
    // tx domain
    input  logic                      clk_tx,
    input  logic                      tx_reset,
    input  logic                      cb_valid,
    input  cb_header_t                cb_header,
    output logic                      cb_ready,
    input  logic                      word_valid,
    input  logic [69:0]               word_data,
    input  logic                      word_last,
    input  logic                      word_abort,
    output logic                      word_ready,
    output logic [TX_LANES-1:0][3:0]  tx_nibble,

    // ctrl domain
    input  logic                      clk_ctrl,
    input  logic                      ctrl_reset,
    input  logic [15:0]               time_base_gray,
    output logic                      latency_valid,
    output logic [15:0]               latency,         // 61.44 MHz cycles
    output logic                      cb_sent_event,
    output logic                      cb_aborted_event
);

  localparam int BUFFER_LOG2  = 4;
  localparam int BUFFER_DEPTH = 1 << BUFFER_LOG2;
  localparam int PREFILL      = 8;    // payload words held before a data frame starts

  localparam logic [TX_WORD_BITS-1:0] IDLE_WORD  = {TX_LANES{IDLE_NIBBLE}};
  localparam logic [TX_WORD_BITS-1:0] SYNC0_WORD = {TX_LANES{SYNC0_NIBBLE}};
  localparam logic [TX_WORD_BITS-1:0] SYNC1_WORD = {TX_LANES{SYNC1_NIBBLE}};

  typedef enum logic [2:0] {
    IDLE,
    SYNC0,
    SYNC1,
    HEADER0,
    HEADER1,
    PAYLOAD,
    TRAILER0,
    TRAILER1
  } frame_state_t;

  typedef struct packed {
    logic        cut;
    logic        last;
    logic [69:0] data;
  } beat_t;

  // =========================================================================
  // RESET
  // =========================================================================
  // The framer takes its reset from a register of its own beside it, so the
  // tx line's fan-out ends at one flop. It asserts and releases one cycle
  // after tx_reset, in step with the store reader's copy of the same reset.
  // Kept, or Yosys merges it with the latency FIFO's held reset.
  (* keep *) logic framer_reset;

  initial framer_reset = 1'b1;

  always_ff @(posedge clk_tx) framer_reset <= tx_reset;

  // =========================================================================
  // WORD BUFFER
  // =========================================================================
  beat_t                  buffer [BUFFER_DEPTH];
  logic [BUFFER_LOG2:0]   buffer_write;
  logic [BUFFER_LOG2:0]   buffer_read;
  logic [BUFFER_LOG2:0]   buffer_count;
  logic [BUFFER_LOG2:0]   terminal_count;   // beats with last or cut
  logic [BUFFER_LOG2:0]   cut_count;
  logic                   cut_held;         // cut_count is not zero
  beat_t                  head;
  logic                   head_valid;       // buffer_count is not zero
  logic                   pop;
  logic                   push;

  // Data readiness is registered from the next counts, so it is exact, and
  // it is decoded from the counts without an adder on the path.
  logic push_terminal;
  logic pop_terminal;
  logic data_ready;

  assign push_terminal = push && (word_last || word_abort);
  assign pop_terminal  = pop && (head.last || head.cut);
  assign head         = buffer[buffer_read[BUFFER_LOG2-1:0]];
  assign push         = word_valid && word_ready;

  always_ff @(posedge clk_tx) begin
    if (push) buffer[buffer_write[BUFFER_LOG2-1:0]] <= {word_abort, word_last, word_data};
  end

  always_ff @(posedge clk_tx) begin
    if (framer_reset) begin
      buffer_write   <= '0;
      buffer_read    <= '0;
      buffer_count   <= '0;
      terminal_count <= '0;
      cut_count      <= '0;
      cut_held       <= 1'b0;
      head_valid     <= 1'b0;
      word_ready     <= 1'b0;
      data_ready     <= 1'b0;
    end else begin
      buffer_write   <= buffer_write + (BUFFER_LOG2 + 1)'(push);
      buffer_read    <= buffer_read + (BUFFER_LOG2 + 1)'(pop);
      buffer_count   <= buffer_count + (BUFFER_LOG2 + 1)'(push) - (BUFFER_LOG2 + 1)'(pop);
      terminal_count <= terminal_count + (BUFFER_LOG2 + 1)'(push_terminal) - (BUFFER_LOG2 + 1)'(pop_terminal);
      data_ready     <= push_terminal || terminal_count > (BUFFER_LOG2 + 1)'(pop_terminal)
                     || buffer_count > (BUFFER_LOG2 + 1)'(PREFILL)
                     || (buffer_count == (BUFFER_LOG2 + 1)'(PREFILL) && (push || !pop))
                     || (buffer_count == (BUFFER_LOG2 + 1)'(PREFILL - 1) && push && !pop);
      cut_count      <= cut_count + (BUFFER_LOG2 + 1)'(push && word_abort)
                                  - (BUFFER_LOG2 + 1)'(pop && head.cut);
      // Both flags are kept with their counts, so the sequencer and the pop
      // do not wait on a compare.
      head_valid     <= push || (pop ? buffer_count > (BUFFER_LOG2 + 1)'(1) : head_valid);
      cut_held       <= (push && word_abort) || ((pop && head.cut) ? cut_count > (BUFFER_LOG2 + 1)'(1) : cut_held);
      // Registered, so it counts the word accepted in this cycle. tx_reset
      // runs a cycle ahead of framer_reset, so it shuts the port for the
      // first cycle of the framer's reset.
      word_ready     <= !tx_reset && buffer_count + (BUFFER_LOG2 + 1)'(push) < (BUFFER_LOG2 + 1)'(BUFFER_DEPTH);
    end
  end

  // =========================================================================
  // CB HEADERS
  // =========================================================================
  cb_header_t next_header;
  logic       next_valid;
  cb_header_t frame_header;
  logic       take_next;

  logic       next_valid_next;

  assign next_valid_next = (cb_valid && cb_ready) || (next_valid && !take_next);

  // cb_ready is registered from the next state, shut by tx_reset as word_ready is
  always_ff @(posedge clk_tx) begin
    if (framer_reset) begin
      next_valid <= 1'b0;
      cb_ready   <= 1'b0;
    end else begin
      next_valid <= next_valid_next;
      cb_ready   <= !tx_reset && !next_valid_next;
    end
    if (cb_valid && cb_ready) next_header <= cb_header;
  end

  // =========================================================================
  // FRAME SEQUENCER
  // =========================================================================
  // A data frame starts once PREFILL words or the CB's last word are in the
  // buffer. If the buffer still runs dry, or the CB's length disagrees with
  // its E, the frame is cut and this block sends the abort frame. A CB that
  // the store cuts (a cut beat) is cut here too, and the store then hands
  // over its abort header itself.
  frame_state_t           state;
  logic [1:0]             idle_count;
  logic                   abort_pending;   // own abort frame for frame_header
  logic                   discarding;      // dropping the rest of a cut CB's words
  logic [17:0]            llrs_left;
  logic                   llrs_within_word; // llrs_left is 14 or less
  logic [LLRS_PER_WORD-1:0] lanes_kept;     // fields of the word below llrs_left
  logic                   frame_go;

  logic [TX_WORD_BITS-1:0] emit_word;
  logic                    emit_first;      // header word 0, the CRC starts
  logic                    emit_covered;
  logic                    emit_crc;        // trailer word 1
  logic                    emit_last_data;  // last payload word of a complete frame
  logic                    emit_sent;
  logic                    emit_aborted;

  // The payload mask is kept a word ahead. Every field is kept unless the
  // word is the last one, whose fields stop at the LLRs left.
  function automatic logic [LLRS_PER_WORD-1:0] lanes_below(input logic last_word, input logic [3:0] left);
    for (int field = 0; field < LLRS_PER_WORD; field++)
      lanes_below[field] = !last_word || left > 4'(field);
  endfunction

  assign frame_go   = state == IDLE && idle_count != 2'd0 && !discarding
                   && (abort_pending || (next_valid && (next_header.aborted || data_ready)));
  assign take_next  = frame_go && !abort_pending;

  always_comb begin
    logic [69:0] mask;
    for (int field = 0; field < LLRS_PER_WORD; field++)
      mask[5*field +: 5] = {5{lanes_kept[field]}};

    pop            = 1'b0;
    emit_word      = IDLE_WORD;
    emit_first     = 1'b0;
    emit_covered   = 1'b0;
    emit_crc       = 1'b0;
    emit_last_data = 1'b0;
    emit_sent      = 1'b0;
    emit_aborted   = 1'b0;

    case (state)
      SYNC0:   emit_word = SYNC0_WORD;
      SYNC1:   emit_word = SYNC1_WORD;
      HEADER0: begin
        emit_word    = {frame_header.slot, frame_header.ue, frame_header.cb, frame_header.stream,
                        frame_header.qm, frame_header.aborted, 37'h0};
        emit_first   = 1'b1;
        emit_covered = 1'b1;
      end
      HEADER1: begin
        emit_word    = {frame_header.e, 54'h0};
        emit_covered = 1'b1;
      end
      PAYLOAD: begin
        pop = head_valid;
        if (head_valid && !head.cut && head.last == llrs_within_word) begin
          emit_word      = {2'b00, head.data & mask};
          emit_covered   = 1'b1;
          emit_last_data = head.last;
        end
      end
      TRAILER0: begin
        emit_word    = {frame_header.aborted ? 18'h0 : frame_header.e, 54'h0};
        emit_covered = 1'b1;
      end
      TRAILER1: begin
        emit_crc     = 1'b1;
        emit_sent    = !frame_header.aborted;
        emit_aborted = frame_header.aborted;
      end
      default: pop = discarding && head_valid;
    endcase
  end

  always_ff @(posedge clk_tx) begin
    case (state)
      IDLE: begin
        if (idle_count != 2'd2) idle_count <= idle_count + 1'b1;
        if (discarding && head_valid && (head.last || head.cut)) discarding <= 1'b0;

        // The next header and its length are taken in every idle cycle, so
        // their wide enables depend on the state alone. Nothing reads them
        // before the frame starts, and an own abort frame keeps the header
        // of the frame it ends.
        if (!abort_pending) frame_header <= next_header;
        llrs_left        <= next_header.e;
        llrs_within_word <= next_header.e <= 18'(LLRS_PER_WORD);
        lanes_kept       <= lanes_below(next_header.e <= 18'(LLRS_PER_WORD), next_header.e[3:0]);

        if (frame_go) begin
          if (abort_pending) begin
            frame_header.aborted <= 1'b1;
            abort_pending        <= 1'b0;
            state         <= SYNC0;
          end else if (cut_held && !next_header.aborted) begin
            // Cut by the store before its frame began: drop its words and
            // wait for the store's abort header.
            discarding <= 1'b1;
          end else begin
            state        <= SYNC0;
          end
        end
      end

      SYNC0:   state <= SYNC1;
      SYNC1:   state <= HEADER0;
      HEADER0: state <= HEADER1;
      HEADER1: begin
        if (frame_header.aborted) state <= TRAILER0;
        else                      state <= PAYLOAD;
      end

      PAYLOAD: begin
        llrs_left        <= llrs_left - 18'(LLRS_PER_WORD);
        llrs_within_word <= llrs_left <= 18'(2 * LLRS_PER_WORD);
        lanes_kept       <= lanes_below(llrs_left <= 18'(2 * LLRS_PER_WORD), llrs_left[3:0] - 4'(LLRS_PER_WORD));
        if (!head_valid || head.cut || head.last != llrs_within_word) begin
          // Cut at this word boundary
          state         <= IDLE;
          idle_count    <= '0;
          abort_pending <= !(head_valid && head.cut);
          discarding    <= !(head_valid && (head.last || head.cut));
        end else if (head.last) begin
          state <= TRAILER0;
        end
      end

      TRAILER0: state <= TRAILER1;

      default: begin
        state      <= IDLE;
        idle_count <= '0;
      end
    endcase

    if (framer_reset) begin
      state         <= IDLE;
      idle_count    <= '0;
      abort_pending <= 1'b0;
      discarding    <= 1'b0;
    end
  end


`ifndef SYNTHESIS
  // The kept flags must agree with their counts once the framer has been
  // reset.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk_tx) begin
    if (framer_reset) checks_armed <= 1'b1;
    if (checks_armed && !framer_reset && (head_valid != (buffer_count != '0) || cut_held != (cut_count != '0)))
      $error("pusch_tx: a kept buffer flag disagrees with its count");
  end

  always_ff @(posedge clk_tx) begin
    if (checks_armed && !framer_reset && state == PAYLOAD && lanes_kept != lanes_below(llrs_within_word, llrs_left[3:0]))
      $error("pusch_tx: the kept payload mask disagrees with the LLRs left");
  end
`endif

  // =========================================================================
  // CRC AND OUTPUT PIPELINE
  // =========================================================================
  // Stage A holds the sequencer's word. The CRC register covers it two
  // cycles later, when it is in stage C, in time for trailer word 1.
  logic [TX_WORD_BITS-1:0] word_a;
  logic [TX_WORD_BITS-1:0] word_b;
  logic [31:0]             crc;
  logic [2:0]              flags_a;         // {first, covered, crc}
  logic                    crc_b;           // word_b is trailer word 1
  logic                    last_data_a;
  logic                    last_data_b;
  logic                    last_data_c;
  logic                    sent_a;
  logic                    aborted_a;
  timestamp_t              stamp_a;
  timestamp_t              stamp_b;
  timestamp_t              stamp_c;
  logic [TX_WORD_BITS-1:0] word_c;

  always_ff @(posedge clk_tx) begin
    word_a      <= emit_word;
    flags_a     <= {emit_first, emit_covered, emit_crc};
    last_data_a <= emit_last_data;
    sent_a      <= emit_sent;
    aborted_a   <= emit_aborted;
    stamp_a     <= frame_header.timestamp;

    word_b      <= word_a;
    crc_b       <= flags_a[0];
    last_data_b <= last_data_a;
    stamp_b     <= stamp_a;

    word_c      <= crc_b ? {~crc, 40'h0} : word_b;
    last_data_c <= last_data_b;
    stamp_c     <= stamp_b;
  end

  crc32_stream #(
      .WIDTH(TX_WORD_BITS),
      .POLY (CRC_POLY)
  ) frame_crc (
      .clock     (clk_tx),
      .word_valid(flags_a[1]),
      .word_first(flags_a[2]),
      .word      (word_a),
      .crc       (crc)
  );

  always_comb begin
    for (int lane = 0; lane < TX_LANES; lane++) tx_nibble[lane] = word_c[4*lane +: 4];
  end

  // =========================================================================
  // LATENCY
  // =========================================================================
  // Measured when the CB's last payload word leaves the framer, one register
  // ahead of the pins.
  logic [15:0] time_base;
  logic        latency_write;
  logic [15:0] latency_value;
  logic        latency_empty;

  gray_sync #(
      .WIDTH      (16),
      .SOURCE_GRAY(1'b1)
  ) time_base_sync (
      .source_clock     (clk_ctrl),
      .source_count     (time_base_gray),
      .destination_clock(clk_tx),
      .destination_reset(framer_reset),
      .destination_count(time_base)
  );

  always_ff @(posedge clk_tx) begin
    latency_write <= last_data_c && !framer_reset;
    latency_value <= time_base - stamp_c;
  end

  async_fifo #(
      .WIDTH     (16),
      .DEPTH_LOG2(4)
  ) latency_fifo (
      .write_clock (clk_tx),
      .write_reset (framer_reset),
      .write_enable(latency_write),
      .write_data  (latency_value),
      .full        (),
      .write_level (),
      .read_clock  (clk_ctrl),
      .read_reset  (ctrl_reset),
      .read_enable (!latency_empty),
      .read_data   (latency),
      .empty       (latency_empty),
      .read_level  ()
  );

  assign latency_valid = !latency_empty;

  // =========================================================================
  // EVENTS
  // =========================================================================
  event_sync sent_sync (
      .source_clock     (clk_tx),
      .source_reset     (framer_reset),
      .source_event     (sent_a),
      .destination_clock(clk_ctrl),
      .destination_reset(ctrl_reset),
      .destination_event(cb_sent_event)
  );

  event_sync aborted_sync (
      .source_clock     (clk_tx),
      .source_reset     (framer_reset),
      .source_event     (aborted_a),
      .destination_clock(clk_ctrl),
      .destination_reset(ctrl_reset),
      .destination_event(cb_aborted_event)
  );

endmodule
