// Mask walker: slot sequencing, descriptor scan, RE extraction and slot contexts.
module pusch_walker
  import pusch_pkg::*;
  import walker_pkg::*;
#(
  parameter int LIST_SLOTS     = 24,    // descriptors of kinds 1 to 3 per symbol
  parameter int TIMEOUT_CYCLES = 6583,  // two symbol periods
  parameter int SYMBOL_CYCLES  = 3291,
  parameter int LOSS_WINDOW    = 4      // slot numbers before a frame's slot that a link loss can drop
) (
  input  logic                              clock,
  input  logic                              reset,
  input  logic                              tables_reset,     // reset_n or a core PLL lock loss, not a walk reset

  // RX FIFO, first-word fall-through
  input  rx_entry_t                         rx_entry,
  input  logic                              rx_empty,
  output logic                              rx_read,
  input  logic                              link_down,        // level, synchronous to walk
  input  logic                              link_error,       // pulse, synchronous to walk
  input  error_t                            link_error_code,

  // table banks
  output logic                              table_read_enable,
  output logic [9:0]                        table_read_address,
  input  logic [63:0]                       table_read_data,
  output logic                              lookup_valid,
  output logic [15:0]                       lookup_slot,
  input  logic                              lookup_hit,
  input  logic [1:0]                        lookup_bank,
  input  logic [7:0]                        lookup_descriptor_count,
  output logic [15:0]                       head_slot,
  input  logic                              head_hit,
  input  logic [1:0]                        head_bank,
  input  logic [7:0]                        head_descriptor_count,
  output logic                              release_bank,
  input  logic [3:0]                        bank_changed,     // pulse, a request for the bank reached walk
  input  logic [1:0]                        sweep_done,       // pulse per parity, the store swept a slot abort

  // events
  output logic                              event_frame_accepted,
  output logic                              event_slot_dropped,
  output logic                              event_error_valid,
  output error_t                            event_error_code,
  output logic [15:0]                       event_error_slot,
  output logic [3:0]                        event_error_symbol,
  output logic [3:0]                        event_error_ue,

  // context of every (slot parity, UE), written at address {parity, ue}
  output logic                              context_write,
  output logic [4:0]                        context_write_address,
  output context_config_t                   context_write_data,

  // walk-to-core FIFO
  output logic                              core_write,
  output core_word_t                        core_data,
  input  logic                              core_full
);

  // TYPES
  typedef struct packed {
    logic        all_ues;
    logic [3:0]  ue;
    logic [1:0]  layers;
    logic [1:0]  period;
    logic [8:0]  prb_first;
    logic [8:0]  prb_last;
  } range_t;

  typedef struct packed {
    logic [3:0]  ue;
    logic        parity;
    logic [3:0]  symbol;
    logic        two_layers;
    logic        layer;
    logic        transform_precoding;
    logic        keep_symbol;
    logic [3:0]  qm;
    logic [7:0]  llr_scale;
    logic [8:0]  prb_count;
    logic        ptrs_enable;
    logic [1:0]  ptrs_groups;
    logic        ptrs_samples;
    logic        slot_start;
  } frame_info_t;

  typedef struct packed {
    logic           valid;
    logic           data;      // an RX entry of an accepted frame
    logic           sof;
    logic           eof;
    logic           switch_set; // load the current descriptor set as this entry moves on
    logic           tag;       // frame_info entry
    logic [3:0]     position;  // entry within the PRB
    logic [8:0]     prb;
    logic [3:0]     ue;
    logic           two_layers;
    logic [1:0]     abort_parity;  // slot parities to abort
    timestamp_t     timestamp;
    re_t   [1:0]    re;
    sinr_t [1:0]    sinr;
  } item_t;

  typedef struct packed {
    logic alignment;   // alignment-error entry, header not valid
    logic rejected;    // a frame's only entry, with a bad verdict and its header
    logic match;       // equals the expected header
    logic same_slot;
    logic set_ready;   // its symbol's descriptor set is ready
    logic set_switch;  // that set is the next one
    logic overflow;    // that set overflowed
  } head_check_t;

  typedef enum logic [2:0] {
    S_IDLE,
    S_LOOKUP,
    S_LOAD,
    S_PLAN,
    S_PREPARE,
    S_OPEN,
    S_CLOSED,
    S_DROPPED
  } state_t;

  function automatic logic [4:0] lowest16(logic [15:0] vector);
    lowest16 = 5'd16;
    for (int index = 15; index >= 0; index--) if (vector[index]) lowest16 = 5'(index);
  endfunction

  function automatic logic [4:0] lowest14(logic [13:0] vector);
    lowest14 = 5'd16;
    for (int index = 13; index >= 0; index--) if (vector[index]) lowest14 = 5'(index);
  endfunction

  function automatic logic [15:0] above16(logic [3:0] index);
    for (int bit_index = 0; bit_index < 16; bit_index++) above16[bit_index] = bit_index > int'(index);
  endfunction

  function automatic logic [13:0] above14(logic [3:0] index);
    for (int bit_index = 0; bit_index < 14; bit_index++) above14[bit_index] = bit_index > int'(index);
  endfunction

  function automatic logic [1:0] period_mask(logic [1:0] code);
    return (code == 2'd2) ? 2'b11 : (code == 2'd1) ? 2'b01 : 2'b00;
  endfunction

  // INPUT SKID
  // Two entries, so rx_read depends on registers only. An entry stays in its
  // place until taken and the head is picked by an index, so the entries'
  // clock enables, which sit at the RX FIFO, stay off the take path. The
  // flags that the take decision reads are kept beside the head check.
  rx_entry_t [1:0] skid;
  logic            skid_write;     // place of the next read
  logic            skid_read;      // place of the head
  logic [1:0]      skid_count;
  logic            head_valid;
  rx_entry_t       head;
  logic            head_sof;
  logic            head_eof;
  logic            head_good;
  logic            take;

  assign rx_read    = !rx_empty && (skid_count != 2'd2);
  assign head_valid = skid_count != 2'd0;

  always_comb begin
    head      = skid[skid_read];
    head.sof  = head_sof;
    head.eof  = head_eof;
    head.good = head_good;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read  <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(rx_read) - 2'(take);
      skid_write <= skid_write ^ rx_read;
      skid_read  <= skid_read ^ take;
    end
    if (rx_read && !skid_write) skid[0] <= rx_entry;
    if (rx_read &&  skid_write) skid[1] <= rx_entry;
  end

  // UE TABLE OF THE OPEN SLOT
  logic [15:0]       ue_transform;
  logic [15:0]       ue_two_layers;
  logic [15:0]       ue_layer;
  logic [3:0]        ue_qm         [16];
  logic [7:0]        ue_scale      [16];
  logic [8:0]        ue_prb_start  [16];
  logic [8:0]        ue_prb_count  [16];
  logic [8:0]        ue_prb_end    [16];
  logic [3:0]        ue_first      [16];  // 15 for a UE without frames
  logic [3:0]        ue_last       [16];
  logic [13:0]       occupied;

  // UEs with a frame in a symbol, from their symbol ranges
  function automatic logic [15:0] ues_in(logic [3:0] symbol, logic [3:0] first [16], logic [3:0] last [16]);
    for (int ue = 0; ue < 16; ue++) ues_in[ue] = first[ue] <= symbol && symbol <= last[ue];
  endfunction

  // SLOT STATE
  state_t      state;
  logic [15:0] slot;
  logic [1:0]  bank;
  logic [7:0]  descriptor_count;
  logic        in_frame;
  logic [15:0] ue_started;
  logic        frame_tag;
  logic        parity;
  logic        skip_pending;   // the next lookup is for slot_next
  logic        slot_skipped;   // the slot was opened only to drop it, lost with the link
  logic        slot_held;      // the slot was opened only to drop it, behind held abort tokens
  logic        slot_known;     // slot_next follows an opened slot or a search
  logic        slot_resweep;   // the slot was opened only to drop it, held through a walk reset
  logic        use_next;       // the lookup is for slot_next

  assign parity = slot[0];

  // NEXT SLOT PRELOAD
  // Once the open slot needs its UE table no more, the bank of the following
  // slot number is loaded and its first symbol scanned, so the slot can start
  // without waiting for the scan. The UE table and contexts are loaded again
  // when its first frame arrives, and the scan is used only if the bank has
  // not changed since.
  logic [15:0] slot_next;
  logic        preload_hit;
  logic        preload_allowed;
  logic        preload_go;
  logic        preload_loading;
  logic        preload_scanning;
  logic        preload_busy;
  logic        preload_good;
  logic        preload_ready;
  logic [1:0]  preload_bank;
  logic        fast_start;
  logic        slot_preloaded;
  logic        lookup_loaded;    // the cycle after a lookup hit

  assign preload_busy = preload_loading || preload_scanning;

  // EXPECTED FRAME
  frame_header_t expected;
  logic          expected_valid;
  logic          plan_busy;
  head_check_t   head_check;
  logic [15:0]   idle_cycles;
  logic [15:0]   idle_limit;

  // DESCRIPTOR SETS
  // The scanner fills the next set while the walker uses the current one.
  // The current set is loaded from the next one when the first frame of a
  // new symbol is accepted, so no register needs a select.
  range_t [LIST_SLOTS-1:0]  next_range;
  logic   [LIST_SLOTS-1:0]  next_slot_valid;
  logic   [LIST_SLOTS-1:0][11:0] next_pattern;
  logic   [4:0]             next_count;
  logic                     next_overflow;
  logic   [15:0]            next_tp_remove;
  logic   [15:0]            next_ptrs_enable;
  logic   [15:0][1:0]       next_ptrs_groups;
  logic   [15:0]            next_ptrs_samples;
  logic   [3:0]             next_symbol;
  logic                     next_ready;

  range_t [LIST_SLOTS-1:0]  current_range;
  logic   [LIST_SLOTS-1:0]  current_slot_valid;
  logic   [LIST_SLOTS-1:0][11:0] current_pattern;
  logic   [LIST_SLOTS-1:0][11:0] mask_pattern;  // one cycle behind, for stage C
  logic                     current_overflow;
  logic   [15:0]            current_tp_remove;
  logic   [15:0]            current_ptrs_enable;
  logic   [15:0][1:0]       current_ptrs_groups;
  logic   [15:0]            current_ptrs_samples;
  logic   [3:0]             current_symbol;
  logic                     current_valid;

  logic                     switch_set;
  logic                     switch_delayed;
  logic                     scan_start;
  logic   [3:0]             scan_symbol_request;

  // PIPELINE
  // Every stage carries the whole item, and the late stages leave some fields unread.
  /* verilator lint_off UNUSEDSIGNAL */
  item_t        item_a2;
  item_t        item_b;
  item_t        item_c;
  item_t        item_d;
  item_t        item_e;
  /* verilator lint_on UNUSEDSIGNAL */
  frame_info_t  frame_info [2];
  logic         abort_in_flight;
  logic [1:0]   owed;
  logic         owed_second;
  logic         abort_busy;
  logic         output_lost;

  assign abort_in_flight = (item_a2.valid && item_a2.abort_parity != 2'd0) || (item_b.valid && item_b.abort_parity != 2'd0) || (item_c.valid && item_c.abort_parity != 2'd0)
                           || (item_d.valid && item_d.abort_parity != 2'd0) || (item_e.valid && item_e.abort_parity != 2'd0);
  assign abort_busy      = abort_in_flight || owed != 2'd0;

  // TABLE LOAD
  logic        load_issue_active;
  logic [4:0]  load_issue_row;
  logic        load_restart;
  logic        load_sent;
  logic [4:0]  load_sent_row;
  logic        load_arrival;
  logic [4:0]  load_arrival_row;
  logic [30:24] load_flags;    // word 0: layers, precoding, Qm
  logic [7:0]   load_scale;
  logic [8:0]  load_prb_start;
  logic [8:0]  load_prb_count;
  logic        load_done;

  // SCANNER
  logic        scan_active;
  logic [3:0]  scan_symbol;
  logic [7:0]  scan_index;
  logic        scan_issued;
  logic        scan_data_valid;
  logic [63:0] scan_data;      // the EBR output register
  logic [15:0] scan_cp_ues;
  logic [15:0] scan_tp_ues;
  logic        scan_issue;
  logic        scan_reset;
  logic        scan_more;      // scan_index < descriptor_count
  logic        in_lookup;      // state == S_LOOKUP

  // The lookup cycle reads row 0 of the bank it finds, so the load gains back
  // the cycle of the EBR output register. A miss discards that read.
  assign head_slot          = use_next ? slot_next : head.header.slot;
  assign table_read_enable  = in_lookup || load_issue_active || scan_issue;
  assign table_read_address = in_lookup           ? {head_bank, 8'd0}
                            : load_issue_active   ? {bank, 3'b000, load_issue_row}
                                                  : {bank, 1'b1, scan_index[6:0]};

  // ============================================================
  // CONTROL
  // ============================================================
  logic          header_new_slot;
  logic          set_ready;
  logic          set_switch;
  logic          accept;
  frame_info_t   accepted_info;
  item_t         item_a;
  logic          timeout;
  logic          timeout_soon;
  logic          link_error_pending;
  error_t        link_error_pending_code;
  logic          link_lost;     // the link went down since the last accepted frame
  logic          search_armed;  // a link loss or walk reset since the last accepted frame
  logic          skip_c;
  logic          jump_c;
  logic          advance_c;
  logic          lookup_c;
  logic          hold_c;
  logic          reopen_c;

  // LOST SLOT SEARCH
  // After a link loss or a walk reset the committed slots between the last
  // slot and the head frame's slot are opened and dropped in slot order, by
  // stepping slot_next through the window of LOSS_WINDOW numbers below the
  // frame's slot. The compares are registered, and a step waits a cycle for
  // them and for the table lookup of slot_next (preload_hit) to follow it.
  // slot_next survives a walk reset, so the search starts after the last
  // slot looked up, and a slot that the reset caught before its drop was
  // logged is kept as an open slot below.
  logic          searching;       // a link loss or walk reset is not yet followed by a lookup
  logic [15:0]   search_gap;      // head frame's slot less slot_next
  logic          search_before;   // slot_next lies before the head frame's slot
  logic          search_far;      // slot_next lies outside the window, or is not known
  logic          search_settled;
  logic          slot_next_write;

  // SWEEP OWED
  // The store's abort sweep names the CBs of a dropped slot from the context
  // memory, so no slot of a parity is opened until the store has swept that
  // parity's last slot abort. A token lost in core would leave the sweep
  // owed for good, so a start gives up waiting after TIMEOUT_CYCLES, longer
  // than any token takes through core.
  logic [1:0]    sweep_owed;
  logic          sweep_blocked;   // a slot start waits for a sweep
  logic [$clog2(TIMEOUT_CYCLES+1)-1:0] sweep_wait;
  logic          sweep_expired;

  // HELD SLOTS
  // A walk reset clears the store's contexts and the context memory, so a UE
  // of a slot in progress whose first entry had not reached the store would
  // leave no frame. The last slot looked up in each parity is therefore kept
  // through a walk reset, and reset only with the tables. After the reset,
  // and once the store has swept its contexts, each kept slot is opened again
  // from its bank, the older first. One that was open, or looked up and not
  // yet opened or dropped, returns to S_OPEN, where the usual rules drop it.
  // One that had closed or dropped is dropped at once without an event.
  // Either way the store's sweep then names every CB from the context memory,
  // and passes over the UEs whose aborts it has already sent. A closed slot
  // is kept for TIMEOUT_CYCLES, the bound taken for an entry's way through
  // core, and a dropped one until the store has swept its abort.
  localparam int AGE_BITS = $clog2(TIMEOUT_CYCLES + 1);

  logic [1:0]                 held_valid;
  logic [1:0][15:0]           held_slot;
  logic [1:0]                 held_open;      // open, or starting as an open slot
  logic [1:0]                 held_closed;    // every frame taken
  logic [1:0][AGE_BITS-1:0]   held_age;       // walk cycles since it closed
  logic [1:0]                 reopen;         // kept slots still to open after the reset
  logic                       reopen_first;   // parity of the older of two
  logic                       reopen_parity;
  logic                       reopen_pending; // the next lookup opens a kept slot
  logic [1:0]                 reset_sweep;    // the store's sweep after the reset is owed
  logic [15:0]                slot_resume;    // slot_next at the reset, for after the kept slots

  assign reopen_parity = (reopen == 2'b11) ? reopen_first : reopen[1];
  assign use_next      = skip_pending || reopen_pending;

  assign header_new_slot = (state == S_IDLE) || !head_check.same_slot;
  assign set_ready       = head_check.set_ready;
  assign set_switch      = head_check.set_switch;

  assign lookup_valid = state == S_LOOKUP;
  assign lookup_slot  = slot_next;

  always_comb begin
    accepted_info                     = '0;
    accepted_info.ue                  = head.header.ue;
    accepted_info.parity              = parity;
    accepted_info.symbol              = head.header.symbol;
    accepted_info.two_layers          = head.header.two_layers;
    accepted_info.layer               = head.header.layer;
    accepted_info.transform_precoding = ue_transform[head.header.ue];
    accepted_info.qm                  = ue_qm[head.header.ue];
    accepted_info.llr_scale           = ue_scale[head.header.ue];
    accepted_info.prb_count           = head.header.prb_count;
    accepted_info.slot_start          = !ue_started[head.header.ue];
    if (set_switch) begin
      accepted_info.keep_symbol  = !next_tp_remove[head.header.ue];
      accepted_info.ptrs_enable  = next_ptrs_enable[head.header.ue];
      accepted_info.ptrs_groups  = next_ptrs_groups[head.header.ue];
      accepted_info.ptrs_samples = next_ptrs_samples[head.header.ue];
    end else begin
      accepted_info.keep_symbol  = !current_tp_remove[head.header.ue];
      accepted_info.ptrs_enable  = current_ptrs_enable[head.header.ue];
      accepted_info.ptrs_groups  = current_ptrs_groups[head.header.ue];
      accepted_info.ptrs_samples = current_ptrs_samples[head.header.ue];
    end
  end

  // One item per cycle leaves the control stage, an RX entry or an abort.
  logic [3:0]  position;
  logic [3:0]  position_last;
  logic [8:0]  prb;
  logic [3:0]  frame_ue;
  logic        frame_two_layers;
  logic [3:0]  frame_symbol;
  logic        frame_last;       // no frame expected after this one
  logic        plan_start;
  logic        plan_kick;        // start planning the slot's first frame
  logic        accepted;
  logic        head_wait;
  logic        plan_first;       // plan the slot's first frame


  state_t     next_state;
  logic       event_slot_drop_c;
  logic       event_log_c;
  error_t     event_code_c;
  logic [3:0] event_symbol_c;
  logic [3:0] event_ue_c;
  logic [15:0] event_slot_c;
  logic       event_accept_c;
  logic       release_c;
  logic       clear_frame;
  logic       close_frame;
  logic       abort_c;
  logic       abort_log_c;
  error_t     abort_code_c;
  logic [3:0] abort_symbol_c;
  logic [3:0] abort_ue_c;
  logic       set_slot_c;

  always_comb begin
    item_a            = '0;
    take              = 1'b0;
    accept            = 1'b0;
    next_state        = state;
    event_slot_drop_c = 1'b0;
    event_log_c       = 1'b0;
    event_code_c      = ERR_NONE;
    event_symbol_c    = head.header.symbol;
    event_ue_c        = head.header.ue;
    event_slot_c      = slot;
    event_accept_c    = 1'b0;
    release_c         = 1'b0;
    clear_frame       = 1'b0;
    close_frame       = 1'b0;
    abort_c           = 1'b0;
    abort_log_c       = 1'b0;
    abort_code_c      = ERR_NONE;
    abort_symbol_c    = in_frame ? frame_symbol : expected.symbol;
    abort_ue_c        = in_frame ? frame_ue : expected.ue;
    set_slot_c        = 1'b0;
    skip_c            = 1'b0;
    jump_c            = 1'b0;
    advance_c         = 1'b0;
    lookup_c          = 1'b0;
    hold_c            = 1'b0;
    reopen_c          = 1'b0;
    sweep_blocked     = 1'b0;

    item_a.sof       = head.sof;
    item_a.eof       = head.eof;
    item_a.tag       = frame_tag;
    item_a.position  = position;
    item_a.prb       = prb;
    item_a.ue        = frame_ue;
    item_a.two_layers = frame_two_layers;
    item_a.timestamp = head.timestamp;
    item_a.re        = head.re;
    item_a.sinr      = head.sinr;

    if (output_lost) begin
      // Entries were lost at the walk-to-core FIFO (core reset). Both slot
      // parities may have REs in core, so both are aborted.
      item_a.valid = 1'b1;
      item_a.abort_parity = 2'b11;
      clear_frame  = 1'b1;
      if (state == S_OPEN || state == S_CLOSED) begin
        event_slot_drop_c = 1'b1;
        release_c         = state == S_OPEN;
        next_state        = S_DROPPED;
      end
    end else begin
      case (state)
        S_IDLE, S_CLOSED, S_DROPPED: begin
          // head_check.same_slot is a cycle late after the slot number
          // changes, and kept slots go before any frame, so both hold the
          // head through one registered term off the take path.
          if (head_valid && !head_wait) begin
            if (head_check.alignment) begin
              event_log_c  = 1'b1;
              event_code_c = ERR_ALIGN;
              take         = 1'b1;
            end else if (head.sof && header_new_slot) begin
              if (!abort_busy) begin
                // After a link loss, every committed slot between the last
                // one and the frame's slot lost all its frames. Each is
                // opened and dropped, so its CBs leave as aborts. The lookup
                // of a skipped slot waits a cycle for the head slot compare
                // to take slot_next.
                if (searching && !search_settled) begin
                  // wait for the compares
                end else if (searching && search_far) begin
                  jump_c = 1'b1;
                end else if (searching && search_before && !preload_hit) begin
                  advance_c = 1'b1;
                end else if (searching && search_before) begin
                  // The end of the store's sweep after a walk reset would
                  // pass for the end of this drop's sweep, so it waits for it.
                  skip_c        = !sweep_owed[slot_next[0]] && !reset_sweep[slot_next[0]];
                  sweep_blocked = sweep_owed[slot_next[0]] || reset_sweep[slot_next[0]];
                end else if (!sweep_owed[head_slot[0]]) begin
                  lookup_c   = 1'b1;
                  next_state = S_LOOKUP;
                end else begin
                  sweep_blocked = 1'b1;
                end
              end else if (core_full) begin
                // Abort tokens are held up by a core reset, so this slot
                // cannot start behind them. It is opened and dropped, so its
                // CBs leave as aborts once the tokens move.
                lookup_c   = 1'b1;
                hold_c     = 1'b1;
                next_state = S_LOOKUP;
              end
            end else if (head.sof && state == S_CLOSED) begin
              event_log_c  = 1'b1;
              event_code_c = head_check.rejected ? head.error : ERR_SEQUENCE;
              next_state   = S_DROPPED;
              take         = 1'b1;
            end else begin
              take = 1'b1;
            end
          end else if (reopen_pending) begin
            // the lookup waits a cycle for the bank compare to take slot_next
            if (!abort_busy) begin
              lookup_c   = 1'b1;
              next_state = S_LOOKUP;
            end
          end else if (reopen != 2'b00) begin
            if (reset_sweep != 2'b00) sweep_blocked = 1'b1;
            else if (!abort_busy)     reopen_c      = 1'b1;
          end
        end

        S_LOOKUP: begin
          if (!head_hit && skip_pending) begin
            // the skipped slot's bank was taken back since the check
            set_slot_c = 1'b1;
            next_state = S_DROPPED;
          end else if (!head_hit && reopen_pending) begin
            // the kept slot's bank is gone, so none of its CBs can be named
            next_state = S_IDLE;
          end else if (!head_hit) begin
            event_slot_drop_c = 1'b1;
            event_log_c       = 1'b1;
            event_code_c      = ERR_NO_TABLE;
            event_slot_c      = head_slot;
            set_slot_c        = 1'b1;
            next_state        = S_DROPPED;
          end else begin
            next_state = S_LOAD;
          end
        end

        S_LOAD:    if (load_done) next_state = S_PLAN;
        S_PLAN:    next_state = S_PREPARE;
        S_PREPARE: begin
          if (!plan_kick && !plan_busy && !scan_active && !scan_start) begin
            if ((slot_skipped || slot_held || slot_resweep) && occupied == 14'd0) begin
              // a slot without frames has nothing to drop
              next_state = S_CLOSED;
              release_c  = 1'b1;
            end else if (slot_skipped) begin
              abort_c      = 1'b1;
              abort_log_c  = 1'b1;
              abort_code_c = link_lost ? ERR_RX_CLOCK : ERR_SEQUENCE;
            end else if (slot_held || slot_resweep) begin
              abort_c = 1'b1;
            end else begin
              next_state = S_OPEN;
            end
          end
        end

        S_OPEN: begin
          if (link_down) begin
            abort_c      = 1'b1;
            abort_log_c  = 1'b1;
            abort_code_c = ERR_RX_CLOCK;
          end else if (link_error_pending) begin
            abort_c      = 1'b1;
            abort_log_c  = 1'b1;
            abort_code_c = link_error_pending_code;
          end else if (timeout) begin
            abort_c      = 1'b1;
            abort_log_c  = 1'b1;
            abort_code_c = ERR_TIMEOUT;
          end else if (head_valid) begin
            if (in_frame) begin
              if (head.sof) begin
                abort_c      = 1'b1;
                abort_log_c  = 1'b1;
                abort_code_c = head_check.rejected ? head.error : link_lost ? ERR_RX_CLOCK : ERR_LENGTH;
              end else begin
                take = 1'b1;
                if (!head.eof) begin
                  item_a.valid = 1'b1;
                  item_a.data  = 1'b1;
                end else if (head.good) begin
                  item_a.valid   = 1'b1;
                  item_a.data    = 1'b1;
                  close_frame    = 1'b1;
                  event_accept_c = 1'b1;
                  if (frame_last) begin
                    next_state = S_CLOSED;
                    release_c  = 1'b1;
                  end
                end else begin
                  abort_c      = 1'b1;
                  abort_log_c  = 1'b1;
                  abort_code_c = head.error;
                end
              end
            end else if (!head.sof) begin
              take = 1'b1;
            end else if (head_check.alignment) begin
              // A frame was lost at the deskew. The entry has no header, so it
              // is taken here and the open slot is dropped.
              take           = 1'b1;
              abort_c        = 1'b1;
              abort_log_c    = 1'b1;
              abort_code_c   = ERR_ALIGN;
              abort_symbol_c = expected.symbol;
              abort_ue_c     = expected.ue;
            end else if (!head_check.same_slot) begin
              // The first frame of a later slot ends this one. Its open CBs
              // are aborted and the frame starts the new slot.
              abort_c        = 1'b1;
              abort_log_c    = 1'b1;
              abort_code_c   = link_lost ? ERR_RX_CLOCK : ERR_SEQUENCE;
              abort_symbol_c = expected.symbol;
              abort_ue_c     = expected.ue;
            end else if (plan_busy) begin
              // wait for the expected frame
            end else if (!expected_valid || !head_check.match) begin
              // A rejected frame never matches, and it is logged with its
              // own verdict, because its header may be the reason.
              abort_c        = 1'b1;
              abort_log_c    = 1'b1;
              abort_code_c   = head_check.rejected ? head.error : link_lost ? ERR_RX_CLOCK : ERR_SEQUENCE;
              abort_symbol_c = link_lost && !head_check.rejected ? expected.symbol : head.header.symbol;
              abort_ue_c     = link_lost && !head_check.rejected ? expected.ue : head.header.ue;
            end else if (set_ready) begin
              if (head_check.overflow) begin
                abort_c        = 1'b1;
                abort_log_c    = 1'b1;
                abort_code_c   = ERR_ALLOCATION;
                abort_symbol_c = head.header.symbol;
                abort_ue_c     = head.header.ue;
              end else begin
                take         = 1'b1;
                accept       = 1'b1;
                item_a.valid = 1'b1;
                item_a.data  = 1'b1;
                item_a.tag   = !frame_tag;
                item_a.prb   = head.header.prb_start;
                item_a.ue    = head.header.ue;
                item_a.two_layers = head.header.two_layers;
                item_a.position = 4'd0;
                item_a.switch_set = set_switch;
              end
            end
          end
        end

        default: next_state = S_IDLE;
      endcase

      if (abort_c) begin
        item_a.valid      = 1'b1;
        item_a.data       = 1'b0;
        item_a.abort_parity      = parity ? 2'b10 : 2'b01;
        event_slot_drop_c = !slot_resweep;
        event_log_c       = abort_log_c;
        event_code_c      = abort_code_c;
        event_symbol_c    = abort_symbol_c;
        event_ue_c        = abort_ue_c;
        release_c         = 1'b1;
        clear_frame       = 1'b1;
        next_state        = S_DROPPED;
      end
    end
  end

  assign switch_set = item_a2.valid && item_a2.switch_set;

  logic [3:0] first_symbol;
  logic [4:0] following_symbol;

  assign first_symbol     = 4'(lowest14(occupied));
  assign following_symbol = lowest14(occupied & above14(next_symbol));

  always_ff @(posedge clock) begin
    if (reset) begin
      link_error_pending <= 1'b0;
    end else if (link_error) begin
      link_error_pending      <= 1'b1;
      link_error_pending_code <= link_error_code;
    end else if (state != S_OPEN) begin
      link_error_pending <= 1'b0;
    end else if (link_error_pending && !output_lost && !link_down) begin
      link_error_pending <= 1'b0;
    end
  end

  // A frame that goes missing after the link was down was lost with it, even
  // when no slot was open to drop at the time (a slot's first frame cut before
  // the receiver had read its header), so it is logged as a lost rx clock.
  // Only a loss of a link that was up counts, which link_error marks, and not
  // the time after a reset before the receiver first runs. A walk reset
  // keeps a loss, and it starts a search of its own, because frames that it
  // turned away can take slots whole.
  always_ff @(posedge clock) begin
    if (tables_reset)              link_lost <= 1'b0;
    else if (!reset && link_error) link_lost <= 1'b1;
    else if (!reset && accepted)   link_lost <= 1'b0;
  end

  always_ff @(posedge clock) begin
    if (tables_reset)              search_armed <= 1'b0;
    else if (reset || link_error)  search_armed <= 1'b1;
    else if (accepted)             search_armed <= 1'b0;
  end

  assign slot_next_write = state == S_LOOKUP || set_slot_c || jump_c || advance_c || reopen_c;

  assign searching  = search_armed && !skip_pending;
  assign search_gap = head.header.slot - slot_next;

  always_ff @(posedge clock) begin
    search_before  <= search_gap != 16'd0 && !search_gap[15];
    search_far     <= !slot_known || (!search_gap[15] && search_gap > 16'(LOSS_WINDOW));
    search_settled <= !reset && head_valid && !take && !slot_next_write && bank_changed == 4'd0;
  end

  // Control registers
  always_ff @(posedge clock) begin
    event_frame_accepted <= 1'b0;
    event_slot_dropped   <= 1'b0;
    event_error_valid    <= 1'b0;
    release_bank         <= 1'b0;
    plan_kick            <= 1'b0;
    accepted             <= accept;
    head_wait            <= state == S_LOOKUP || set_slot_c || reopen != 2'b00;
    scan_start           <= 1'b0;
    switch_delayed       <= switch_set;
    if (reset) begin
      state         <= S_IDLE;
      slot          <= '0;
      timeout       <= 1'b0;
      accepted      <= 1'b0;
      head_wait     <= !tables_reset && held_valid != 2'b00;
      in_frame      <= 1'b0;
      frame_tag     <= 1'b0;
      current_valid <= 1'b0;
      idle_cycles   <= '0;
      skip_pending  <= 1'b0;
      slot_skipped  <= 1'b0;
      slot_held     <= 1'b0;
      slot_resweep  <= 1'b0;
      reopen_pending <= 1'b0;

      // A kept slot's lookup borrows slot_next, which then returns to the
      // value that it had at the reset.
      if (reopen_pending) slot_next   <= slot_resume;
      else                slot_resume <= slot_next;
    end else begin
      state <= next_state;

      event_frame_accepted <= event_accept_c;
      event_slot_dropped   <= event_slot_drop_c;
      event_error_valid    <= event_log_c;
      event_error_code     <= event_code_c;
      event_error_slot     <= event_slot_c;
      event_error_symbol   <= event_symbol_c;
      event_error_ue       <= event_ue_c;
      release_bank         <= release_c;

      if ((state == S_LOOKUP && !reopen_pending) || set_slot_c) begin
        slot      <= head_slot;
        slot_next <= head_slot + 16'd1;
      end else if (state == S_LOOKUP) begin
        slot      <= head_slot;
        slot_next <= slot_resume;
      end else if (jump_c) begin
        slot_next <= head.header.slot - 16'(LOSS_WINDOW);
      end else if (advance_c) begin
        slot_next <= slot_next + 16'd1;
      end else if (reopen_c) begin
        slot_next <= held_slot[reopen_parity];
      end
      if ((state == S_LOOKUP && (head_hit || !reopen_pending)) || set_slot_c || jump_c) slot_known <= 1'b1;
      if (skip_c)                            skip_pending <= 1'b1;
      else if (state == S_LOOKUP || output_lost) skip_pending <= 1'b0;
      if (reopen_c)                          reopen_pending <= 1'b1;
      else if (state == S_LOOKUP || output_lost) reopen_pending <= 1'b0;
      if (state == S_LOOKUP)                 slot_skipped <= skip_pending;
      if (state == S_LOOKUP)                 slot_resweep <= reopen_pending && !held_open[head_slot[0]];
      if (lookup_c)                          slot_held    <= hold_c;
      if (state == S_LOOKUP && head_hit) begin
        bank             <= head_bank;
        descriptor_count <= head_descriptor_count;
      end else if (preload_go) begin
        bank             <= lookup_bank;
        descriptor_count <= lookup_descriptor_count;
      end
      if (state == S_LOOKUP) begin
        if (head_hit) begin
          ue_started       <= 16'd0;
          current_valid    <= 1'b0;
        end
      end

      if (state == S_PLAN) begin
        plan_kick           <= 1'b1;
        scan_start          <= occupied != 14'd0 && !slot_preloaded && !slot_skipped && !slot_held && !slot_resweep;
        scan_symbol_request <= first_symbol;
      end
      if (preload_loading && load_done) begin
        scan_start          <= occupied != 14'd0;
        scan_symbol_request <= first_symbol;
      end

      // frame tracking
      if (clear_frame) in_frame <= 1'b0;
      if (close_frame) in_frame <= 1'b0;
      if (accept) begin
        in_frame                   <= 1'b1;
        frame_tag                  <= !frame_tag;
        frame_info[!frame_tag]     <= accepted_info;
        frame_ue                   <= head.header.ue;
        frame_two_layers           <= head.header.two_layers;
        frame_symbol               <= head.header.symbol;
        ue_started[head.header.ue] <= 1'b1;
        position                   <= 4'd1;
        position_last              <= head.header.two_layers ? 4'd11 : 4'd5;
        prb                        <= head.header.prb_start;
      end else if (take && in_frame && !head.eof) begin
        if (position == position_last) begin
          position <= 4'd0;
          prb      <= prb + 9'd1;
        end else begin
          position <= position + 4'd1;
        end
      end

      // symbol sets
      if (switch_set) begin
        current_valid       <= 1'b1;
        current_symbol      <= next_symbol;
        current_range       <= next_range;
        current_slot_valid  <= next_slot_valid;
        current_pattern     <= next_pattern;
        current_overflow    <= next_overflow;
        current_tp_remove   <= next_tp_remove;
        current_ptrs_enable <= next_ptrs_enable;
        current_ptrs_groups <= next_ptrs_groups;
        current_ptrs_samples <= next_ptrs_samples;
        if (!following_symbol[4]) begin
          scan_start          <= 1'b1;
          scan_symbol_request <= following_symbol[3:0];
        end
      end

      // idle time while the slot expects a frame
      if (state != S_OPEN || take) idle_cycles <= '0;
      else if (!timeout)          idle_cycles <= idle_cycles + 16'd1;
      timeout <= state == S_OPEN && !take && timeout_soon;
    end

    // The search after a walk reset starts from the last slot looked up, so
    // only the tables' reset clears it.
    if (tables_reset) slot_next  <= 16'd1;
    if (tables_reset) slot_known <= 1'b0;
  end

  always_ff @(posedge clock) begin
    if (switch_delayed) mask_pattern <= current_pattern;
  end

  // ============================================================
  // NEXT SLOT PRELOAD
  // ============================================================
  // The open slot reads its UE table only up to the plan after its last
  // accept. A first frame that arrives before the preload is ready restarts
  // the load as usual.
  assign preload_allowed = ((state == S_OPEN && frame_last && !expected_valid) || state == S_CLOSED || state == S_DROPPED)
                           && !plan_busy && !plan_kick && !scan_active && !scan_start && !load_issue_active && !load_sent
                           && !load_arrival;
  assign preload_go      = preload_allowed && !preload_busy && !preload_ready && preload_hit && bank_changed == 4'd0;
  assign fast_start      = head_hit && preload_ready && head_bank == preload_bank && !bank_changed[preload_bank];

  always_ff @(posedge clock) begin
    preload_hit       <= lookup_hit && !slot_next_write && bank_changed == 4'd0;
    lookup_loaded     <= state == S_LOOKUP && head_hit && !reset;
    if (reset) begin
      preload_loading  <= 1'b0;
      preload_scanning <= 1'b0;
      preload_good     <= 1'b0;
      preload_ready    <= 1'b0;
      preload_bank     <= 2'd0;
      slot_preloaded   <= 1'b0;
    end else begin
      if (preload_go) begin
        preload_loading <= 1'b1;
        preload_good    <= 1'b1;
        preload_bank    <= lookup_bank;
      end
      if (preload_loading && load_done) begin
        preload_loading  <= 1'b0;
        preload_scanning <= 1'b1;
      end
      if (preload_scanning && !scan_start && !scan_active) begin
        preload_scanning <= 1'b0;
        preload_ready    <= preload_good;
      end
      if (bank_changed[preload_bank] || set_slot_c) begin
        preload_good  <= 1'b0;
        preload_ready <= 1'b0;
      end
      if (state == S_LOOKUP) begin
        slot_preloaded <= fast_start;
        preload_good   <= 1'b0;
        preload_ready  <= 1'b0;
        if (head_hit) begin
          preload_loading  <= 1'b0;
          preload_scanning <= 1'b0;
        end
      end
    end
  end

  // ============================================================
  // FRAME PLANNER
  // ============================================================
  // Works out the next expected frame within a few cycles of accepting one,
  // well before the shortest frame (6 entries) has passed.
  logic [2:0]    plan_step;
  logic [15:0]   plan_row;
  logic [3:0]    plan_symbol;
  logic [3:0]    plan_ue;
  logic [4:0]    plan_next_symbol;
  logic [4:0]    plan_next_ue;
  logic [3:0]    plan_gap;
  frame_header_t plan_header;
  frame_header_t expected_upcoming;

  assign plan_start = accepted || plan_kick;

  always_ff @(posedge clock) begin
    if (reset) begin
      plan_busy      <= 1'b0;
      plan_step      <= 3'd0;
      expected_valid <= 1'b0;
      frame_last     <= 1'b0;
    end else if (plan_start) begin
      expected_valid <= 1'b0;
      plan_busy      <= 1'b1;
      plan_step      <= 3'd1;
      plan_first     <= !accepted;
      plan_symbol    <= frame_symbol;
      plan_ue        <= frame_ue;
    end else if (plan_step == 3'd1) begin
      plan_row   <= ues_in(plan_symbol, ue_first, ue_last) & above16(plan_ue);
      plan_step  <= 3'd2;
      if (plan_first) begin
        plan_next_symbol <= lowest14(occupied);
        plan_row         <= 16'd0;
      end else begin
        plan_next_symbol <= lowest14(occupied & above14(plan_symbol));
      end
    end else if (plan_step == 3'd2) begin
      plan_step <= 3'd3;
      if (plan_row != 16'd0) begin
        plan_next_ue     <= lowest16(plan_row);
        plan_next_symbol <= {1'b0, plan_symbol};
      end else if (!plan_next_symbol[4]) begin
        plan_next_ue <= lowest16(ues_in(plan_next_symbol[3:0], ue_first, ue_last));
      end else begin
        plan_next_ue <= 5'd16;
      end
    end else if (plan_step == 3'd3) begin
      // frame_last is needed by the eof of a one-PRB frame, a cycle before
      // the expected header
      plan_step              <= 3'd4;
      frame_last             <= plan_next_ue[4];
      plan_header.slot       <= slot;
      plan_header.symbol     <= plan_next_symbol[3:0];
      plan_header.ue         <= plan_next_ue[3:0];
      plan_header.prb_start  <= ue_prb_start[plan_next_ue[3:0]];
      plan_header.prb_count  <= ue_prb_count[plan_next_ue[3:0]];
      plan_header.two_layers <= ue_two_layers[plan_next_ue[3:0]];
      plan_header.layer      <= ue_two_layers[plan_next_ue[3:0]] ? 1'b0 : ue_layer[plan_next_ue[3:0]];
      plan_gap               <= plan_first ? 4'd0 : 4'(plan_next_symbol[3:0] - plan_symbol);
    end else if (plan_step == 3'd4) begin
      plan_busy      <= 1'b0;
      plan_step      <= 3'd0;
      expected_valid <= !frame_last;
      expected       <= plan_header;
    end
  end

  // The header compare is registered for the entry that will be at the head
  // next cycle, so the accept decision starts from a flop.
  assign expected_upcoming = (plan_step == 3'd4) ? plan_header : expected;

  // The other checks use this cycle's state. A change of it that they miss
  // only delays an accept by a cycle, because every change comes at least a
  // cycle before the next frame is due.
  function automatic head_check_t check_header(frame_header_t header, logic sof, logic eof, error_t error);
    check_header.alignment  = sof && eof && error == ERR_ALIGN;
    check_header.rejected   = sof && eof && error != ERR_ALIGN && error != ERR_NONE;
    check_header.match      = header == expected_upcoming && !check_header.rejected;
    check_header.same_slot  = header.slot == slot;
    check_header.set_switch = !(current_valid && current_symbol == header.symbol);
    check_header.set_ready  = !check_header.set_switch || (next_ready && next_symbol == header.symbol);
    check_header.overflow   = check_header.set_switch ? next_overflow : current_overflow;
  endfunction

  head_check_t [1:0] check_skid;
  head_check_t       check_rx;
  logic              next_from_rx;   // the head of the next cycle is read in this one
  logic              next_place;

  assign check_skid[0] = check_header(skid[0].header, skid[0].sof, skid[0].eof, skid[0].error);
  assign check_skid[1] = check_header(skid[1].header, skid[1].sof, skid[1].eof, skid[1].error);
  assign check_rx      = check_header(rx_entry.header, rx_entry.sof, rx_entry.eof, rx_entry.error);
  assign next_from_rx  = take ? skid_count != 2'd2 : skid_count == 2'd0;
  assign next_place    = skid_read ^ take;

  always_ff @(posedge clock) begin
    head_check <= next_from_rx ? check_rx : check_skid[next_place];
    head_sof   <= next_from_rx ? rx_entry.sof : skid[next_place].sof;
    head_eof   <= next_from_rx ? rx_entry.eof : skid[next_place].eof;
    head_good  <= next_from_rx ? rx_entry.good : skid[next_place].good;
  end

  assign timeout_soon = idle_cycles + 16'd1 >= idle_limit;

  // a table of constants, so no multiplier is inferred
  function automatic logic [15:0] gap_limit(logic [3:0] gap);
    gap_limit = 16'(TIMEOUT_CYCLES);
    for (int symbols = 1; symbols < NUM_SYMBOLS; symbols++)
      if (gap == 4'(symbols)) gap_limit = 16'(TIMEOUT_CYCLES + SYMBOL_CYCLES * symbols);
  endfunction

  // The timeout between frames grows by one symbol period for every symbol
  // without a frame.
  always_ff @(posedge clock) begin
    idle_limit <= in_frame ? 16'(TIMEOUT_CYCLES) : gap_limit(plan_gap);
  end

  // ============================================================
  // TABLE LOAD
  // ============================================================
  logic [3:0] load_ue;
  logic [3:0] load_first;
  logic [3:0] load_count;
  logic [4:0] load_end;
  logic [3:0] load_last;
  logic [3:0] load_first_held;
  logic       load_valid;
  context_config_t load_context;
  logic [13:0] load_symbols;

  assign load_symbols = load_valid ? 14'(((15'd2 << load_last) - 15'd1) & ~((15'd1 << load_first_held) - 15'd1)) : 14'd0;

  // Symbol range of the UE, decoded from word 0 as it arrives
  assign load_ue    = load_arrival_row[4:1];
  assign load_first = table_read_data[23:20];
  assign load_count = table_read_data[19:16];
  assign load_end   = 5'(load_first) + 5'(load_count) - 5'd1;

  always_comb begin
    load_context                = '0;
    load_context.valid          = load_valid;
    load_context.last_symbol    = load_last;
    load_context.slot           = slot;
    load_context.two_layers     = load_flags[29];
    load_context.qm             = load_flags[27:24];
    load_context.cb_count       = table_read_data[31:24];
    load_context.cb_short_count = table_read_data[23:16];
    load_context.e_short        = table_read_data[49:32];
  end

  // A lookup hit restarts the load at row 1 and drops the reads of an earlier
  // load that are still on their way. A preload in progress waits a cycle in
  // the lookup, whose read takes the port.
  assign load_restart = state == S_LOOKUP && head_hit;

  always_ff @(posedge clock) begin
    load_sent        <= load_restart || (load_issue_active && state != S_LOOKUP);
    load_sent_row    <= load_restart ? 5'd0 : load_issue_row;
    load_arrival     <= load_sent && !load_restart;
    load_arrival_row <= load_sent_row;
    load_done        <= 1'b0;
    if (reset) begin
      load_issue_active <= 1'b0;
      load_sent         <= 1'b0;
      load_arrival      <= 1'b0;
    end else begin
      if (load_restart || preload_go) begin
        load_issue_active <= 1'b1;
        load_issue_row    <= load_restart ? 5'd1 : 5'd0;
        occupied          <= 14'd0;
      end else if (load_issue_active && state != S_LOOKUP) begin
        load_issue_row <= load_issue_row + 5'd1;
        if (load_issue_row == 5'd31) load_issue_active <= 1'b0;
      end

      if (load_arrival && !load_arrival_row[0]) begin
        load_flags      <= table_read_data[30:24];
        load_scale      <= table_read_data[15:8];
        load_first_held <= load_first;
        load_last       <= (load_end > 5'd13) ? 4'd13 : load_end[3:0];
        load_valid      <= table_read_data[31] && load_count != 4'd0 && load_first <= 4'd13;
        load_prb_start <= table_read_data[56:48];
        load_prb_count <= table_read_data[40:32];
      end
      if (load_arrival && load_arrival_row[0]) begin
        ue_transform[load_ue]  <= load_flags[30];
        ue_two_layers[load_ue] <= load_flags[29];
        ue_layer[load_ue]      <= load_flags[28];
        ue_qm[load_ue]         <= load_flags[27:24];
        ue_scale[load_ue]      <= load_scale;
        ue_prb_start[load_ue]  <= load_prb_start;
        ue_prb_count[load_ue]  <= load_prb_count;
        ue_prb_end[load_ue]    <= load_prb_start + load_prb_count - 9'd1;
        ue_first[load_ue]      <= load_valid ? load_first_held : 4'd15;
        ue_last[load_ue]       <= load_last;
        if (!load_restart) occupied <= occupied | load_symbols;
        if (load_ue == 4'd15 && !load_restart) load_done <= 1'b1;
      end
    end
  end

  // The context memory sits with its reader, so only one write port crosses
  // the die. Its entries read as zero until written after a walk reset.
  assign context_write         = !reset && load_arrival && load_arrival_row[0] && !preload_loading;
  assign context_write_address = {parity, load_ue};
  assign context_write_data    = load_context;

  // ============================================================
  // DESCRIPTOR SCAN
  // ============================================================
  // Descriptors of kinds 1 to 3 that can touch a CP-OFDM UE of the symbol go
  // into the list. For a transform-precoded UE, kinds 1 and 3 are checked
  // against its PRB range through a small queue, one UE per cycle.
  localparam int CHECK_DEPTH = 8;

  typedef struct packed {
    logic [8:0]  prb_first;
    logic [8:0]  prb_last;
    logic [1:0]  period;
    logic [15:0] ues;
  } check_t;

  // DECODE
  logic [3:0]  scan_kind;
  logic        scan_all;
  logic [3:0]  scan_ue;
  logic [1:0]  scan_layers;
  logic        scan_selects;
  logic [15:0] scan_ue_select;
  logic [15:0] scan_layer_ok;
  logic [11:0] scan_pattern;

  assign scan_kind      = scan_data[31:28];
  assign scan_all       = scan_data[27];
  assign scan_ue        = scan_data[26:23];
  assign scan_layers    = scan_data[22:21];
  assign scan_selects   = scan_data[{2'b00, scan_symbol}];
  assign scan_ue_select = scan_all ? 16'hFFFF : 16'(1) << scan_ue;
  assign scan_pattern   = scan_data[43:32];

  always_comb begin
    for (int ue = 0; ue < 16; ue++) scan_layer_ok[ue] = ue_layer[ue] ? scan_layers[1] : scan_layers[0];
  end

  logic        list_write;
  range_t      list_range;
  logic [11:0] list_pattern;
  logic        ptrs_write;
  logic [15:0] ptrs_ues;
  logic [1:0]  ptrs_groups;
  logic        ptrs_samples;
  logic        check_push;
  check_t      check_in;

  always_ff @(posedge clock) begin
    list_write   <= scan_data_valid && scan_selects && scan_kind >= 4'd1 && scan_kind <= 4'd3
                    && scan_pattern != 12'd0 && scan_layers != 2'd0 && (scan_ue_select & scan_cp_ues) != 16'd0;
    list_range.all_ues   <= scan_all;
    list_range.ue        <= scan_ue;
    list_range.layers    <= scan_layers;
    list_range.period    <= scan_data[20:19];
    list_range.prb_first <= scan_data[61:53];
    list_range.prb_last  <= scan_data[52:44];
    list_pattern <= scan_pattern;
    ptrs_write   <= scan_data_valid && scan_selects && scan_kind == 4'd4;
    ptrs_ues     <= scan_ue_select & scan_tp_ues & scan_layer_ok;
    ptrs_groups  <= scan_data[35:34];
    ptrs_samples <= scan_data[32];
    check_push   <= scan_data_valid && scan_selects && (scan_kind == 4'd1 || scan_kind == 4'd3)
                    && scan_pattern != 12'd0 && (scan_ue_select & scan_tp_ues & scan_layer_ok) != 16'd0;
    check_in.prb_first <= scan_data[61:53];
    check_in.prb_last  <= scan_data[52:44];
    check_in.period    <= scan_data[20:19];
    check_in.ues       <= scan_ue_select & scan_tp_ues & scan_layer_ok;
  end

  // CHECK QUEUE
  check_t      check_fifo [CHECK_DEPTH];
  logic [2:0]  check_write_pointer;
  logic [2:0]  check_read_pointer;
  logic [3:0]  check_count;
  check_t      check_current;
  logic        check_current_last;
  logic        check_load;
  logic        check_1_valid;
  logic [3:0]  check_1_ue;
  logic [8:0]  check_1_first;
  logic [8:0]  check_1_last;
  logic [1:0]  check_1_period;
  logic [8:0]  check_1_start;
  logic [8:0]  check_1_end;
  logic        check_2_valid;
  logic [3:0]  check_2_ue;
  logic [8:0]  check_2_low;
  logic [8:0]  check_2_high;
  logic [1:0]  check_2_offset;
  logic [9:0]  check_2_span;
  logic        scan_idle;

  assign check_current_last = (check_current.ues & (check_current.ues - 16'd1)) == 16'd0;
  assign check_load         = check_count != 4'd0 && check_current_last;
  assign check_2_span       = {1'b0, check_2_high} - {1'b0, check_2_low};

  assign scan_reset = lookup_loaded && !slot_preloaded;
  assign scan_data  = table_read_data;
  assign scan_issue = scan_active && !load_issue_active && !in_lookup && scan_more && check_count <= 4'(CHECK_DEPTH - 4);
  assign scan_idle  = !scan_issue && !scan_issued && !scan_data_valid && !list_write && !ptrs_write && !check_push
                      && check_count == 4'd0 && check_current.ues == 16'd0 && !check_1_valid && !check_2_valid
                      && !scan_more;

  // The table read enable and address start from registers. The state is
  // kept one-hot for the lookup, and the scan's end compare is registered
  // with the index steps, so it follows a new descriptor count a cycle late.
  // The count changes only in a lookup hit and a preload start. Both start a
  // table load, which holds the scan off in the next cycle, and a preload
  // starts only with the scanner idle. A scan left running by a lookup hit is
  // reset in the next cycle, unless the slot was preloaded, and a preloaded
  // slot has finished its scan, which the assertion below checks.
  logic scan_restart;
  logic scan_step;

  assign scan_restart = !reset && !scan_reset && scan_start;
  assign scan_step    = !reset && !scan_reset && !scan_start && scan_issue;

  always_ff @(posedge clock) begin
    in_lookup <= !reset && (lookup_c || (in_lookup && output_lost));
    if (scan_restart)   scan_more <= descriptor_count != 8'd0;
    else if (scan_step) scan_more <= scan_index + 8'd1 < descriptor_count;
    else                scan_more <= scan_index < descriptor_count;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clock) begin
    if (!reset && in_lookup != (state == S_LOOKUP))
      $error("pusch_walker: the kept lookup state differs from the state");
    if (!reset && scan_active && !lookup_loaded && scan_more != (scan_index < descriptor_count))
      $error("pusch_walker: the kept scan end differs from the count");
    if (!reset && scan_active && lookup_loaded && !scan_reset)
      $error("pusch_walker: a scan runs on through a lookup of a preloaded slot");
  end
`endif

  always_ff @(posedge clock) begin
    scan_issued     <= scan_issue;
    scan_data_valid <= scan_issued;
    if (reset) begin
      scan_active <= 1'b0;
      next_ready  <= 1'b0;
    end else begin
      if (scan_reset) begin
        scan_active <= 1'b0;
        next_ready  <= 1'b0;
      end else if (scan_start) begin
        scan_active      <= 1'b1;
        scan_symbol      <= scan_symbol_request;
        scan_index       <= 8'd0;
        scan_cp_ues      <= ues_in(scan_symbol_request, ue_first, ue_last) & ~ue_transform;
        scan_tp_ues      <= ues_in(scan_symbol_request, ue_first, ue_last) & ue_transform;
        next_ready       <= 1'b0;
        next_count       <= 5'd0;
        next_slot_valid  <= '0;
        next_overflow    <= 1'b0;
        next_tp_remove   <= 16'd0;
        next_ptrs_enable <= 16'd0;
      end else if (scan_active) begin
        if (scan_issue) scan_index <= scan_index + 8'd1;

        // list of the symbol
        if (list_write) begin
          if (32'(next_count) < LIST_SLOTS) begin
            next_slot_valid[next_count] <= 1'b1;
            next_range[next_count]      <= list_range;
            next_pattern[next_count]    <= list_pattern;
            next_count                  <= next_count + 5'd1;
          end else begin
            next_overflow <= 1'b1;
          end
        end

        // PTRS of transform-precoded UEs
        if (ptrs_write) begin
          for (int ue = 0; ue < 16; ue++) begin
            if (ptrs_ues[ue]) begin
              next_ptrs_enable[ue]  <= 1'b1;
              next_ptrs_groups[ue]  <= ptrs_groups;
              next_ptrs_samples[ue] <= ptrs_samples;
            end
          end
        end

        if (check_2_valid && check_2_low <= check_2_high && check_2_span >= 10'(check_2_offset))
          next_tp_remove[check_2_ue] <= 1'b1;

        if (scan_idle) begin
          scan_active <= 1'b0;
          next_ready  <= 1'b1;
          next_symbol <= scan_symbol;
        end
      end
      if (switch_set) next_ready <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset || scan_reset) begin
      check_write_pointer <= 3'd0;
      check_read_pointer  <= 3'd0;
      check_count         <= 4'd0;
      check_current.ues   <= 16'd0;
      check_1_valid       <= 1'b0;
      check_2_valid       <= 1'b0;
    end else begin
      if (check_push) begin
        check_fifo[check_write_pointer] <= check_in;
        check_write_pointer             <= check_write_pointer + 3'd1;
      end
      if (check_load) begin
        check_current      <= check_fifo[check_read_pointer];
        check_read_pointer <= check_read_pointer + 3'd1;
      end else begin
        check_current.ues <= check_current.ues & (check_current.ues - 16'd1);
      end
      check_count   <= check_count + 4'(check_push) - 4'(check_load);
      check_1_valid <= check_current.ues != 16'd0;
      check_2_valid <= check_1_valid;
    end
  end

  always_ff @(posedge clock) begin
    check_1_ue     <= 4'(lowest16(check_current.ues));
    check_1_first  <= check_current.prb_first;
    check_1_last   <= check_current.prb_last;
    check_1_period <= check_current.period;

    check_2_ue     <= check_1_ue;
    check_2_low    <= (check_1_first > check_1_start) ? check_1_first : check_1_start;
    check_2_high   <= (check_1_last < check_1_end) ? check_1_last : check_1_end;
    check_2_offset <= (check_1_first[1:0] - ((check_1_first > check_1_start) ? check_1_first[1:0] : check_1_start[1:0]))
                      & period_mask(check_1_period);
  end

  assign check_1_start = ue_prb_start[check_1_ue];
  assign check_1_end   = ue_prb_end[check_1_ue];

  // ============================================================
  // EXTRACTION PIPELINE
  // ============================================================
  // B: descriptor hits for the entry's PRB, C: skip masks, D: kept REs,
  // E: walk-to-core word.
  logic [LIST_SLOTS-1:0] hit_c [2];
  logic [1:0][11:0]      mask_d;
  logic [1:0]            keep_e;

  always_ff @(posedge clock) begin
    if (reset) begin
      item_a2 <= '0;
      item_b <= '0;
      item_c <= '0;
      item_d <= '0;
      item_e <= '0;
    end else begin
      item_a2 <= item_a;
      item_b  <= item_a2;
      item_c <= item_b;
      item_d <= item_c;
      item_e <= item_d;
    end
  end

  // B
  logic [LIST_SLOTS-1:0] selects_b;

  for (genvar index = 0; index < LIST_SLOTS; index++) begin : slot_hit
    range_t range;
    assign range            = current_range[index];
    assign selects_b[index] = current_slot_valid[index]
                              && (range.all_ues || range.ue == item_b.ue)
                              && item_b.prb >= range.prb_first && item_b.prb <= range.prb_last
                              && ((item_b.prb[1:0] - range.prb_first[1:0]) & period_mask(range.period)) == 2'd0;

    // A listed descriptor selects at least one layer, and on a two-layer UE it
    // removes both, because the UE's CBs hold whole layer pairs.
    always_ff @(posedge clock) begin
      hit_c[0][index] <= selects_b[index] && (range.layers[0] || item_b.two_layers);
      hit_c[1][index] <= selects_b[index] && (range.layers[1] || item_b.two_layers);
    end
  end

  // C
  logic [1:0][11:0] mask_c;

  always_comb begin
    for (int layer = 0; layer < 2; layer++) begin
      mask_c[layer] = 12'd0;
      for (int index = 0; index < LIST_SLOTS; index++)
        if (hit_c[layer][index]) mask_c[layer] = mask_c[layer] | mask_pattern[index];
    end
  end

  always_ff @(posedge clock) mask_d <= mask_c;

  // D
  /* verilator lint_off UNUSEDSIGNAL */
  frame_info_t info_d;
  /* verilator lint_on UNUSEDSIGNAL */
  assign info_d = frame_info[item_d.tag];

  logic [11:0] layer_mask;
  assign layer_mask = info_d.layer ? mask_d[1] : mask_d[0];

  always_ff @(posedge clock) begin
    if (info_d.transform_precoding) begin
      keep_e <= {2{info_d.keep_symbol}};
    end else if (info_d.two_layers) begin
      keep_e <= {!mask_d[1][item_d.position], !mask_d[0][item_d.position]};
    end else begin
      keep_e <= {!layer_mask[{item_d.position[2:0], 1'b1}], !layer_mask[{item_d.position[2:0], 1'b0}]};
    end
  end

  // SLOT OF AN ABORT
  // The store's configuration of a parity is the table that the walker opened
  // last for it, and a slot dropped before its first RE reached the store has
  // no context there. Each abort therefore takes that slot number with it, in
  // the time stamp of its tokens. It is latched as the abort enters stage A2,
  // before a slot that starts behind the abort can change it.
  logic [1:0]       open_valid;
  logic [1:0][15:0] open_slot;
  logic [1:0]       owed_valid;
  logic [1:0][15:0] owed_slot;
  logic             slot_opened;   // open, or dropped as it would open

  assign slot_opened = state == S_OPEN || (state == S_PREPARE && abort_c);

  always_ff @(posedge clock) begin
    if (reset) begin
      open_valid <= 2'b00;
      owed_valid <= 2'b00;
    end else begin
      if (slot_opened) open_valid[parity] <= 1'b1;
      for (int half = 0; half < 2; half++)
        if (item_a2.valid && item_a2.abort_parity[half]) owed_valid[half] <= open_valid[half];
    end
    if (slot_opened) open_slot[parity] <= slot;
    for (int half = 0; half < 2; half++)
      if (item_a2.valid && item_a2.abort_parity[half]) owed_slot[half] <= open_valid[half] ? open_slot[half] : '0;
  end

  // E
  /* verilator lint_off UNUSEDSIGNAL */
  frame_info_t info_e;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        wrote;       // the frame has written a word
  logic        data_seen;   // the frame has written a data entry
  sinr_t       sinr_running;
  sinr_t       sinr_entry;  // smaller SINR of item_e, formed a stage early
  sinr_t       sinr_frame;
  logic [1:0]  valid_e;
  logic        write_data;
  logic        owed_parity;
  logic [1:0]  owed_next;

  assign info_e       = frame_info[item_e.tag];
  assign sinr_frame   = (item_e.sof || sinr_entry < sinr_running) ? sinr_entry : sinr_running;
  assign valid_e      = (keep_e == 2'b11) ? 2'b11 : (keep_e != 2'b00) ? 2'b01 : 2'b00;
  assign write_data   = item_e.valid && item_e.data && (valid_e != 2'b00 || item_e.eof);
  assign owed_parity  = !owed[0];

  logic token_pair_end;   // the second token of a slot abort is written

  assign token_pair_end = !write_data && owed != 2'd0 && !core_full && owed_second;

  // A core reset can lose tokens whose sweep is still owed, so those aborts
  // are sent again.
  always_comb begin
    owed_next = owed;
    if (token_pair_end) owed_next[owed_parity] = 1'b0;
    if (item_e.valid) owed_next = owed_next | item_e.abort_parity;
    if (core_full)    owed_next = owed_next | sweep_owed;
  end

  always_comb begin
    core_data                              = '0;
    core_data.entry.valid                  = valid_e;
    core_data.entry.re[0]                  = keep_e[0] ? item_e.re[0] : item_e.re[1];
    core_data.entry.re[1]                  = item_e.re[1];
    core_data.entry.sinr[0]                = keep_e[0] ? item_e.sinr[0] : item_e.sinr[1];
    core_data.entry.sinr[1]                = item_e.sinr[1];
    core_data.entry.ue                     = info_e.ue;
    core_data.entry.parity                 = info_e.parity;
    core_data.entry.symbol                 = info_e.symbol;
    core_data.entry.slot_start             = info_e.slot_start && (item_e.sof || !wrote);
    core_data.entry.first                  = valid_e != 2'b00 && (item_e.sof || !data_seen);
    core_data.entry.last                   = item_e.eof && valid_e != 2'b00;
    core_data.entry.token                  = item_e.eof && valid_e == 2'b00;
    core_data.entry.good                   = item_e.eof;
    core_data.entry.timestamp              = item_e.timestamp;
    core_data.entry.transform_precoding    = info_e.transform_precoding;
    core_data.entry.qm                     = info_e.qm;
    core_data.entry.llr_scale              = info_e.llr_scale;
    core_data.entry.prb_count              = info_e.prb_count;
    core_data.entry.ptrs_enable            = info_e.ptrs_enable;
    core_data.entry.ptrs_groups            = info_e.ptrs_groups;
    core_data.entry.ptrs_samples           = info_e.ptrs_samples;
    core_data.entry.sinr_min               = sinr_frame;
    core_data.token_follows                = item_e.eof && valid_e != 2'b00;
    core_write                             = write_data;
    if (!write_data && owed != 2'd0) begin
      // slot abort: one token for the IDFT path, then one for the bypass
      core_data                           = '0;
      core_data.entry.token               = 1'b1;
      core_data.entry.parity              = owed_parity;
      core_data.entry.symbol              = owed_valid[owed_parity] ? ABORT_SLOT_SYMBOL : 4'd0;
      core_data.entry.timestamp           = owed_slot[owed_parity];
      core_data.entry.transform_precoding = !owed_second;
      core_write                          = !core_full;
    end
  end

  always_ff @(posedge clock) sinr_entry <= (item_d.sinr[0] < item_d.sinr[1]) ? item_d.sinr[0] : item_d.sinr[1];

  always_ff @(posedge clock) begin
    output_lost <= 1'b0;
    if (reset) begin
      owed        <= 2'd0;
      owed_second <= 1'b0;
    end else begin
      if (item_e.valid && item_e.data) begin
        sinr_running <= sinr_frame;
        if (item_e.sof) begin
          wrote     <= write_data;
          data_seen <= valid_e != 2'b00;
        end else begin
          wrote     <= wrote || write_data;
          data_seen <= data_seen || valid_e != 2'b00;
        end
      end
      if (write_data && core_full) output_lost <= 1'b1;
      if (!write_data && owed != 2'd0 && !core_full) owed_second <= !owed_second;
      owed <= owed_next;
    end
  end

  always_ff @(posedge clock) begin
    if (reset || !sweep_blocked) sweep_wait <= '0;
    else if (!sweep_expired)     sweep_wait <= sweep_wait + 1'b1;
    sweep_expired <= !reset && sweep_blocked && sweep_wait == ($bits(sweep_wait))'(TIMEOUT_CYCLES - 1);
  end

  // An abort that names no slot needs no table, so only a named one is owed.
  always_ff @(posedge clock) begin
    if (reset) begin
      sweep_owed <= 2'b00;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (token_pair_end && owed_parity == 1'(half) && owed_valid[half])  sweep_owed[half] <= 1'b1;
        else if (core_full || sweep_done[half] || sweep_expired)         sweep_owed[half] <= 1'b0;
      end
    end
  end

  // HELD SLOT RECORD
  always_ff @(posedge clock) begin
    if (tables_reset) begin
      held_valid  <= 2'b00;
      held_open   <= 2'b00;
      held_closed <= 2'b00;
    end else if (!reset) begin
      for (int half = 0; half < 2; half++) begin
        if (held_closed[half] && held_age[half] == AGE_BITS'(TIMEOUT_CYCLES)) held_valid[half] <= 1'b0;
        if (!held_open[half] && !held_closed[half] && sweep_owed[half] && sweep_done[half]
            && owed_slot[half] == held_slot[half])
          held_valid[half] <= 1'b0;
      end

      if (release_c && next_state == S_CLOSED) begin
        held_open[parity]   <= 1'b0;
        held_closed[parity] <= 1'b1;
      end
      if (abort_c) begin
        held_open[parity]   <= 1'b0;
        held_closed[parity] <= 1'b0;
      end
      if (output_lost) begin
        held_closed <= 2'b00;
        if (state == S_OPEN) held_open[parity] <= 1'b0;
      end

      if (state == S_LOOKUP && head_hit) begin
        held_valid[head_slot[0]]  <= 1'b1;
        held_slot[head_slot[0]]   <= head_slot;
        held_open[head_slot[0]]   <= reopen_pending ? held_open[head_slot[0]] : 1'b1;
        held_closed[head_slot[0]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int half = 0; half < 2; half++) begin
      if (!held_closed[half])                                        held_age[half] <= '0;
      else if (!reset && held_age[half] != AGE_BITS'(TIMEOUT_CYCLES)) held_age[half] <= held_age[half] + 1'b1;
    end
  end

  // A group reset ends with a sweep of both parities in the store.
  always_ff @(posedge clock) begin
    if (reset) begin
      reopen       <= tables_reset ? 2'b00 : held_valid;
      reopen_first <= 1'((held_slot[1] - held_slot[0]) >> 15);
      reset_sweep  <= 2'b11;
    end else begin
      if (state == S_LOOKUP && reopen_pending) reopen[head_slot[0]] <= 1'b0;
      for (int half = 0; half < 2; half++)
        if (sweep_done[half] || sweep_expired) reset_sweep[half] <= 1'b0;
    end
  end

endmodule
