// Walk side of the store: open-CB contexts, tile staging, page allocation and releases.
module store_write
  import pusch_pkg::*;
  import store_pkg::*;
(
  input  logic                                 clock,
  input  logic                                 hard_reset,      // reset_n only
  input  logic                                 group_reset,     // store group, walk side
  input  logic                                 group_reset_next, // group_reset a cycle ahead

  // LLR FIFO, through two head registers
  input  logic                                 entry_valid,
  input  store_entry_t                         entry,
  output logic                                 entry_pop,
  input  logic                                 ahead_valid,     // the register ahead of entry
  /* verilator lint_off UNUSEDSIGNAL */
  input  store_entry_t                         ahead_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  // walker context registers, data one cycle after the address
  output logic [4:0]                           config_address,
  input  context_config_t                      config_data,

  // page memory write port
  output logic [1:0][BANKS-1:0]                write_enable,
  output line_t [1:0][BANKS-1:0]               write_line,
  output logic [1:0][BANKS-1:0][WORD_BITS-1:0] write_data,

  // page chain links
  output logic                                 link_write,
  output page_t                                link_page,
  output page_t                                link_next,

  // completion queue
  output logic                                 push,            // registered
  output completion_t                          push_entry,
  input  logic                                 queue_full,
  input  logic                                 queue_almost_full,
  output logic                                 epoch,

  // pages returned by the reader
  input  logic                                 freed_valid,
  input  page_t                                freed_page,
  output logic                                 freed_pop,

  // status
  output logic [9:0]                           pages_in_use,
  output logic                                 error_valid,
  output error_t                               error_code,
  output logic [15:0]                          error_slot,
  output logic [3:0]                           error_symbol,
  output logic [3:0]                           error_ue,
  output logic [1:0]                           extra_res,
  output logic [1:0]                           sweep_done       // pulse per parity, 2'b11 through a group reset
);

  typedef struct packed {
    logic [3:0]  qm;
    logic        two_layers;
    logic [7:0]  cb_count;
    logic [7:0]  cb_short_count;
    logic [17:0] e_short;
    logic [3:0]  last_symbol;
    logic [7:0]  cb_open;        // CBs complete, index of the open CB
    logic [7:0]  cb_release;     // first CB not yet released
    logic [17:0] llr_left;       // LLRs still to come in the open CB
    logic [2:0]  tile_slot;
    logic        tile_half;
    logic [4:0]  tile_word;      // first word of the tile in its half-page
    logic        open_paged;     // the open CB holds a page
    page_t       page;           // page taken last
    page_t       open_first;
    page_t       pending_first;  // first page of CB cb_release
    logic        extra;
    // kept with the fields they are derived from, so no compare opens a decision
    logic        left_is_one;    // llr_left == qm
    logic        left_is_two;    // llr_left == 2 qm
    logic        all_done;       // cb_open == cb_count
    logic        last_cb;        // cb_open + 1 == cb_count
    logic        next_short;     // cb_open + 1 < cb_short_count
    logic        need_x;         // a tile closed in this half takes a page
    logic        need_y;         // and one closed in the other half
    logic [4:0]  word_y;         // first word of the next tile in the other half
    logic        need_y_after;   // need_y once a tile closes in this half
    logic        slot_five;      // tile_slot == 5
    logic        slot_six;       // tile_slot == 6
    logic        first_copy;     // place-0 memory of the open tile
    logic        none_pending;   // cb_open == cb_release
    logic [17:0] e_long;         // e_short + NL qm
    logic [2:0]  short_is;       // e_short == qm, 2 qm, 3 qm
    logic [2:0]  long_is;        // e_long == qm, 2 qm, 3 qm
  } context_t;

  // Three times Qm from a table, so that no carry chain opens the CB-end test.
  function automatic logic [15:0][5:0] three_times();
    for (int value = 0; value < 16; value++) three_times[value] = 6'(3 * value);
  endfunction

  localparam logic [15:0][5:0] TIMES_THREE = three_times();

  function automatic logic [LANE_BITS-1:0] rotate_lanes(input logic [7:0][4:0] llr, input logic [2:0] shift);
    logic [7:0][4:0] lanes;
    for (int lane = 0; lane < 8; lane++) lanes[lane] = llr[3'(lane - int'(shift))];
    return lanes;
  endfunction

  // The abort sweep reads its own copy of the fields it sends.
  typedef struct packed {
    logic [15:0] slot;
    logic [3:0]  qm;
    logic        two_layers;
    logic [7:0]  cb_count;
    logic [7:0]  cb_short_count;
    logic [17:0] e_short;
    logic [7:0]  cb_open;
    logic [7:0]  cb_release;
    logic        open_paged;
    page_t       page;
    page_t       open_first;
    page_t       pending_first;
    timestamp_t  timestamp;
    logic [7:0]  pending;        // cb_open - cb_release
    logic [7:0]  unopened;       // cb_count - cb_open
    logic [7:0]  unreleased;     // cb_count - cb_release
    logic        any_pending;    // pending != 0
    logic        any_unopened;
    logic        any_unreleased;
  } sweep_t;


  // CONTEXT STATE
  context_t             context_main  [32];
  sweep_t               context_sweep [32];
  logic [15:0]          context_slot  [32];   // the sweep copy's slot, read a cycle ahead

  logic [31:0] live;       // a slot is open in the context
  logic [31:0] captured;   // context_main holds a slot's configuration
  logic [31:0] doomed;     // abort waiting for the sweep
  logic [31:0] release_on_doom;
  logic [31:0] stale;      // pages predate the last group reset

  logic [1:0]       parity_valid;
  logic [1:0][15:0] parity_slot;
  logic [1:0]       dead_valid;
  logic [1:0][15:0] dead_slot;
  logic [1:0]       abort_half;
  logic [31:0]      swept_valid;  // aborts sent from the configuration of swept_slot
  logic [15:0]      swept_slot [32];

  initial begin
    live     = '0;
    captured = '0;
  end

  // DATA PATH
  context_t             context_read;
  context_t             work;
  logic                 accept;
  logic                 accept_fast;     // accept, from registered terms
  logic                 accept_re;       // and the entry carries REs
  logic                 write_context;
  logic                 start_live;
  logic                 doom_one;
  logic                 doom_release;
  logic                 doom_parity;
  logic                 abort_token;
  logic                 walker_abort;    // and it names the dropped slot
  logic                 alloc;
  logic                 page_need;       // alloc_x or alloc_y, from the page decision's copies
  logic [1:0]           flush_pick;      // the flushed half takes the new page
  logic                 chain_write;
  page_t                chain_page;
  page_t                chain_next;
  logic                 fail;
  logic [1:0]           re_used;
  logic [1:0]           re_copy;         // place-0 memory, where the RE takes place 0
  logic [1:0][2:0]      re_slot;
  logic [1:0][2:0]      re_shift;
  logic [1:0]           flush_now;
  logic [1:0]           flush_tile;
  page_t [1:0]          flush_page;
  logic [1:0][4:0]      flush_word;
  logic [SLOTS-1:0][LANE_BITS-1:0] staged;       // tile open at the entry's start
  logic [LANE_BITS-1:0]            second_staged; // place 0 of a second tile closed with it
  logic                 data_push;
  completion_t          data_entry;
  logic                 event_valid;
  error_t               event_code;
  logic [1:0]           extra_count;
  logic                 two_flushes;
  logic                 ended;
  logic                 left_is_one;
  logic                 left_is_two;
  logic                 all_done;
  logic                 last_cb;
  logic [17:0]          e_next;
  logic [17:0]          left_less_one;   // the CB's LLR count after one or two REs
  logic [17:0]          left_less_two;
  logic [17:0]          next_less_one;
  /* verilator lint_off UNUSEDSIGNAL */
  context_t             entry_context;   // the context the decisions start from
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]           qm_three;
  logic                 next_is_one;
  logic                 next_is_two;
  logic                 next_is_three;
  logic                 left_is_three;
  logic                 left_is_four;
  logic                 last_cb_after;
  logic                 next_short_after;
  logic                 need_y_after;
  logic [4:0]           word_step;
  logic [4:0]           word_on;         // tile_word a tile on in the same half
  logic                 word_y_over;     // word_y leaves no room for a tile after it
  logic                 half_y;
  logic [4:0]           word_y;
  logic                 need_x;
  logic                 need_y;
  logic                 u0;
  logic                 u1;
  logic                 e1;
  logic                 e2;
  logic                 cx0;
  logic                 cx1;
  logic                 r1x;
  logic                 r1y;
  logic                 close_x;
  logic                 go;              // REs of this entry are taken
  logic                 x0_term;
  logic                 x1_both;
  logic                 x1_only;
  logic                 y_term;
  logic                 cy;
  logic                 alloc_x;
  logic                 alloc_y;
  page_t                open_first;

  // STAGES
  // Stage A holds an entry while its configuration arrives and its context is
  // read. Stage B (s1) decides, and its result goes straight to the next
  // entry's context register when that entry has the same context. Stage C
  // writes the result to the context memory, the staging, the links and the
  // sweep copy. A context read in stage A takes the result held for stage C
  // when its context matches, because that write has not reached the memory
  // yet.
  logic            a_valid;
  store_entry_t    a_entry;
  logic            a_new;
  logic            a_new_table;      // a copy of a_new for the table select
  context_config_t a_config;
  logic [4:0]      a_context;
  logic            s1_valid;
  store_entry_t    s1;
  /* verilator lint_off UNUSEDSIGNAL */
  context_config_t s1_config;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]      s1_context;
  logic            stall;            // registered
  logic            stall_pop;        // a copy of stall for the pop of the head register
  logic            stall_next;
  logic            accept_base;      // accept_fast apart from the stall and a missing page
  logic            accept_base_re;   // and the entry carries REs
  logic            fail_same;        // the entry in B has the parity of fail_q
  logic            hold;             // stall, or the parity lost a page in the last cycle
  logic            hold_context;     // a copy of hold for the context write
  logic            hold_page;        // a copy of hold for the page decision
  logic            accept_page_re;   // a copy of accept_base_re for the page decision
  logic            write_base;       // write_context apart from the stall and a missing page
  logic            write_fast;       // write_context, from registered terms
  logic            forward_base;     // forward apart from the context write
  logic            flag_write;
  logic            s1_doomed_flag;   // the context's flags as the entry entered B
  logic            s1_live;
  logic            s1_doomed;
  logic            fail_q;           // a CB found no page in the last cycle
  logic            fail_parity;
  logic [31:0]     doomed_next;
  logic [31:0]     live_next;
  logic            flag_doomed;
  logic            s1_dead;          // the entry's slot was dropped
  logic            flag_dead;
  logic            flag_swept;       // a slot start whose aborts left from its configuration
  logic            flag_open;
  logic            flag_live;
  logic            take;
  logic            queue_busy;
  context_t        context_q;
  context_t        work_q;
  logic            c_write_context;
  logic [4:0]      c_context;
  logic            forward;          // the entry in A takes the context from the decision

  context_config_t a_table;
  context_t        a_fresh;
  logic            a_unusable;
  logic            config_unusable;   // for the table that arrives in this cycle
  logic            a_config_unusable;
  logic            s1_unusable;
  logic [17:0]     a_nl_qm;
  logic [2:0][17:0] a_qm_multiple;
  logic            a_short_zero;      // e_short == 0
  logic            a_short_below;     // e_short == -qm, modulo 2^18

  assign a_context  = {a_entry.parity, a_entry.ue};
  assign a_table    = a_new_table ? config_data : a_config;

  // A slot's first entry starts from a context built here from the table.
  always_comb begin
    a_nl_qm                = 18'(a_table.qm) << a_table.two_layers;
    a_fresh                = '0;
    a_fresh.qm             = a_table.qm;
    a_fresh.two_layers     = a_table.two_layers;
    a_fresh.cb_count       = a_table.cb_count;
    a_fresh.cb_short_count = a_table.cb_short_count;
    a_fresh.e_short        = a_table.e_short;
    a_fresh.last_symbol    = a_table.last_symbol;
    a_fresh.llr_left       = (a_table.cb_short_count != '0) ? a_table.e_short : a_table.e_short + a_nl_qm;
    a_fresh.all_done       = a_table.cb_count == '0;
    a_fresh.last_cb        = a_table.cb_count == 8'd1;
    a_fresh.next_short     = a_table.cb_short_count > 8'd1;
    a_fresh.need_x         = 1'b1;
    a_fresh.none_pending   = 1'b1;
    a_fresh.e_long         = a_table.e_short + a_nl_qm;
    a_qm_multiple[0]       = 18'(a_table.qm);
    a_qm_multiple[1]       = 18'(a_table.qm) << 1;
    a_qm_multiple[2]       = 18'(a_table.qm) + (18'(a_table.qm) << 1);
    for (int multiple = 0; multiple < 3; multiple++)
      a_fresh.short_is[multiple] = a_table.e_short == a_qm_multiple[multiple];

    // The long CB's compares come from e_short itself, which keeps the adder
    // off this path. E_long is NL qm above e_short, modulo 2^18 as in the sum.
    a_short_zero           = a_table.e_short == '0;
    a_short_below          = (a_table.qm == '0) ? a_short_zero : a_table.e_short == {14'h3fff, 4'(-a_table.qm)};
    a_fresh.long_is[0]     = a_table.two_layers ? a_short_below : a_short_zero;
    a_fresh.long_is[1]     = a_table.two_layers ? a_short_zero : a_fresh.short_is[0];
    a_fresh.long_is[2]     = a_table.two_layers ? a_fresh.short_is[0] : a_fresh.short_is[1];
    a_fresh.left_is_one    = (a_table.cb_short_count != '0) ? a_fresh.short_is[0] : a_fresh.long_is[0];
    a_fresh.left_is_two    = (a_table.cb_short_count != '0) ? a_fresh.short_is[1] : a_fresh.long_is[1];
  end

  // A CB of fewer than two REs could close two tiles of one half in a
  // cycle, so such a table is aborted whole. The test is made on the table as
  // it arrives and kept beside it, so the table select does not open it.
  assign config_unusable = !(config_data.qm inside {4'd1, 4'd2, 4'd4, 4'd6, 4'd8}) || config_data.cb_count == '0
                        || config_data.e_short < 18'(config_data.qm) << 1;
  assign a_unusable      = a_new ? config_unusable : a_config_unusable;
  assign s1_context = {s1.parity, s1.ue};

  // A slot start waits while its context still holds an earlier slot, so the
  // sweep sends that slot's aborts first.
  assign take      = s1_valid && !stall;
  assign entry_pop = entry_valid && !stall_pop;

  always_ff @(posedge clock) begin
    if (hard_reset) begin
      a_valid  <= 1'b0;
      s1_valid <= 1'b0;
    end else if (!stall) begin
      a_valid   <= entry_valid;
      s1_valid  <= a_valid;
    end
  end

  // The table select drives about 150 multiplexers, so it has a register of
  // its own. Both are kept, or Yosys merges them.
  (* keep *) always_ff @(posedge clock) a_new       <= !hard_reset && !stall && entry_valid;
  (* keep *) always_ff @(posedge clock) a_new_table <= !hard_reset && !stall && entry_valid;

  always_ff @(posedge clock) begin
    if (a_new) begin
      a_config          <= config_data;
      a_config_unusable <= config_unusable;
    end
    if (!stall) begin
      a_entry   <= entry;
      s1        <= a_entry;
      s1_config   <= a_table;
      s1_unusable <= a_unusable;
      context_q <= forward                                        ? work
                 : a_entry.slot_start                            ? a_fresh
                 : (c_write_context && c_context == a_context) ? work_q
                 : context_main[a_context];
    end
    s1_doomed_flag <= flag_doomed || flag_swept;
    s1_live        <= flag_live;
    s1_dead        <= flag_dead;
    if (write_fast) work_q <= work;
  end

  // FREE LIST
  // Pages are first handed out in order from fresh, later from the FIFO of
  // returned pages. Two are kept ready in registers, so a page can be taken
  // every cycle without a read of the FIFO memory on the way. A page from the
  // FIFO is fetched a cycle before it joins them.
  logic [10:0]     fresh;
  page_t           free_read;
  page_t           free_write;
  logic [9:0]      free_count;
  page_t [1:0]     ready;
  logic [1:0]      ready_count;
  logic            page_available;  // ready_count != 0
  page_t           alloc_page;
  logic            fetch;
  logic            fetched;         // free_held joins the ready pages
  page_t           free_held;
  logic            take_fresh;
  logic            refill;
  page_t           refill_page;
  logic            short_of_pages;
  page_t           free_read_next;
  page_t           free_out;
  logic            bypass_hit;      // the head was written as the EBR read it
  page_t           bypass_page;
  logic            bypass_use;
  page_t           bypass_held;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0]     free_word;
  /* verilator lint_on UNUSEDSIGNAL */

  logic            fresh_done;      // fresh == PAGES
  page_t           free_read_after; // free_read a place on, kept
  logic            free_any;        // free_count != 0

  assign alloc_page     = ready[0];
  assign freed_pop      = freed_valid && !group_reset;
  assign short_of_pages = 2'(ready_count) + 2'(fetched) < 2'd2;
  assign take_fresh     = short_of_pages && !fresh_done;
  assign free_any       = free_count != '0;
  assign fetch          = short_of_pages && fresh_done && free_any;
  assign refill         = take_fresh || fetched;
  assign refill_page    = fetched ? free_held : page_t'(fresh);
  assign pages_in_use   = 10'(fresh - 11'(free_count) - 11'(ready_count) - 11'(fetched));

  assign context_read = context_q;
  assign forward      = forward_base && write_fast;

  // STALL DECISION
  // Taken a cycle ahead from the flags as they are, so the entry in stage B
  // may still change them for the entry behind it. That happens only for its
  // own context or, through a parity abort, for a token or a CB that finds no
  // page, and the entry behind is then held for a cycle to look again. A
  // parity abort for a missing page lands a cycle late and counts the same. A
  // held entry sees the sweep's clear a cycle late, which lengthens only a stall.
  logic a_start;
  logic a_touched;
  logic parity_risk;

  assign parity_risk = s1.token && (s1.good ? queue_busy : abort_half[s1.parity]);

  assign a_start   = a_valid && a_entry.slot_start && !(a_entry.token && !a_entry.good);
  assign a_touched = group_reset
                  || (fail_q && fail_parity == a_entry.parity)
                  || (s1_valid && (s1_context == a_context
                                   || (s1.parity == a_entry.parity && (parity_risk || !page_available))));

  // The stall is registered together with the next group reset, so neither
  // the reset's fanout nor the flag lookup opens the decision path.
  always_comb begin
    if (!stall) stall_next = a_start && (doomed[a_context] || live[a_context] || a_touched);
    else        stall_next = doomed[s1_context] || live[s1_context];
    stall_next = stall_next && !group_reset_next;
  end

  // The pop reaches the LLR FIFO's prefetch at the far end of the store, so
  // it has its own copy of the stall, kept apart from the decision's.
  (* keep *) always_ff @(posedge clock) begin
    if (hard_reset) stall <= 1'b0;
    else            stall <= stall_next;
  end

  (* keep *) always_ff @(posedge clock) begin
    if (hard_reset) stall_pop <= 1'b0;
    else            stall_pop <= stall_next;
  end

  always_comb begin
    work          = context_read;
    accept       = 1'b0;
    write_context = 1'b0;
    start_live    = 1'b0;
    doom_one      = 1'b0;
    doom_release  = 1'b0;
    doom_parity   = 1'b0;
    abort_token   = 1'b0;
    alloc         = 1'b0;
    fail          = 1'b0;
    chain_write    = 1'b0;
    chain_page     = work.page;
    chain_next     = alloc_page;
    re_used       = '0;
    re_copy       = '0;
    re_slot       = '0;
    re_shift      = '0;
    flush_now     = '0;
    flush_tile    = '0;
    flush_page    = '0;
    flush_pick    = '0;
    flush_word    = '0;
    data_push     = 1'b0;
    data_entry    = '0;
    event_valid   = 1'b0;
    event_code    = ERR_NONE;
    extra_count   = '0;
    two_flushes   = 1'b0;
    open_first    = work.open_first;

    // ENTRY DECISION
    if (take && !group_reset) begin
      if (s1.token && !s1.good) begin
        abort_token = 1'b1;
      end else if (s1_doomed) begin
        // discarded until the context's next slot
      end else if (s1.slot_start) begin
        if (!s1_config.valid) begin
          // The walker writes a UE's context before any RE of its slot, so
          // only a walk reset, which clears the contexts, leaves a slot start
          // without one. Its slot was dropped by that reset, and the entry is
          // discarded without an event.
        end else begin
          write_context = 1'b1;
          start_live    = 1'b1;
          if (s1_unusable) begin
            doom_one    = 1'b1;
            event_valid = 1'b1;
            event_code  = ERR_ALLOCATION;
          end else if (s1_dead) begin
            doom_one = 1'b1;
          end else begin
            accept = 1'b1;
          end
        end
      end else if (s1_live) begin
        write_context = 1'b1;
        accept       = 1'b1;
      end
    end

    // DATA REs
    // Every decision for the two REs is taken from the context at the entry's
    // start. A CB has at least two REs, so RE 1 never ends a CB that RE 0
    // opened, at most one page is taken, and a second tile closed in the same
    // cycle is the next tile, in the other half.
    entry_context = work;
    left_is_one = work.left_is_one;
    left_is_two = work.left_is_two;
    all_done    = work.all_done;
    last_cb     = work.last_cb;
    need_x      = work.need_x;
    need_y      = work.need_y;

    // next state's values and flags, worked out beside the decision
    qm_three      = TIMES_THREE[work.qm];
    e_next        = work.next_short ? work.e_short : work.e_long;
    left_less_one = work.llr_left - 18'(work.qm);
    left_less_two = work.llr_left - (18'(work.qm) << 1);
    next_less_one = e_next - 18'(work.qm);
    next_is_one   = work.next_short ? work.short_is[0] : work.long_is[0];
    next_is_two   = work.next_short ? work.short_is[1] : work.long_is[1];
    next_is_three = work.next_short ? work.short_is[2] : work.long_is[2];
    left_is_three = work.llr_left == 18'(qm_three);
    left_is_four  = work.llr_left == 18'(work.qm) << 2;
    last_cb_after    = work.cb_open + 8'd2 == work.cb_count;
    next_short_after = work.cb_open + 8'd2 < work.cb_short_count;
    word_step     = work.tile_word + 5'(work.qm);
    word_on       = (6'(work.tile_word) + (6'(work.qm) << 1) > 6'(HALF_WORDS)) ? '0 : word_step;
    word_y_over   = 6'(work.word_y) + (6'(work.qm) << 1) > 6'(HALF_WORDS);
    half_y        = !work.tile_half;
    word_y        = work.word_y;
    need_y_after  = work.need_y_after;

    u0      = accept_re && s1.valid[0] && !all_done;
    e1      = u0 && left_is_one;
    u1      = accept_re && s1.valid[1] && !all_done && !(e1 && last_cb);
    e2      = u1 && !e1 && left_is_two;
    cx0     = u0 && (e1 || work.slot_six);
    r1x     = u1 && !cx0;
    r1y     = u1 && cx0;
    cx1     = r1x && (e2 || work.slot_five);

    // The tile closes and the page test are written flat over the valid REs,
    // from terms of the context alone, which takes about three LUT levels off
    // the page test.
    go      = accept_re && !all_done;
    x0_term = left_is_one || work.slot_six;
    x1_both = !left_is_one && !work.slot_six && (left_is_two || work.slot_five);
    x1_only = left_is_two || work.slot_five;
    y_term  = work.slot_six && !left_is_one && left_is_two;
    close_x = go && (s1.valid[0] ? x0_term || (s1.valid[1] && x1_both) : s1.valid[1] && x1_only);
    cy      = go && s1.valid[0] && s1.valid[1] && y_term;
    alloc_x = close_x && need_x;
    alloc_y = cy && need_y;
    ended   = e1 || e2;

    // The free list and the missing-page term start from their own copies
    // of hold and the acceptance, because the RE logic spreads the originals
    // over the write port. page_need equals alloc_x || alloc_y.
    page_need = accept_page_re && !hold_page && !all_done
             && ((need_x && (s1.valid[0] ? x0_term || (s1.valid[1] && x1_both) : s1.valid[1] && x1_only))
                 || (need_y && s1.valid[0] && s1.valid[1] && y_term));
    fail      = page_need && !page_available;
    alloc     = page_need && page_available;

    if (accept_fast && !s1.token) begin
      extra_count = 2'(s1.valid[0] && all_done) + 2'(s1.valid[1] && (all_done || (e1 && last_cb)));
      if (extra_count != '0) work.extra = 1'b1;
      two_flushes = e1 && u1 && next_is_one;
    end

    // EFFECTS
    // Gated by a missing page in stage C, so the page test stays off them.
    re_used     = {u1, u0};
    re_copy     = {r1y != work.first_copy, work.first_copy};
    re_slot[0]  = work.tile_slot;
    re_slot[1]  = r1x ? work.tile_slot + 1'b1 : 3'd0;
    re_shift[0] = work.tile_word[2:0];
    re_shift[1] = r1x ? work.tile_word[2:0] : e1 ? 3'd0 : word_y[2:0];

    if (close_x) begin
      flush_now[work.tile_half]  = 1'b1;
      flush_page[work.tile_half] = alloc_x ? alloc_page : work.page;
      flush_pick[work.tile_half] = alloc_x;
      flush_word[work.tile_half] = work.tile_word;
    end
    if (cy) begin
      flush_now[half_y]  = 1'b1;
      flush_tile[half_y] = 1'b1;
      flush_page[half_y] = (alloc_x || alloc_y) ? alloc_page : work.page;
      flush_pick[half_y] = alloc_x || alloc_y;
      flush_word[half_y] = word_y;
    end

    if ((alloc_x || alloc_y) && (work.open_paged || !work.none_pending)) begin
      chain_write = 1'b1;
      chain_page  = work.page;
    end

    // NEXT CONTEXT
    // The context moves on as if a page were ready, so the page test stays
    // off the loop into the next entry's context. After a missing page the
    // parity is doomed and its entries are discarded until a slot start, and
    // the sweep copy keeps the fields from before the decision.

    // Each new tile takes the other place-0 memory, so a tile's first RE
    // survives until its flush has read it.
    work.first_copy = work.first_copy ^ (close_x && !cy);

    open_first = ((alloc_x || alloc_y) && !work.open_paged) ? alloc_page : work.open_first;
    if (alloc_x || alloc_y) work.page = alloc_page;
    work.open_first = open_first;

    if (ended) begin
      if (work.none_pending) work.pending_first = open_first;
      work.cb_open      = work.cb_open + 1'b1;
      work.open_paged   = 1'b0;
      work.llr_left     = (e1 && u1) ? next_less_one : e_next;
      work.left_is_one  = (e1 && u1) ? next_is_two : next_is_one;
      work.left_is_two  = (e1 && u1) ? next_is_three : next_is_two;
      work.all_done     = work.last_cb;
      work.last_cb      = last_cb_after;
      work.next_short   = next_short_after;
      work.none_pending = 1'b0;
      work.tile_slot    = (e1 && u1) ? 3'd1 : 3'd0;
      work.slot_five    = 1'b0;
      work.slot_six     = 1'b0;
      work.tile_half    = 1'b0;
      work.tile_word    = '0;
      work.word_y       = '0;
      work.need_x       = 1'b1;
      work.need_y       = 1'b0;
      work.need_y_after = 1'b0;
    end else begin
      work.open_paged  = work.open_paged || alloc_x || alloc_y;
      work.llr_left    = u1 ? left_less_two : u0 ? left_less_one : work.llr_left;
      work.left_is_one = u1 ? left_is_three : u0 ? left_is_two : left_is_one;
      work.left_is_two = u1 ? left_is_four : u0 ? left_is_three : left_is_two;
      if (close_x) begin
        work.tile_slot    = r1y ? 3'd1 : 3'd0;
        work.slot_five    = 1'b0;
        work.slot_six     = 1'b0;
        work.tile_half    = half_y;
        work.tile_word    = word_y;
        work.word_y       = word_on;
        work.need_x       = need_y;
        work.need_y       = need_y_after;
        work.need_y_after = entry_context.tile_half && word_y_over;
      end else begin
        work.tile_slot = work.tile_slot + 3'(u0) + 3'(u1);
        work.slot_five = u1 ? entry_context.tile_slot == 3'd3 : u0 ? entry_context.tile_slot == 3'd4
                                                                   : entry_context.slot_five;
        work.slot_six  = u1 ? entry_context.tile_slot == 3'd4 : u0 ? entry_context.tile_slot == 3'd5
                                                                   : entry_context.slot_six;
      end
    end

    // VERDICT
    // A token carries no REs, so it is decided from the context at its start,
    // apart from the RE logic.
    if (accept_fast && s1.token) begin
      if (s1.good) begin
        if (s1.symbol == context_read.last_symbol) begin
          doom_one       = 1'b1;
          doom_release   = 1'b1;
          if (!context_read.all_done || context_read.extra) begin
            event_valid = 1'b1;
            event_code  = ERR_ALLOCATION;
          end
        end else if (!context_read.none_pending) begin
          if (queue_busy) begin
            doom_parity = 1'b1;
            event_valid = 1'b1;
            event_code  = ERR_STORE_FULL;
          end else begin
            data_push                 = 1'b1;
            data_entry.slot           = parity_slot[s1.parity];
            data_entry.ue             = s1.ue;
            data_entry.qm             = context_read.qm;
            data_entry.two_layers     = context_read.two_layers;
            data_entry.e_short        = context_read.e_short;
            data_entry.cb_short_count = context_read.cb_short_count;
            data_entry.cb_first       = context_read.cb_release;
            data_entry.data_count     = context_read.cb_open - context_read.cb_release;
            data_entry.first_page     = context_read.pending_first;
            data_entry.timestamp      = s1.timestamp;
            work.cb_release           = context_read.cb_open;
            work.none_pending         = 1'b1;
          end
        end
      end
    end

  end

  assign walker_abort = abort_token && s1.symbol == ABORT_SLOT_SYMBOL;

  sweep_t work_fields;

  always_comb begin
    work_fields.slot           = start_live ? s1_config.slot : parity_slot[s1.parity];
    work_fields.qm             = work.qm;
    work_fields.two_layers     = work.two_layers;
    work_fields.cb_count       = work.cb_count;
    work_fields.cb_short_count = work.cb_short_count;
    work_fields.e_short        = work.e_short;
    work_fields.cb_open        = work.cb_open;
    work_fields.cb_release     = work.cb_release;
    work_fields.open_paged     = 1'b0;   // the page fields are set in stage C
    work_fields.page           = '0;
    work_fields.open_first     = '0;
    work_fields.pending_first  = '0;
    work_fields.timestamp      = s1.timestamp;
    work_fields.pending        = '0;
    work_fields.unopened       = '0;
    work_fields.unreleased     = '0;
    work_fields.any_pending    = 1'b0;
    work_fields.any_unopened   = 1'b0;
    work_fields.any_unreleased = 1'b0;
  end

  // STAGE C
  // The decision's effects on the context, the staging memories, the links
  // and the sweep copy are registered and carried out a cycle later. Apart
  // from the context, which stage A reads past, each is read only after
  // further cycles (the next tile of the context, the completion entry, the
  // sweep of a doomed context), so the delay is never seen.
  sweep_t                    c_fields;
  logic [1:0]                c_used;
  logic [1:0]                c_copy;
  logic [1:0][2:0]           c_slot;
  logic [1:0][2:0]           c_shift;
  logic [1:0][7:0][4:0]      c_llr;
  logic [1:0][LANE_BITS-1:0] c_lanes;
  logic [1:0]                c_flush_now;
  logic [1:0]                c_flush_tile;
  page_t [1:0]               c_flush_page;
  logic [1:0][4:0]           c_flush_word;
  logic [3:0]                c_qm;
  logic                      c_link_write;
  page_t                     c_link_page;
  page_t                     c_link_next;
  logic                      c_fail;          // the entry found no page
  logic [7:0]                c_before_open;   // fields before the decision
  logic                      c_before_paged;
  page_t                     c_before_page;
  page_t                     c_before_first;
  page_t                     c_before_pending;
  logic [1:0]                c_write;         // RE places staged
  logic                      c_alloc;         // the entry took a page
  page_t                     c_page_new;      // the page it took
  logic                      c_ended;
  logic                      c_ended_first;   // it ended a CB with none pending
  logic [1:0]                c_flush_pick;
  page_t                     c_open_first;

  always_ff @(posedge clock) begin
    if (group_reset) begin
      c_flush_now <= '0;
    end else begin
      c_flush_now <= flush_now;
    end
    if (hard_reset) begin
      c_write_context <= 1'b0;
      c_link_write    <= 1'b0;
    end else begin
      c_write_context <= write_fast;
      c_link_write    <= chain_write;
    end
    c_fail           <= fail;
    c_before_open    <= context_read.cb_open;
    c_before_paged   <= context_read.open_paged;
    c_before_page    <= context_read.page;
    c_before_first   <= context_read.open_first;
    c_before_pending <= context_read.pending_first;
    c_context    <= s1_context;
    c_fields     <= work_fields;
    c_used       <= re_used;
    c_copy       <= re_copy;
    c_slot       <= re_slot;
    c_shift      <= re_shift;
    c_llr        <= s1.llr;
    c_flush_tile <= flush_tile;
    c_alloc       <= alloc;
    c_page_new    <= alloc_page;
    c_ended       <= ended;
    c_ended_first <= ended && context_read.none_pending;
    c_flush_pick  <= flush_pick;
    c_flush_word <= flush_word;
    c_qm         <= work.qm;
    c_link_page  <= chain_page;
    c_link_next  <= chain_next;
  end

  // The page fields and the sweep's counts are worked out here, so the page
  // decision reaches one flag register instead of every field.
  sweep_t c_sweep;

  assign c_open_first = (c_alloc && !c_before_paged) ? c_page_new : c_before_first;

  for (genvar half = 0; half < 2; half++) begin : g_flush_page
    assign c_flush_page[half] = c_flush_pick[half] ? c_page_new : c_before_page;
  end

  always_comb begin
    c_sweep               = c_fields;
    c_sweep.open_paged    = !c_ended && (c_before_paged || c_alloc);
    c_sweep.page          = c_alloc ? c_page_new : c_before_page;
    c_sweep.open_first    = c_open_first;
    c_sweep.pending_first = c_ended_first ? c_open_first : c_before_pending;
    if (c_fail) begin
      c_sweep.cb_open       = c_before_open;
      c_sweep.open_paged    = c_before_paged;
      c_sweep.page          = c_before_page;
      c_sweep.open_first    = c_before_first;
      c_sweep.pending_first = c_before_pending;
    end
    c_sweep.pending        = c_sweep.cb_open - c_sweep.cb_release;
    c_sweep.unopened       = c_sweep.cb_count - c_sweep.cb_open;
    c_sweep.unreleased     = c_sweep.cb_count - c_sweep.cb_release;
    c_sweep.any_pending    = c_sweep.cb_open != c_sweep.cb_release;
    c_sweep.any_unopened   = c_sweep.cb_count != c_sweep.cb_open;
    c_sweep.any_unreleased = c_sweep.cb_count != c_sweep.cb_release;
  end

  assign c_write = c_fail ? 2'b00 : c_used;

  always_ff @(posedge clock) begin
    if (c_write_context) begin
      context_main[c_context]  <= work_q;
      context_sweep[c_context] <= c_sweep;
      context_slot[c_context]  <= c_sweep.slot;
    end
  end

  // each RE's LLRs turned onto the banks of its row
  for (genvar n = 0; n < 2; n++) begin : g_lanes
    assign c_lanes[n] = rotate_lanes(c_llr[n], c_shift[n]);
  end

  assign link_write = c_link_write && !c_fail;
  assign link_page  = c_link_page;
  assign link_next  = c_link_next;

  // TILE STAGING
  // One memory per RE place of a tile, and two for place 0. Every RE is
  // staged in stage C, and a closed tile is read back a cycle later in
  // stage D. The REs of an entry always go to different memories, so each
  // memory needs one write port.
  logic d_copy;

  always_ff @(posedge clock) d_copy <= c_copy[0];

  // Each memory has its own copy of the read address, because the eight
  // memories spread over the write port and one register could not reach
  // them all within a walk cycle. The copies are kept, or Yosys merges them.
  for (genvar slot = 1; slot < SLOTS; slot++) begin : g_staging
    logic [LANE_BITS-1:0] staging [32];
    logic [4:0]           d_context;

    (* keep *) always_ff @(posedge clock) d_context <= c_context;

    always_ff @(posedge clock) begin
      if (c_write[0] && c_slot[0] == 3'(slot))      staging[c_context] <= c_lanes[0];
      else if (c_write[1] && c_slot[1] == 3'(slot)) staging[c_context] <= c_lanes[1];
    end

    assign staged[slot] = staging[d_context];
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_first
    logic [LANE_BITS-1:0] staging [32];
    logic [LANE_BITS-1:0] first;
    logic [4:0]           d_context;

    (* keep *) always_ff @(posedge clock) d_context <= c_context;

    always_ff @(posedge clock) begin
      if (c_write[0] && c_slot[0] == '0 && c_copy[0] == 1'(copy))      staging[c_context] <= c_lanes[0];
      else if (c_write[1] && c_slot[1] == '0 && c_copy[1] == 1'(copy)) staging[c_context] <= c_lanes[1];
    end

    assign first = staging[d_context];
  end

  // A second tile closed in the same cycle holds only RE 1, in place 0 of
  // the other memory.
  assign staged[0]     = d_copy ? g_first[1].first : g_first[0].first;
  assign second_staged = d_copy ? g_first[0].first : g_first[1].first;

`ifndef SYNTHESIS
  // The stored flags must agree with the fields they stand for.
  logic [5:0] check_step;
  logic [4:0] check_word_y;
  logic       check_over;

  always_comb begin
    check_step   = 6'(entry_context.tile_word) + 6'(entry_context.qm);
    check_over   = check_step + 6'(entry_context.qm) > 6'(HALF_WORDS);
    check_word_y = !entry_context.tile_half ? entry_context.tile_word : check_over ? '0 : 5'(check_step);
  end

  always_ff @(posedge clock) begin
    if (!hard_reset && accept
        && (entry_context.left_is_one != (entry_context.llr_left == 18'(entry_context.qm))
            || entry_context.left_is_two != (entry_context.llr_left == 18'(entry_context.qm) << 1)
            || entry_context.all_done != (entry_context.cb_open == entry_context.cb_count)
            || entry_context.last_cb != (entry_context.cb_open + 1'b1 == entry_context.cb_count)
            || entry_context.next_short != (entry_context.cb_open + 1'b1 < entry_context.cb_short_count)
            || entry_context.need_x != (!entry_context.tile_half && entry_context.tile_word == '0)
            || entry_context.need_y != (entry_context.tile_half && check_word_y == '0)
            || entry_context.word_y != check_word_y
            || entry_context.need_y_after != (!entry_context.tile_half && check_over)
            || entry_context.slot_five != (entry_context.tile_slot == 3'd5)
            || entry_context.slot_six != (entry_context.tile_slot == 3'd6)
            || entry_context.none_pending != (entry_context.cb_open == entry_context.cb_release)))
      $error("store_write: a context flag disagrees with its fields");
  end

  // The flat tile closes must equal the RE by RE ones.
  always_ff @(posedge clock) begin
    if (!hard_reset && (close_x != (cx0 || cx1) || cy != (r1y && e2)))
      $error("store_write: the flat tile close differs from the RE by RE one");
  end

  // The kept test of a table must be that of the table in stage A.
  always_ff @(posedge clock) begin
    if (!hard_reset && a_valid
        && a_unusable != (!(a_table.qm inside {4'd1, 4'd2, 4'd4, 4'd6, 4'd8}) || a_table.cb_count == '0
                          || a_table.e_short < 18'(a_table.qm) << 1))
      $error("store_write: the kept table test differs from the table");
  end

  // The page fields put together in stage C must be those of the decision.
  logic        check_paged;
  page_t       check_page;
  page_t       check_first;
  page_t       check_pending;
  page_t [1:0] check_flush_page;

  always_ff @(posedge clock) begin
    check_paged      <= work.open_paged;
    check_page       <= work.page;
    check_first      <= work.open_first;
    check_pending    <= work.pending_first;
    check_flush_page <= flush_page;
  end

  always_ff @(posedge clock) begin
    if (!hard_reset && page_need != (alloc_x || alloc_y)) $error("store_write: the page decision's copy differs");
    if (!hard_reset && c_write_context && !c_fail
        && (c_sweep.open_paged != check_paged || c_sweep.page != check_page
            || c_sweep.open_first != check_first || c_sweep.pending_first != check_pending))
      $error("store_write: the page fields of stage C differ from the decision");
    for (int half = 0; half < 2; half++)
      if (!hard_reset && c_flush_now[half] && !c_fail && c_flush_page[half] != check_flush_page[half])
        $error("store_write: the flushed page of stage C differs from the decision");
  end

  // The registered acceptance must match the decision.
  always_ff @(posedge clock) begin
    if (!hard_reset && accept_fast != accept) $error("store_write: the registered acceptance is wrong");
  end

  always_ff @(posedge clock) begin
    if (!hard_reset && write_fast != write_context) $error("store_write: the registered context write is wrong");
    if (!hard_reset && forward != (a_valid && s1_valid && a_context == s1_context && write_context && !a_entry.slot_start))
      $error("store_write: the registered forward is wrong");
  end

  // The flags put together for stage B must be those the registers take.
  always_ff @(posedge clock) begin
    if (flag_doomed != doomed_next[stall ? s1_context : a_context]
        || flag_live != live_next[stall ? s1_context : a_context])
      $error("store_write: the flags for stage B differ from the next flags");
  end

  // A sweep clears a doomed context, and only once.
  always_ff @(posedge clock) begin
    if (!hard_reset && sweep_go && !doomed[sweep_held_context])
      $error("store_write: the sweep went for a context that is not doomed");
  end

  // One entry ends at most one CB, takes at most one page and closes at most
  // one tile per half, which holds while every CB has at least two REs.
  always_ff @(posedge clock) begin
    if (!hard_reset && two_flushes) $error("store_write: a CB of fewer than two REs reached the write port");
  end
`endif

  // ABORT SWEEP
  // The sweep sends the aborts of doomed contexts from its own copy of the
  // context memory, in cycles without a data-path push.
  logic [4:0]  lowest_doomed;
  logic [4:0]  config_select;
  logic        config_for_sweep;
  logic [4:0]  sweep_context;
  logic        sweep_armed;
  /* verilator lint_off UNUSEDSIGNAL */
  sweep_t      sweep_read;           // the counts stand in for cb_count and cb_open
  /* verilator lint_on UNUSEDSIGNAL */
  logic        sweep_go;
  logic        sweep_held;          // the sweep's entry, registered ahead of its go
  logic [4:0]  sweep_held_context;
  completion_t sweep_held_entry;
  logic        sweep_held_push;
  logic        sweep_push;
  completion_t sweep_entry;
  logic [7:0]  sweep_data;
  logic [7:0]  sweep_abort;
  logic        sweep_live;          // the context's flags, read a cycle early
  logic        sweep_release;
  logic        sweep_stale;
  logic        sweep_captured;
  logic [4:0]  sweep_pick;          // config_select whenever a sweep is armed
  logic        sweep_parity;
  logic        sweep_swept;         // the configuration's aborts were sent before
  logic        sweep_again;         // the context stays doomed for a second pass
  logic        sweep_held_live;
  logic        sweep_held_again;
  logic        sweep_clear;         // the go clears the doomed flag
  logic [1:0]  parity_doom;         // a parity is doomed in this cycle
  logic [1:0]  parity_doom_q;
  logic        sweep_older;         // the copy's slot is not the dropped slot
  logic        sweep_swept_valid;
  logic [15:0] sweep_swept_slot;

  // LOWEST DOOMED CONTEXT
  // Registered, without the context whose sweep is held in this cycle, so it
  // never names a context that is already clear. One doomed in this cycle is
  // seen a cycle later.
  logic [31:0]     doomed_left;
  logic [7:0]      group_any;        // a doomed context among each four
  logic [7:0][1:0] group_lowest;
  logic [2:0]      lowest_group;
  logic            any_doomed;

  // Found by groups of four rather than by an increment over all 32 flags,
  // which synthesis spreads over many more LUTs.
  // The contexts of an armed or held sweep, as a mask set a cycle ahead.
  logic [31:0] sweep_mask;
  logic        armed_next;

  always_ff @(posedge clock) begin
    sweep_mask <= '0;
    if (!group_reset && armed_next)                sweep_mask[config_address] <= 1'b1;
    if (!group_reset && !hard_reset && sweep_armed) sweep_mask[sweep_context]  <= 1'b1;
  end

  always_comb begin
    doomed_left = doomed & ~sweep_mask;

    for (int group = 0; group < 8; group++) begin
      group_any[group]    = doomed_left[4*group +: 4] != '0;
      group_lowest[group] = doomed_left[4*group]   ? 2'd0
                          : doomed_left[4*group+1] ? 2'd1
                          : doomed_left[4*group+2] ? 2'd2
                          : doomed_left[4*group+3] ? 2'd3 : 2'd0;
    end

    lowest_group = '0;
    for (int group = 7; group >= 0; group--) if (group_any[group]) lowest_group = 3'(group);
  end

  // The sweep takes its context a cycle after it is found, so the
  // configuration address can be registered from it. A context whose sweep
  // is armed or held is left out as well, because one found beside such a
  // sweep would otherwise be named again once it is clear.
  logic [4:0] sweep_candidate;
  logic       sweep_candidate_any;

  always_ff @(posedge clock) begin
    if (hard_reset || group_reset) begin
      lowest_doomed       <= '0;
      any_doomed          <= 1'b0;
      sweep_candidate     <= '0;
      sweep_candidate_any <= 1'b0;
    end else begin
      lowest_doomed       <= {lowest_group, group_lowest[lowest_group]};
      any_doomed          <= group_any != '0;
      sweep_candidate     <= lowest_doomed;
      sweep_candidate_any <= any_doomed;
    end
  end

  always_comb begin
    if (stall) begin
      config_select    = s1_context;
      config_for_sweep = 1'b1;
    end else if (entry_valid && entry.slot_start) begin
      config_select    = {entry.parity, entry.ue};
      config_for_sweep = 1'b0;
    end else begin
      config_select    = sweep_candidate;
      config_for_sweep = sweep_candidate_any;
    end
  end

  // CONFIGURATION ADDRESS
  // The same choice a cycle ahead, from the values that the stall, stage B,
  // the head register and the lowest doomed context will hold, so the address
  // leaves a register.
  logic            head_advance;
  logic            head_start_next;   // the head holds a slot start in the next cycle
  logic [4:0]      head_context_next;
  logic            stall_taken;       // stall_next as the register takes it

  assign head_advance      = !entry_valid || !stall;
  assign head_start_next   = head_advance ? ahead_valid && ahead_entry.slot_start : entry_valid && entry.slot_start;
  assign head_context_next = head_advance ? {ahead_entry.parity, ahead_entry.ue} : {entry.parity, entry.ue};
  assign stall_taken       = !hard_reset && stall_next;

  always_ff @(posedge clock) begin
    if (stall_taken)          config_address <= stall ? s1_context : a_context;
    else if (head_start_next) config_address <= head_context_next;
    else                      config_address <= (hard_reset || group_reset) ? '0 : lowest_doomed;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clock) begin
    if (!hard_reset && !group_reset && config_address !== config_select)
      $error("store_write: the registered configuration address differs from the choice");
  end
`endif

  // The lowest doomed context is doomed by construction, and a stalled one is
  // checked. One sweep at a time is in flight, because the flags it read do
  // not show that sweep yet and a context must never be swept twice for one
  // slot. Only the second pass below comes back to a context on purpose.
  always_ff @(posedge clock) begin
    if (group_reset) begin
      sweep_armed <= 1'b0;
    end else begin
      sweep_armed <= armed_next;
    end
    sweep_context <= config_address;
  end

  assign sweep_read = context_sweep[sweep_context];

  // The context's flags are read a cycle early, with this cycle's changes to
  // them put together beside the registers. The address is taken from
  // registers alone, because config_select waits on the LLR FIFO's block RAM
  // when a slot starts, and then no sweep is armed.
  assign sweep_pick = stall ? s1_context : sweep_candidate;

  always_ff @(posedge clock) begin
    logic started;
    logic cleared;
    started = start_live && s1_context == sweep_pick;
    cleared = sweep_go && sweep_held_context == sweep_pick;
    if (hard_reset) begin
      sweep_live     <= 1'b0;
      sweep_release  <= 1'b0;
      sweep_stale    <= 1'b0;
      sweep_captured <= 1'b0;
    end else if (group_reset) begin
      sweep_live     <= live[sweep_pick];
      sweep_release  <= release_on_doom[sweep_pick];
      sweep_stale    <= 1'b1;
      sweep_captured <= captured[sweep_pick];
    end else begin
      sweep_live     <= (live[sweep_pick] && !cleared) || started;
      sweep_release  <= (release_on_doom[sweep_pick] && !cleared) || (doom_release && s1_context == sweep_pick);
      sweep_stale    <= stale[sweep_pick] && !started;
      sweep_captured <= captured[sweep_pick] || started;
    end
  end

`ifndef SYNTHESIS
  // The mask must name exactly the armed and held sweeps.
  always_ff @(posedge clock) begin
    logic [31:0] expected;
    expected = '0;
    if (sweep_armed) expected[sweep_context]      = 1'b1;
    if (sweep_held)  expected[sweep_held_context] = 1'b1;
    if (!hard_reset && !group_reset && sweep_mask != expected)
      $error("store_write: the sweep mask differs from the armed and held sweeps");
  end

  // An armed sweep must see the flags of its own context.
  always_ff @(posedge clock) begin
    if (!hard_reset && sweep_armed
        && (sweep_live != live[sweep_context] || sweep_release != release_on_doom[sweep_context]
            || sweep_stale != stale[sweep_context] || sweep_captured != captured[sweep_context]))
      $error("store_write: the sweep's flags differ from its context's");
  end
`endif

  assign armed_next   = config_for_sweep && !sweep_armed && !sweep_held && (!stall || doomed[s1_context]);
  assign sweep_parity = sweep_context[4];
  assign sweep_go     = sweep_held && !group_reset && !hard_reset && !(take && s1.token) && !queue_busy;
  assign sweep_clear  = sweep_go && !sweep_held_again;

  // SECOND PASS
  // A live context can hold a slot older than the one its parity dropped, and
  // then only a pass over its configuration names the dropped slot's CBs. The
  // go leaves such a context doomed, and the sweep finds it again once it is
  // no longer live. The slot compare is made a cycle ahead at the
  // configuration address, so a parity doomed in that cycle or while the
  // sweep is armed forces the second pass as well.
  always_comb begin
    parity_doom = '0;
    if (doom_parity || (abort_token && abort_half[s1.parity])) parity_doom[s1.parity] = 1'b1;
    if (fail_q) parity_doom[fail_parity] = 1'b1;
  end

  always_ff @(posedge clock) begin
    parity_doom_q     <= parity_doom;
    sweep_older       <= dead_valid[config_address[4]] && dead_slot[config_address[4]] != context_slot[config_address];
    sweep_swept_valid <= swept_valid[config_address];
    sweep_swept_slot  <= swept_slot[config_address];
  end

  assign sweep_again = parity_doom[sweep_parity] || parity_doom_q[sweep_parity] || (sweep_live && sweep_older);

  // WALKER ABORT SWEEPS
  // The sweep of a walker's slot abort reads the dropped slot's tables from
  // the walker's context memory, so the walker opens no slot of that parity
  // until the sweep has ended: both tokens are in and no context of the
  // parity is doomed. A group reset sweeps both parities afterwards, one
  // done pulse each. Tokens may be lost in the reset, so sweep_done is held
  // at 2'b11 through it, and the walker sends such an abort again.
  logic [1:0] walker_sweep;

  always_ff @(posedge clock) begin
    sweep_done <= 2'b00;
    if (hard_reset) begin
      walker_sweep <= 2'b00;
    end else if (group_reset) begin
      walker_sweep <= 2'b11;
      sweep_done   <= 2'b11;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (walker_abort && s1.parity == 1'(half)) begin
          walker_sweep[half] <= 1'b1;
        end else if (walker_sweep[half] && !abort_half[half] && doomed[16*half +: 16] == '0 && !parity_doom[half]) begin
          walker_sweep[half] <= 1'b0;
          sweep_done[half]   <= 1'b1;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // The doomed flags clear one context a cycle, so the sweeps of the two
  // parities never end together and 2'b11 marks the group reset alone.
  logic group_reset_last;

  always_ff @(posedge clock) begin
    group_reset_last <= group_reset;
    if (!hard_reset && !group_reset_last && sweep_done == 2'b11)
      $error("store_write: the sweeps of both parities ended in one cycle");
  end
`endif

  assign sweep_swept = sweep_swept_valid && sweep_swept_slot == config_data.slot;

  always_ff @(posedge clock) begin
    if (group_reset || hard_reset) sweep_held <= 1'b0;
    else                           sweep_held <= sweep_armed;
    sweep_held_context <= sweep_context;
    sweep_held_entry   <= sweep_entry;
    sweep_held_push    <= sweep_push;
    sweep_held_live    <= sweep_live;
    sweep_held_again   <= sweep_again;
  end

`ifndef SYNTHESIS
  // The values read a cycle ahead must be those of the armed context, and a
  // live context that holds a slot older than the dropped one must go again.
  always_ff @(posedge clock) begin
    if (!hard_reset && !group_reset && sweep_armed) begin
      if (sweep_swept_valid != swept_valid[sweep_context] || sweep_swept_slot != swept_slot[sweep_context])
        $error("store_write: the early read of the swept slot differs from the context's");
      if (sweep_live && dead_valid[sweep_parity] && dead_slot[sweep_parity] != sweep_read.slot && !sweep_again)
        $error("store_write: a context that holds an older slot than the dropped one is swept only once");
    end
  end
`endif

  // ABORTS SENT FROM A CONFIGURATION
  // Kept through a group reset, because the completion queue keeps its
  // entries and the reader sends each of their CBs once. A sweep after the
  // reset, when the walker opens the dropped slot again, therefore passes
  // over the UEs whose aborts were pushed before it.
  always_ff @(posedge clock) begin
    if (hard_reset) begin
      swept_valid <= '0;
    end else if (!group_reset) begin
      if (sweep_go && !sweep_held_live && sweep_held_push) swept_valid[sweep_held_context] <= 1'b1;
      if (start_live) swept_valid[s1_context] <= 1'b0;
    end
  end

  always_ff @(posedge clock)
    if (sweep_go && !sweep_held_live && sweep_held_push) swept_slot[sweep_held_context] <= sweep_held_entry.slot;

  always_comb begin
    sweep_push  = 1'b0;
    sweep_entry = '0;
    sweep_data  = '0;
    sweep_abort = '0;
    if (sweep_live) begin
      if (sweep_release && !sweep_stale) begin
        sweep_data  = sweep_read.pending;
        sweep_abort = sweep_read.unopened;
        sweep_push  = sweep_read.any_pending || sweep_read.any_unopened;
      end else begin
        sweep_abort = sweep_read.unreleased;
        sweep_push  = sweep_read.any_unreleased;
      end
      sweep_entry.slot           = sweep_read.slot;
      sweep_entry.qm             = sweep_read.qm;
      sweep_entry.two_layers     = sweep_read.two_layers;
      sweep_entry.e_short        = sweep_read.e_short;
      sweep_entry.cb_short_count = sweep_read.cb_short_count;
      sweep_entry.cb_first       = sweep_read.cb_release;
      sweep_entry.data_count     = sweep_data;
      sweep_entry.abort_count    = sweep_abort;
      sweep_entry.first_page     = sweep_read.any_pending ? sweep_read.pending_first : sweep_read.open_first;
      sweep_entry.chain_free     = !sweep_stale
                                && (sweep_read.open_paged
                                    || (!sweep_release && sweep_read.any_pending));
      sweep_entry.chain_last     = sweep_read.page;
      sweep_entry.timestamp      = sweep_read.timestamp;
    end else begin
      // A UE of the dropped slot whose first RE never arrived. The entry is
      // only used when it is pushed, so the slot compares gate the push alone.
      sweep_entry.slot           = config_data.slot;
      sweep_entry.qm             = config_data.qm;
      sweep_entry.two_layers     = config_data.two_layers;
      sweep_entry.e_short        = config_data.e_short;
      sweep_entry.cb_short_count = config_data.cb_short_count;
      sweep_entry.abort_count    = config_data.cb_count;
      sweep_push                 = config_data.valid && dead_valid[sweep_parity]
                                && config_data.slot == dead_slot[sweep_parity]
                                && !(sweep_captured && sweep_read.slot == config_data.slot)
                                && !sweep_swept
                                && config_data.cb_count != '0;
    end
    sweep_entry.ue = sweep_context[3:0];
  end

  // COMPLETION QUEUE PUSH
  // The push is registered, so the queue counts as full one entry early while
  // a push is on its way.
  assign queue_busy = queue_full || (push && queue_almost_full);

  always_ff @(posedge clock) begin
    if (hard_reset) push <= 1'b0;
    else            push <= data_push || (sweep_go && sweep_held_push);
    push_entry       <= data_push ? data_entry : sweep_held_entry;
    push_entry.epoch <= epoch;
  end

  // CONTEXT FLAGS
  // A missing page dooms the parity a cycle after the entry that found it, so
  // the page logic stays off the flag inputs. The entry behind sees it through
  // fail_q.
  logic group_reset_seen;

  assign s1_doomed   = s1_doomed_flag || (fail_q && fail_same);
  assign accept_fast = accept_base && !hold;
  assign accept_re   = accept_base_re && !hold;

  always_comb begin
    doomed_next = doomed;
    live_next   = live;
    if (hard_reset) begin
      doomed_next = '0;
      live_next   = '0;
    end else if (group_reset) begin
      doomed_next = '1;
    end else begin
      if (sweep_clear) doomed_next[sweep_held_context] = 1'b0;
      if (sweep_go)    live_next[sweep_held_context]   = 1'b0;
      if (start_live) live_next[s1_context] = 1'b1;
      if (stall && live[s1_context] && !doomed[s1_context]) doomed_next[s1_context] = 1'b1;
      if (doom_one) doomed_next[s1_context] = 1'b1;
      if (doom_parity || (abort_token && abort_half[s1.parity])) doomed_next[s1.parity*16 +: 16] = '1;
      if (fail_q) doomed_next[fail_parity*16 +: 16] = '1;
    end
  end

  always_ff @(posedge clock) begin
    doomed <= doomed_next;
    live   <= live_next;
  end

  // The flags of the context that is in stage B in the next cycle, put
  // together from the registers and this cycle's changes side by side
  // rather than read out of doomed_next.
  always_comb begin
    logic [4:0] index;
    logic       same;
    logic       swept;
    logic       cleared;
    index   = stall ? s1_context : a_context;
    same    = s1_valid && s1_context == index;
    swept   = sweep_go && sweep_held_context == index;
    cleared = sweep_clear && sweep_held_context == index;
    flag_doomed = !hard_reset
               && (group_reset
                   || (doomed[index] && !cleared)
                   || (fail_q && fail_parity == index[4])
                   || (same && (doom_one || (stall && live[s1_context] && !doomed[s1_context])))
                   || (s1.parity == index[4] && (doom_parity || (abort_token && abort_half[s1.parity]))));
    flag_live   = !hard_reset && ((live[index] && !swept) || (same && start_live));
  end

  // A change of the dropped slot by the entry in stage B comes with a parity
  // abort or a missing page, which holds a slot start for a cycle. Whether the
  // entry is accepted is settled here too, apart from a missing page in the
  // cycle before it, which stage B adds.
  always_comb begin
    logic        parity;
    logic        abort;
    logic        start;
    logic        table_valid;
    logic [15:0] table_slot;
    logic        unusable;
    parity      = stall ? s1.parity : a_entry.parity;
    abort       = stall ? s1.token && !s1.good : a_entry.token && !a_entry.good;
    start       = stall ? s1.slot_start : a_entry.slot_start;
    table_valid = stall ? s1_config.valid : a_table.valid;
    table_slot  = stall ? s1_config.slot : a_table.slot;
    unusable    = stall ? s1_unusable : a_unusable;
    flag_dead   = dead_valid[parity] && table_slot == dead_slot[parity];
    // A dropped slot's UE whose aborts the sweep already sent from its
    // configuration is discarded as if doomed, so they are not sent twice.
    flag_swept  = start && flag_dead && swept_valid[{parity, stall ? s1.ue : a_entry.ue}]
               && swept_slot[{parity, stall ? s1.ue : a_entry.ue}] == table_slot;
    flag_open   = !abort && !flag_doomed && (start ? table_valid && !unusable && !flag_dead : flag_live);
    flag_write  = !abort && (start ? table_valid : flag_live);
  end

  always_ff @(posedge clock) begin
    if (hard_reset || group_reset) fail_q <= 1'b0;
    else                           fail_q <= fail;
    fail_parity <= s1.parity;
    fail_same   <= stall || a_entry.parity == s1.parity;
  end

  // The stall and the missing-page term in one register, so the RE logic
  // starts from flops. The context write has its own copy.
  (* keep *) always_ff @(posedge clock) begin
    if (hard_reset) hold <= 1'b0;
    else            hold <= stall_next || (!group_reset && fail && (stall || a_entry.parity == s1.parity));
  end

  (* keep *) always_ff @(posedge clock) begin
    if (hard_reset) hold_context <= 1'b0;
    else            hold_context <= stall_next || (!group_reset && fail && (stall || a_entry.parity == s1.parity));
  end

  (* keep *) always_ff @(posedge clock) begin
    if (hard_reset) hold_page <= 1'b0;
    else            hold_page <= stall_next || (!group_reset && fail && (stall || a_entry.parity == s1.parity));
  end

  // ACCEPTANCE
  // Registered from the next values of its terms. The stall and the
  // missing-page term are added in stage B.
  logic s1_valid_next;
  logic s1_token_next;

  assign s1_valid_next = stall ? s1_valid : a_valid;
  assign s1_token_next = stall ? s1.token : a_entry.token;

  always_ff @(posedge clock) begin
    if (hard_reset) accept_base <= 1'b0;
    else            accept_base <= s1_valid_next && !group_reset_next && flag_open;
  end

  (* keep *) always_ff @(posedge clock) begin
    if (hard_reset) accept_base_re <= 1'b0;
    else            accept_base_re <= s1_valid_next && !group_reset_next && flag_open && !s1_token_next;
  end

  (* keep *) always_ff @(posedge clock) begin
    if (hard_reset) accept_page_re <= 1'b0;
    else            accept_page_re <= s1_valid_next && !group_reset_next && flag_open && !s1_token_next;
  end

  // CONTEXT WRITE
  // Registered like the acceptance, so the missing-page term of the cycle
  // before and the flag selects stay off the forward select of context_q.
  // The doomed flag is added here from its own register, which keeps the
  // flag lookup off the registered term.
  assign write_fast = write_base && !hold_context && !s1_doomed_flag;

  always_ff @(posedge clock) begin
    if (hard_reset) begin
      write_base   <= 1'b0;
      forward_base <= 1'b0;
    end else begin
      write_base   <= s1_valid_next && !group_reset_next && flag_write;
      forward_base <= stall ? a_valid && s1_valid && a_context == s1_context && !a_entry.slot_start
                            : entry_valid && a_valid && {entry.parity, entry.ue} == a_context && !entry.slot_start;
    end
  end

  always_ff @(posedge clock) begin
    if (hard_reset) begin
      captured         <= '0;
      release_on_doom  <= '0;
      stale            <= '0;
      parity_valid     <= '0;
      dead_valid       <= '0;
      abort_half       <= '0;
      epoch            <= 1'b0;
      group_reset_seen <= 1'b0;
    end else if (group_reset) begin
      group_reset_seen <= 1'b1;
      if (!group_reset_seen) epoch <= !epoch;
      stale      <= '1;
      abort_half <= '0;
      dead_valid <= parity_valid;
      dead_slot  <= parity_slot;
    end else begin
      group_reset_seen <= 1'b0;

      if (sweep_go) release_on_doom[sweep_held_context] <= 1'b0;

      if (start_live) begin
        captured[s1_context]      <= 1'b1;
        stale[s1_context]         <= 1'b0;
        parity_valid[s1.parity]   <= 1'b1;
        parity_slot[s1.parity]    <= s1_config.slot;
        if (dead_valid[s1.parity] && s1_config.slot != dead_slot[s1.parity])
          dead_valid[s1.parity] <= 1'b0;
      end

      if (doom_release) release_on_doom[s1_context] <= 1'b1;

      if (abort_token) abort_half[s1.parity] <= !abort_half[s1.parity];

      // A walker's abort names its slot, whose first RE may not have
      // arrived, so the sweep takes that slot's aborts from the tables.
      if (doom_parity || (abort_token && abort_half[s1.parity])) begin
        dead_valid[s1.parity] <= parity_valid[s1.parity] || walker_abort;
        dead_slot[s1.parity]  <= walker_abort ? s1.timestamp : parity_slot[s1.parity];
      end
      if (fail_q) begin
        dead_valid[fail_parity] <= parity_valid[fail_parity];
        dead_slot[fail_parity]  <= parity_slot[fail_parity];
      end
    end
  end

  // FREE LIST UPDATE
  always_ff @(posedge clock) begin
    if (group_reset) begin
      fresh       <= '0;
      fresh_done  <= 1'b0;
      free_read   <= '0;
      free_read_after <= page_t'(1);
      free_write  <= '0;
      free_count  <= '0;
      ready_count <= '0;
      page_available <= 1'b0;
      fetched     <= 1'b0;
    end else begin
      if (take_fresh) fresh <= fresh + 1'b1;
      fresh_done  <= fresh_done || (take_fresh && fresh == 11'(PAGES - 1));
      free_read   <= free_read_next;
      if (fetch) free_read_after <= (free_read_after == page_t'(PAGES - 1)) ? '0 : free_read_after + 1'b1;
      if (freed_pop)  free_write <= (free_write == page_t'(PAGES - 1)) ? '0 : free_write + 1'b1;
      free_count     <= free_count + 10'(freed_pop) - 10'(fetch);
      ready_count    <= ready_count + 2'(refill) - 2'(alloc);
      page_available <= ready_count + 2'(refill) - 2'(alloc) != '0;
      fetched     <= fetch;
    end
  end

  // FREE LIST MEMORY
  // One EBR, read through its output register so that its long clock-to-output
  // delay stays off the refill. The read address is the head that the FIFO
  // will have in the next cycle, so the page still arrives a cycle after its
  // fetch. A page written to that head in the same cycle is missed by the
  // read and taken from a bypass register instead. Both candidate heads are
  // registers, and the fetch only picks one.
  assign free_read_next = group_reset ? '0 : fetch ? free_read_after : free_read;

  store_block_ram free_list (
      .write_clock  (clock),
      .write_enable (freed_pop),
      .write_address(free_write),
      .write_data   (18'(freed_page)),
      .read_clock   (clock),
      .read_enable  (fetch),
      .read_address (free_read_next),
      .read_data    (free_word)
  );

  assign free_out  = page_t'(free_word);
  assign free_held = bypass_use ? bypass_held : free_out;

  always_ff @(posedge clock) begin
    bypass_hit  <= freed_pop && (fetch ? free_write == free_read_after : free_write == free_read);
    bypass_page <= freed_page;
    if (fetch) begin
      bypass_use  <= bypass_hit;
      bypass_held <= bypass_page;
    end
  end

`ifndef SYNTHESIS
  // The fetched page must be the FIFO's head as a plain memory holds it.
  page_t free_shadow [PAGES];
  page_t free_expected;

  always_ff @(posedge clock) begin
    if (freed_pop) free_shadow[free_write] <= freed_page;
    if (fetch)     free_expected <= free_shadow[free_read];
  end

  always_ff @(posedge clock) begin
    if (!hard_reset && !group_reset && fetched && free_held != free_expected)
      $error("store_write: the fetched page differs from the free list's head");
  end
`endif

  // take from ready[0], refill behind the last held page
  always_ff @(posedge clock) begin
    case ({alloc, refill})
      2'b10: ready[0] <= ready[1];
      2'b01: ready[ready_count[0]] <= refill_page;
      2'b11: begin
        if (ready_count == 2'd2) begin
          ready[0] <= ready[1];
          ready[1] <= refill_page;
        end else begin
          ready[0] <= refill_page;
        end
      end
      default: ;
    endcase
  end

  // PAGE WRITE
  // The flush goes through stage D, where the tile is read back, and is
  // registered again before each bank takes its lane of the tile.
  logic [1:0]                           d_flush_now;
  logic [1:0]                           d_flush_tile;
  page_t [1:0]                          d_flush_page;
  logic [1:0][4:0]                      d_flush_word;
  logic [3:0]                           d_qm;
  logic [1:0]                           flush_valid_q;
  page_t [1:0]                          flush_page_q;
  logic [1:0][4:0]                      flush_word_q;
  logic [3:0]                           flush_qm_q;
  logic [1:0]                           flush_second_q;
  logic [SLOTS-1:0][LANE_BITS-1:0]      tile_slots_q;
  logic [LANE_BITS-1:0]                 second_lanes_q;

  always_ff @(posedge clock) begin
    if (group_reset) begin
      d_flush_now   <= '0;
      flush_valid_q <= '0;
    end else begin
      d_flush_now   <= c_fail ? 2'b00 : c_flush_now;
      flush_valid_q <= d_flush_now;
    end
    d_flush_tile   <= c_flush_tile;
    d_flush_page   <= c_flush_page;
    d_flush_word   <= c_flush_word;
    d_qm           <= c_qm;
    flush_page_q   <= d_flush_page;
    flush_word_q   <= d_flush_word;
    flush_qm_q     <= d_qm;
    flush_second_q <= d_flush_now & d_flush_tile;
    tile_slots_q   <= staged;
    second_lanes_q <= second_staged;
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [2:0] row;
        logic [1:0] line;
        row  = 3'(bank) - flush_word_q[half][2:0];
        line = flush_word_q[half][4:3] + 2'(3'(bank) < flush_word_q[half][2:0]);
        write_enable[half][bank] = flush_valid_q[half] && (4'(row) < flush_qm_q);
        write_line[half][bank]   = {flush_page_q[half], line};
        for (int slot = 0; slot < SLOTS; slot++)
          write_data[half][bank][5*slot +: 5] = tile_slots_q[slot][5*bank +: 5];
        if (flush_second_q[half]) write_data[half][bank][4:0] = second_lanes_q[5*bank +: 5];
      end
    end
  end

  // EVENTS
  always_ff @(posedge clock) begin
    if (group_reset) begin
      error_valid <= 1'b0;
      extra_res   <= '0;
    end else begin
      error_valid <= event_valid || fail;
      extra_res   <= extra_count;
    end
    // A missing page is added last, because the page test is the latest term.
    error_code   <= fail ? ERR_STORE_FULL : event_code;
    error_slot   <= (start_live || !live[s1_context]) ? s1_config.slot : parity_slot[s1.parity];
    error_symbol <= s1.symbol;
    error_ue     <= s1.ue;
  end

endmodule
