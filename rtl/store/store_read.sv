// Tx side of the store: reads released CBs row by row and hands them to the framer.
module store_read
  import pusch_pkg::*;
  import store_pkg::*;
(
  input  logic                         clock,
  input  logic                         hard_reset,     // reset_n only
  input  logic                         framer_reset,   // tx domain reset, the framer restarts
  input  logic                         group_reset,    // store group, tx side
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
  input  page_t                        link_next,

  // page memory read port
  output logic [2:0]                   read_bank,
  output line_t                        read_line,
  input  logic [1:0][WORD_BITS-1:0]    read_data,

  // pages returned to walk
  output logic                         freed_valid,
  output page_t                        freed_page,
  input  logic                         freed_full,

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

  localparam int LATENCY     = 5;        // issue to funnel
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
    logic [3:0]  count;        // LLRs of a pair
    logic [3:0]  fill;         // LLRs held in the funnel before this slot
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
  completion_t current;
  logic        stale;
  logic [7:0]  block;          // CB of the entry being issued
  logic [7:0]  block_total;
  logic [16:0] divide_value;
  logic [4:0]  divide_step;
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
  page_t       next_block_page;
  logic        data_read;      // a data CB of the entry was read
  logic [4:0]  reserved;       // FIFO places taken by items and slots in flight
  logic        room;
  logic        issue;
  slot_t       slot;
  logic        free_now;
  page_t       free_page;
  logic [4:0]  word_index;
  logic        last_row;
  logic        last_pair;
  logic        page_end;
  logic [3:0]  pair_count;

  assign stale       = current.epoch != tx_epoch;
  assign block_total = current.data_count + current.abort_count;
  assign room     = reserved < 5'(FIFO_DEPTH) && !freed_full;
  assign cb_index = current.cb_first + block;
  assign e_long   = current.e_short + (18'(current.qm) << current.two_layers);
  assign e_block  = (cb_index < current.cb_short_count) ? current.e_short : e_long;
  assign res_block = (cb_index < current.cb_short_count) ? res_short : res_long;

  assign word_index = row_base + 5'(row);
  assign last_row   = row == current.qm - 1'b1;
  assign last_pair  = remaining <= 18'd14;
  assign page_end   = 6'(row_base) + 2 * 6'(current.qm) > 6'(HALF_WORDS);
  assign pair_count = last_pair ? 4'(remaining) : 4'd14;
  assign link_page  = page;

  // The funnel's fill level depends only on the LLR counts, so it is worked
  // out here and travels with the slot.
  logic [3:0] fill_track;
  logic [4:0] fill_total;

  assign fill_total = 5'(fill_track) + 5'(pair_count);

  always_comb begin
    issue    = 1'b0;
    slot     = '0;
    free_now = 1'b0;
    free_page = page;

    slot.header.slot      = current.slot;
    slot.header.ue        = current.ue;
    slot.header.cb        = cb_index;
    slot.header.stream    = STREAM_DATA;
    slot.header.qm        = current.qm;
    slot.header.e         = e_block;
    slot.header.timestamp = current.timestamp;
    slot.header.aborted   = stale || block >= current.data_count;
    slot.entry_end        = block == block_total - 1'b1;

    case (state)
      BLOCK: if (block != block_total && room) begin
        issue         = 1'b1;
        slot.kind     = SLOT_HEADER;
        slot.cb_final = slot.header.aborted;
      end
      ROWS: if (room) begin
        issue           = 1'b1;
        slot.kind       = SLOT_PAIR;
        slot.count      = pair_count;
        slot.fill       = fill_track;
        slot.emit       = fill_total >= 5'd14;
        slot.block_last = last_pair && last_row;
        slot.cb_final   = slot.block_last;
        slot.entry_end  = slot.entry_end && slot.block_last;
        free_now        = last_row && (last_pair || page_end);
      end
      FLUSH: if (room) begin
        issue          = 1'b1;
        slot.kind      = SLOT_FLUSH;
        slot.cb_final  = 1'b1;
        slot.fill      = fill_track;
      end
      CHAIN: if (!freed_full) begin
        free_now = 1'b1;
      end
      IDLE: if (cut_pending && room) begin
        issue     = 1'b1;
        slot.kind = SLOT_CUT;
      end
      default: ;
    endcase
  end

  // The page is read in the issue cycle and returned two cycles later, well
  // before walk can write it again.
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
      fill_track <= slot.emit ? 4'(fill_total - 5'd14) : 4'(fill_total);
    end else if (issue && slot.kind == SLOT_FLUSH) begin
      fill_track <= '0;
    end
  end

  always_ff @(posedge clock) begin
    if (group_reset) begin
      state        <= IDLE;
      entry_next   <= 1'b0;
    end else begin
      entry_next <= 1'b0;
      case (state)
        IDLE: begin
          if (!cut_pending && entry_available && !entry_next) state <= LOAD;
        end

        LOAD: begin
          current      <= entry;
          block        <= entry_at_done ? delivered : '0;
          block_page   <= entry.first_page;
          data_read    <= 1'b0;
          divide_value <= entry.e_short[17:1];
          divide_step  <= '0;
          divide_remainder <= '0;
          res_short    <= entry.e_short >> (entry.qm == 4'd2 ? 1 : entry.qm == 4'd4 ? 2 :
                                            entry.qm == 4'd8 ? 3 : 0);
          state        <= (entry.qm == 4'd6) ? DIVIDE : BLOCK;
        end

        // E / 6 as (E / 2) / 3, one quotient bit a cycle
        DIVIDE: begin
          logic [2:0] partial;
          partial = {divide_remainder, divide_value[16 - divide_step]};
          res_short[16 - divide_step] <= partial >= 3'd3;
          divide_remainder <= (partial >= 3'd3) ? 2'(partial - 3'd3) : 2'(partial);
          divide_step <= divide_step + 1'b1;
          if (divide_step == 5'd16) begin
            res_short[17] <= 1'b0;
            state         <= BLOCK;
          end
        end

        BLOCK: begin
          if (block == block_total) begin
            if (current.chain_free && !stale) begin
              state <= CHAIN;
              if (data_read) page <= next_block_page;
              else           page <= current.first_page;
            end else begin
              state      <= FINISH;
            end
          end else if (issue) begin
            if (slot.header.aborted) begin
              block <= block + 1'b1;
            end else begin
              state     <= ROWS;
              row       <= '0;
              row_base  <= '0;
              remaining <= res_block;
              page      <= block_page;
            end
          end
        end

        ROWS: begin
          if (issue) begin
            if (last_pair) begin
              row_base  <= '0;
              remaining <= res_block;
              page      <= block_page;
              row       <= row + 1'b1;
              if (last_row) begin
                block_page      <= link_next;
                next_block_page <= link_next;
                data_read       <= 1'b1;
                state           <= FLUSH;
              end
            end else begin
              remaining <= remaining - 18'd14;
              if (page_end) begin
                row_base <= '0;
                page     <= link_next;
              end else begin
                row_base <= row_base + 5'(current.qm);
              end
            end
          end
        end

        FLUSH: begin
          if (issue) begin
            block <= block + 1'b1;
            state <= BLOCK;
          end
        end

        CHAIN: begin
          if (free_now) begin
            if (page == current.chain_last) state <= FINISH;
            else                            page  <= link_next;
          end
        end

        FINISH: begin
          entry_next <= 1'b1;
          state      <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign res_long = res_short + (current.two_layers ? 18'd2 : 18'd1);

  // PIPELINE TO THE FUNNEL
  slot_t [LATENCY-1:0] slot_delay;
  logic  [LATENCY-1:0] slot_valid;

  always_ff @(posedge clock) begin
    if (group_reset) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= {slot_valid[LATENCY-2:0], issue};
    end
    slot_delay <= {slot_delay[LATENCY-2:0], slot};
  end

  // FUNNEL
  // Rows rarely end on a word, so each pair of words is rotated onto the LLRs
  // left over from the last one. The rotation is registered ahead of the merge.
  slot_t                funnel_slot;
  logic                 funnel_valid;
  logic [13:0][4:0]     chunk;
  logic [13:0][4:0]     rotated;
  slot_t                merge_slot;
  logic                 merge_valid;
  logic [13:0][4:0]     merge_rotated;
  logic [13:0][4:0]     combined;
  logic [13:0][4:0]     accumulator;
  logic [13:0][4:0]     accumulator_next;
  logic [3:0]           fill_after;
  logic                 item_write;
  item_t                item;

  assign funnel_slot  = slot_delay[LATENCY-1];
  assign funnel_valid = slot_valid[LATENCY-1];

  always_comb begin
    for (int lane = 0; lane < 7; lane++) begin
      chunk[lane]     = read_data[0][5*lane +: 5];
      chunk[lane + 7] = read_data[1][5*lane +: 5];
    end
    for (int lane = 0; lane < 14; lane++) if (4'(lane) >= funnel_slot.count) chunk[lane] = '0;

    for (int lane = 0; lane < 14; lane++) begin
      int source;
      source = lane - int'(funnel_slot.fill);
      if (source < 0) source = source + 14;
      rotated[lane] = chunk[source];
    end
  end

  always_ff @(posedge clock) begin
    if (group_reset) merge_valid <= 1'b0;
    else             merge_valid <= funnel_valid;
    merge_slot    <= funnel_slot;
    merge_rotated <= rotated;
  end

  always_comb begin
    for (int lane = 0; lane < 14; lane++)
      combined[lane] = (4'(lane) < merge_slot.fill) ? accumulator[lane] : merge_rotated[lane];

    fill_after       = 4'(5'(merge_slot.fill) + 5'(merge_slot.count) - (merge_slot.emit ? 5'd14 : 5'd0));
    item_write       = 1'b0;
    item             = '0;
    item.cb_final    = merge_slot.cb_final;
    item.entry_end   = merge_slot.entry_end;
    accumulator_next = accumulator;

    if (merge_valid) begin
      case (merge_slot.kind)
        SLOT_HEADER: begin
          item_write     = 1'b1;
          item.is_header = 1'b1;
          item.payload   = 70'(merge_slot.header);
        end
        SLOT_PAIR: begin
          if (merge_slot.emit) begin
            item_write   = 1'b1;
            item.payload = combined;
            item.last    = merge_slot.block_last && fill_after == '0;
            for (int lane = 0; lane < 14; lane++)
              accumulator_next[lane] = (4'(lane) < fill_after) ? merge_rotated[lane] : '0;
          end else begin
            accumulator_next = combined;
          end
          item.cb_final  = item.last;
          item.entry_end = merge_slot.entry_end && item.last;
        end
        SLOT_FLUSH: begin
          item_write       = merge_slot.fill != '0;
          item.payload     = accumulator;
          item.last        = 1'b1;
          accumulator_next = '0;
        end
        SLOT_CUT: begin
          item_write     = 1'b1;
          item.last      = 1'b1;
          item.cut       = 1'b1;
          item.cb_final  = 1'b0;
          item.entry_end = 1'b0;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (group_reset) accumulator <= '0;
    else             accumulator <= accumulator_next;
  end

  // OUTPUT FIFO
  item_t                 fifo_memory [FIFO_DEPTH];
  logic [FIFO_LOG2:0]    fifo_write;
  logic [FIFO_LOG2:0]    fifo_read;
  logic                  fifo_empty;
  item_t                 head;
  logic                  pop;

  assign fifo_empty = fifo_write == fifo_read;
  assign head       = fifo_memory[fifo_read[FIFO_LOG2-1:0]];

  always_ff @(posedge clock) begin
    if (item_write) fifo_memory[fifo_write[FIFO_LOG2-1:0]] <= item;
  end

  always_ff @(posedge clock) begin
    if (group_reset) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      reserved   <= '0;
    end else begin
      if (item_write) fifo_write <= fifo_write + 1'b1;
      if (pop)        fifo_read  <= fifo_read + 1'b1;
      reserved <= reserved + 5'(issue) - 5'(merge_valid && !item_write) - 5'(pop);
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clock) begin
    if (!group_reset && item_write && fifo_write - fifo_read == (FIFO_LOG2 + 1)'(FIFO_DEPTH) && !pop)
      $error("store_read: output FIFO overflow");
  end
`endif

  always_comb begin
    cb_valid   = !group_reset && !fifo_empty && head.is_header;
    cb_header  = cb_header_t'(head.payload[$bits(cb_header_t)-1:0]);
    word_valid = !group_reset && !fifo_empty && !head.is_header;
    word_data  = head.payload;
    word_last  = head.last;
    word_abort = head.cut;
    pop        = (cb_valid && cb_ready) || (word_valid && word_ready);
  end

  // DELIVERY
  // The oldest entry leaves the queue once its last CB is on the link. The
  // count of its CBs already sent survives a group reset, so that only the
  // rest are sent again as aborts.
  always_ff @(posedge clock) begin
    if (hard_reset) begin
      delivered <= '0;
    end else if (pop && head.cb_final) begin
      delivered <= head.entry_end ? '0 : delivered + 1'b1;
    end
  end

  assign entry_done   = pop && head.cb_final && head.entry_end;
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
