// Input link receiver: lane alignment, deskew, deframing and the RX FIFO into walk.
module pusch_rx
  import pusch_pkg::*;
#(
    parameter int FIFO_DEPTH_LOG2 = 11
) (
    // rx domain
    input  logic                      clk_rx,
    // also used by the control block's status synchronizer
    /* verilator lint_off SYNCASYNCNET */
    input  logic                      rx_reset,
    /* verilator lint_on SYNCASYNCNET */
    input  logic [RX_LANES-1:0][3:0]  rx_nibble,
    output logic [RX_LANES-1:0]       rx_delay_loadn,
    output logic [RX_LANES-1:0]       rx_delay_move,
    output logic [RX_LANES-1:0]       rx_delay_direction,

    // walk domain
    input  logic                      clk_walk,
    input  logic                      walk_reset,
    input  logic                      entry_read,
    output rx_entry_t                 entry,
    output logic                      entry_empty,
    output logic [FIFO_DEPTH_LOG2:0]  entry_level,
    output logic                      rx_alive,          // toggles while rx runs

    // ctrl domain
    input  logic                      clk_ctrl,
    input  logic                      ctrl_reset,
    input  logic [15:0]               time_base_gray,
    input  logic [RX_LANES-1:0][6:0]  rx_delay_tap,
    output logic                      link_aligned,
    output logic                      frame_good_event,
    output logic                      crc_error_event,
    output logic                      length_error_event,
    output logic                      overflow_event,
    output logic                      alignment_loss_event
);

  localparam int FIFO_DEPTH   = 1 << FIFO_DEPTH_LOG2;
  localparam int LOCK_COUNT   = 8;    // identical idle nibbles before a lane locks
  localparam int SKEW_SPAN    = 6;    // latest minus earliest lane sync, in words
  localparam int DESKEW_DELAY = SKEW_SPAN + 3;
  localparam int LANE_QUORUM  = 6;    // lanes in a failed window that make it a real frame
  localparam int HEADER_DEPTH_LOG2 = 6;  // frames in the RX FIFO at once

  // =========================================================================
  // RESET
  // =========================================================================
  // The rx reset comes from the control block across the die. Each group of
  // the receiver takes it from a register of its own, which asserts with
  // rx_reset, also without the rx clock, and releases a cycle after it. The
  // copy that reaches the walk side through the FIFOs is kept apart, so the
  // placer does not pull the local copies towards the walker. Every process
  // carries keep, because Yosys merges identical registers otherwise.
  (* keep *) logic receiver_reset;   // FIFOs and the walk side
  (* keep *) logic link_reset;       // lane alignment, deskew and delay taps
  (* keep *) logic parser_reset;     // parser, gearbox and pairing
  (* keep *) logic writer_reset;     // verdict, FIFO writes and events

  initial begin
    receiver_reset = 1'b1;
    link_reset     = 1'b1;
    parser_reset   = 1'b1;
    writer_reset   = 1'b1;
  end

  (* keep *)
  always_ff @(posedge clk_rx or posedge rx_reset) begin
    if (rx_reset) receiver_reset <= 1'b1;
    else          receiver_reset <= 1'b0;
  end

  (* keep *)
  always_ff @(posedge clk_rx or posedge rx_reset) begin
    if (rx_reset) link_reset <= 1'b1;
    else          link_reset <= 1'b0;
  end

  (* keep *)
  always_ff @(posedge clk_rx or posedge rx_reset) begin
    if (rx_reset) parser_reset <= 1'b1;
    else          parser_reset <= 1'b0;
  end

  (* keep *)
  always_ff @(posedge clk_rx or posedge rx_reset) begin
    if (rx_reset) writer_reset <= 1'b1;
    else          writer_reset <= 1'b0;
  end

  typedef enum logic [2:0] {
    HUNT,
    HEADER0,
    HEADER1,
    PAYLOAD,
    TRAILER0,
    TRAILER1
  } parse_state_t;

  // =========================================================================
  // LANE ALIGNMENT
  // =========================================================================
  logic [RX_LANES-1:0][3:0] raw_nibble;
  logic [RX_LANES-1:0][3:0] raw_previous;
  logic [RX_LANES-1:0][3:0] raw_older;     // two words earlier
  logic [RX_LANES-1:0][3:0] raw_oldest;    // three words earlier
  logic [RX_LANES-1:0][3:0] aligned;
  logic [RX_LANES-1:0][1:0] slip;
  logic [RX_LANES-1:0]      sync_seen;     // idle, sync 0, sync 1 at some rotation
  logic [RX_LANES-1:0][1:0] sync_rotation;
  logic [RX_LANES-1:0]      lane_sync;
  logic [RX_LANES-1:0]      rotation_take;  // lane_sync that may change the rotation
  logic [RX_LANES-1:0]      locked;
  logic [RX_LANES-1:0][3:0] repeat_count;
  logic [RX_LANES-1:0]      unlock;        // from the deskew window

  function automatic logic is_idle_rotation(logic [3:0] nibble);
    return nibble == 4'hC || nibble == 4'h6 || nibble == 4'h3 || nibble == 4'h9;
  endfunction

  function automatic logic [1:0] slip_of(logic [3:0] nibble);
    case (nibble)
      4'h9:    return 2'd1;
      4'h3:    return 2'd2;
      4'h6:    return 2'd3;
      default: return 2'd0;
    endcase
  endfunction

  // A locked lane takes its rotation afresh from every sync sequence it is
  // enabled for, so a bit slipped inside a frame costs that frame only. The
  // sequence is found on the raw nibbles a cycle ahead of the aligned ones,
  // and the new rotation already applies to the nibble after sync word 1.
  always_ff @(posedge clk_rx) begin
    raw_nibble   <= rx_nibble;
    raw_previous <= raw_nibble;
    raw_older    <= raw_previous;
    raw_oldest   <= raw_older;
    for (int lane = 0; lane < RX_LANES; lane++) begin
      logic [7:0]  pair;
      logic [15:0] history;

      pair          = {raw_previous[lane], raw_nibble[lane]};
      aligned[lane] <= 4'(pair >> (rotation_take[lane] ? sync_rotation[lane] : slip[lane]));

      history             = {raw_oldest[lane], raw_older[lane], raw_previous[lane], raw_nibble[lane]};
      sync_seen[lane]     <= 1'b0;
      sync_rotation[lane] <= '0;
      for (int rotation = 0; rotation < 4; rotation++) begin
        if (12'(history >> rotation) == {IDLE_NIBBLE, SYNC0_NIBBLE, SYNC1_NIBBLE}) begin
          sync_seen[lane]     <= 1'b1;
          sync_rotation[lane] <= 2'(rotation);
        end
      end
    end
  end

  always_ff @(posedge clk_rx) begin
    for (int lane = 0; lane < RX_LANES; lane++) begin
      if (link_reset || unlock[lane]) begin
        locked[lane]       <= 1'b0;
        repeat_count[lane] <= '0;
        slip[lane]         <= '0;
      end else if (!locked[lane]) begin
        if (raw_nibble[lane] == raw_previous[lane] && is_idle_rotation(raw_nibble[lane])) begin
          repeat_count[lane] <= repeat_count[lane] + 1'b1;
          if (repeat_count[lane] == 4'(LOCK_COUNT - 1)) begin
            locked[lane] <= 1'b1;
            slip[lane]   <= slip_of(raw_nibble[lane]);
          end
        end else begin
          repeat_count[lane] <= '0;
        end
      end else if (rotation_take[lane]) begin
        slip[lane] <= sync_rotation[lane];
      end
    end
  end

  // =========================================================================
  // SYNC DETECTION AND DESKEW
  // =========================================================================
  // Every lane is delayed by DESKEW_DELAY minus its arrival offset in the
  // window, so all lanes show sync word 1 in the same cycle, DESKEW_DELAY
  // cycles after the first lane saw it. The sync flags are registered, the
  // window closes SKEW_SPAN cycles after it opens and is judged in the next
  // cycle.
  logic [RX_LANES-1:0]                     lane_enable;   // from the parser, registered
  logic [RX_LANES-1:0]                     lane_synced;   // lane_sync a cycle later
  logic                                    any_synced;    // some lane in lane_synced
  logic [RX_LANES-1:0][3:0]                delay_line [DESKEW_DELAY];
  logic [RX_LANES-1:0][3:0]                tap;
  logic [RX_LANES-1:0][2:0]                arrival;
  logic [RX_LANES-1:0]                     arrived;
  logic                                    window_open;
  logic [2:0]                              window_count;
  logic                                    window_done;
  logic                                    window_failed;
  logic                                    window_failed_late;
  logic                                    window_quorum;
  logic [RX_LANES-1:0]                     arrived_held;
  logic [2:0]                              arrived_low;   // lanes 0 to 5 of arrived_held
  logic [2:0]                              arrived_high;  // lanes 6 to 10
  logic                                    start_pending;
  logic                                    align_fail_pending;
  logic                                    link_up;

  always_comb begin
    for (int lane = 0; lane < RX_LANES; lane++) begin
      lane_sync[lane] = locked[lane] && lane_enable[lane] && sync_seen[lane];
    end
  end

  // A lane that has arrived in the window is already in the header, where
  // header or payload bits can repeat the sequence, so it keeps its rotation
  // until the window is judged.
  always_comb begin
    for (int lane = 0; lane < RX_LANES; lane++) begin
      rotation_take[lane] = lane_sync[lane] && !(arrived[lane] && (window_open || window_done));
    end
  end

  always_ff @(posedge clk_rx) begin
    delay_line[0] <= aligned;
    for (int stage = 1; stage < DESKEW_DELAY; stage++) delay_line[stage] <= delay_line[stage-1];
  end

  always_ff @(posedge clk_rx) begin
    lane_synced        <= link_reset ? '0 : lane_sync;
    any_synced         <= !link_reset && |lane_sync;
    window_done        <= 1'b0;
    start_pending      <= 1'b0;
    align_fail_pending <= 1'b0;
    unlock             <= '0;

    if (!window_open) begin
      if (any_synced) begin
        window_open  <= 1'b1;
        window_count <= 3'd1;
        arrived      <= lane_synced;
        for (int lane = 0; lane < RX_LANES; lane++) arrival[lane] <= '0;
      end
    end else begin
      window_count <= window_count + 1'b1;
      for (int lane = 0; lane < RX_LANES; lane++) begin
        if (lane_synced[lane] && !arrived[lane]) begin
          arrived[lane] <= 1'b1;
          arrival[lane] <= window_count;
        end
      end
      if (window_count == 3'(SKEW_SPAN)) begin
        window_open <= 1'b0;
        window_done <= 1'b1;
      end
    end

    // A failed window is counted over the next two cycles, off the start path.
    window_failed       <= 1'b0;
    window_failed_late  <= window_failed;
    window_quorum       <= 4'(arrived_low) + 4'(arrived_high) >= 4'(LANE_QUORUM);
    if (window_done) begin
      arrived_held <= arrived;
      arrived_low  <= 3'($countones(arrived[5:0]));
      arrived_high <= 3'($countones(arrived[RX_LANES-1:6]));
      if (&arrived) begin
        for (int lane = 0; lane < RX_LANES; lane++) tap[lane] <= 4'(DESKEW_DELAY) - 4'(arrival[lane]);
        start_pending <= 1'b1;
      end else begin
        window_failed <= 1'b1;
      end
    end

    if (window_failed_late && window_quorum) begin
      unlock             <= ~arrived_held;
      align_fail_pending <= 1'b1;
    end

    if (link_reset) begin
      window_open   <= 1'b0;
      window_done   <= 1'b0;
      window_failed      <= 1'b0;
      window_failed_late <= 1'b0;
      for (int lane = 0; lane < RX_LANES; lane++) tap[lane] <= 4'(DESKEW_DELAY);
    end
  end

  // The deskewed word; lane 0 is the least significant nibble.
  logic [RX_WORD_BITS-1:0] word;
  logic                    word_start;    // word is sync word 1 of a new frame
  logic                    word_align_fail;

  always_ff @(posedge clk_rx) begin
    for (int lane = 0; lane < RX_LANES; lane++) word[4*lane +: 4] <= delay_line[tap[lane] - 1][lane];
    word_start      <= start_pending && !link_reset;
    word_align_fail <= align_fail_pending && !link_reset;
  end

  // =========================================================================
  // FRAME PARSER
  // =========================================================================
  parse_state_t  state;
  frame_header_t header;
  logic          header_valid;     // count within 1 to NUM_PRBS
  logic          version_ok;
  logic [2:0]    phase;            // gearbox phase, 11 items per 6 words
  logic [5:0]    phase_hot;        // phase, one-hot
  logic [19:0]   leftover;         // low bits of the previous word, right-aligned
  logic [12:0]   items_left;
  logic          items_single;     // items_left is 1
  logic          payload_last;     // this word completes the last item
  logic [4:0]    payload_within;   // payload ends within 1 to 5 words

  function automatic logic [1:0] phase_items(logic [2:0] value);
    return value == 3'd0 ? 2'd1 : 2'd2;
  endfunction

  // Items of the frame, 13 per PRB and layer, taken from header word 0 as it
  // is parsed, so the count loads from a register in header word 1
  logic [12:0] frame_items;

  function automatic logic [12:0] items_of(logic [8:0] prbs, logic two_layers);
    logic [12:0] prb_thirteen;

    prb_thirteen = (13'(prbs) << 3) + (13'(prbs) << 2) + 13'(prbs);
    return two_layers ? prb_thirteen << 1 : prb_thirteen;
  endfunction

  assign payload_last = (state == PAYLOAD) && payload_within[0];

  // Payload end flags, registered for the next word. Flag k is set when the
  // payload ends within k + 1 words. Its count is this count
  // less the items of this word, so each flag compares this count with a
  // small per-phase threshold and no subtractor is on the path. The count is
  // loaded in header word 1, and the flags are clear for the first payload
  // word, because a frame carries at least 13 items.
  function automatic logic [19:0] thresholds(logic in_payload, logic [2:0] at_phase);
    if (!in_payload) return {4'd9, 4'd7, 4'd5, 4'd3, 4'd1};
    case (at_phase)
      3'd0:    return {4'd11, 4'd9, 4'd7, 4'd5, 4'd3};
      3'd1:    return {4'd11, 4'd10, 4'd8, 4'd6, 4'd4};
      3'd2:    return {4'd11, 4'd9, 4'd8, 4'd6, 4'd4};
      3'd3:    return {4'd11, 4'd9, 4'd7, 4'd6, 4'd4};
      3'd4:    return {4'd11, 4'd9, 4'd7, 4'd5, 4'd4};
      default: return {4'd11, 4'd9, 4'd7, 4'd5, 4'd3};
    endcase
  endfunction

  logic [3:0] items_taken;          // items of this word
  logic       items_low;            // items_left below 16
  logic       items_single_next;

  assign items_taken       = state == PAYLOAD ? 4'(phase_items(phase)) : 4'd0;
  assign items_low         = items_left[12:4] == '0;
  assign items_single_next = state != HEADER1 && items_low && items_left[3:0] == items_taken + 4'd1;

  always_ff @(posedge clk_rx) begin
    logic [19:0] limit;

    limit = thresholds(state == PAYLOAD, phase);
    for (int k = 0; k < 5; k++) payload_within[k] <= items_low && items_left[3:0] <= limit[4*k +: 4];
    items_single <= items_single_next;

    if (state == HEADER1) payload_within <= '0;

    if (state == HEADER0)      frame_items <= items_of(word[10:2], word[1]);
    if (state == HEADER1)      items_left  <= frame_items;
    else if (payload_last)     items_left <= '0;
    else if (state == PAYLOAD) items_left <= items_left - 13'(phase_items(phase));
  end

  // Lane sync detection is held off until the lane has sent its own trailer
  // word 1, so payload data never opens a deskew window. A lane's data
  // reaches the parser tap + 1 cycles after it arrives, and its next sync
  // word 1 comes at least 6 words after its trailer word 1. Every lane is
  // enabled from 3 to 5 words after its trailer word 1, so a lane that a
  // slip moved a word earlier is still enabled for its sync word 1.
  always_ff @(posedge clk_rx) begin
    for (int lane = 0; lane < RX_LANES; lane++) begin
      case (state)
        HUNT:     lane_enable[lane] <= !word_start && !start_pending && !window_done;
        TRAILER1,
        TRAILER0: lane_enable[lane] <= 1'b1;
        PAYLOAD:  lane_enable[lane] <= (payload_within[0] && tap[lane] >= 4'd3)
                                    || (payload_within[1] && tap[lane] >= 4'd4)
                                    || (payload_within[2] && tap[lane] >= 4'd5)
                                    || (payload_within[3] && tap[lane] >= 4'd6)
                                    || (payload_within[4] && tap[lane] >= 4'd7);
        default:  lane_enable[lane] <= 1'b0;
      endcase
    end
    if (link_reset) lane_enable <= '0;
  end

  // Gearbox
  logic [23:0] item_a;
  logic [23:0] item_b;
  logic [19:0] leftover_next;

  assign {item_a, item_b, leftover_next} =
      ({68{phase_hot[0]}} & {word[43:20], 24'h0, word[19:0]})
    | ({68{phase_hot[1]}} & {leftover[19:0], word[43:40], word[39:16], 4'h0, word[15:0]})
    | ({68{phase_hot[2]}} & {leftover[15:0], word[43:36], word[35:12], 8'h0, word[11:0]})
    | ({68{phase_hot[3]}} & {leftover[11:0], word[43:32], word[31:8], 12'h0, word[7:0]})
    | ({68{phase_hot[4]}} & {leftover[7:0], word[43:28], word[27:4], 16'h0, word[3:0]})
    | ({68{phase_hot[5]}} & {leftover[3:0], word[43:24], word[23:0], 20'h0});

  // PRB structure and RE pairing
  // Item A sits at the PRB position held one-hot, and item B one after it.
  // The ring is 13 or 26 positions long and turns by the items of the word.
  // A pair never takes an SINR item of its own word, because a PRB's SINR
  // items come before its REs and the REs of a PRB are even in number, so
  // pairs use the registered SINR values.
  logic [15:0] sinr_held [2];
  logic [25:0] position;
  logic [25:0] position_next;
  logic [25:0] position_following;  // position in the next cycle
  logic        position_first;    // item A is the PRB's first item
  logic        position_second;
  logic        position_last;
  logic        position_before_last;
  logic        payload_following;   // state is PAYLOAD in the next cycle
  logic        item_b_following;    // item B is valid in the next cycle
  logic        item_a_valid;
  logic        item_b_valid;
  logic        item_a_sinr_load;
  logic        item_b_sinr_load;
  logic        item_a_re;
  logic        item_b_re;
  logic        pending_valid;
  re_t         pending_re;
  logic        pair_valid;
  re_t   [1:0] pair_re;
  sinr_t [1:0] pair_sinr;

  assign pair_sinr = header.two_layers ? {sinr_held[1], sinr_held[0]} : {sinr_held[0], sinr_held[0]};

  // Item flags are decoded a cycle ahead from the next state, phase, count
  // and position, so the pairing enables start at registers. The header is
  // loaded in HEADER0, when no flag can be set, and holds through the payload.
  assign payload_following = !parser_reset && (state == HEADER1 ? header_valid : state == PAYLOAD && !payload_last);
  assign item_b_following  = !parser_reset && state == PAYLOAD && !payload_last && !phase_hot[5] && !items_single_next;
  assign position_following = state == PAYLOAD ? position_next : 26'd1;

  always_ff @(posedge clk_rx) begin
    logic a_sinr;
    logic b_sinr;

    a_sinr = position_following[0] || (header.two_layers && position_following[1]);
    b_sinr = (header.two_layers ? position_following[25] : position_following[12])
          || (header.two_layers && position_following[0]);

    item_a_valid     <= payload_following;
    item_b_valid     <= item_b_following;
    item_a_re        <= payload_following && !a_sinr;
    item_b_re        <= item_b_following && !b_sinr;
    item_a_sinr_load <= payload_following && a_sinr;
    item_b_sinr_load <= item_b_following && b_sinr;
  end

  // A pair takes item A, item B or the pending RE. The gearbox is two LUT
  // levels deep from word, so the pair is registered as its items and two
  // selects, and the select is made on the far side of that register.
  logic [23:0] pair_item_a;
  logic [23:0] pair_item_b;
  re_t         pair_pending;
  logic        pair_upper_a;        // item A in the upper RE, else item B
  logic        pair_lower_pending;  // pending RE in the lower RE, else item A

  assign pair_valid = (pending_valid && (item_a_re || item_b_re)) || (item_a_re && item_b_re);

  always_ff @(posedge clk_rx) begin
    pair_item_a        <= item_a;
    pair_item_b        <= item_b;
    pair_pending       <= pending_re;
    pair_upper_a       <= pending_valid && item_a_re;
    pair_lower_pending <= pending_valid;
  end

  assign pair_re = {pair_upper_a ? re_t'(pair_item_a) : re_t'(pair_item_b),
                    pair_lower_pending ? pair_pending : re_t'(pair_item_a)};

  assign position_first       = position[0];
  assign position_second      = position[1];
  assign position_last        = header.two_layers ? position[25] : position[12];
  assign position_before_last = header.two_layers ? position[24] : position[11];

  always_comb begin
    case ({item_b_valid, item_a_valid})
      2'b01:   position_next = {position[24:0], position_last};
      2'b11:   position_next = {position[23:0], position_last, position_before_last};
      default: position_next = position;
    endcase
    if (!header.two_layers) position_next[25:13] = '0;
  end

  always_ff @(posedge clk_rx) begin
    if (item_a_sinr_load) sinr_held[position_second] <= item_a[15:0];
    if (item_b_sinr_load) sinr_held[position_first]  <= item_b[15:0];

    if (pending_valid && item_a_re && item_b_re) pending_re <= re_t'(item_b);
    else if (!pending_valid && item_a_re)        pending_re <= re_t'(item_a);
    else if (!pending_valid && item_b_re)        pending_re <= re_t'(item_b);

    position <= position_following;
    if (state != PAYLOAD) pending_valid <= 1'b0;
    else                  pending_valid <= pending_valid ^ item_a_re ^ item_b_re;
  end

`ifndef SYNTHESIS
  // Registered decode against the live one, from the first rx reset on
  logic decode_armed;

  initial decode_armed = 1'b0;

  always_ff @(posedge clk_rx) begin
    logic live_a_valid;
    logic live_b_valid;
    logic live_a_sinr;
    logic live_b_sinr;

    live_a_valid = state == PAYLOAD;
    live_b_valid = state == PAYLOAD && phase != 3'd0 && !items_single;
    live_a_sinr  = position_first || (header.two_layers && position_second);
    live_b_sinr  = position_last || (header.two_layers && position_first);

    if (parser_reset) decode_armed <= 1'b1;
    if (decode_armed) begin
      assert (phase_hot == 6'd1 << phase)
        else $error("pusch_rx: phase_hot %b against phase %0d", phase_hot, phase);
      assert ({item_a_valid, item_b_valid, item_a_re, item_b_re, item_a_sinr_load, item_b_sinr_load}
              == {live_a_valid, live_b_valid, live_a_valid && !live_a_sinr, live_b_valid && !live_b_sinr,
                  live_a_valid && live_a_sinr, live_b_valid && live_b_sinr})
        else $error("pusch_rx: registered item flags differ from the phase decode");
    end
  end
`endif

  // Parser state
  logic [31:0] crc;
  logic [31:0] crc_received;
  logic        length_ok;
  logic        trailer_zero_ok;
  logic        verdict_pending;   // trailer 1 seen, CRC settles next cycle
  logic        header_reject;     // count out of range, verdict at once
  logic        pair_last;         // this pair is the frame's last
  logic        first_pair;

  always_ff @(posedge clk_rx) begin
    verdict_pending <= 1'b0;
    header_reject   <= 1'b0;
    if (parser_reset) begin
      state <= HUNT;
    end else begin
      case (state)
        HUNT: begin
          if (word_start) state <= HEADER0;
        end

        HEADER0: begin
          state <= HEADER1;
        end

        HEADER1: begin
          if (header_valid) begin
            state <= PAYLOAD;
          end else begin
            header_reject <= 1'b1;
            state         <= HUNT;
          end
        end

        PAYLOAD: begin
          if (payload_last) state <= TRAILER0;
        end

        TRAILER0: begin
          state <= TRAILER1;
        end

        default: begin
          verdict_pending <= 1'b1;
          state           <= HUNT;
        end
      endcase
    end
  end

  // Header and trailer fields
  always_ff @(posedge clk_rx) begin
    if (state == HEADER0) begin
      header       <= frame_header_t'(word);
      header_valid <= word[10:2] != 9'd0 && word[10:2] <= 9'(NUM_PRBS);
    end
    if (state == HEADER1)  version_ok <= word[43:40] == RX_VERSION && word[39:0] == '0;
    if (state == TRAILER0) length_ok  <= word[43:28] == 16'(frame_items) && word[27:0] == '0;
    if (state == TRAILER1) begin
      crc_received    <= word[43:12];
      trailer_zero_ok <= word[11:0] == '0;
    end
  end

  always_ff @(posedge clk_rx) begin
    if (parser_reset || state != PAYLOAD) begin
      phase     <= '0;
      phase_hot <= 6'd1;
    end else begin
      phase     <= phase == 3'd5 ? 3'd0 : phase + 1'b1;
      phase_hot <= {phase_hot[4:0], phase_hot[5]};
    end
  end

  always_ff @(posedge clk_rx) begin
    if (state == PAYLOAD) leftover <= leftover_next;
  end

  assign pair_last = pair_valid && payload_last;

  // =========================================================================
  // CRC
  // =========================================================================
  crc32_stream #(
      .WIDTH(RX_WORD_BITS),
      .POLY (CRC_POLY)
  ) frame_crc (
      .clock     (clk_rx),
      .word_valid(state == HEADER0 || state == HEADER1 || state == PAYLOAD || state == TRAILER0),
      .word_first(state == HEADER0),
      .word      (word),
      .crc       (crc)
  );

  // =========================================================================
  // TIME BASE
  // =========================================================================
  logic [15:0] time_base;

  gray_sync #(
      .WIDTH      (16),
      .SOURCE_GRAY(1'b1)
  ) time_base_sync (
      .source_clock     (clk_ctrl),
      .source_count     (time_base_gray),
      .destination_clock(clk_rx),
      .destination_reset(writer_reset),
      .destination_count(time_base)
  );

  // =========================================================================
  // VERDICT AND FIFO WRITE
  // =========================================================================
  rx_word_t      held_word;          // the frame's last word, waiting for the trailer
  rx_word_t      fifo_write_data;
  logic          fifo_write;
  logic          fifo_full;
  logic [FIFO_DEPTH_LOG2:0] fifo_level;
  logic          frame_overflow;
  logic          frame_written;     // a word of the frame is in the FIFO
  timestamp_t    frame_end_time;
  logic          verdict_ready;
  logic          verdict_good;
  error_t        verdict_error;
  logic          room_for_pair;
  rx_word_t      pair_word;         // a registered pair, written in the next cycle
  rx_word_t      pair_entry;        // pair_word with its REs selected
  logic          pair_word_valid;
  logic          pair_word_last;
  frame_header_t header_write_data;
  logic          header_write;
  logic          header_full;
  logic [HEADER_DEPTH_LOG2:0] header_level;
  logic          frame_recorded;    // the frame's header is in the header FIFO
  logic          frame_lost;        // a FIFO reset took the header with it
  logic          fifos_resetting;
  logic          cut_write;         // the header of a frame cut by a reset goes out
  logic          cut_go;            // cut write issued from the hunt a cycle before
  logic          cut_pending;
  frame_header_t cut_header;
  logic          frame_open;        // header words taken, last word not yet written
  logic          rx_running;        // the cycle before was out of reset

  // A pair is written only while two entries are free, so the held-back last
  // word always has its place. room_for_pair is registered and allows for
  // three writes that the level does not show yet: one in the FIFO's write
  // register, one issued and one decided in the same cycle. While the FIFO
  // resets its level reads zero and the FIFO refuses the write itself.
  always_ff @(posedge clk_rx) begin
    room_for_pair <= fifo_level <= (FIFO_DEPTH_LOG2 + 1)'(FIFO_DEPTH - 4);
  end

  always_comb begin
    pair_entry    = pair_word;
    pair_entry.re = pair_re;
  end

  // The CRC settles a cycle before verdict_ready and is compared here.
  logic crc_ok;

  always_ff @(posedge clk_rx) crc_ok <= crc == ~crc_received && trailer_zero_ok;

  always_comb begin
    verdict_good  = 1'b0;
    verdict_error = ERR_NONE;
    if (frame_overflow)                  verdict_error = ERR_OVERFLOW;
    else if (!crc_ok)                    verdict_error = ERR_CRC;
    else if (!length_ok || !version_ok)  verdict_error = ERR_LENGTH;
    else                                 verdict_good  = 1'b1;
  end

  logic event_good;
  logic event_crc;
  logic event_length;
  logic event_overflow;
  logic verdict_only_written;

  assign verdict_only_written = !fifo_full && !header_full;

  always_ff @(posedge clk_rx) begin
    fifo_write        <= 1'b0;
    header_write      <= 1'b0;
    header_write_data <= header;
    event_good        <= 1'b0;
    event_crc         <= 1'b0;
    event_length      <= 1'b0;
    event_overflow    <= 1'b0;
    verdict_ready     <= verdict_pending;

    // Every word of a frame follows its header into the FIFOs. A frame
    // without room for its header at the start writes only its last word,
    // with the header, when both FIFOs have room for them.
    if (state == HEADER1) begin
      first_pair     <= 1'b1;
      frame_written  <= 1'b0;
      frame_overflow <= 1'b0;
      frame_recorded <= 1'b0;
      frame_lost     <= 1'b0;
      header_write   <= header_valid && room_for_pair;
    end
    if (header_write) frame_recorded <= !header_full;

    // A reset of either side clears both FIFOs, and a FIFO that resets reports
    // full at level zero. The frame's header has then gone, and the rest of
    // the frame is not written. The flag is two cycles late, which the FIFOs
    // cover, because a reset keeps them full for longer than that.
    fifos_resetting <= (header_full && header_level == '0) || (fifo_full && fifo_level == '0);
    if (frame_recorded && fifos_resetting) frame_lost <= 1'b1;

    if (state == TRAILER1) frame_end_time <= time_base;

    // A write refused by a FIFO that went full for a reset of either side
    if (fifo_write && fifo_full) frame_overflow <= 1'b1;

    // Pairs are registered first, and the write data takes the pair in every
    // cycle that has no verdict, so no wide enable hangs on the pairing logic.
    pair_word_valid <= pair_valid;
    pair_word_last  <= pair_last;
    pair_word       <= '0;
    pair_word.sof   <= first_pair;
    pair_word.sinr  <= pair_sinr;
    if (pair_valid) first_pair <= 1'b0;

    fifo_write_data <= pair_entry;

    // A cut frame's header comes from a register of its own and gives way to
    // every other write, so no reset or parser decode reaches the write data.
    if (cut_go) begin
      fifo_write_data       <= '0;
      fifo_write_data.sof   <= 1'b1;
      fifo_write_data.eof   <= 1'b1;
      fifo_write_data.error <= ERR_RX_CLOCK;
      fifo_write_data.sinr  <= {16'd0, time_base};
      header_write_data     <= cut_header;
      fifo_write            <= verdict_only_written;
      header_write          <= verdict_only_written;
    end

    if (pair_word_valid) begin
      if (pair_word_last) begin
        held_word <= pair_entry;
      end else if (frame_recorded && !frame_lost && !frame_overflow && room_for_pair) begin
        fifo_write    <= 1'b1;
        frame_written <= 1'b1;
      end else begin
        frame_overflow <= 1'b1;
      end
    end

    // Trailer checked: the held word goes out with the verdict. It is also
    // the frame's first word when an overflow dropped every other one.
    if (verdict_ready) begin
      fifo_write_data       <= held_word;
      fifo_write_data.sof   <= !frame_written;
      fifo_write_data.eof   <= 1'b1;
      fifo_write_data.good  <= verdict_good;
      fifo_write_data.error <= verdict_error;
      fifo_write_data.sinr  <= {16'd0, frame_end_time};
      if (frame_recorded) begin
        fifo_write <= !fifo_full && !frame_lost;
      end else begin
        fifo_write   <= verdict_only_written;
        header_write <= verdict_only_written;
      end
      event_good            <= verdict_good && !fifo_full;
      event_crc             <= verdict_error == ERR_CRC && !fifo_full;
      event_length          <= verdict_error == ERR_LENGTH && !fifo_full;
      event_overflow        <= verdict_error == ERR_OVERFLOW || fifo_full;
    end

    // A frame that never reached its payload leaves a verdict-only word, so
    // the walker drops the slot without waiting for a timeout. The last word
    // of the frame before goes first if both come in one cycle, because its
    // header is already in the header FIFO.
    if ((header_reject || word_align_fail) && !verdict_ready) begin
      fifo_write_data       <= '0;
      fifo_write_data.sof   <= 1'b1;
      fifo_write_data.eof   <= 1'b1;
      if (header_reject) fifo_write_data.error <= ERR_LENGTH;
      else               fifo_write_data.error <= ERR_ALIGN;
      fifo_write_data.sinr  <= {16'd0, time_base};
      header_write_data     <= header_reject ? header : '0;
      fifo_write            <= verdict_only_written;
      header_write          <= verdict_only_written;
      event_length          <= header_reject && verdict_only_written;
      event_overflow        <= !verdict_only_written;
    end

    if (writer_reset) begin
      fifo_write      <= 1'b0;
      header_write    <= 1'b0;
      pair_word_valid <= 1'b0;
      frame_overflow  <= 1'b0;
      event_good      <= 1'b0;
      event_crc       <= 1'b0;
      event_length    <= 1'b0;
      event_overflow  <= 1'b0;
      verdict_ready   <= 1'b0;
    end
  end

  // FRAME CUT BY A RESET
  // An rx reset or a lost rx clock empties both FIFOs, so a frame cut after
  // header word 0 would leave no trace, and the walker would not learn of
  // a slot whose first frame it was. The header is therefore kept through the
  // reset and written afterwards as a verdict-only word with the rx clock
  // code. These flags power up clear and only the first cycle of a reset
  // reads them. The write waits in the parser's hunt, where no other word is
  // written, and is dropped if a frame starts first, which the nine idle
  // nibbles that the lanes need to lock again make unlikely.
  //
  // A frame counts as cut from its HEADER1 cycle, a cycle before frame_open
  // is set. The parser trails the pins by 14 words or more of input
  // registers, alignment and deskew, so a clock lost 18 words into a frame
  // (sync words included) can stop it with header word 0 taken and word 1
  // not yet parsed. A frame that the clock cuts before the parser has taken
  // header word 0 leaves no trace.
  //
  // The write is issued from the hunt and made a cycle later. Only an
  // alignment failure can meet it there and takes the cycle, and the write is
  // issued again a cycle after. A verdict, a header reject or a pair would
  // need a frame since the reset, which clears cut_pending. The assertion
  // below checks that.
  initial begin
    rx_running  = 1'b0;
    frame_open  = 1'b0;
    cut_pending = 1'b0;
  end

  assign cut_write = cut_go && !word_align_fail;

  always_ff @(posedge clk_rx) begin
    rx_running <= !writer_reset;
    cut_go     <= !writer_reset && cut_pending && !cut_go && state == HUNT;
    if (writer_reset) begin
      if (rx_running && (frame_open || (state == HEADER1 && header_valid))) begin
        cut_pending <= 1'b1;
        cut_header  <= header;
      end
      frame_open <= 1'b0;
    end else begin
      if (state == HEADER1)                                       frame_open <= header_valid;
      else if ((fifo_write && fifo_write_data.eof) || frame_lost) frame_open <= 1'b0;
      if (state != HUNT || (cut_write && verdict_only_written)) cut_pending <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk_rx) begin
    if (!writer_reset && cut_go)
      assert (!verdict_ready && !header_reject && !pair_word_valid)
        else $error("pusch_rx: a cut frame's write met a verdict, header reject or pair");
  end

  // Last word's SINR against the word written before it
  sinr_t [1:0] sinr_before_last;

  always_ff @(posedge clk_rx) begin
    if (pair_word_valid && !pair_word_last) sinr_before_last <= pair_word.sinr;
    if (!writer_reset && pair_word_valid && pair_word_last && frame_written && !frame_overflow && !frame_lost)
      assert (pair_word.sinr == sinr_before_last)
        else $error("pusch_rx: the last word's SINR items differ from the word before it");
  end
`endif

  // =========================================================================
  // RX FIFO AND HEADER FIFO
  // =========================================================================
  rx_word_t      entry_word;
  logic          entry_word_empty;
  logic          word_read;
  frame_header_t header_head;
  logic          header_empty;
  logic          header_read;

  async_fifo #(
      .WIDTH     ($bits(rx_word_t)),
      .DEPTH_LOG2(FIFO_DEPTH_LOG2)
  ) entry_fifo (
      .write_clock (clk_rx),
      .write_reset (receiver_reset),
      .write_enable(fifo_write),
      .write_data  (fifo_write_data),
      .full        (fifo_full),
      .write_level (fifo_level),
      .read_clock  (clk_walk),
      .read_reset  (walk_reset),
      .read_enable (word_read),
      .read_data   (entry_word),
      .empty       (entry_word_empty),
      .read_level  (entry_level)
  );

  async_fifo #(
      .WIDTH     ($bits(frame_header_t)),
      .DEPTH_LOG2(HEADER_DEPTH_LOG2)
  ) header_fifo (
      .write_clock (clk_rx),
      .write_reset (receiver_reset),
      .write_enable(header_write),
      .write_data  (header_write_data),
      .full        (header_full),
      .write_level (header_level),
      .read_clock  (clk_walk),
      .read_reset  (walk_reset),
      .read_enable (header_read),
      .read_data   (header_head),
      .empty       (header_empty),
      .read_level  ()
  );

  // WALK SIDE
  // Two registers hold the headers of the frame being read and of the next
  // one. Both FIFOs are read from registers only, and a word waits until its
  // frame's header is held. The registers clear with either reset, as the
  // FIFOs do.
  logic                  rx_reset_walk;
  logic                  header_clear;
  frame_header_t [1:0]   header_held;
  logic [1:0]            header_loaded;
  logic                  header_current;    // register of the frame being read
  logic                  header_fill;       // register that takes the next header
  logic                  header_now;        // header_current with a last word taken a cycle ago
  logic                  last_taken;
  logic                  word_taken;
  sinr_t [1:0]           sinr_previous;

  reset_sync header_clear_sync (
      .clock    (clk_walk),
      .reset_in (receiver_reset),
      .reset_out(rx_reset_walk)
  );

  // A last word taken is registered first and moves the header registers a
  // cycle later, so nothing but that flag waits for the block RAM's output.
  // header_now already points at the next frame in between.
  assign header_clear = walk_reset || rx_reset_walk;
  assign header_now   = header_current ^ last_taken;
  assign header_read  = !header_clear && !header_empty && !header_loaded[header_fill];
  assign word_read    = entry_read && header_loaded[header_now];
  assign word_taken   = word_read && !entry_word_empty;
  assign entry_empty  = entry_word_empty || !header_loaded[header_now];

  always_ff @(posedge clk_walk) begin
    if (header_clear) begin
      header_loaded  <= 2'b00;
      header_current <= 1'b0;
      header_fill    <= 1'b0;
      last_taken     <= 1'b0;
    end else begin
      last_taken <= word_taken && entry_word.eof;
      if (header_read) begin
        header_loaded[header_fill] <= 1'b1;
        header_fill                <= !header_fill;
      end
      if (last_taken) begin
        header_loaded[header_current] <= 1'b0;
        header_current                <= !header_current;
      end
    end
  end

  always_ff @(posedge clk_walk) begin
    if (header_read) header_held[header_fill] <= header_head;
    if (word_taken) sinr_previous <= entry_word.sinr;
  end

  // The last word's SINR field holds the time, and the word before it in the
  // same PRB has its SINR items. A frame whose last word is also its first
  // has a bad verdict, so its SINR is never used. The SINR register loads
  // with every word, the last ones too, so its enable does not wait for the
  // block RAM's output.
  always_comb begin
    entry           = '0;
    entry.sof       = entry_word.sof;
    entry.eof       = entry_word.eof;
    entry.good      = entry_word.good;
    entry.error     = entry_word.error;
    entry.timestamp = entry_word.sinr[0];
    entry.header    = header_held[header_now];
    entry.re        = entry_word.re;
    entry.sinr      = entry_word.eof ? sinr_previous : entry_word.sinr;
  end

  // =========================================================================
  // DELAY TAPS
  // =========================================================================
  // The tap registers are re-sent from ctrl without end, so a reset of rx
  // alone picks them up again within a few cycles. Each lane is loaded to
  // its DEL_VALUE start and then stepped up, one MOVE pulse per 4 cycles.
  logic [RX_LANES*7-1:0]    tap_request_data;
  logic                     tap_update_valid;
  logic [RX_LANES*7-1:0]    tap_update;
  logic [RX_LANES-1:0][6:0] tap_target;
  logic [RX_LANES-1:0][6:0] tap_current;
  logic [RX_LANES-1:0]      tap_loaded;
  logic [1:0]               move_phase;

  assign tap_request_data = rx_delay_tap;

  handshake_sync #(
      .WIDTH(RX_LANES * 7)
  ) tap_sync (
      .source_clock     (clk_ctrl),
      .source_reset     (ctrl_reset),
      .source_valid     (1'b1),
      .source_ready     (),
      .source_data      (tap_request_data),
      .destination_clock(clk_rx),
      .destination_reset(link_reset),
      .destination_valid(tap_update_valid),
      .destination_data (tap_update)
  );

  always_ff @(posedge clk_rx) begin
    move_phase <= move_phase + 1'b1;
    if (tap_update_valid) tap_target <= tap_update;

    for (int lane = 0; lane < RX_LANES; lane++) begin
      rx_delay_direction[lane] <= 1'b0;
      if (move_phase == 2'd0) begin
        rx_delay_move[lane]  <= 1'b0;
        rx_delay_loadn[lane] <= 1'b1;
        if (!tap_loaded[lane] || tap_target[lane] < tap_current[lane]) begin
          rx_delay_loadn[lane] <= 1'b0;
          tap_current[lane]    <= '0;
          tap_loaded[lane]     <= 1'b1;
        end else if (tap_target[lane] > tap_current[lane] && rx_delay_loadn[lane]
                     && !rx_delay_move[lane]) begin
          rx_delay_move[lane] <= 1'b1;
          tap_current[lane]   <= tap_current[lane] + 1'b1;
        end
      end
    end

    if (link_reset) begin
      move_phase     <= '0;
      tap_target     <= '0;
      tap_current    <= '0;
      tap_loaded     <= '0;
      rx_delay_move  <= '0;
      rx_delay_loadn <= '1;
    end
  end

  // =========================================================================
  // STATUS AND EVENTS
  // =========================================================================
  logic [3:0] alive_count;
  logic       event_alignment_loss;

  // Every frame dropped at the deskew counts as an alignment loss, as it is
  // logged, including those that follow before the unlocked lanes relock.
  always_ff @(posedge clk_rx) begin
    if (link_reset) alive_count <= '0;
    else          alive_count <= alive_count + 1'b1;
    link_up              <= &locked && !link_reset;
    event_alignment_loss <= word_align_fail && !link_reset;
  end

  sync_bit alive_sync (
      .clock   (clk_walk),
      .reset   (1'b0),
      .data_in (alive_count[3]),
      .data_out(rx_alive)
  );

  sync_bit aligned_sync (
      .clock   (clk_ctrl),
      .reset   (ctrl_reset),
      .data_in (link_up),
      .data_out(link_aligned)
  );

  logic [4:0] rx_events;
  logic [4:0] ctrl_events;

  assign rx_events = {event_alignment_loss, event_overflow, event_length, event_crc, event_good};
  assign {alignment_loss_event, overflow_event, length_error_event, crc_error_event,
          frame_good_event} = ctrl_events;

  for (genvar index = 0; index < 5; index++) begin : g_event
    event_sync counter_sync (
        .source_clock     (clk_rx),
        .source_reset     (writer_reset),
        .source_event     (rx_events[index]),
        .destination_clock(clk_ctrl),
        .destination_reset(ctrl_reset),
        .destination_event(ctrl_events[index])
    );
  end

endmodule
