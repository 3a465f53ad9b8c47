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

  // PORT REGISTER
  logic        port_valid;
  walk_entry_t port;
  logic [5:0]  port_index;

  // The table is kept in LUTs, because Yosys would otherwise give it an EBR.
  (* rom_style = "logic" *) logic [5:0] index_table [512];
  initial for (int n = 0; n < 512; n++) index_table[n] = n < 274 ? LENGTH_INDEX[n] : 6'(LENGTH_INVALID);

  always_ff @(posedge clock) begin
    port_valid <= in_valid && !reset;
    port       <= in_entry;
    port_index <= index_table[in_entry.prb_count];
  end

  // The layer demap sends transform-precoded entries only, and their per-RE
  // SINR items are replaced by the frame's smallest one.
  logic unused_fields;
  assign unused_fields = ^{port.sinr, port.transform_precoding, port.prb_count};

  // FRAME CHECK AND PAIRING
  logic        open;                 // a transform takes samples
  logic        skip;                 // a frame of a length that is not allowed
  logic        sent;                 // a pair of the open transform has left
  logic        held;                 // an even sample waits for its odd one
  re_t         held_sample;
  logic        extra;                // the closed frame has lost extra samples
  logic        bad_pending;          // the next token is forced bad
  logic [11:0] count;
  logic [11:0] frame_length;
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

  logic begin_frame_skipped;
  assign begin_frame_skipped = port_valid && !port.token && port.first && port_index == 6'd63;

  item_t       items [3];
  logic [2:0]  item_valid;
  record_t     records [2];
  logic [1:0]  record_valid;
  logic        length_push;
  logic        lost;

  logic        next_open;
  logic        next_skip;
  logic        next_sent;
  logic        next_held;
  re_t         next_held_sample;
  logic        next_extra;
  logic        next_bad_pending;
  logic [11:0] next_count;

  always_comb begin
    logic        begin_frame;
    logic        close_cut;
    logic        pair_out;
    logic [1:0]  samples;
    logic [11:0] limit;
    logic [5:0]  index;
    item_t       pair;
    record_t     old_frame;
    record_t     frame;

    next_open        = open;
    next_skip        = skip;
    next_sent        = sent;
    next_held        = held;
    next_held_sample = held_sample;
    next_extra       = extra;
    next_bad_pending = bad_pending;
    next_count       = count;
    items            = '{default: '0};
    item_valid       = '0;
    records          = '{default: '0};
    record_valid     = '0;
    length_push      = 1'b0;
    lost             = 1'b0;

    begin_frame = port_valid && !port.token && port.first;
    samples     = !port_valid || port.token ? 2'd0 : port.valid[1] ? 2'd2 : port.valid[0] ? 2'd1 : 2'd0;
    limit       = begin_frame ? LENGTH_M[port_index < 6'(LENGTH_COUNT) ? port_index : 6'd0] : frame_length;
    index       = begin_frame ? port_index : frame_index;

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
    frame.cut          = 1'b0;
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

    // an open transform cut by a token or a new frame
    close_cut = port_valid && open && (port.token || port.first);
    if (close_cut) begin
      lost      = 1'b1;
      next_open = 1'b0;
      if (sent) begin
        items[0].cut    = 1'b1;
        items[0].length = frame_index;
        item_valid[0]   = 1'b1;
        records[0]      = old_frame;
        record_valid[0] = 1'b1;
      end
    end

    if (begin_frame) begin
      next_open        = port_index != 6'd63;
      next_skip        = port_index == 6'd63;
      next_sent        = 1'b0;
      next_held        = 1'b0;
      next_extra       = 1'b0;
      next_bad_pending = 1'b0;
      next_count       = '0;
      if (port_index == 6'd63) lost = 1'b1;
    end

    // samples of the open transform up to M, the rest dropped
    pair        = '0;
    pair.first  = next_count == 12'd0 || (next_count == 12'd1 && next_held);
    pair.length = index;
    pair_out    = 1'b0;
    for (int n = 0; n < 2; n++) begin
      if (2'(n) < samples) begin
        if (next_open) begin
          if (next_held) begin
            pair.even = scaled(next_held_sample);
            pair.odd  = scaled(port.re[n]);
            pair_out  = 1'b1;
            next_held = 1'b0;
          end else begin
            next_held        = 1'b1;
            next_held_sample = port.re[n];
          end
          next_count = next_count + 12'd1;
          if (next_count == limit) next_open = 1'b0;
        end else if (!next_skip) begin
          next_extra = 1'b1;
        end
      end
    end
    if (pair_out) begin
      items[1]      = pair;
      item_valid[1] = 1'b1;
      next_sent     = 1'b1;
      length_push   = pair.first;
    end

    // a whole transform closes at its M-th sample
    if (pair_out && !next_open && next_count == limit) begin
      records[1]      = frame;
      record_valid[1] = 1'b1;
    end

    // a frame whose last entry leaves it short
    if (port_valid && !port.token && port.last) begin
      if (next_open) begin
        lost             = 1'b1;
        next_open        = 1'b0;
        next_bad_pending = 1'b1;
        if (next_sent) begin
          items[2].cut    = 1'b1;
          items[2].length = index;
          item_valid[2]   = 1'b1;
          records[1]      = frame;
          records[1].cut  = 1'b1;
          record_valid[1] = 1'b1;
        end
      end else if (next_extra) begin
        lost             = 1'b1;
        next_bad_pending = 1'b1;
      end
      next_extra = 1'b0;
      next_skip  = 1'b0;
    end

    // the token, forced bad behind a cut or long frame, and sharing one
    // record with a cut frame
    if (port_valid && port.token) begin
      records[1]            = '0;
      records[1].token      = 1'b1;
      records[1].ue         = port.ue;
      records[1].parity     = port.parity;
      records[1].symbol     = port.symbol;
      records[1].good       = port.good && !bad_pending && !extra && !close_cut;
      records[1].value      = port.timestamp;
      records[1].qm         = port.qm;
      records[1].llr_scale  = port.llr_scale;
      records[1].slot_start = port.slot_start && port.good;
      record_valid[1]       = 1'b1;
      if (extra) lost = 1'b1;
      next_bad_pending = 1'b0;
      next_extra       = 1'b0;
      next_skip        = 1'b0;
      if (record_valid[0]) begin
        records[1].frame = 1'b1;
        records[1].cut   = 1'b1;
        records[0]       = records[1];
        record_valid     = 2'b01;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      open          <= 1'b0;
      skip          <= 1'b0;
      sent          <= 1'b0;
      held          <= 1'b0;
      extra         <= 1'b0;
      bad_pending   <= 1'b0;
      count         <= '0;
      start_pending <= '0;
    end else begin
      open        <= next_open;
      skip        <= next_skip;
      sent        <= next_sent;
      held        <= next_held;
      held_sample <= next_held_sample;
      extra       <= next_extra;
      bad_pending <= next_bad_pending;
      count       <= next_count;
      if (port_valid && !port.token && port.first) begin
        frame_length     <= LENGTH_M[port_index < 6'(LENGTH_COUNT) ? port_index : 6'd0];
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
      // The slot start of a lost frame goes to the UE's next frame.
      for (int n = 0; n < 2; n++)
        if (record_valid[n] && records[n].frame && !records[n].token)
          start_pending[{records[n].parity, records[n].ue}] <= records[n].cut && records[n].slot_start;
      if (begin_frame_skipped && port.slot_start) start_pending[{port.parity, port.ue}] <= 1'b1;
    end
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
    listed = '0;
    for (int n = 0; n < SKID_DEPTH + 3; n++) list[n] = '0;
    for (int n = 0; n < SKID_DEPTH; n++) if (3'(n) < skid_count) list[n] = skid[n];
    listed = skid_count;
    for (int n = 0; n < 3; n++) begin
      if (item_valid[n]) begin
        list[listed] = items[n];
        listed = listed + 3'd1;
      end
    end
    skid_full <= 1'b0;
    if (reset) begin
      pair_valid <= 1'b0;
      skid_count <= '0;
    end else begin
      pair_valid    <= listed != 3'd0;
      pair_register <= list[0];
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

  // RECORD QUEUE
  // Two frame records in one cycle (a cut frame and a one-entry frame behind
  // it) leave the second in a register for the next cycle.
  record_t record_head;
  logic    record_empty;
  logic    record_full;
  logic    record_pop;
  record_t record_push_data;
  logic    record_push;
  record_t spare;
  logic    spare_valid;
  logic    spare_lost;

  always_comb begin
    record_push      = spare_valid || record_valid != 2'b00;
    record_push_data = spare_valid ? spare : record_valid[0] ? records[0] : records[1];
    spare_lost       = spare_valid && record_valid == 2'b11;
  end

  always_ff @(posedge clock) begin
    if (reset) spare_valid <= 1'b0;
    else spare_valid <= spare_valid ? record_valid != 2'b00 : record_valid == 2'b11;
    spare <= spare_valid && !record_valid[0] ? records[1] : spare_valid ? records[0] : records[1];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clock)
    if (!reset && spare_lost) $error("pusch_tp_path: three frame records in two cycles");
`endif

  idft_fifo #(.WIDTH($bits(record_t)), .DEPTH(RECORD_DEPTH)) record_queue (
    .clock(clock), .reset(reset), .push(record_push), .push_data(record_push_data),
    .pop(record_pop), .head(record_head), .empty(record_empty), .full(record_full));

  // TRANSFORM LENGTH_COUNT FOR THE COMBINING STAGE
  logic [5:0] length_head;
  logic       length_empty;
  logic       length_full;
  logic       length_pop;

  idft_fifo #(.WIDTH(6), .DEPTH(LENGTH_DEPTH)) length_queue (
    .clock(clock), .reset(reset), .push(length_push), .push_data(items[1].length),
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
  logic [7:1]  position_overflow;

  assign stage_valid[0]  = pair_valid && !pair_register.cut;
  assign stage_first[0]  = pair_register.first;
  assign stage_cut[0]    = pair_valid && pair_register.cut;
  assign stage_length[0] = pair_register.length;
  assign stage_even[0]   = pair_register.even;
  assign stage_odd[0]    = pair_register.odd;

  for (genvar p = 1; p <= 7; p++) begin : g_position
    idft_position #(.POSITION(p)) position (
      .clock     (clock),
      .reset     (reset),
      .in_valid  (stage_valid[p-1]),
      .in_first  (stage_first[p-1]),
      .in_cut    (stage_cut[p-1]),
      .in_length (stage_length[p-1]),
      .in_even   (stage_even[p-1]),
      .in_odd    (stage_odd[p-1]),
      .out_valid (stage_valid[p]),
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
  logic        write_cut;
  logic        write_first;
  logic        write_lose;
  logic [5:0]  write_length;
  logic [11:0] write_k;
  logic [23:0] write_low;
  logic [23:0] write_high;
  logic        combine_late;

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
    .out_valid   (write_valid),
    .out_first   (write_first),
    .out_cut     (write_cut),
    .out_length  (write_length),
    .out_k       (write_k),
    .out_low     (write_low),
    .out_high    (write_high),
    .out_lose    (write_lose),
    .late        (combine_late)
  );

  // REORDER MEMORY AND READER
  logic        reader_valid;
  logic [12:0] read_pointer;
  logic [6:0]  read_sequence;
  logic        read_enable;
  logic [11:0] read_address;
  logic [23:0] read_data [2];
  logic [6:0]  write_sequence;
  logic [11:0] write_count;
  logic        sequence_lost;
  logic        reorder_lost;

  idft_reorder reorder (
    .clock         (clock),
    .reset         (reset),
    .in_valid      (write_valid),
    .in_first      (write_first),
    .in_cut        (write_cut),
    .in_lose       (write_lose),
    .in_length     (write_length),
    .in_k          (write_k),
    .in_low        (write_low),
    .in_high       (write_high),
    .read_pointer  (read_pointer),
    .read_sequence (read_sequence),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_sequence(write_sequence),
    .write_count   (write_count),
    .sequence_lost (sequence_lost),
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
    .write_count   (write_count),
    .sequence_lost (sequence_lost),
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
                           || spare_lost || |position_overflow || reorder_lost || combine_late);

endmodule
