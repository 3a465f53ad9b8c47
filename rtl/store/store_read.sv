// Tx side of the store: reads released CBs row by row and hands them to the framer.
module store_read
  import pusch_pkg::*;
  import store_pkg::*;
(
  input  logic                         clock,
  input  logic                         hard_reset,     // reset_n only
  input  logic                         framer_reset,   // tx domain reset, the framer restarts
  input  logic                         group_reset,    // store group, tx side
  input  logic                         port_reset,     // a copy of group_reset for the framer's handshake
  input  logic                         epoch,          // synchronized from walk

  // completion queue
  input  logic                         entry_available,
  input  completion_t                  entry,
  output logic                         entry_next,
  output logic                         entry_rewind,
  output logic                         entry_done,
  input  logic                         entry_at_done,

  // page chain links
  output page_t                        link_page,
  input  page_t                        link_next,      // two cycles after the page

  // page memory read port
  output logic [2:0]                   read_bank,
  output line_t                        read_line,
  input  logic [1:0][WORD_BITS-1:0]    read_data,

  // pages returned to walk
  output logic                         freed_valid,
  output page_t                        freed_page,
  input  logic                         freed_full,
  input  logic [4:0]                   freed_level,

  // framer
  output logic                         cb_valid,
  output cb_header_t                   cb_header,
  input  logic                         cb_ready,
  output logic                         word_valid,
  output logic [69:0]                  word_data,
  output logic                         word_last,
  output logic                         word_abort,
  input  logic                         word_ready
);

  localparam int LATENCY     = 7;        // issue to funnel
  localparam int FIFO_LOG2   = 4;
  localparam int FIFO_DEPTH  = 1 << FIFO_LOG2;

  typedef enum logic [2:0] {
    IDLE, LOAD, DIVIDE, BLOCK, ROWS, FLUSH, CHAIN, FINISH
  } state_t;

  typedef enum logic [1:0] {
    SLOT_HEADER, SLOT_PAIR, SLOT_FLUSH, SLOT_CUT
  } slot_kind_t;

  typedef struct packed {
    slot_kind_t  kind;
    cb_header_t  header;
    logic [3:0]  fill;         // LLRs held in the funnel before this slot
    logic [4:0]  fill_end;     // fill plus the LLRs of a pair
    logic [3:0]  fill_after;
    logic [13:0] fill_mask;    // lanes below that fill, filled in a stage after the issue
    logic [13:0] after_mask;   // lanes below the fill after this slot
    logic [13:0] count_mask;   // lanes that the pair's LLRs reach once rotated by fill
    logic        emit;         // the pair completes a word
    logic        block_last;   // last pair of the CB
    logic        cb_final;     // the item ends the CB on the link
    logic        entry_end;    // and the entry
  } slot_t;

  typedef struct packed {
    logic        is_header;
    logic        cb_final;
    logic        entry_end;
    logic        last;
    logic        cut;
    logic [69:0] payload;      // cb_header_t in the low bits for a header
  } item_t;

  // EPOCH AND CUT FRAME
  logic       tx_epoch;
  logic [7:0] delivered;      // CBs of the oldest entry already on the link
  logic in_frame;
  logic cut_pending;

  initial tx_epoch = 1'b0;

  always_ff @(posedge clock) begin
    if (hard_reset)       tx_epoch <= 1'b0;
    else if (group_reset) tx_epoch <= epoch;
  end

  // ISSUE
  state_t      state;
  logic        loading;        // state is LOAD
  /* verilator lint_off UNUSEDSIGNAL */
  completion_t current;        // first_page goes to block_page from the entry itself
  /* verilator lint_on UNUSEDSIGNAL */
  logic        stale;          // the entry is of an earlier epoch, registered
  logic        chain_unread;   // its pages past the data CBs go back unread, registered
  logic [7:0]  block;          // CB of the entry being issued
  logic [7:0]  block_first;    // CB that a load starts at, registered
  logic        finished;       // the last state was FINISH
  logic [7:0]  block_total;    // kept from the loaded entry
  logic [7:0]  block_final;    // block_total - 1
  logic        block_ready;    // the flags below belong to block
  logic        block_more;
  logic        block_aborted;
  logic        block_end;
  logic [16:0] divide_value;
  logic [4:0]  divide_step;
  logic        divide_last;    // DIVIDE ends in this cycle, registered
  logic [1:0]  divide_remainder;
  logic [17:0] res_short;
  logic [17:0] res_long;
  logic [17:0] e_long;
  logic [17:0] res_block;
  logic [17:0] e_block;
  logic [7:0]  cb_index;
  logic [3:0]  row;
  logic [17:0] remaining;
  logic [4:0]  row_base;
  page_t       page;
  page_t       block_page;
  logic [4:0]  reserved;       // FIFO places taken by items and slots in flight
  logic        freed_room;
  (* keep *) logic places_room;   // the output FIFO has room for an issue
  (* keep *) logic pages_room;    // the freed-page FIFO has room, unregistered
  logic        issue;          // registered
  slot_t       slot;
  logic        free_now;
  page_t       free_page;
  logic [4:0]  word_index;
  logic        last_row;       // row == qm - 1
  logic        last_pair;      // remaining <= 14
  logic [3:0]  pair_count_kept; // pair_count, kept
  logic        link_settle;
  logic        link_valid;     // link_next belongs to page
  logic        res_block_small;  // res_block_held <= 14
  logic        res_block_short;  // res_block_held <= 28
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0] remaining_under_43;   // negative while remaining <= 42
  logic [18:0] res_block_under_15;
  logic [18:0] res_block_under_29;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0] res_block_held;
  logic [17:0] e_block_held;
  logic        block_steady;
  logic        page_is_last;   // page == chain_last, valid with link_valid
  logic        page_end;       // the next pair starts a new page
  logic        pair_ends_page; // last_pair || page_end, kept
  logic        chain_take;     // a page of the unread chain is freed, registered
  logic [3:0]  pair_count;
  logic        remaining_small; // remaining <= 28, kept
  logic        last_row_step;   // row + 2 == qm, kept
  logic        page_end_step;   // row_base + 3 qm > 32, kept
  // decoded from the loaded entry's Qm
  logic signed [6:0] row_limit;     // 32 - 4 qm, for the next page_end_step
  logic [3:0]  qm_less_three;
  logic [1:0]  qm_shift;            // log2 qm, 0 for 6
  logic        qm_six;
  logic        qm_one;
  logic        page_end_first;      // page_end_at(0, qm)
  logic        last_row_first;      // last_row_at(0, qm)

  assign e_long   = current.e_short + (18'(current.qm) << current.two_layers);
  assign e_block  = (cb_index < current.cb_short_count) ? current.e_short : e_long;
  assign res_block = (cb_index < current.cb_short_count) ? res_short : res_long;

  assign word_index = row_base + 5'(row);
  assign pair_count = pair_count_kept;
  assign link_page  = page;

  function automatic logic page_end_at(input logic [4:0] base, input logic [3:0] qm);
    return 6'(base) + 6'(qm) + (6'(qm) << 1) > 6'(HALF_WORDS);
  endfunction

  function automatic logic last_row_at(input logic [3:0] row_now, input logic [3:0] qm);
    return 5'(row_now) + 5'd2 == 5'(qm);
  endfunction

  // The funnel's fill level depends only on the LLR counts, so it is worked
  // out here and travels with the slot.
  logic [3:0] fill_track;
  logic [4:0] fill_total;
  logic [3:0] fill_next;

  assign fill_total = 5'(fill_track) + 5'(pair_count);
  assign fill_next  = (fill_total >= 5'd14) ? 4'(fill_total - 5'd14) : 4'(fill_total);

  always_comb begin
    slot     = '0;
    free_now = 1'b0;
    free_page = page;

    slot.header.slot      = current.slot;
    slot.header.ue        = current.ue;
    slot.header.cb        = cb_index;
    slot.header.stream    = STREAM_DATA;
    slot.header.qm        = current.qm;
    slot.header.e         = e_block_held;
    slot.header.timestamp = current.timestamp;
    slot.header.aborted   = block_aborted;
    slot.entry_end        = block_end;
    slot.fill             = fill_track;
    slot.fill_end         = fill_total;
    slot.fill_after       = fill_next;

    case (state)
      BLOCK: if (issue) begin
        slot.kind     = SLOT_HEADER;
        slot.cb_final = slot.header.aborted;
      end
      ROWS: if (issue) begin
        slot.kind       = SLOT_PAIR;
        slot.emit       = fill_total >= 5'd14;
        slot.block_last = last_pair && last_row;
        slot.cb_final   = slot.block_last;
        slot.entry_end  = slot.entry_end && slot.block_last;
        free_now        = last_row && (last_pair || page_end);
      end
      FLUSH: if (issue) begin
        slot.kind      = SLOT_FLUSH;
        slot.cb_final  = 1'b1;
      end
      CHAIN: free_now = chain_take;
      IDLE: if (issue) begin
        slot.kind = SLOT_CUT;
      end
      default: ;
    endcase
  end

  // The page's last line reaches its EBR in the same cycle as the page enters
  // the freed-page FIFO, and walk sees the page only after that FIFO's pointer
  // has crossed, so the read always comes first.
  logic  [1:0] free_delay;
  page_t [1:0] free_page_delay;

  always_ff @(posedge clock) begin
    if (group_reset) begin
      free_delay <= '0;
    end else begin
      free_delay <= {free_delay[0], free_now};
    end
    free_page_delay <= {free_page_delay[0], free_page};
  end

  assign freed_valid = free_delay[1];
  assign freed_page  = free_page_delay[1];

  // read address, registered in front of the EBR
  always_ff @(posedge clock) begin
    read_bank <= word_index[2:0];
    read_line <= {page, word_index[4:3]};
  end

  always_ff @(posedge clock) begin
    if (group_reset) begin
      fill_track <= '0;
    end else if (issue && slot.kind == SLOT_PAIR) begin
      fill_track <= fill_next;
    end else if (issue && slot.kind == SLOT_FLUSH) begin
      fill_track <= '0;
    end
  end


  // PAGE
  // The page has its own register with its loads decoded beside the state
  // machine, so the load does not wait on the machine's decisions. The terms
  // are kept as nets of their own, so that synthesis does not chain them.
  logic            page_turn;         // an issue in this cycle takes a new page
  logic            chain_start;       // BLOCK moves on to CHAIN, registered
  (* keep *) logic page_from_link;    // a new page is the link of this one
  logic            page_load;

  assign page_from_link   = state == CHAIN || (state == ROWS && !last_pair);
  assign page_load        = (issue && page_turn) || chain_start || (chain_take && !page_is_last);

  // Whether an issue takes a new page is registered from the values that
  // the state machine will hold in the next cycle. It is needed only with
  // an issue, and an issue in BLOCK follows a cycle in which the CB and its
  // flags held still.
  always_ff @(posedge clock) begin
    case (state)
      BLOCK:   page_turn <= issue ? res_block_small : !block_aborted;
      ROWS:    page_turn <= !issue    ? pair_ends_page
                          : last_pair ? res_block_small && !last_row
                          :             remaining_small || (!page_end && page_end_step);
      default: page_turn <= 1'b0;
    endcase
  end

  // BLOCK's flags hold still once it has waited, so the cycle in which it
  // moves on to CHAIN is the one after its wait ends with no CB left.
  always_ff @(posedge clock) begin
    chain_start <= !group_reset && state == BLOCK && block_steady && !block_ready && !block_more && chain_unread;
  end

  // A page of the unread chain is freed in the cycle in which the room and
  // the link are first seen, but the decision is registered from the values
  // that give them, so that the free and the page load start at a flop. In
  // CHAIN only a take loads the page, so the take's own register stands for
  // the load. The take of the last page ends CHAIN.
  always_ff @(posedge clock) begin
    if (group_reset) chain_take <= 1'b0;
    else             chain_take <= state == CHAIN && !chain_take && pages_room && link_settle;
  end

  // The link of a new page arrives two cycles after it.
  always_ff @(posedge clock) begin
    if (group_reset) begin
      link_settle <= 1'b0;
      link_valid  <= 1'b0;
    end else begin
      link_settle <= !page_load;
      link_valid  <= link_settle && !page_load;
    end
  end

  // The chain of unread pages starts at block_page too, which holds the
  // entry's first page until a CB has been read and the page after the
  // last CB's chain from then on.
  always_ff @(posedge clock) begin
    if (page_load) page <= page_from_link ? link_next : block_page;
  end

  // The CB flags are registered, and BLOCK waits a cycle after the block
  // changes so that they are never stale.
  always_ff @(posedge clock) begin
    block_more    <= block != block_total;
    block_aborted <= stale || block >= current.data_count;
    block_end     <= block == block_final;
  end

  // The entry and its first page are taken from a flag of their own, so the
  // wide loads do not wait on the state decode. A group reset cancels the
  // load, as it does the rest of LOAD. The next CB's first page is taken a
  // cycle after the last pair, from a register. The link read still shows
  // it then, because it lags the page by two cycles and the last pair
  // waited for a page that had held for two, and nothing reads block_page
  // before BLOCK has waited.
  logic rows_left;       // ROWS moved on to FLUSH in the last cycle

  always_ff @(posedge clock) rows_left <= issue && state == ROWS && last_pair && last_row && !group_reset;

  always_ff @(posedge clock) begin
    if (loading && !group_reset) current <= entry;
  end

  // The queue's pointers do not move between IDLE's decision and LOAD,
  // except that the done pointer can reach the issue pointer, and then the
  // count of CBs delivered has already been cleared.
  always_ff @(posedge clock) block_first <= entry_at_done ? delivered : '0;

  // The queue takes a copy of its own, which is placed beside its pointers.
  (* keep *) always_ff @(posedge clock) begin
    if (group_reset) entry_next <= 1'b0;
    else             entry_next <= state == FINISH;
  end

  always_ff @(posedge clock) begin
    if (loading && !group_reset)        block_page <= entry.first_page;
    else if (rows_left)                  block_page <= link_next;
  end

  always_ff @(posedge clock) begin
    if (group_reset) begin
      state        <= IDLE;
      loading      <= 1'b0;
      finished     <= 1'b0;
      block_ready  <= 1'b0;
      block_steady <= 1'b0;
    end else begin
      loading      <= 1'b0;
      finished     <= 1'b0;
      block_steady <= 1'b1;
      block_ready  <= block_steady;
      case (state)
        IDLE: begin
          if (!cut_pending && entry_available && !finished) begin
            state   <= LOAD;
            loading <= 1'b1;
          end
        end

        LOAD: begin
          block        <= block_first;
          block_steady <= 1'b0;
          block_ready  <= 1'b0;
          last_pair   <= 1'b0;
          pair_count_kept <= 4'd14;
          divide_step <= '1;
          state       <= DIVIDE;
        end

        // The row length is set up from the registered entry. E / 6 is taken
        // as (E / 2) / 3, one quotient bit a cycle, shifted in.
        DIVIDE: begin
          logic [2:0] partial;
          logic       quotient;
          partial  = {divide_remainder, divide_value[16]};
          quotient = partial >= 3'd3;
          divide_step <= divide_step + 1'b1;
          if (divide_step == '1) begin
            // the Qm flags settle, and the CB index is counted from here
            cb_index <= current.cb_first + block;
          end else if (divide_step == '0) begin
            divide_value     <= current.e_short[17:1];
            divide_remainder <= '0;
            res_short        <= current.e_short >> qm_shift;
          end else begin
            divide_value     <= divide_value << 1;
            res_short        <= {res_short[16:0], quotient};
            divide_remainder <= quotient ? 2'(partial - 3'd3) : 2'(partial);
            if (divide_step == 5'd17) res_short <= {1'b0, res_short[15:0], quotient};
          end
          if (divide_last) begin
            state        <= BLOCK;
            block_steady <= 1'b0;
            block_ready  <= 1'b0;
          end
        end

        // An issue in BLOCK always has the CB flags ready and a CB left, as
        // the check of the registered issue states.
        BLOCK: begin
          if (issue) begin
            if (block_aborted) begin
              block        <= block + 1'b1;
              cb_index     <= cb_index + 1'b1;
              block_steady <= 1'b0;
              block_ready  <= 1'b0;
            end else begin
              state           <= ROWS;
              row             <= '0;
              last_row        <= qm_one;
              last_row_step   <= last_row_first;
              row_base        <= '0;
              page_end        <= 1'b0;
              page_end_step   <= page_end_first;
              remaining       <= res_block_held;
              remaining_small <= res_block_short;
              last_pair       <= res_block_small;
              pair_ends_page  <= res_block_small;
              pair_count_kept <= res_block_small ? res_block_held[3:0] : 4'd14;
            end
          end else if (block_ready && !block_more) begin
            state <= chain_unread ? CHAIN : FINISH;
          end
        end

        ROWS: begin
          if (issue) begin
            if (last_pair) begin
              row_base        <= '0;
              page_end        <= 1'b0;
              page_end_step   <= page_end_first;
              remaining       <= res_block_held;
              remaining_small <= res_block_short;
              last_pair       <= res_block_small;
              pair_ends_page  <= res_block_small;
              pair_count_kept <= res_block_small ? res_block_held[3:0] : 4'd14;
              row             <= row + 1'b1;
              last_row        <= last_row_step;
              last_row_step   <= row == qm_less_three;
              if (last_row) state <= FLUSH;
            end else begin
              remaining       <= remaining - 18'd14;
              remaining_small <= remaining_under_43[18];
              last_pair       <= remaining_small;
              pair_ends_page  <= remaining_small || (!page_end && page_end_step);
              pair_count_kept <= remaining_small ? remaining[3:0] + 4'd2 : 4'd14;
              if (page_end) begin
                row_base      <= '0;
                page_end      <= 1'b0;
                page_end_step <= page_end_first;
              end else begin
                row_base      <= row_base + 5'(current.qm);
                page_end      <= page_end_step;
                page_end_step <= 7'(row_base) > row_limit;
              end
            end
          end
        end

        FLUSH: begin
          if (issue) begin
            block        <= block + 1'b1;
            cb_index     <= cb_index + 1'b1;
            block_steady <= 1'b0;
            block_ready  <= 1'b0;
            state        <= BLOCK;
          end
        end

        CHAIN: begin
          if (chain_take && page_is_last) state <= FINISH;
        end

        FINISH: begin
          finished <= 1'b1;
          state    <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign res_long = res_short + (current.two_layers ? 18'd2 : 18'd1);

  // DIVIDE ends at step 0, or at step 17 for Qm 6, and the flag is set a
  // step ahead from Qm as loaded, so the state change takes a register.
  always_ff @(posedge clock) begin
    divide_last <= state == DIVIDE && ((divide_step == '1 && current.qm != 4'd6) || divide_step == 5'd16);
  end

  // The Qm flags, the CB count and the epoch test are decoded from the
  // loaded entry, and DIVIDE waits a cycle for them. The epoch flags reach
  // the CB flags a cycle later still, which BLOCK's wait covers.
  always_ff @(posedge clock) begin
    row_limit      <= 7'sd32 - 7'(current.qm << 2);
    qm_less_three  <= current.qm - 4'd3;
    qm_shift       <= current.qm == 4'd2 ? 2'd1 : current.qm == 4'd4 ? 2'd2 : current.qm == 4'd8 ? 2'd3 : 2'd0;
    qm_six         <= current.qm == 4'd6;
    qm_one         <= current.qm == 4'd1;
    page_end_first <= page_end_at('0, current.qm);
    last_row_first <= last_row_at('0, current.qm);
    stale          <= current.epoch != tx_epoch;
    chain_unread   <= current.chain_free && current.epoch == tx_epoch;
    block_total    <= current.data_count + current.abort_count;
    block_final    <= current.data_count + current.abort_count - 1'b1;
  end

  // The compares with a constant are taken from the borrow of a
  // subtraction, so that they map to a carry chain and not to a chain of
  // LUTs.
  assign remaining_under_43 = {1'b0, remaining} - 19'd43;
  assign res_block_under_15 = {1'b0, res_block_held} - 19'd15;
  assign res_block_under_29 = {1'b0, res_block_held} - 19'd29;

  // The row length of a block is registered twice, and BLOCK waits two
  // cycles after the block or the row length changes.
  always_ff @(posedge clock) begin
    res_block_held  <= res_block;
    e_block_held    <= e_block;
    res_block_small <= res_block_under_15[18];
    res_block_short <= res_block_under_29[18];
    page_is_last    <= page == current.chain_last;
  end

  // PIPELINE TO THE FUNNEL
  slot_t [LATENCY-1:0] slot_delay;
  slot_t               slot_masked;

  always_comb begin
    slot_masked = slot_delay[0];
    for (int lane = 0; lane < 14; lane++) begin
      slot_masked.fill_mask[lane]   = 4'(lane) < slot_delay[0].fill;
      slot_masked.after_mask[lane]  = 4'(lane) < slot_delay[0].fill_after;
      slot_masked.count_mask[lane]  = slot_delay[0].kind == SLOT_PAIR
                                   && ((4'(lane) >= slot_delay[0].fill && 5'(lane) < slot_delay[0].fill_end)
                                       || 5'(lane + 14) < slot_delay[0].fill_end);
    end
  end
  logic  [LATENCY-1:0] slot_valid;

  always_ff @(posedge clock) begin
    if (group_reset) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= {slot_valid[LATENCY-2:0], issue};
    end
    slot_delay <= {slot_delay[LATENCY-2:1], slot_masked, slot};
  end

  // FUNNEL
  // Rows rarely end on a word, so each pair of words is rotated onto the LLRs
  // left over from the last one. The rotation is registered halfway, with
  // the merge controls, and finished in the merge. Only a pair's lanes are
  // rotated, the others are cleared, so the merge can OR a header into the
  // same lanes.
  /* verilator lint_off UNUSEDSIGNAL */
  slot_t                funnel_slot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 funnel_valid;
  logic [13:0][4:0]     chunk;
  logic [13:0][4:0]     rotated;
  logic                 merge_valid;
  logic                 merge_drop;      // the merge writes no item
  logic                 merge_write;     // and the merge writes one
  logic [1:0]           merge_fill;      // the upper bits of the pair's fill
  logic [13:0]          merge_count_mask;
  logic [13:0][4:0]     accumulator;
  logic [13:0][4:0]     accumulator_next;
  logic                 item_write;
  item_t                item;

  assign funnel_slot  = slot_delay[LATENCY-1];
  assign funnel_valid = slot_valid[LATENCY-1];

  // The rotation is a barrel of four 2:1 stages (by 1, 2, 4 and 8 lanes,
  // modulo 14), and the lanes past the pair's LLRs are cleared at its end.
  // The first two stages turn the words as they arrive from the page memory,
  // which is placed away from the reader, and the last two are in the merge.
  logic [4:0][13:0][4:0] turned;
  logic [13:0][4:0]      turned_half;

  always_comb begin
    for (int lane = 0; lane < 7; lane++) begin
      chunk[lane]     = read_data[0][5*lane +: 5];
      chunk[lane + 7] = read_data[1][5*lane +: 5];
    end
  end

  assign turned[0] = chunk;

  for (genvar stage = 0; stage < 4; stage++) begin : g_turn
    logic [13:0][4:0] from;
    logic             by;

    if (stage < 2) begin : g_early
      assign from = turned[stage];
      assign by   = funnel_slot.fill[stage];
    end else if (stage == 2) begin : g_half
      assign from = turned_half;
      assign by   = merge_fill[0];
    end else begin : g_late
      assign from = turned[stage];
      assign by   = merge_fill[1];
    end

    for (genvar lane = 0; lane < 14; lane++) begin : g_lane
      assign turned[stage+1][lane] = by ? from[(lane + 14 - (1 << stage) % 14) % 14] : from[lane];
    end
  end

  always_ff @(posedge clock) begin
    turned_half      <= turned[2];
    merge_fill       <= funnel_slot.fill[3:2];
    merge_count_mask <= funnel_slot.count_mask;
  end

  always_comb begin
    for (int lane = 0; lane < 14; lane++) rotated[lane] = merge_count_mask[lane] ? turned[4][lane] : '0;
  end

  // MERGE CONTROLS
  // Every choice of the merge is decoded from the funnel's slot and
  // registered with the first half of the rotation, so that the item and
  // the accumulator take one LUT level after the last two stages, and the
  // item's write one level from registers.
  logic [13:0]      payload_from_accumulator;
  logic [13:0]      accumulator_keep;
  logic [13:0]      accumulator_from_rotated;
  logic [69:0]      merge_header;      // the header's payload, zero for other items
  item_t            merge_flags;       // the item without its payload

  logic [13:0]      funnel_from_accumulator;
  logic [13:0]      funnel_keep;
  logic [13:0]      funnel_from_rotated;
  logic [69:0]      funnel_header;
  item_t            funnel_flags;
  logic             funnel_write;

  always_comb begin
    funnel_from_accumulator = '0;
    funnel_keep             = '1;
    funnel_from_rotated     = '0;
    funnel_header           = '0;
    funnel_flags            = '0;
    funnel_flags.cb_final   = funnel_slot.cb_final;
    funnel_flags.entry_end  = funnel_slot.entry_end;
    funnel_write            = 1'b0;

    if (funnel_valid) begin
      case (funnel_slot.kind)
        SLOT_HEADER: begin
          funnel_write           = 1'b1;
          funnel_flags.is_header = 1'b1;
          funnel_header          = 70'(funnel_slot.header);
        end
        SLOT_PAIR: begin
          funnel_write = funnel_slot.emit;
          if (funnel_slot.emit) begin
            funnel_from_accumulator = funnel_slot.fill_mask;
            funnel_keep             = '0;
            funnel_from_rotated     = funnel_slot.after_mask;
            funnel_flags.last       = funnel_slot.block_last && funnel_slot.after_mask == '0;
          end else begin
            funnel_keep             = funnel_slot.fill_mask;
            funnel_from_rotated     = '1;
          end
          funnel_flags.cb_final  = funnel_flags.last;
          funnel_flags.entry_end = funnel_slot.entry_end && funnel_flags.last;
        end
        SLOT_FLUSH: begin
          funnel_write            = funnel_slot.fill_mask[0];
          funnel_from_accumulator = '1;
          funnel_keep             = '0;
          funnel_flags.last       = 1'b1;
        end
        SLOT_CUT: begin
          funnel_write           = 1'b1;
          funnel_flags.last      = 1'b1;
          funnel_flags.cut       = 1'b1;
          funnel_flags.cb_final  = 1'b0;
          funnel_flags.entry_end = 1'b0;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (group_reset) begin
      merge_valid      <= 1'b0;
      merge_drop       <= 1'b0;
      merge_write      <= 1'b0;
      accumulator_keep <= '1;
    end else begin
      merge_valid      <= funnel_valid;
      merge_drop       <= funnel_valid && !funnel_write;
      merge_write      <= funnel_write;
      accumulator_keep <= funnel_keep;
    end
    payload_from_accumulator <= funnel_from_accumulator;
    accumulator_from_rotated <= funnel_from_rotated;
    merge_header             <= funnel_header;
    merge_flags              <= funnel_flags;
  end

  always_comb begin
    item_write   = merge_write;
    item         = merge_flags;
    item.payload = merge_header;
    for (int lane = 0; lane < 14; lane++) begin
      item.payload[5*lane +: 5] = payload_from_accumulator[lane] ? accumulator[lane]
                                                                 : rotated[lane] | merge_header[5*lane +: 5];
      accumulator_next[lane]    = accumulator_keep[lane]         ? accumulator[lane]
                                : accumulator_from_rotated[lane] ? rotated[lane] : '0;
    end
  end

  // No reset. Lanes at or above the fill are never read, and the group reset
  // clears the fill, so the first pair after it overwrites every lane.
  always_ff @(posedge clock) accumulator <= accumulator_next;

  // OUTPUT FIFO
  // The oldest item waits in a register of its own (out_item), so the
  // framer's handshake starts at flops. An item that finds the FIFO empty
  // goes straight into that register, which keeps the latency of a FIFO
  // read through its memory, and the register's load takes only the
  // framer's ready. The load leaves out port_reset, which is a copy of the
  // group reset, so an item it takes in a reset cycle is cleared with the
  // rest of the FIFO.
  item_t                 fifo_memory [FIFO_DEPTH];
  logic [FIFO_LOG2:0]    fifo_write;
  logic [FIFO_LOG2:0]    fifo_read;
  logic                  fifo_empty;
  logic                  fifo_single;    // one item held
  logic [FIFO_LOG2:0]    fifo_read_after;
  item_t                 out_item;
  logic                  out_valid;
  logic                  out_load;       // out_item is free or taken
  logic                  out_from_fifo;
  logic                  pop;

  assign fifo_single   = fifo_write == fifo_read_after;
  assign out_load      = !out_valid || (out_item.is_header ? cb_ready : word_ready);
  assign out_from_fifo = out_load && (!fifo_empty || item_write);

  always_ff @(posedge clock) begin
    if (item_write) fifo_memory[fifo_write[FIFO_LOG2-1:0]] <= item;
  end

  always_ff @(posedge clock) begin
    if (out_load) out_item <= fifo_empty ? item : fifo_memory[fifo_read[FIFO_LOG2-1:0]];
  end

  // The count of places taken moves by one signed step from the issue, the
  // drop and the framer's take, so a single adder follows them. The take
  // leaves out port_reset, because the count is cleared after every group
  // reset and no credit is taken from it in between.
  logic       taken;
  logic [1:0] reserved_step;   // -2 to +1
  logic [4:0] reserved_next;
  logic       credit;

  assign taken = out_valid && (out_item.is_header ? cb_ready : word_ready);

  always_comb begin
    case ({issue, taken, merge_drop})
      3'b100:                 reserved_step = 2'b01;
      3'b011:                 reserved_step = 2'b10;
      3'b010, 3'b001, 3'b111: reserved_step = 2'b11;
      default:                reserved_step = 2'b00;
    endcase
  end

  assign reserved_next = reserved + {{3{reserved_step[1]}}, reserved_step};

  always_ff @(posedge clock) begin
    if (group_reset) begin
      fifo_write      <= '0;
      fifo_read       <= '0;
      fifo_read_after <= (FIFO_LOG2 + 1)'(1);
      fifo_empty      <= 1'b1;
      out_valid       <= 1'b0;
    end else begin
      if (item_write) fifo_write <= fifo_write + 1'b1;
      if (out_from_fifo) begin
        fifo_read       <= fifo_read + 1'b1;
        fifo_read_after <= fifo_read_after + 1'b1;
      end
      fifo_empty <= fifo_empty ? !(item_write && !out_load) : !item_write && out_load && fifo_single;
      if (out_load) out_valid <= !fifo_empty || item_write;
    end
  end

  // The count of places is cleared from a local copy of the group reset, a
  // cycle late at both ends. The group reset clears the issue, the drop and
  // the output FIFO, so nothing is counted in the cycle after it ends.
  logic reset_local;

  (* keep *) always_ff @(posedge clock) reset_local <= group_reset;

  always_ff @(posedge clock) begin
    if (reset_local) reserved <= '0;
    else             reserved <= reserved_next;
  end

  // CREDITS
  // One register for both, taken from registers alone. The output credit
  // counts this cycle's issue and leaves out this cycle's pop and drop, so it
  // comes back a cycle later than the count, and at most 16 places are ever
  // taken. A pair's page reaches the freed-page FIFO four cycles after the
  // level that let it issue, so five places are kept for pages in flight.
  // Both terms are kept as nets, so that synthesis does not chain them.

  // Below 14 and below 15 places, written out so that no carry chain comes
  // in front of the credit.
  assign places_room = reset_local || (!reserved[4] && !(&reserved[3:1] && (issue || reserved[0])));
  assign pages_room  = !freed_full && freed_level <= 5'd11;

  always_ff @(posedge clock) begin
    if (group_reset) begin
      credit     <= 1'b0;
      freed_room <= 1'b0;
    end else begin
      credit     <= places_room && pages_room;
      freed_room <= pages_room;
    end
  end

  // ISSUE DECISION
  // Registered, so the page load, the places count and the state machine
  // start from a flop. The next cycle's decision is taken from the values
  // that the state machine's registers will hold then, which are known in
  // this cycle. A pair that moves on to a linked page waits while the link
  // of a page taken in the last cycle is still being read.
  // Each state's term is kept as a net of its own, and the pair's term
  // within ROWS too, so that synthesis does not chain them behind each other.
  (* keep *) logic rows_after_pair;   // ROWS, a pair issued in this cycle
  (* keep *) logic rows_after_wait;   // ROWS, none issued
  (* keep *) logic issue_rows;
  (* keep *) logic issue_block;
  (* keep *) logic issue_other;

  always_comb begin
    if (last_pair)     rows_after_pair = last_row || !(res_block_small && last_row_step);
    else if (page_end) rows_after_pair = !(remaining_small && last_row);
    else               rows_after_pair = link_settle || !(remaining_small ? last_row : page_end_step);
  end

  assign rows_after_wait = link_settle || !(last_pair ? last_row : page_end);
  assign issue_rows      = state == ROWS && (issue ? rows_after_pair : rows_after_wait);
  assign issue_block     = state == BLOCK && (issue ? !block_aborted && !(res_block_small && qm_one)
                                                    : block_steady && block_more);
  assign issue_other     = (state == FLUSH && !issue)
                        || ((state == FINISH || (state == IDLE && !issue)) && cut_pending && !framer_reset && !hard_reset);

  always_ff @(posedge clock) begin
    if (group_reset) issue <= 1'b0;
    else             issue <= credit && (issue_rows || issue_block || issue_other);
  end

`ifndef SYNTHESIS
  // The checks below start at the first group reset, because the reader's
  // registers and the group reset itself power up with arbitrary values.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clock) if (group_reset) checks_armed <= 1'b1;

  // The registered issue must equal the decision taken from this cycle's
  // registers, outside a group reset.
  logic room;
  logic issue_now;

  always_ff @(posedge clock) room <= credit;

  always_comb begin
    case (state)
      BLOCK:   issue_now = block_ready && block_more && room;
      ROWS:    issue_now = room && (link_valid || !(last_pair ? last_row : page_end));
      FLUSH:   issue_now = room;
      IDLE:    issue_now = cut_pending && room;
      default: issue_now = 1'b0;
    endcase
  end

  always_ff @(posedge clock) begin
    if (checks_armed && !group_reset && issue != issue_now)
      $error("store_read: the registered issue differs from the decision");
  end

  // The kept row flags must agree with their fields.
  always_ff @(posedge clock) begin
    if (checks_armed && !group_reset && state == ROWS
        && (remaining_small != (remaining <= 18'd28) || pair_count_kept != (last_pair ? 4'(remaining) : 4'd14)
            || last_row_step != last_row_at(row, current.qm) || page_end_step != page_end_at(row_base, current.qm)))
      $error("store_read: a kept row flag disagrees with its field");
  end

  // The link taken a cycle after the last pair must be the one that the
  // last pair waited for.
  page_t link_before;

  always_ff @(posedge clock) link_before <= link_next;

  always_ff @(posedge clock) begin
    if (checks_armed && !group_reset && rows_left && link_next != link_before)
      $error("store_read: the link moved before the next CB's first page was taken");
  end

  always_ff @(posedge clock) begin
    if (checks_armed && !group_reset && chain_start != (state == BLOCK && block_ready && !block_more && chain_unread))
      $error("store_read: the registered start of CHAIN disagrees with the CB flags");
  end

  always_ff @(posedge clock) begin
    if (checks_armed && !group_reset && state == CHAIN && chain_take != (freed_room && link_valid))
      $error("store_read: the registered take of the unread chain disagrees with the room and the link");
  end

  always_ff @(posedge clock) begin
    if (checks_armed && !group_reset && issue
        && page_turn != ((state == BLOCK && !block_aborted) || (state == ROWS && (last_pair || page_end))))
      $error("store_read: the registered page turn disagrees with the state");
  end

  always_ff @(posedge clock) begin
    if (checks_armed && !group_reset && state == ROWS && pair_ends_page != (last_pair || page_end))
      $error("store_read: the kept page end of the pair disagrees with its flags");
  end

  // The epoch flags are a cycle behind the entry, and BLOCK reads them only
  // after its wait.
  always_ff @(posedge clock) begin
    if (checks_armed && !group_reset && state == BLOCK
        && (stale != (current.epoch != tx_epoch) || chain_unread != (current.chain_free && current.epoch == tx_epoch)))
      $error("store_read: a kept epoch flag disagrees with the entry");
  end

  // The single step must equal the issue less the pop and the drop.
  always_ff @(posedge clock) begin
    if (checks_armed && !group_reset && reserved_next != reserved + 5'(issue) - 5'(pop) - 5'(merge_drop))
      $error("store_read: the step of the count of places disagrees with the issue, pop and drop");
  end

  always_ff @(posedge clock) begin
    if (checks_armed && reset_local && !group_reset && (issue || pop || merge_drop))
      $error("store_read: the count of places changes in the cycle after a group reset");
  end

  always_ff @(posedge clock) begin
    if (checks_armed && !group_reset && merge_drop != (merge_valid && !item_write))
      $error("store_read: the registered drop disagrees with the merge");
  end

  always_ff @(posedge clock) begin
    if (checks_armed && !group_reset && item_write && fifo_write - fifo_read == (FIFO_LOG2 + 1)'(FIFO_DEPTH) && !out_from_fifo)
      $error("store_read: output FIFO overflow");
  end

  // The output register holds an item exactly when the FIFO of one memory
  // without it would, and the FIFO is empty while the register is.
  always_ff @(posedge clock) begin
    if (checks_armed && !group_reset && !out_valid && !fifo_empty)
      $error("store_read: the output register is empty while the FIFO holds items");
  end

  always_ff @(posedge clock) begin
    if (checks_armed && !group_reset && state == DIVIDE
        && divide_last != ((divide_step == '0 && !qm_six) || divide_step == 5'd17))
      $error("store_read: the registered end of DIVIDE disagrees with its step");
  end

  always_ff @(posedge clock) begin
    if (checks_armed && !group_reset && state == LOAD && block_first != (entry_at_done ? delivered : '0))
      $error("store_read: the registered first CB disagrees with the queue");
    if (checks_armed && entry_next != finished)
      $error("store_read: the queue's copy of the step disagrees with the state");
  end

  always_ff @(posedge clock) begin
    if (checks_armed && !group_reset && loading != (state == LOAD))
      $error("store_read: the load flag disagrees with the state");
  end

  always_ff @(posedge clock) begin
    if (checks_armed && !group_reset && (state == BLOCK || state == ROWS || state == FLUSH)
        && cb_index != current.cb_first + block)
      $error("store_read: the kept CB index disagrees with the block");
  end
`endif

  always_comb begin
    cb_valid   = !port_reset && out_valid && out_item.is_header;
    cb_header  = cb_header_t'(out_item.payload[$bits(cb_header_t)-1:0]);
    word_valid = !port_reset && out_valid && !out_item.is_header;
    word_data  = out_item.payload;
    word_last  = out_item.last;
    word_abort = out_item.cut;
    pop        = (cb_valid && cb_ready) || (word_valid && word_ready);
  end

  // DELIVERY
  // The oldest entry leaves the queue once its last CB is on the link. The
  // count of its CBs already sent survives a group reset, so that only the
  // rest are sent again as aborts.
  always_ff @(posedge clock) begin
    if (hard_reset) begin
      delivered <= '0;
    end else if (pop && out_item.cb_final) begin
      delivered <= out_item.entry_end ? '0 : delivered + 1'b1;
    end
  end

  // The queue learns of a delivered entry a cycle after the framer takes its
  // last item, so the framer's ready does not reach the queue's pointers. The
  // rewind adds the registered count, and no entry is loaded from the done
  // pointer in that cycle, because an entry is issued in full before its
  // last item can leave.
  always_ff @(posedge clock) begin
    if (hard_reset) entry_done <= 1'b0;
    else            entry_done <= pop && out_item.cb_final && out_item.entry_end;
  end

  assign entry_rewind = group_reset;

  always_ff @(posedge clock) begin
    if (framer_reset) begin
      in_frame <= 1'b0;
    end else if (cb_valid && cb_ready && !cb_header.aborted) begin
      in_frame <= 1'b1;
    end else if (word_valid && word_ready && word_last) begin
      in_frame <= 1'b0;
    end
  end

  // A CB cut by a group reset gets one more word, with word_abort, if the
  // framer itself was not reset.
  always_ff @(posedge clock) begin
    if (framer_reset || hard_reset) cut_pending <= 1'b0;
    else if (group_reset)           cut_pending <= in_frame;
    else if (state == IDLE && issue) cut_pending <= 1'b0;
  end

endmodule
