// Layer demap: path split, CP-OFDM compaction and codeword indices.
module pusch_layer_demap
  import pusch_pkg::*;
  import walker_pkg::*;
(
  input  logic          clock,
  input  logic          reset,

  // walk-to-core FIFO, first-word fall-through
  input  core_word_t    fifo_data,
  input  logic          fifo_empty,
  output logic          fifo_read,

  // transform-precoded entries and their tokens
  output logic          idft_valid,
  output walk_entry_t   idft_entry,

  // CP-OFDM entries and their tokens
  output logic          bypass_valid,
  output symbol_entry_t bypass_entry
);

  typedef enum logic [1:0] {
    STEP_DATA,
    STEP_FLUSH,
    STEP_TOKEN
  } step_t;

  walk_entry_t entry;
  logic        word_valid;
  logic        to_idft;
  logic        is_abort;
  step_t       step;
  step_t       step_next;
  logic        done;
  logic        emit_pair;
  logic        emit_single;

  // INPUT REGISTERS
  // The word in work and one spare wait in registers ahead of the decision,
  // so the read strobe to the FIFO comes from a register and not from the
  // FIFO's own data.
  core_word_t  word;
  core_word_t  spare;
  logic        spare_valid;
  logic        take;
  logic        load;

  assign take      = !fifo_empty && !spare_valid;
  assign fifo_read = take;
  assign load      = !word_valid || done;

  always_ff @(posedge clock) begin
    if (reset) begin
      word_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (load) begin
      word_valid  <= spare_valid || take;
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (load)      word  <= spare_valid ? spare : fifo_data;
    else if (take) spare <= fifo_data;
  end

  assign entry      = word.entry;
  assign to_idft    = entry.transform_precoding;
  assign is_abort   = entry.token && !entry.good;

  // LEFTOVER RE
  // A CP-OFDM entry with one kept RE waits here for the next one of its frame.
  logic  held_valid;
  re_t   held_re;
  sinr_t held_sinr;

  // CODEWORD INDEX PER (PARITY, UE)
  logic [4:0]  key;
  // The memory keeps each index with its two successors, so that no adder
  // follows its read.
  typedef struct packed {
    cw_index_t plus_two;
    cw_index_t plus_one;
    cw_index_t index;
  } index_set_t;

  index_set_t  index_memory [NUM_CONTEXTS];
  cw_index_t   index_base;
  cw_index_t   index_sum;
  logic        index_update;
  logic        slot_start_pending;
  logic        slot_start_now;

  // The last update is kept in a register and written to the memory a cycle
  // later, which takes the memory write off the adder path.
  logic        recent_valid;
  logic [4:0]  recent_key;
  cw_index_t   recent_index;

  // Both sums are formed before the select, so the adders run beside the
  // memory read and the key compare.
  index_set_t  memory_index;
  logic        index_start;
  logic        index_recent;

  assign key          = {entry.parity, entry.ue};
  assign memory_index = index_memory[key];
  assign index_start  = step == STEP_DATA && entry.slot_start;
  assign index_recent = recent_valid && recent_key == key;
  assign index_base   = index_start ? '0 : index_recent ? recent_index : memory_index.index;

  always_comb begin
    if (index_start)       index_sum = emit_pair ? cw_index_t'(2) : '0;
    else if (index_recent) index_sum = emit_pair ? recent_index + cw_index_t'(2)
                                     : emit_single ? recent_index + cw_index_t'(1) : recent_index;
    else                   index_sum = emit_pair ? memory_index.plus_two
                                     : emit_single ? memory_index.plus_one : memory_index.index;
  end

  always_ff @(posedge clock) begin
    if (recent_valid) index_memory[recent_key] <= '{plus_two: recent_index + cw_index_t'(2),
                                                    plus_one: recent_index + cw_index_t'(1),
                                                    index:    recent_index};
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      recent_valid <= 1'b0;
    end else if (index_update) begin
      recent_valid <= 1'b1;
      recent_key   <= key;
      recent_index <= index_sum;
    end
  end

  // STEP DECISION
  logic [1:0]  count;        // REs of this word
  logic [1:0]  total;        // with the held RE
  logic        emit_idft;
  logic        emit_token;
  logic        hold_next;
  re_t         hold_re_next;
  sinr_t       hold_sinr_next;
  logic        start_in;

  assign start_in       = slot_start_pending || (step == STEP_DATA && entry.slot_start);
  assign slot_start_now = start_in;

  always_comb begin
    count          = entry.valid[1] ? 2'd2 : entry.valid[0] ? 2'd1 : 2'd0;
    total          = count + 2'(held_valid);
    emit_idft      = 1'b0;
    emit_pair      = 1'b0;
    emit_single    = 1'b0;
    emit_token     = 1'b0;
    hold_next      = held_valid;
    hold_re_next   = held_re;
    hold_sinr_next = held_sinr;
    step_next      = STEP_DATA;
    done           = 1'b0;
    index_update   = 1'b0;

    if (word_valid) begin
      case (step)
        STEP_DATA: begin
          if (to_idft) begin
            emit_idft = 1'b1;
            done      = !word.token_follows;
            step_next = STEP_TOKEN;
          end else if (is_abort) begin
            // the slot is dropped, so a held RE is dropped too
            emit_token = 1'b1;
            hold_next  = 1'b0;
            done       = 1'b1;
          end else if (entry.token) begin
            if (held_valid) begin
              step_next = STEP_FLUSH;
            end else begin
              emit_token = 1'b1;
              done       = 1'b1;
            end
            if (entry.slot_start) index_update = 1'b1;
          end else begin
            if (total >= 2'd2) begin
              emit_pair    = 1'b1;
              index_update = 1'b1;
            end else if (entry.slot_start) begin
              index_update = 1'b1;
            end
            hold_next = total[0];
            if (count == 2'd2) begin
              hold_re_next   = entry.re[1];
              hold_sinr_next = entry.sinr[1];
            end else if (count == 2'd1) begin
              hold_re_next   = entry.re[0];
              hold_sinr_next = entry.sinr[0];
            end
            if (total[0]) step_next = STEP_FLUSH;
            else          step_next = STEP_TOKEN;
            done      = !word.token_follows;
          end
        end
        STEP_FLUSH: begin
          emit_single  = 1'b1;
          index_update = 1'b1;
          hold_next    = 1'b0;
          step_next    = STEP_TOKEN;
        end
        default: begin
          emit_idft  = to_idft;
          emit_token = !to_idft;
          done       = 1'b1;
        end
      endcase
    end
  end


  always_ff @(posedge clock) begin
    if (reset) begin
      step               <= STEP_DATA;
      held_valid         <= 1'b0;
      slot_start_pending <= 1'b0;
    end else if (word_valid) begin
      if (done) step <= STEP_DATA;
      else      step <= step_next;
      held_valid         <= hold_next;
      held_re            <= hold_re_next;
      held_sinr          <= hold_sinr_next;
      slot_start_pending <= !to_idft && start_in && !(emit_pair || emit_single || emit_token);
    end
  end

  // IDFT PATH
  always_ff @(posedge clock) begin
    if (reset) begin
      idft_valid <= 1'b0;
    end else begin
      idft_valid <= emit_idft;
    end
    idft_entry <= entry;
    if (step == STEP_DATA && word.token_follows) begin
      idft_entry.token <= 1'b0;
    end else if (step == STEP_TOKEN) begin
      idft_entry.valid      <= 2'b00;
      idft_entry.token      <= 1'b1;
      idft_entry.first      <= 1'b0;
      idft_entry.last       <= 1'b0;
      idft_entry.slot_start <= entry.slot_start && entry.valid == 2'b00;
    end
  end

  // BYPASS PATH
  always_ff @(posedge clock) begin
    if (reset) begin
      bypass_valid <= 1'b0;
    end else begin
      bypass_valid <= emit_pair || emit_single || emit_token;
    end
    bypass_entry            <= '0;
    bypass_entry.cw_index   <= index_base;
    bypass_entry.ue         <= entry.ue;
    bypass_entry.parity     <= entry.parity;
    bypass_entry.symbol     <= entry.symbol;
    bypass_entry.slot_start <= slot_start_now;
    bypass_entry.qm         <= entry.qm;
    bypass_entry.llr_scale  <= entry.llr_scale;
    bypass_entry.timestamp  <= entry.timestamp;
    bypass_entry.good       <= entry.good;
    if (emit_pair) begin
      bypass_entry.valid   <= 2'b11;
      bypass_entry.re[0]   <= held_valid ? held_re   : entry.re[0];
      bypass_entry.sinr[0] <= held_valid ? held_sinr : entry.sinr[0];
      bypass_entry.re[1]   <= held_valid ? entry.re[0]   : entry.re[1];
      bypass_entry.sinr[1] <= held_valid ? entry.sinr[0] : entry.sinr[1];
    end else if (emit_single) begin
      bypass_entry.valid   <= 2'b01;
      bypass_entry.re[0]   <= held_re;
      bypass_entry.sinr[0] <= held_sinr;
    end else begin
      bypass_entry.token <= 1'b1;
    end
  end

endmodule
