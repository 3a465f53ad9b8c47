// Transform precoding path: inverse DFT of each symbol, PTRS removal and codeword indices.
module pusch_tp_path
  import pusch_pkg::*;
  import idft_tables_pkg::*;
  import idft_record_pkg::*;
(
  input  logic          clock,
  input  logic          reset,

  input  logic          in_valid,
  input  walk_entry_t   in_entry,

  output logic          out_valid,
  input  logic          out_ready,
  output symbol_entry_t out_entry,

  output logic          overflow        // pulse, an input sample or frame was lost
);

  localparam int SKID_DEPTH   = 4;
  localparam int RECORD_DEPTH = 64;
  localparam int LENGTH_DEPTH = 64;

  // ENTRY
  // Position 1 looks two cycles ahead of its input, and its input is the
  // pairing register, so the frame check decides on the entry as it arrives
  // and the port register holds its decisions.
  logic        port_valid;
  walk_entry_t port;
  logic [5:0]  port_index;
  logic [11:0] port_length;

  // The table is kept in LUTs, because Yosys would otherwise give it an EBR.
  (* rom_style = "logic" *) logic [5:0] index_table [512];
  initial for (int n = 0; n < 512; n++) index_table[n] = n < 274 ? LENGTH_INDEX[n] : 6'(LENGTH_INVALID);

  assign port_valid  = in_valid && !reset;
  assign port        = in_entry;
  assign port_index  = index_table[in_entry.prb_count];
  assign port_length = (12'(in_entry.prb_count) << 3) + (12'(in_entry.prb_count) << 2);

  // FRAME CHECK AND PAIRING
  logic        open;                 // a transform takes samples
  logic        skip;                 // a frame of a length that is not allowed
  logic        sent;                 // a pair of the open transform has left
  logic        held;                 // an even sample waits for its odd one
  re_t         held_sample;
  logic        extra;                // the closed frame has lost extra samples
  logic        bad_pending;          // the frame's own token is forced bad
  logic        whole;                // a long frame's record waits for its last entry
  record_t     whole_record;
  logic [11:0] remaining;            // samples still due
  logic        remaining_one;
  logic        remaining_two;
  logic [5:0]  frame_index;
  logic [3:0]  frame_ue;
  logic        frame_parity;
  logic [3:0]  frame_symbol;
  logic        frame_slot_start;
  logic [3:0]  frame_qm;
  logic [7:0]  frame_llr_scale;
  logic [31:0] start_pending;        // per slot parity and UE, a lost frame began the slot

  typedef struct packed {
    logic        cut;
    logic        first;
    logic [5:0]  length;
    logic [35:0] even;
    logic [35:0] odd;
  } item_t;

  function automatic logic [35:0] scaled(input re_t sample);
    return {18'($signed(sample.i)) << 5, 18'($signed(sample.q)) << 5};
  endfunction

  logic        begin_frame;
  logic        begin_valid;
  logic        token;
  logic        own_token;            // the token carries the last begun frame's UE, parity and symbol
  logic        ended;                // the frame's last entry
  logic        close_cut;
  logic        close_short;
  logic        close_whole;
  logic        closing;
  logic [1:0]  item_valid;           // marker ahead of the pair, marker behind it
  logic        pair_out;
  item_t       pair;
  record_t     frame;
  record_t     records [2];
  logic [1:0]  record_valid;
  logic        lost;

  logic        next_open;
  logic        next_held;
  logic        next_extra;
  logic        next_bad_pending;
  logic        next_whole;
  logic [11:0] next_remaining;

  always_comb begin
    logic       now_open;
    logic       now_held;
    logic       now_sent;
    logic       now_skip;
    logic       now_one;
    logic       now_two;
    logic       take0;
    logic       take1;
    logic       sample0;
    logic       sample1;
    logic [5:0] index;
    record_t    old_frame;

    begin_frame = port_valid && !port.token && port.first;
    begin_valid = begin_frame && port_index != 6'(LENGTH_INVALID);
    token       = port_valid && port.token;
    own_token   = token && port.ue == frame_ue && port.parity == frame_parity && port.symbol == frame_symbol;
    ended       = port_valid && !port.token && port.last;
    sample0     = port_valid && !port.token && port.valid[0];
    sample1     = port_valid && !port.token && port.valid[1];

    now_open = begin_frame ? begin_valid : open;
    now_held = !begin_frame && held;
    now_sent = !begin_frame && sent;
    now_skip = begin_frame ? !begin_valid : skip;
    now_one  = !begin_frame && remaining_one;
    now_two  = !begin_frame && remaining_two;
    index    = begin_frame ? port_index : frame_index;

    // samples up to M, the rest dropped
    take0          = sample0 && now_open;
    take1          = sample1 && now_open && !now_one;
    pair_out       = now_held ? take0 : take1;
    pair           = '0;
    pair.first     = !now_sent;
    pair.length    = index;
    pair.even      = scaled(now_held ? held_sample : port.re[0]);
    pair.odd       = scaled(now_held ? port.re[0] : port.re[1]);
    next_held      = now_held ? take1 : take0 && !take1;
    next_remaining = (begin_frame ? port_length : remaining) - 12'(take0) - 12'(take1);
    close_whole    = take1 ? now_two : take0 && now_one;
    next_extra     = (!begin_frame && extra) || (sample0 && !now_open && !now_skip)
                  || (sample1 && !now_skip && (!now_open || now_one));

    // an open transform cut by a token or a new frame, or left short by its last entry
    close_cut   = open && (token || begin_frame);
    close_short = ended && now_open && !close_whole;
    closing     = close_whole || (close_short && (now_sent || pair_out));
    item_valid  = {close_short && (now_sent || pair_out), close_cut && sent};
    next_open   = now_open && !close_whole && !close_short && !token;

    old_frame            = '0;
    old_frame.frame      = 1'b1;
    old_frame.cut        = 1'b1;
    old_frame.index      = frame_index;
    old_frame.ue         = frame_ue;
    old_frame.parity     = frame_parity;
    old_frame.symbol     = frame_symbol;
    old_frame.slot_start = frame_slot_start || start_pending[{frame_parity, frame_ue}];
    old_frame.qm         = frame_qm;
    old_frame.llr_scale  = frame_llr_scale;

    frame              = old_frame;
    frame.cut          = close_short;
    frame.index        = index;
    frame.ptrs_enable  = port.ptrs_enable;
    frame.ptrs_groups  = port.ptrs_groups;
    frame.ptrs_samples = port.ptrs_samples;
    frame.value        = port.sinr_min;
    if (begin_frame) begin
      frame.ue         = port.ue;
      frame.parity     = port.parity;
      frame.symbol     = port.symbol;
      frame.slot_start = port.slot_start || start_pending[{port.parity, port.ue}];
      frame.qm         = port.qm;
      frame.llr_scale  = port.llr_scale;
    end else begin
      frame.slot_start = old_frame.slot_start || port.slot_start;
    end

    // Record 0 is a cut frame or a long frame's record, each ahead of what
    // ended it. Record 1 is the frame closed by this entry or the token, and
    // a token takes a cut frame into its own record.
    records      = '{default: '0};
    record_valid = '0;
    next_whole   = whole;
    if (close_cut && sent) begin
      records[0]      = old_frame;
      record_valid[0] = 1'b1;
    end
    if (whole && (begin_frame || token)) begin
      records[0]      = whole_record;
      record_valid[0] = 1'b1;
      next_whole      = 1'b0;
    end else if (whole && ended) begin
      records[1]       = whole_record;
      records[1].value = port.sinr_min;
      record_valid[1]  = 1'b1;
      next_whole       = 1'b0;
    end
    if (closing && ended) begin
      records[1]      = frame;
      record_valid[1] = 1'b1;
    end else if (closing) begin
      next_whole = 1'b1;
    end
    // A token is forced bad only when it is the badly closed frame's own.
    // After a walk reset the next token can be another frame's, and that
    // one passes as sent.
    if (token) begin
      records[1]            = '0;
      records[1].token      = 1'b1;
      records[1].frame      = close_cut && sent;
      records[1].cut        = close_cut && sent;
      records[1].ue         = port.ue;
      records[1].parity     = port.parity;
      records[1].symbol     = port.symbol;
      records[1].good       = port.good && !(own_token && (bad_pending || extra || close_cut));
      records[1].value      = port.timestamp;
      records[1].qm         = port.qm;
      records[1].llr_scale  = port.llr_scale;
      records[1].slot_start = port.slot_start && port.good;
      record_valid          = {1'b1, record_valid[0] && !(close_cut && sent)};
    end

    // The bad verdict waits for the frame's own token, past the lone tokens
    // of other frames. A frame cut by the next frame's first entry gets none,
    // so the first entry ends the wait.
    next_bad_pending = (bad_pending && !own_token && !begin_frame) || close_short || (ended && next_extra)
                    || (token && !own_token && (close_cut || extra));
    lost = close_cut || close_short || (begin_frame && !begin_valid) || (ended && next_extra && !close_short)
        || (token && extra);
    if (token || ended) next_extra = 1'b0;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      open          <= 1'b0;
      skip          <= 1'b0;
      sent          <= 1'b0;
      held          <= 1'b0;
      extra         <= 1'b0;
      bad_pending   <= 1'b0;
      whole         <= 1'b0;
      remaining     <= '0;
      remaining_one <= 1'b0;
      remaining_two <= 1'b0;
      start_pending <= '0;
    end else begin
      open          <= next_open;
      skip          <= begin_frame ? !begin_valid : skip && !token && !ended;
      sent          <= (sent && !begin_frame) || pair_out;
      held          <= next_held;
      extra         <= next_extra;
      bad_pending   <= next_bad_pending;
      whole         <= next_whole;
      remaining     <= next_remaining;
      remaining_one <= next_remaining == 12'd1;
      remaining_two <= next_remaining == 12'd2;

      // The slot start of a cut frame goes to the UE's next frame, which
      // takes it when it closes whole. A cut by a token leaves no frame
      // record, so this is decided here rather than from the records.
      if (close_cut && frame_slot_start) start_pending[{frame_parity, frame_ue}] <= 1'b1;
      if (close_whole) start_pending[{frame.parity, frame.ue}] <= 1'b0;
      if (close_short && frame.slot_start) start_pending[{frame.parity, frame.ue}] <= 1'b1;
      if (begin_frame && !begin_valid && port.slot_start) start_pending[{port.parity, port.ue}] <= 1'b1;
    end
    held_sample <= held && !begin_frame ? port.re[1] : port.re[0];
    if (closing && !ended) whole_record <= frame;
    if (begin_frame) begin
      frame_index      <= port_index;
      frame_ue         <= port.ue;
      frame_parity     <= port.parity;
      frame_symbol     <= port.symbol;
      frame_slot_start <= port.slot_start;
      frame_qm         <= port.qm;
      frame_llr_scale  <= port.llr_scale;
    end else if (port_valid && !port.token && port.slot_start) begin
      frame_slot_start <= 1'b1;
    end
  end

  // PORT REGISTER
  // The pair and up to two cut markers, one ahead of the pair and one behind.
  item_t      ported [3];
  logic [2:0] ported_valid;

  always_ff @(posedge clock) begin
    ported[0]        <= '0;
    ported[0].cut    <= 1'b1;
    ported[0].length <= frame_index;
    ported[1]        <= pair;
    ported[2]        <= '0;
    ported[2].cut    <= 1'b1;
    ported[2].length <= pair.length;
    ported_valid     <= reset ? 3'b000 : {item_valid[1], pair_out, item_valid[0]};
  end

  // SKID QUEUE
  // A cut marker takes a slot of its own, so the pairs behind it wait here
  // until the input leaves an idle cycle.
  item_t      skid [SKID_DEPTH];
  logic [2:0] skid_count;
  item_t      pair_register;
  logic       pair_valid;
  logic       skid_full;

  always_ff @(posedge clock) begin
    item_t      list [SKID_DEPTH + 3];
    logic [2:0] listed;
    for (int n = 0; n < SKID_DEPTH + 3; n++) list[n] = '0;
    for (int n = 0; n < SKID_DEPTH; n++) if (3'(n) < skid_count) list[n] = skid[n];
    listed = skid_count;
    for (int n = 0; n < 3; n++) begin
      if (ported_valid[n]) begin
        list[listed] = ported[n];
        listed       = listed + 3'd1;
      end
    end
    skid_full <= 1'b0;
    if (reset) begin
      pair_valid <= 1'b0;
      skid_count <= '0;
    end else begin
      pair_valid    <= listed != 3'd0;
      pair_register <= list[0];
      // A marker carries no samples, so with nothing waiting the pair's
      // samples go to the register whatever leads the list.
      if (skid_count == 3'd0) begin
        pair_register.even <= ported[1].even;
        pair_register.odd  <= ported[1].odd;
      end
      for (int n = 0; n < SKID_DEPTH; n++) skid[n] <= list[n + 1];
      if (listed > 3'(SKID_DEPTH + 1)) begin
        skid_count <= 3'(SKID_DEPTH);
        skid_full  <= 1'b1;
      end else begin
        skid_count <= listed == 3'd0 ? 3'd0 : listed - 3'd1;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clock)
    if (!reset && skid_full) $error("pusch_tp_path: the skid queue behind a cut marker overflowed");
`endif

  // LOOK-AHEAD OF POSITION 1
  // The pairing register two cycles on holds the second item of the skid
  // queue and the port register, or else the first item decided now.
  item_t ahead;
  logic  ahead_valid;

  always_comb begin
    item_t      list [SKID_DEPTH + 3];
    logic [2:0] listed;
    for (int n = 0; n < SKID_DEPTH + 3; n++) list[n] = '0;
    for (int n = 0; n < SKID_DEPTH; n++) if (3'(n) < skid_count) list[n] = skid[n];
    listed = skid_count;
    for (int n = 0; n < 3; n++) begin
      if (ported_valid[n]) begin
        list[listed] = ported[n];
        listed       = listed + 3'd1;
      end
    end
    ahead       = list[1];
    ahead_valid = listed >= 3'd2;
    if (listed < 3'd2) begin
      ahead       = '0;
      ahead.cut   = 1'b1;
      ahead_valid = item_valid != 2'b00 || pair_out;
      if (item_valid[0]) ahead.length = frame_index;
      else if (pair_out) ahead = pair;
      else ahead.length = pair.length;
    end
  end

  // RECORD QUEUE
  // The records are registered ahead of the queue. Two frame records in one
  // cycle (a cut frame and a one-entry frame behind it) leave the second in
  // a spare register for the next cycle.
  record_t    records_held [2];
  logic [1:0] records_held_valid;
  record_t    record_head;
  logic       record_empty;
  logic       record_full;
  logic       record_pop;
  record_t    record_push_data;
  logic       record_push;
  record_t    spare;
  logic       spare_valid;
  logic       spare_lost;

  always_ff @(posedge clock) begin
    records_held       <= records;
    records_held_valid <= reset ? 2'b00 : record_valid;
  end

  always_comb begin
    record_push      = spare_valid || records_held_valid != 2'b00;
    record_push_data = spare_valid ? spare : records_held_valid[0] ? records_held[0] : records_held[1];
    spare_lost       = spare_valid && records_held_valid == 2'b11;
  end

  always_ff @(posedge clock) begin
    if (reset) spare_valid <= 1'b0;
    else spare_valid <= spare_valid ? records_held_valid != 2'b00 : records_held_valid == 2'b11;
    spare <= spare_valid && !records_held_valid[0] ? records_held[1]
           : spare_valid ? records_held[0] : records_held[1];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clock)
    if (!reset && spare_lost) $error("pusch_tp_path: three frame records in two cycles");
`endif

  idft_fifo #(.WIDTH($bits(record_t)), .DEPTH(RECORD_DEPTH), .LATE(1'b1)) record_queue (
    .clock(clock), .reset(reset), .push(record_push), .push_data(record_push_data),
    .pop(record_pop), .head(record_head), .empty(record_empty), .full(record_full));

  // TRANSFORM LENGTHS FOR THE COMBINING STAGE
  logic       length_push;
  logic [5:0] length_index;
  logic [5:0] length_head;
  logic       length_empty;
  logic       length_full;
  logic       length_pop;

  always_ff @(posedge clock) begin
    length_push  <= !reset && pair_out && pair.first;
    length_index <= pair.length;
  end

  idft_fifo #(.WIDTH(6), .DEPTH(LENGTH_DEPTH), .LATE(1'b1)) length_queue (
    .clock(clock), .reset(reset), .push(length_push), .push_data(length_index),
    .pop(length_pop), .head(length_head), .empty(length_empty), .full(length_full));

`ifndef SYNTHESIS
  always_ff @(posedge clock) begin
    if (!reset && record_push && record_full) $error("pusch_tp_path: the record queue overflowed");
    if (!reset && length_push && length_full) $error("pusch_tp_path: the length queue overflowed");
  end
`endif

  // STAGE POSITIONS
  logic        stage_valid  [8];
  logic        stage_first  [8];
  logic        stage_cut    [8];
  logic [5:0]  stage_length [8];
  logic [35:0] stage_even   [8];
  logic [35:0] stage_odd    [8];
  logic        early_valid  [8];     // stage_* two cycles ahead
  logic        early_first  [8];
  logic        early_cut    [8];
  logic [5:0]  early_length [8];
  logic [7:1]  position_overflow;
  logic [7:1]  carried;              // out_valid of a position, also high with a marker
  logic [7:1]  carried_early;

  assign early_valid[0]  = ahead_valid && !ahead.cut;
  assign early_first[0]  = ahead_valid && !ahead.cut && ahead.first;
  assign early_cut[0]    = ahead_valid && ahead.cut;
  assign early_length[0] = ahead.length;

  assign stage_valid[0]  = pair_valid && !pair_register.cut;
  assign stage_first[0]  = pair_register.first;
  assign stage_cut[0]    = pair_valid && pair_register.cut;
  assign stage_length[0] = pair_register.length;
  assign stage_even[0]   = pair_register.even;
  assign stage_odd[0]    = pair_register.odd;

  // A position raises out_valid with a cut marker as well, and a marker
  // carries no sample, so the next one takes in_valid without it.
  for (genvar p = 1; p <= 7; p++) begin : g_position
    assign stage_valid[p] = carried[p] && !stage_cut[p];
    assign early_valid[p] = carried_early[p] && !early_cut[p];

    idft_position #(.POSITION(p)) position (
      .clock           (clock),
      .reset           (reset),
      .ahead_valid     (early_valid[p-1]),
      .ahead_first     (early_first[p-1]),
      .ahead_cut       (early_cut[p-1]),
      .ahead_length    (early_length[p-1]),
      .out_ahead_valid (carried_early[p]),
      .out_ahead_first (early_first[p]),
      .out_ahead_cut   (early_cut[p]),
      .out_ahead_length(early_length[p]),
      .in_valid  (stage_valid[p-1]),
      .in_first  (stage_first[p-1]),
      .in_cut    (stage_cut[p-1]),
      .in_length (stage_length[p-1]),
      .in_even   (stage_even[p-1]),
      .in_odd    (stage_odd[p-1]),
      .out_valid (carried[p]),
      .out_first (stage_first[p]),
      .out_cut   (stage_cut[p]),
      .out_length(stage_length[p]),
      .out_even  (stage_even[p]),
      .out_odd   (stage_odd[p]),
      .overflow  (position_overflow[p])
    );
  end

  // COMBINING STAGE AND GAIN
  logic        write_valid;
  logic        write_first;
  logic        write_last;
  logic        write_cut;
  logic [11:0] write_half;
  logic        write_bank;
  logic [11:0] write_low_address;
  logic [11:0] write_high_address;
  logic [23:0] write_low;
  logic [23:0] write_high;
  logic        combine_dropped;

  idft_combine combine (
    .clock       (clock),
    .reset       (reset),
    .length_valid(!length_empty),
    .length_head (length_head),
    .length_pop  (length_pop),
    .in_valid    (stage_valid[7]),
    .in_first    (stage_first[7]),
    .in_cut      (stage_cut[7]),
    .in_length   (stage_length[7]),
    .in_even     (stage_even[7]),
    .in_odd      (stage_odd[7]),
    .write_valid (write_valid),
    .write_first (write_first),
    .write_last  (write_last),
    .write_cut   (write_cut),
    .write_half  (write_half),
    .write_bank  (write_bank),
    .write_low   (write_low_address),
    .write_high  (write_high_address),
    .out_low     (write_low),
    .out_high    (write_high),
    .dropped     (combine_dropped)
  );

  // REORDER MEMORY AND READER
  logic        reader_valid;
  logic [16:0] read_pointer;
  logic [6:0]  read_sequence;
  logic        read_enable;
  logic [11:0] read_address;
  logic [23:0] read_data [2];
  logic [6:0]  write_sequence;
  logic        write_advance;
  logic        following_lost;
  logic        following_lost_next;
  logic [11:0] write_count;
  logic        write_now;
  logic [11:0] write_count_next;
  logic        write_now_next;
  logic        sequence_lost;
  logic        sequence_lost_next;
  logic        reorder_lost;

  idft_reorder reorder (
    .clock         (clock),
    .reset         (reset),
    .in_valid       (write_valid),
    .in_first       (write_first),
    .in_last        (write_last),
    .in_cut         (write_cut),
    .in_half        (write_half),
    .in_bank        (write_bank),
    .in_low_address (write_low_address),
    .in_high_address(write_high_address),
    .in_low         (write_low),
    .in_high        (write_high),
    .read_pointer  (read_pointer),
    .read_sequence (read_sequence),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_sequence(write_sequence),
    .write_advance (write_advance),
    .write_count   (write_count),
    .write_now     (write_now),
    .write_count_next(write_count_next),
    .write_now_next(write_now_next),
    .sequence_lost (sequence_lost),
    .following_lost(following_lost),
    .sequence_lost_next (sequence_lost_next),
    .following_lost_next(following_lost_next),
    .lost          (reorder_lost)
  );

  assign reader_valid = !record_empty;

  idft_reader reader (
    .clock         (clock),
    .reset         (reset),
    .record_valid  (reader_valid),
    .record_data   (record_head),
    .record_pop    (record_pop),
    .write_sequence(write_sequence),
    .write_advance (write_advance),
    .write_count   (write_count),
    .write_now     (write_now),
    .write_count_next(write_count_next),
    .write_now_next(write_now_next),
    .sequence_lost (sequence_lost),
    .following_lost(following_lost),
    .sequence_lost_next (sequence_lost_next),
    .following_lost_next(following_lost_next),
    .read_pointer  (read_pointer),
    .read_sequence (read_sequence),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_entry     (out_entry)
  );

  // OVERFLOW
  always_ff @(posedge clock)
    overflow <= !reset && (lost || skid_full || (record_push && record_full) || (length_push && length_full)
                           || spare_lost || |position_overflow || reorder_lost || combine_dropped);

  // The layer demap sends transform-precoded entries only, and their per-RE
  // SINR items are replaced by the frame's smallest one.
  logic unused_fields;
  assign unused_fields = ^{port.sinr, port.transform_precoding, port.prb_count, early_valid[7], early_first[7],
                           early_cut[7], early_length[7], ahead.even, ahead.odd};

endmodule
