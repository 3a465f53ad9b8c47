// Host table banks in dual-clock block RAM, with bank commit between ctrl and walk.
module pusch_tables
  import pusch_pkg::*;
(
  // CTRL DOMAIN
  input  logic             clock_ctrl,
  input  logic             reset_ctrl,
  input  logic             table_write_enable,
  input  logic [15:0]      table_write_address,   // byte address, 0x1000 to 0x4FFF
  input  logic [31:0]      table_write_data,
  output logic             table_write_refused,   // pulse
  input  logic             commit_valid,
  input  logic [1:0]       commit_bank,
  input  logic [15:0]      commit_slot,
  output logic [3:0]       bank_committed,
  output logic [3:0]       bank_in_use,
  output logic [3:0][15:0] committed_slot,
  output logic             frame_accepted,        // pulse
  output logic             slot_dropped,          // pulse
  output logic             uci_descriptor,        // pulse, a committed bank holds kind 5 to 8
  output logic             error_valid,           // pulse with the fields below
  output error_t           error_code,
  output logic [15:0]      error_slot,
  output logic [3:0]       error_symbol,
  output logic [3:0]       error_ue,

  // WALK DOMAIN
  input  logic             clock_walk,
  input  logic             reset_walk,
  output logic             tables_reset,          // the walk half of the bank state resets
  input  logic             read_enable,
  input  logic [9:0]       read_address,          // {bank, row}
  output logic [63:0]      read_data,             // two cycles after the address
  input  logic             lookup_valid,
  input  logic [15:0]      lookup_slot,           // the next slot, for the walker's preload
  output logic             lookup_hit,
  output logic [1:0]       lookup_bank,
  output logic [7:0]       lookup_descriptor_count,
  input  logic [15:0]      head_slot,             // slot of the frame at the walker's head
  output logic             head_hit,              // for head_slot as it was a cycle ago
  output logic [1:0]       head_bank,
  output logic [7:0]       head_descriptor_count,
  input  logic             release_bank,
  output logic [3:0]       bank_changed,          // pulse, a commit or uncommit request arrived
  input  logic             event_frame_accepted,
  input  logic             event_slot_dropped,
  input  logic             event_error_valid,
  input  error_t           event_error_code,
  input  logic [15:0]      event_error_slot,
  input  logic [3:0]       event_error_symbol,
  input  logic [3:0]       event_error_ue
);

  typedef struct packed {
    logic        uncommit;
    logic [1:0]  bank;
    logic [15:0] slot;
  } request_t;

  typedef struct packed {
    logic        reply_valid;
    logic        reply_ok;
    logic [3:0]  in_use;
    logic        uci;
    logic        frame_accepted;
    logic        slot_dropped;
    logic        error_valid;
    error_t      error_code;
    logic [15:0] error_slot;
    logic [3:0]  error_symbol;
    logic [3:0]  error_ue;
  } status_t;

  // BANK MEMORY
  // A row is two table words, the even word in bits 31:0. Rows 0 to 31 are
  // the UE entries and rows 128 to 255 the mask descriptors. The row is read
  // through the EBR output register, so its data arrives two cycles after
  // the address.
  logic        memory_write;
  logic [9:0]  memory_write_row;
  logic        memory_write_odd;
  logic [31:0] memory_write_data;
  logic [9:0]  memory_read_row;
  logic [3:0][17:0] memory_read_part;

  for (genvar part = 0; part < 4; part++) begin : g_memory
    localparam int ODD = part / 2;
    localparam int LOW = (part % 2) * 18;

    tables_block_ram block (
      .write_clock  (clock_ctrl),
      .write_enable (memory_write && memory_write_odd == 1'(ODD)),
      .write_address(memory_write_row),
      .write_data   (18'(memory_write_data >> LOW)),
      .read_clock   (clock_walk),
      .read_address (memory_read_row),
      .read_data    (memory_read_part[part])
    );
  end

  assign read_data = {memory_read_part[3][13:0], memory_read_part[2],
                      memory_read_part[1][13:0], memory_read_part[0]};

  // CROSSINGS
  // The walk half of the bank state resets with ctrl, which holds the other
  // half, through reset_ctrl brought into walk. A walk reset leaves it alone,
  // so committed banks, a pass, and requests and replies in flight all
  // outlive it. Only reset_n and a core PLL lock loss reset ctrl, and both
  // reset walk too.
  logic     reset_tables;

  reset_sync tables_reset_sync (
    .clock    (clock_walk),
    .reset_in (reset_ctrl),
    .reset_out(reset_tables)
  );

  assign tables_reset = reset_tables;

  logic     request_valid;
  logic     request_ready;
  request_t request_data;
  logic     request_arrived;
  request_t request_arrival;

  handshake_sync #(
    .WIDTH($bits(request_t))
  ) request_sync (
    .source_clock     (clock_ctrl),
    .source_reset     (reset_ctrl),
    .source_valid     (request_valid),
    .source_ready     (request_ready),
    .source_data      (request_data),
    .destination_clock(clock_walk),
    .destination_reset(1'b0),
    .destination_valid(request_arrived),
    .destination_data (request_arrival)
  );

  logic    status_write;
  logic    status_full;
  status_t status_word;
  logic    status_empty;
  status_t status_head;

  async_fifo #(
    .WIDTH     ($bits(status_t)),
    .DEPTH_LOG2(4)
  ) status_fifo (
    .write_clock (clock_walk),
    .write_reset (reset_tables),
    .write_enable(status_write),
    .write_data  (status_word),
    .full        (status_full),
    .write_level (),
    .read_clock  (clock_ctrl),
    .read_reset  (reset_ctrl),
    .read_enable (!status_empty),
    .read_data   (status_head),
    .empty       (status_empty),
    .read_level  ()
  );

  // CTRL: WRITE DECODE
  logic       address_in_table;
  logic [1:0] address_bank;
  logic [9:0] address_word;

  assign address_bank     = 2'(table_write_address[15:12] - 4'd1);
  assign address_word     = table_write_address[11:2];
  // UE entries are words 0 to 63 and descriptors words 256 to 511 of a bank
  assign address_in_table = (table_write_address[15:12] >= 4'd1) && (table_write_address[15:12] <= 4'd4)
                            && (address_word < 10'd64 || address_word[9:8] == 2'b01) && (table_write_address[1:0] == 2'd0);

  // CTRL: BANK STATE
  // A write to a committed bank waits for the walker to uncommit it, because
  // only the walk domain knows whether the bank is being claimed this cycle.
  logic        write_pending;
  logic        write_requested;
  logic [1:0]  pending_bank;
  logic [8:0]  pending_word;
  logic [31:0] pending_data;
  logic        commit_pending;
  logic [1:0]  commit_pending_bank;
  logic [15:0] commit_pending_slot;
  logic        send_uncommit;
  logic        send_commit;
  logic        status_seen;

  assign status_seen   = !status_empty;
  assign send_uncommit = write_pending && !write_requested;
  assign send_commit   = !send_uncommit && commit_pending && !write_pending;

  always_comb begin
    request_valid = request_ready && (send_uncommit || send_commit);
    request_data  = '0;
    if (send_uncommit) begin
      request_data.uncommit = 1'b1;
      request_data.bank     = pending_bank;
    end else begin
      request_data.bank = commit_pending_bank;
      request_data.slot = commit_pending_slot;
    end
  end

  always_ff @(posedge clock_ctrl) begin
    memory_write        <= 1'b0;
    table_write_refused <= 1'b0;
    if (reset_ctrl) begin
      write_pending   <= 1'b0;
      write_requested <= 1'b0;
      commit_pending  <= 1'b0;
      bank_committed  <= 4'd0;
      bank_in_use     <= 4'd0;
      committed_slot  <= '0;
    end else begin
      // host writes
      if (table_write_enable && address_in_table) begin
        if (write_pending) begin
          table_write_refused <= 1'b1;
        end else if (bank_committed[address_bank]) begin
          write_pending   <= 1'b1;
          write_requested <= 1'b0;
          pending_bank    <= address_bank;
          pending_word    <= address_word[8:0];
          pending_data    <= table_write_data;
        end else begin
          memory_write      <= 1'b1;
          memory_write_row  <= {address_bank, address_word[8:1]};
          memory_write_odd  <= address_word[0];
          memory_write_data <= table_write_data;
        end
      end

      if (commit_valid) begin
        commit_pending      <= 1'b1;
        commit_pending_bank <= commit_bank;
        commit_pending_slot <= commit_slot;
      end

      // requests to walk
      if (request_valid && send_uncommit) write_requested <= 1'b1;
      if (request_valid && send_commit) begin
        commit_pending                      <= commit_valid;
        bank_committed[commit_pending_bank] <= 1'b1;
        committed_slot[commit_pending_bank] <= commit_pending_slot;
      end

      // status from walk
      if (status_seen) begin
        bank_in_use <= status_head.in_use;
        if (status_head.reply_valid && write_pending) begin
          write_pending <= 1'b0;
          if (status_head.reply_ok) begin
            bank_committed[pending_bank] <= 1'b0;
            memory_write                 <= 1'b1;
            memory_write_row             <= {pending_bank, pending_word[8:1]};
            memory_write_odd             <= pending_word[0];
            memory_write_data            <= pending_data;
          end else begin
            table_write_refused <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clock_ctrl) begin
    frame_accepted <= status_seen && status_head.frame_accepted;
    slot_dropped   <= status_seen && status_head.slot_dropped;
    uci_descriptor <= status_seen && status_head.uci;
    error_valid    <= status_seen && status_head.error_valid;
    error_code     <= status_head.error_code;
    error_slot     <= status_head.error_slot;
    error_symbol   <= status_head.error_symbol;
    error_ue       <= status_head.error_ue;
  end

  // WALK: BANK STATE
  // A commit takes effect once a pass over the bank's descriptors has found
  // the last one in use, so the walker never scans unused descriptor slots.
  logic [3:0]       walk_committed;
  logic [3:0]       walk_pending;
  logic [3:0][15:0] walk_slot;
  logic [3:0][15:0] walk_pending_slot;
  logic [3:0][7:0]  walk_count;
  logic [3:0]       walk_in_use;
  logic [3:0]       lookup_match;
  logic [3:0]       claim;
  logic [3:0]       in_use_now;

  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      lookup_match[bank] = walk_committed[bank] && (walk_slot[bank] == lookup_slot);
    lookup_bank = 2'd0;
    for (int bank = 3; bank >= 0; bank--) if (lookup_match[bank]) lookup_bank = 2'(bank);
  end

  assign lookup_hit              = lookup_match != 4'd0;
  assign lookup_descriptor_count = walk_count[lookup_bank];

  // DESCRIPTOR PASS
  logic       pass_active;
  logic [1:0] pass_bank;
  logic [7:0] pass_index;
  logic       pass_sent;     // read issued a cycle ago
  logic [6:0] pass_sent_index;
  logic       pass_issued;   // its data is on read_data
  logic [6:0] pass_arrival_index;
  logic [7:0] pass_count;
  logic       pass_uci;
  logic       pass_done;
  logic [3:0] pass_kind;
  logic [1:0] pending_first;

  always_comb begin
    pending_first = 2'd0;
    for (int bank = 3; bank >= 0; bank--) if (walk_pending[bank]) pending_first = 2'(bank);
  end

  assign memory_read_row = read_enable ? read_address : {pass_bank, 1'b1, pass_index[6:0]};
  assign pass_kind       = read_data[31:28];
  assign pass_done       = pass_active && pass_index[7] && !pass_sent && !pass_issued;

  // HEAD LOOKUP
  // The head frame's slot is compared a cycle ahead with the slot that each
  // bank will hold, so the walker's lookup cycle decides, claims its bank and
  // addresses the EBR from registers. The head does not change on the way
  // into the lookup cycle, so the result is that of a compare in the cycle.
  logic [3:0] head_equal;
  logic [3:0] head_match;

  always_ff @(posedge clock_walk) begin
    for (int bank = 0; bank < 4; bank++)
      head_equal[bank] <= (!reset_tables && pass_done && pass_bank == 2'(bank)) ? walk_pending_slot[bank] == head_slot
                                                                              : walk_slot[bank] == head_slot;
  end

  always_comb begin
    head_match = walk_committed & head_equal;
    head_bank  = 2'd0;
    for (int bank = 3; bank >= 0; bank--) if (head_match[bank]) head_bank = 2'(bank);
  end

  assign head_hit              = head_match != 4'd0;
  assign head_descriptor_count = walk_count[head_bank];
  assign claim                 = (lookup_valid && head_hit) ? 4'(1) << head_bank : 4'd0;
  assign in_use_now            = walk_in_use | claim;

  // WALK: REQUESTS, PASS AND STATUS
  logic       reply_valid;
  logic       reply_ok;
  logic       uci_found;
  logic [3:0] in_use_reported;
  logic       take_request;

  // The request crossing runs through every reset. A request that arrives
  // while the tables are cleared was sent before the ctrl reset, so it is
  // dropped.
  // A request that meets the walker's lookup cycle is held for a cycle, so
  // its bank test reads walk_in_use alone and the claim of that cycle stays
  // off walk_committed. The crossing's own latency varies by a cycle, and its
  // data stays put for several cycles after it arrives.
  logic request_held;

  assign take_request = (request_arrived || request_held) && !lookup_valid && !reset_tables;
  assign bank_changed = take_request ? 4'(1) << request_arrival.bank : 4'd0;

  always_ff @(posedge clock_walk) begin
    if (reset_tables) request_held <= 1'b0;
    else              request_held <= (request_arrived || request_held) && lookup_valid;
  end

`ifndef SYNTHESIS
  // armed by the first table reset, because the registers power up at random
  logic request_checks_armed;

  initial request_checks_armed = 1'b0;

  always_ff @(posedge clock_walk) if (reset_tables) request_checks_armed <= 1'b1;

  always_ff @(posedge clock_walk) begin
    if (request_checks_armed && !reset_tables && take_request && claim != 4'd0)
      $error("pusch_tables: a request was taken in a claim cycle");
    if (request_checks_armed && !reset_tables && request_held && (request_arrived || lookup_valid))
      $error("pusch_tables: a held request met another request or lookup");
  end
`endif

  // A walk reset drops only the walker's claim on its bank.
  always_ff @(posedge clock_walk) begin
    if (reset_walk || reset_tables) walk_in_use <= 4'd0;
    else                            walk_in_use <= release_bank ? 4'd0 : in_use_now;
  end

  always_ff @(posedge clock_walk) begin
    if (reset_tables) begin
      walk_committed <= 4'd0;
      walk_pending   <= 4'd0;
      pass_active    <= 1'b0;
      pass_sent      <= 1'b0;
      pass_issued    <= 1'b0;
    end else begin
      // descriptor pass on a pending bank
      pass_sent          <= pass_active && !read_enable && !pass_index[7];
      pass_sent_index    <= pass_index[6:0];
      pass_issued        <= pass_sent && pass_active;
      pass_arrival_index <= pass_sent_index;
      if (!pass_active && walk_pending != 4'd0) begin
        pass_active <= 1'b1;
        pass_bank   <= pending_first;
        pass_index  <= 8'd0;
        pass_count  <= 8'd0;
        pass_uci    <= 1'b0;
      end else if (pass_active) begin
        if (!read_enable && !pass_index[7]) pass_index <= pass_index + 8'd1;
        if (pass_issued && pass_kind != 4'd0) pass_count <= {1'b0, pass_arrival_index} + 8'd1;
        if (pass_issued && pass_kind >= 4'd5 && pass_kind <= 4'd8) pass_uci <= 1'b1;
        if (pass_done) begin
          pass_active                <= 1'b0;
          walk_pending[pass_bank]    <= 1'b0;
          walk_committed[pass_bank]  <= 1'b1;
          walk_slot[pass_bank]       <= walk_pending_slot[pass_bank];
          walk_count[pass_bank]      <= pass_count;
        end
      end

      // requests from ctrl, which override a pass in progress
      if (take_request) begin
        if (request_arrival.uncommit) begin
          if (!walk_in_use[request_arrival.bank]) begin
            walk_committed[request_arrival.bank] <= 1'b0;
            walk_pending[request_arrival.bank]   <= 1'b0;
            if (pass_active && pass_bank == request_arrival.bank) pass_active <= 1'b0;
          end
        end else begin
          walk_committed[request_arrival.bank]    <= walk_in_use[request_arrival.bank] && walk_committed[request_arrival.bank];
          walk_pending[request_arrival.bank]      <= 1'b1;
          walk_pending_slot[request_arrival.bank] <= request_arrival.slot;
          if (pass_active && pass_bank == request_arrival.bank) pass_active <= 1'b0;
        end
      end
    end
  end

  // A reply waits in reply_valid until the status FIFO takes it. Events that
  // meet a full status FIFO are lost, which the ctrl drain rate rules out.
  always_ff @(posedge clock_walk) begin
    if (reset_tables) begin
      reply_valid     <= 1'b0;
      uci_found       <= 1'b0;
      in_use_reported <= 4'd0;
    end else begin
      if (status_write) begin
        reply_valid     <= 1'b0;
        uci_found       <= 1'b0;
        in_use_reported <= status_word.in_use;
      end
      if (take_request && request_arrival.uncommit) begin
        reply_valid <= 1'b1;
        reply_ok    <= !walk_in_use[request_arrival.bank];
      end
      if (pass_done && pass_uci) uci_found <= 1'b1;
    end
  end

  always_comb begin
    status_word                = '0;
    status_word.reply_valid    = reply_valid;
    status_word.reply_ok       = reply_ok;
    status_word.in_use         = walk_in_use;
    status_word.uci            = uci_found;
    status_word.frame_accepted = event_frame_accepted;
    status_word.slot_dropped   = event_slot_dropped;
    status_word.error_valid    = event_error_valid;
    status_word.error_code     = event_error_code;
    status_word.error_slot     = event_error_slot;
    status_word.error_symbol   = event_error_symbol;
    status_word.error_ue       = event_error_ue;
    status_write = !status_full && (reply_valid || uci_found
                                    || walk_in_use != in_use_reported || event_frame_accepted
                                    || event_slot_dropped || event_error_valid);
  end

endmodule


// One EBR of 1,024 by 18 bits, written from ctrl and read from walk through its output register.
/* verilator lint_off DECLFILENAME */
module tables_block_ram (
  input  logic        write_clock,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [17:0] write_data,

  input  logic        read_clock,
  input  logic [9:0]  read_address,
  output logic [17:0] read_data      // two cycles after the address
);

`ifdef SYNTHESIS
  // Placed directly, because Yosys does not use the EBR output register. The
  // DP16KD declaration comes from the store's page memory.
  DP16KD #(
    .DATA_WIDTH_A        (18),
    .DATA_WIDTH_B        (18),
    .REGMODE_A           ("NOREG"),
    .REGMODE_B           ("OUTREG"),
    .RESETMODE           ("SYNC"),
    .ASYNC_RESET_RELEASE ("SYNC"),
    .CSDECODE_A          ("0b000"),
    .CSDECODE_B          ("0b000"),
    .WRITEMODE_A         ("NORMAL"),
    .WRITEMODE_B         ("NORMAL"),
    .GSR                 ("DISABLED")
  ) ebr (
    .CLKA(write_clock), .CEA(1'b1), .OCEA(1'b1), .WEA(write_enable), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .ADA13(write_address[9]), .ADA12(write_address[8]), .ADA11(write_address[7]),
    .ADA10(write_address[6]), .ADA9(write_address[5]), .ADA8(write_address[4]),
    .ADA7(write_address[3]), .ADA6(write_address[2]), .ADA5(write_address[1]),
    .ADA4(write_address[0]), .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b1), .ADA0(1'b1),
    .DIA17(write_data[17]), .DIA16(write_data[16]), .DIA15(write_data[15]), .DIA14(write_data[14]),
    .DIA13(write_data[13]), .DIA12(write_data[12]), .DIA11(write_data[11]), .DIA10(write_data[10]),
    .DIA9(write_data[9]), .DIA8(write_data[8]), .DIA7(write_data[7]), .DIA6(write_data[6]),
    .DIA5(write_data[5]), .DIA4(write_data[4]), .DIA3(write_data[3]), .DIA2(write_data[2]),
    .DIA1(write_data[1]), .DIA0(write_data[0]),
    .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
    .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),

    .CLKB(read_clock), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADB13(read_address[9]), .ADB12(read_address[8]), .ADB11(read_address[7]),
    .ADB10(read_address[6]), .ADB9(read_address[5]), .ADB8(read_address[4]),
    .ADB7(read_address[3]), .ADB6(read_address[2]), .ADB5(read_address[1]),
    .ADB4(read_address[0]), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
    .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
    .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
    .DOB17(read_data[17]), .DOB16(read_data[16]), .DOB15(read_data[15]), .DOB14(read_data[14]),
    .DOB13(read_data[13]), .DOB12(read_data[12]), .DOB11(read_data[11]), .DOB10(read_data[10]),
    .DOB9(read_data[9]), .DOB8(read_data[8]), .DOB7(read_data[7]), .DOB6(read_data[6]),
    .DOB5(read_data[5]), .DOB4(read_data[4]), .DOB3(read_data[3]), .DOB2(read_data[2]),
    .DOB1(read_data[1]), .DOB0(read_data[0])
  );
`else
  logic [17:0] memory [1024];
  logic [17:0] read_word;

  // The EBR holds zeros after configuration, and the walker reads every
  // descriptor of a bank whether the host wrote it or not.
  initial begin
    for (int row = 0; row < 1024; row++) memory[row] = '0;
  end

  always_ff @(posedge write_clock) begin
    if (write_enable) memory[write_address] <= write_data;
  end

  always_ff @(posedge read_clock) begin
    read_word <= memory[read_address];
    read_data <= read_word;
  end
`endif

endmodule
/* verilator lint_on DECLFILENAME */
