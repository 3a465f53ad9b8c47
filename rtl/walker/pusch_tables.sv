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
  input  logic             read_enable,
  input  logic [9:0]       read_address,          // {bank, row}
  output logic [63:0]      read_data,             // a cycle after read_enable
  input  logic             lookup_valid,
  input  logic [15:0]      lookup_slot,
  output logic             lookup_hit,
  output logic [1:0]       lookup_bank,
  output logic [7:0]       lookup_descriptor_count,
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
    logic        restart;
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
  // the UE entries and rows 128 to 255 the mask descriptors.
  logic [31:0] memory_even [1024];
  logic [31:0] memory_odd  [1024];
  logic        memory_write;
  logic [9:0]  memory_write_row;
  logic        memory_write_odd;
  logic [31:0] memory_write_data;
  logic [9:0]  memory_read_row;

  // The block RAM holds zeros after configuration, and the walker reads every
  // descriptor of a bank whether the host wrote it or not, so simulation
  // starts from the same zeros.
  initial begin
    for (int row = 0; row < 1024; row++) begin
      memory_even[row] = '0;
      memory_odd[row]  = '0;
    end
  end

  always_ff @(posedge clock_ctrl) begin
    if (memory_write && !memory_write_odd) memory_even[memory_write_row] <= memory_write_data;
    if (memory_write &&  memory_write_odd) memory_odd[memory_write_row]  <= memory_write_data;
  end

  always_ff @(posedge clock_walk) begin
    read_data <= {memory_odd[memory_read_row], memory_even[memory_read_row]};
  end

  // CROSSINGS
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
    .destination_reset(reset_walk),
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
    .write_reset (reset_walk),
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
  logic [3:0]  resend;
  logic        send_uncommit;
  logic        send_commit;
  logic        send_resend;
  logic [1:0]  resend_bank;
  logic        status_seen;

  always_comb begin
    resend_bank = 2'd0;
    for (int bank = 3; bank >= 0; bank--) if (resend[bank]) resend_bank = 2'(bank);
  end

  assign status_seen   = !status_empty;
  assign send_uncommit = write_pending && !write_requested;
  assign send_commit   = !send_uncommit && commit_pending && !write_pending;
  assign send_resend   = !send_uncommit && !send_commit && (resend != 4'd0);

  always_comb begin
    request_valid = request_ready && (send_uncommit || send_commit || send_resend);
    request_data  = '0;
    if (send_uncommit) begin
      request_data.uncommit = 1'b1;
      request_data.bank     = pending_bank;
    end else if (send_commit) begin
      request_data.bank = commit_pending_bank;
      request_data.slot = commit_pending_slot;
    end else begin
      request_data.bank = resend_bank;
      request_data.slot = committed_slot[resend_bank];
    end
  end

  always_ff @(posedge clock_ctrl) begin
    memory_write        <= 1'b0;
    table_write_refused <= 1'b0;
    if (reset_ctrl) begin
      write_pending   <= 1'b0;
      write_requested <= 1'b0;
      commit_pending  <= 1'b0;
      resend          <= 4'd0;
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
      if (request_valid && send_resend) resend[resend_bank] <= 1'b0;

      // status from walk
      if (status_seen) begin
        bank_in_use <= status_head.in_use;
        if (status_head.restart) begin
          // The walker lost its bank state and any request in flight, so a
          // held write goes ahead and every other committed bank is sent again.
          resend <= bank_committed & ~(write_pending ? 4'(1) << pending_bank : 4'd0);
          if (write_pending) begin
            write_pending                <= 1'b0;
            bank_committed[pending_bank] <= 1'b0;
            memory_write                 <= 1'b1;
            memory_write_row             <= {pending_bank, pending_word[8:1]};
            memory_write_odd             <= pending_word[0];
            memory_write_data            <= pending_data;
          end
        end else if (status_head.reply_valid && write_pending) begin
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
  assign claim                   = (lookup_valid && lookup_hit) ? 4'(1) << lookup_bank : 4'd0;
  assign in_use_now              = walk_in_use | claim;

  // DESCRIPTOR PASS
  logic       pass_active;
  logic [1:0] pass_bank;
  logic [7:0] pass_index;
  logic       pass_issued;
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
  assign pass_done       = pass_active && pass_index[7] && !pass_issued;

  // WALK: REQUESTS, PASS AND STATUS
  logic       restart_pending;
  logic       reply_valid;
  logic       reply_ok;
  logic       uci_found;
  logic [3:0] in_use_reported;
  logic       take_request;

  assign take_request = request_arrived;
  assign bank_changed = take_request ? 4'(1) << request_arrival.bank : 4'd0;

  always_ff @(posedge clock_walk) begin
    if (reset_walk) begin
      walk_committed <= 4'd0;
      walk_pending   <= 4'd0;
      walk_in_use    <= 4'd0;
      pass_active    <= 1'b0;
      pass_issued    <= 1'b0;
    end else begin
      walk_in_use <= release_bank ? 4'd0 : in_use_now;

      // descriptor pass on a pending bank
      pass_issued        <= pass_active && !read_enable && !pass_index[7];
      pass_arrival_index <= pass_index[6:0];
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
          if (!in_use_now[request_arrival.bank]) begin
            walk_committed[request_arrival.bank] <= 1'b0;
            walk_pending[request_arrival.bank]   <= 1'b0;
            if (pass_active && pass_bank == request_arrival.bank) pass_active <= 1'b0;
          end
        end else begin
          walk_committed[request_arrival.bank]    <= in_use_now[request_arrival.bank] && walk_committed[request_arrival.bank];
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
    if (reset_walk) begin
      restart_pending <= 1'b1;
      reply_valid     <= 1'b0;
      uci_found       <= 1'b0;
      in_use_reported <= 4'd0;
    end else begin
      if (status_write) begin
        restart_pending <= 1'b0;
        reply_valid     <= 1'b0;
        uci_found       <= 1'b0;
        in_use_reported <= status_word.in_use;
      end
      if (take_request && request_arrival.uncommit) begin
        reply_valid <= 1'b1;
        reply_ok    <= !in_use_now[request_arrival.bank];
      end
      if (pass_done && pass_uci) uci_found <= 1'b1;
    end
  end

  always_comb begin
    status_word                = '0;
    status_word.restart        = restart_pending;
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
    status_write = !status_full && (restart_pending || reply_valid || uci_found
                                    || walk_in_use != in_use_reported || event_frame_accepted
                                    || event_slot_dropped || event_error_valid);
  end

endmodule
