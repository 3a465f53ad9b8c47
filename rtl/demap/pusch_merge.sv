// Merge of the IDFT output and the CP-OFDM bypass buffer in front of the demapper.
module pusch_merge
  import pusch_pkg::*;
#(
  parameter int BYPASS_BLOCKS = 3,    // rows of four 1,024 x 18 EBR, 2,048 REs each
  parameter int SINR_DEPTH    = 1024, // one EBR
  parameter int FRAME_DEPTH   = 64,   // LUT RAM
  parameter int HOLD_LEVEL    = 24,   // free entries kept for the demapper pipeline
  parameter int BYPASS_BELOW  = 64,   // store FIFO entries under which the bypass may go
  parameter int TOKEN_SPARE   = 64    // main words that only tokens may take
) (
  input  logic          clock,
  input  logic          reset,

  input  logic          bypass_valid,
  input  symbol_entry_t bypass_entry,
  output logic          bypass_overflow,   // pulse, an entry was lost
  output logic          overflow_first,    // pulse, first loss of a frame
  output logic [8:0]    overflow_tag,      // {parity, symbol, ue} with overflow_first

  input  logic          transform_valid,
  input  symbol_entry_t transform_entry,
  output logic          transform_ready,

  input  logic          store_full,        // core side of the store's FIFO
  input  logic [11:0]   store_free,        // free entries of that FIFO
  input  logic [11:0]   store_level,       // entries held in that FIFO

  output logic          out_valid,
  output symbol_entry_t out_entry,
  output logic [12:0]   bypass_level
);

  localparam int DEPTH = 1024 * BYPASS_BLOCKS;

  // BUFFER WORDS
  // An RE word holds two REs and the SINR of re[1]. The SINR of re[0] is
  // coded against the RE word before it, and a new value is pushed to the
  // SINR FIFO. The fields that are constant over a frame are pushed to the
  // frame FIFO when they change. A token word holds all its fields.
  localparam logic [1:0] SINR_LAST_LOW  = 2'd0;
  localparam logic [1:0] SINR_LAST_HIGH = 2'd1;
  localparam logic [1:0] SINR_OWN_HIGH  = 2'd2;
  localparam logic [1:0] SINR_POP       = 2'd3;

  typedef struct packed {
    logic          token;        // 0
    logic [1:0]    valid;
    re_t   [1:0]   re;
    sinr_t         sinr_high;
    logic [1:0]    sinr_low;     // source of sinr[0]
    logic          frame_pop;    // frame fields from the frame FIFO
    logic          slot_start;
  } re_word_t;

  typedef struct packed {
    logic          token;        // 1
    logic [12:0]   spare;
    logic          pair;         // decoded as two bad tokens
    cw_index_t     cw_index;
    logic [3:0]    ue;
    logic          parity;
    logic [3:0]    symbol;
    logic          slot_start;
    logic          good;
    timestamp_t    timestamp;
    logic [3:0]    qm;
    logic [7:0]    llr_scale;
  } token_word_t;

  typedef struct packed {
    logic [3:0]    ue;
    logic          parity;
    logic [3:0]    symbol;
    logic [3:0]    qm;
    logic [7:0]    llr_scale;
  } fields_t;

  typedef struct packed {
    cw_index_t     cw_index;     // of the first RE word that pops it
    fields_t       fields;
  } frame_t;

  localparam int WORD_BITS  = $bits(re_word_t);
  localparam int FRAME_BITS = $bits(frame_t);

  // ENCODE
  // The compares run in the cycle after the layer demap's register, and the
  // write follows in the next.
  re_word_t      encode_word;
  token_word_t   encode_token;
  frame_t        encode_frame;
  logic          encode_valid;
  logic          encode_is_token;
  sinr_t         encode_sinr_low;
  logic          encode_pop_sinr;

  sinr_t         last_sinr_low;
  sinr_t         last_sinr_high;
  fields_t       last_fields;
  cw_index_t     next_index;
  frame_t        entry_frame;
  logic [1:0]    sinr_code;

  assign entry_frame = '{cw_index: bypass_entry.cw_index,
                         fields: '{ue: bypass_entry.ue, parity: bypass_entry.parity, symbol: bypass_entry.symbol,
                                   qm: bypass_entry.qm, llr_scale: bypass_entry.llr_scale}};

  always_comb begin
    if (bypass_entry.sinr[0] == last_sinr_low)       sinr_code = SINR_LAST_LOW;
    else if (bypass_entry.sinr[0] == last_sinr_high) sinr_code = SINR_LAST_HIGH;
    else if (bypass_entry.sinr[0] == bypass_entry.sinr[1]) sinr_code = SINR_OWN_HIGH;
    else                                             sinr_code = SINR_POP;
  end

  always_ff @(posedge clock) begin
    if (reset) encode_valid <= 1'b0;
    else       encode_valid <= bypass_valid;

    encode_is_token             <= bypass_entry.token;
    encode_sinr_low             <= bypass_entry.sinr[0];
    encode_frame                <= entry_frame;

    encode_word.token           <= 1'b0;
    encode_word.valid           <= bypass_entry.valid;
    encode_word.re              <= bypass_entry.re;
    encode_word.sinr_high       <= bypass_entry.sinr[1];
    encode_word.sinr_low        <= sinr_code;
    encode_word.frame_pop       <= entry_frame.fields != last_fields || bypass_entry.cw_index != next_index;
    encode_word.slot_start      <= bypass_entry.slot_start;
    encode_pop_sinr             <= sinr_code == SINR_POP;

    encode_token.token          <= 1'b1;
    encode_token.spare          <= '0;
    encode_token.pair           <= 1'b0;
    encode_token.cw_index       <= bypass_entry.cw_index;
    encode_token.ue             <= bypass_entry.ue;
    encode_token.parity         <= bypass_entry.parity;
    encode_token.symbol         <= bypass_entry.symbol;
    encode_token.slot_start     <= bypass_entry.slot_start;
    encode_token.good           <= bypass_entry.good;
    encode_token.timestamp      <= bypass_entry.timestamp;
    encode_token.qm             <= bypass_entry.qm;
    encode_token.llr_scale      <= bypass_entry.llr_scale;

    if (bypass_valid && !bypass_entry.token) begin
      last_sinr_low  <= bypass_entry.sinr[0];
      last_sinr_high <= bypass_entry.sinr[1];
      last_fields    <= entry_frame.fields;
      next_index     <= bypass_entry.cw_index + cw_index_t'(2);
    end
  end

  // WRITE
  // The codes above assume that the RE word before was stored. After a lost
  // RE word, or a reset, the next one carries its own SINR and frame fields.
  // RE words leave the last TOKEN_SPARE main words to tokens, so that a full
  // buffer still passes the verdicts that abort what it lost.
  logic          main_full;
  logic          main_spare_only;
  logic          sinr_full;
  logic          frame_full;
  logic          last_lost;
  logic          force_own;
  logic          need_sinr;
  logic          need_frame;
  logic          write_main;
  logic          write_sinr;
  logic          write_frame;
  re_word_t      write_word;

  assign force_own  = last_lost && !encode_is_token;
  assign need_sinr  = !encode_is_token && (encode_pop_sinr || force_own);
  assign need_frame = !encode_is_token && (encode_word.frame_pop || force_own);
  assign write_main = encode_valid && (encode_is_token ? !main_full : !main_spare_only)
                   && !(need_sinr && sinr_full) && !(need_frame && frame_full);
  assign write_sinr = write_main && need_sinr;
  assign write_frame = write_main && need_frame;

  always_comb begin
    write_word = encode_word;
    if (force_own) begin
      write_word.sinr_low  = SINR_POP;
      write_word.frame_pop = 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      last_lost       <= 1'b1;
      bypass_overflow <= 1'b0;
    end else begin
      bypass_overflow <= encode_valid && !write_main;
      if (encode_valid && !encode_is_token) last_lost <= !write_main;
    end
  end

  // VERDICT OF A FRAME WITH A LOST ENTRY
  // A CB that lost an RE must never be released, so the next token of its
  // UE and parity is stored bad. The store acts on the second bad token of a
  // parity, so that token is decoded twice and drops the slot as a bad frame
  // does. A walker abort token is already one of a pair and is left alone.
  logic [NUM_CONTEXTS-1:0] context_lost;
  logic [4:0]              encode_context;
  logic                    token_forced;
  token_word_t             write_token;

  assign encode_context = encode_is_token ? {encode_token.parity, encode_token.ue}
                                          : {encode_frame.fields.parity, encode_frame.fields.ue};
  assign token_forced   = encode_token.good && context_lost[encode_context];

  always_comb begin
    write_token = encode_token;
    if (token_forced) begin
      write_token.good = 1'b0;
      write_token.pair = 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      context_lost <= '0;
    end else if (encode_valid) begin
      if (encode_is_token) begin
        if (write_main) context_lost[encode_context] <= 1'b0;
      end else if (!write_main) begin
        context_lost[encode_context] <= 1'b1;
      end else if (encode_word.slot_start) begin
        context_lost[encode_context] <= 1'b0;
      end
    end
  end

  // LOSS EVENTS
  // Every lost entry is counted, and the first loss after a token is logged
  // with the frame's tags.
  logic       loss;
  logic [8:0] loss_tag;
  logic [8:0] last_tag;
  logic       fresh;

  assign loss     = encode_valid && !write_main;
  assign loss_tag = encode_is_token ? {encode_token.parity, encode_token.symbol, encode_token.ue}
                                    : {encode_frame.fields.parity, encode_frame.fields.symbol, encode_frame.fields.ue};

  always_ff @(posedge clock) begin
    if (reset) begin
      fresh          <= 1'b1;
      overflow_first <= 1'b0;
    end else begin
      overflow_first <= loss && (fresh || loss_tag != last_tag);
      if (encode_valid && encode_is_token) fresh <= 1'b1;
      else if (loss)                       fresh <= 1'b0;
    end
    if (loss) last_tag <= loss_tag;
    overflow_tag <= loss_tag;
  end

  // BUFFERS
  logic [WORD_BITS-1:0]  main_head;
  logic                  main_head_valid;
  logic                  main_pop;
  logic [12:0]           main_stored;
  logic [15:0]           sinr_head;
  logic                  sinr_head_valid;
  logic                  sinr_pop;
  logic [FRAME_BITS-1:0] frame_head;
  logic                  frame_head_valid;
  logic                  frame_pop;

  logic                  main_write;
  logic                  sinr_write;
  logic                  frame_write;
  logic [WORD_BITS-1:0]  main_data;
  sinr_t                 sinr_data;
  frame_t                frame_data;

  always_ff @(posedge clock) begin
    if (reset) begin
      main_write  <= 1'b0;
      sinr_write  <= 1'b0;
      frame_write <= 1'b0;
    end else begin
      main_write  <= write_main;
      sinr_write  <= write_sinr;
      frame_write <= write_frame;
    end
    main_data  <= encode_is_token ? WORD_BITS'(write_token) : WORD_BITS'(write_word);
    sinr_data  <= encode_sinr_low;
    frame_data <= encode_frame;
  end

  merge_fifo #(.WIDTH(WORD_BITS), .DEPTH(DEPTH), .BLOCK_RAM(1), .SPARE(TOKEN_SPARE)) main_buffer (
    .clock       (clock),
    .reset       (reset),
    .write       (main_write),
    .write_data  (main_data),
    .full        (main_full),
    .spare_only  (main_spare_only),
    .stored      (main_stored),
    .head_valid  (main_head_valid),
    .head        (main_head),
    .pop         (main_pop)
  );

  merge_fifo #(.WIDTH(16), .DEPTH(SINR_DEPTH), .BLOCK_RAM(1)) sinr_buffer (
    .clock       (clock),
    .reset       (reset),
    .write       (sinr_write),
    .write_data  (sinr_data),
    .full        (sinr_full),
    .spare_only  (),
    .stored      (),
    .head_valid  (sinr_head_valid),
    .head        (sinr_head),
    .pop         (sinr_pop)
  );

  merge_fifo #(.WIDTH(FRAME_BITS), .DEPTH(FRAME_DEPTH), .BLOCK_RAM(0)) frame_buffer (
    .clock       (clock),
    .reset       (reset),
    .write       (frame_write),
    .write_data  (frame_data),
    .full        (frame_full),
    .spare_only  (),
    .stored      (),
    .head_valid  (frame_head_valid),
    .head        (frame_head),
    .pop         (frame_pop)
  );

  assign bypass_level = main_stored;

  // DECODE
  re_word_t      head_word;
  /* verilator lint_off UNUSEDSIGNAL */
  token_word_t   head_token;
  /* verilator lint_on UNUSEDSIGNAL */
  frame_t        head_frame;
  logic          head_ready;
  logic          decode;
  symbol_entry_t decoded;
  symbol_entry_t bypass_head;
  logic          bypass_head_valid;
  logic          take_bypass;
  (* ram_style = "logic" *)
  symbol_entry_t decoded_queue [2];
  logic [1:0]    decoded_count;
  logic          decoded_full;
  logic          decoded_read;
  logic          decoded_write;

  sinr_t         read_sinr_low;
  sinr_t         read_sinr_high;
  frame_t        read_frame;       // index is that of the last RE word
  logic          pair_second;      // first token of a pair decoded

  assign head_word  = re_word_t'(main_head);
  assign head_token = token_word_t'(main_head);
  assign head_frame = frame_t'(frame_head);

  assign head_ready = main_head_valid
                   && (head_word.token || head_word.sinr_low != SINR_POP || sinr_head_valid)
                   && (head_word.token || !head_word.frame_pop || frame_head_valid);
  assign decode     = head_ready && !decoded_full;
  assign main_pop   = decode && !(head_word.token && head_token.pair && !pair_second);
  assign sinr_pop   = decode && !head_word.token && head_word.sinr_low == SINR_POP;
  assign frame_pop  = decode && !head_word.token && head_word.frame_pop;

  frame_t        frame;

  assign frame = head_word.frame_pop ? head_frame
               : '{cw_index: read_frame.cw_index + cw_index_t'(2), fields: read_frame.fields};

  always_comb begin
    decoded = '0;
    if (head_token.token) begin
      decoded.cw_index   = head_token.cw_index;
      decoded.ue         = head_token.ue;
      decoded.parity     = head_token.parity;
      decoded.symbol     = head_token.symbol;
      decoded.slot_start = head_token.slot_start;
      decoded.token      = 1'b1;
      decoded.good       = head_token.good;
      decoded.timestamp  = head_token.timestamp;
      decoded.qm         = head_token.qm;
      decoded.llr_scale  = head_token.llr_scale;
    end else begin
      decoded.valid      = head_word.valid;
      decoded.re         = head_word.re;
      decoded.sinr[1]    = head_word.sinr_high;
      case (head_word.sinr_low)
        SINR_LAST_LOW:  decoded.sinr[0] = read_sinr_low;
        SINR_LAST_HIGH: decoded.sinr[0] = read_sinr_high;
        SINR_OWN_HIGH:  decoded.sinr[0] = head_word.sinr_high;
        default:        decoded.sinr[0] = sinr_head;
      endcase
      decoded.cw_index   = frame.cw_index;
      decoded.ue         = frame.fields.ue;
      decoded.parity     = frame.fields.parity;
      decoded.symbol     = frame.fields.symbol;
      decoded.slot_start = head_word.slot_start;
      decoded.qm         = frame.fields.qm;
      decoded.llr_scale  = frame.fields.llr_scale;
    end
  end

  // DECODED ENTRIES
  // Two entries, so that the decode does not wait for the arbitration.

  always_ff @(posedge clock) begin
    if (reset) begin
      decoded_count     <= '0;
      decoded_full      <= 1'b0;
      pair_second       <= 1'b0;
      decoded_read      <= 1'b0;
      decoded_write     <= 1'b0;
      bypass_head_valid <= 1'b0;
    end else begin
      if (decode)      decoded_write <= !decoded_write;
      if (decode && head_word.token && head_token.pair) pair_second <= !pair_second;
      if (take_bypass) decoded_read  <= !decoded_read;
      decoded_count     <= decoded_count + 2'(decode) - 2'(take_bypass);
      decoded_full      <= decoded_count + 2'(decode) - 2'(take_bypass) == 2'd2;
      bypass_head_valid <= decoded_count + 2'(decode) - 2'(take_bypass) != '0;
    end
  end

  assign bypass_head = decoded_queue[decoded_read];

  always_ff @(posedge clock) begin
    if (decode) begin
      decoded_queue[decoded_write] <= decoded;
      if (!head_word.token) begin
        read_sinr_low  <= decoded.sinr[0];
        read_sinr_high <= decoded.sinr[1];
        read_frame     <= '{cw_index: decoded.cw_index,
                            fields: '{ue: decoded.ue, parity: decoded.parity, symbol: decoded.symbol,
                                      qm: decoded.qm, llr_scale: decoded.llr_scale}};
      end
    end
  end

`ifndef SYNTHESIS
  // Every decoded entry must equal the entry that was stored, apart from the
  // verdict fields of an RE entry, which only a token carries.
  symbol_entry_t stored_entries [$];
  symbol_entry_t encode_entry;

  always_ff @(posedge clock) begin
    encode_entry <= bypass_entry;
    if (!bypass_entry.token) begin
      encode_entry.good      <= 1'b0;
      encode_entry.timestamp <= '0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      stored_entries.delete();
    end else begin
      if (write_main && encode_is_token && token_forced) begin
        symbol_entry_t forced;
        forced      = encode_entry;
        forced.good = 1'b0;
        stored_entries.push_back(forced);
        stored_entries.push_back(forced);
      end else if (write_main) begin
        stored_entries.push_back(encode_entry);
      end
      if (decode) begin
        if (decoded != stored_entries[0])
          $error("pusch_merge: decoded entry %h differs from the stored %h", decoded, stored_entries[0]);
        void'(stored_entries.pop_front());
      end
    end
  end
`endif

  // ARBITRATION
  // The IDFT output goes first because the IDFT cannot hold back its input.
  // The bypass goes only while the store's FIFO is nearly empty, so bypass
  // REs never queue in front of IDFT output that arrives later. Both store
  // figures are registered twice before use, so HOLD_LEVEL covers those two
  // cycles on top of the demapper's pipeline.
  logic          room;
  logic          below;
  logic          store_full_copy;
  logic [11:0]   store_free_copy;
  logic [11:0]   store_level_copy;

  always_ff @(posedge clock) begin
    store_full_copy  <= store_full;
    store_free_copy  <= store_free;
    store_level_copy <= store_level;
    if (reset) begin
      room  <= 1'b0;
      below <= 1'b0;
    end else begin
      room  <= !store_full_copy && store_free_copy > 12'(HOLD_LEVEL);
      below <= store_level_copy < 12'(BYPASS_BELOW);
    end
  end

  assign transform_ready = room;
  assign take_bypass     = room && below && bypass_head_valid && !transform_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= (room && transform_valid) || take_bypass;
    end
    out_entry <= (room && transform_valid) ? transform_entry : bypass_head;
  end

endmodule


// First-word fall-through FIFO whose memory is read through a register, with
// a queue of four words and a head register behind the read.
/* verilator lint_off DECLFILENAME */
module merge_fifo #(
  parameter int WIDTH     = 72,
  parameter int DEPTH     = 1024,
  parameter int BLOCK_RAM = 1,      // 1: 1,024 x 18 EBR through the output register, 0: LUT RAM
  parameter int SPARE     = 0
) (
  input  logic             clock,
  input  logic             reset,

  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  output logic             spare_only,     // no more than SPARE words free
  output logic [12:0]      stored,

  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  input  logic             pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int QUEUE        = 4;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [13:0]             stored_write;
  logic                    filled;
  logic                    issue;
  logic                    issue_1;
  logic                    issue_2;
  logic [2:0]              outstanding;  // issued and not yet popped
  logic                    can_issue;
  logic [WIDTH-1:0]        read_data;

  function automatic logic [POINTER_BITS-1:0] next(input logic [POINTER_BITS-1:0] pointer);
    return pointer == POINTER_BITS'(DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  // POINTERS AND FLAGS
  // write comes from a register, so the sum with it starts at the clock and
  // only the late issue selects between the results. full is raised one word
  // early because the writer decides a cycle before its write arrives here.
  logic [2:0]              queue_count;  // words behind the head
  logic                    queue_empty;
  logic [1:0]              queue_read;
  logic [1:0]              queue_write;
  (* ram_style = "logic" *)
  logic [WIDTH-1:0]        queue [QUEUE];

  assign issue        = filled && can_issue;
  assign stored_write = 14'(stored) + 14'(write);

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      filled        <= 1'b0;
      full          <= 1'b0;
      spare_only    <= 1'b0;
      issue_1       <= 1'b0;
      issue_2       <= 1'b0;
      outstanding   <= '0;
      can_issue     <= 1'b1;
    end else begin
      if (write) write_pointer <= next(write_pointer);
      if (issue) read_pointer  <= next(read_pointer);
      stored  <= issue ? 13'(stored_write - 1'b1) : 13'(stored_write);
      filled  <= issue ? stored_write > 14'd1 : stored_write != '0;
      full    <= issue ? stored_write >= 14'(DEPTH) : stored_write >= 14'(DEPTH - 1);
      spare_only <= issue ? stored_write >= 14'(DEPTH - SPARE) : stored_write >= 14'(DEPTH - SPARE - 1);
      issue_1 <= issue;
      issue_2 <= issue_1;
      case ({issue, pop})
        2'b10:   begin outstanding <= outstanding + 1'b1; can_issue <= outstanding + 1'b1 < 3'(QUEUE + 1); end
        2'b01:   begin outstanding <= outstanding - 1'b1; can_issue <= outstanding - 1'b1 < 3'(QUEUE + 1); end
        default: can_issue <= outstanding < 3'(QUEUE + 1);
      endcase
    end
  end

  // MEMORY
  // A word arrives two cycles after its issue.
  if (BLOCK_RAM != 0) begin : g_block
    localparam int ROWS    = (DEPTH + 1023) / 1024;
    localparam int COLUMNS = (WIDTH + 17) / 18;
    localparam int ROW_BITS = ROWS > 1 ? $clog2(ROWS) : 1;

    logic [ROW_BITS-1:0] write_row;
    logic [ROW_BITS-1:0] read_row_1;
    logic [ROW_BITS-1:0] read_row_2;
    logic [COLUMNS*18-1:0] padded;
    logic [ROWS-1:0][COLUMNS*18-1:0] row_data;

    assign padded    = (COLUMNS * 18)'(write_data);
    assign write_row = ROWS > 1 ? ROW_BITS'(write_pointer >> 10) : '0;

    always_ff @(posedge clock) begin
      read_row_1 <= ROWS > 1 ? ROW_BITS'(read_pointer >> 10) : '0;
      if (issue_1) read_row_2 <= read_row_1;
    end

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      for (genvar column = 0; column < COLUMNS; column++) begin : g_column
        store_block_ram ebr (
          .write_clock   (clock),
          .write_enable  (write && write_row == ROW_BITS'(row)),
          .write_address (10'(write_pointer)),
          .write_data    (padded[18*column +: 18]),
          .read_clock    (clock),
          .read_enable   (issue_1),
          .read_address  (10'(read_pointer)),
          .read_data     (row_data[row][18*column +: 18])
        );
      end
    end

    assign read_data = WIDTH'(row_data[read_row_2]);
  end else begin : g_lut
    (* ram_style = "distributed" *)
    logic [WIDTH-1:0] memory [DEPTH];
    logic [WIDTH-1:0] read_word;

    always_ff @(posedge clock) begin
      if (write) memory[write_pointer] <= write_data;
    end

    always_ff @(posedge clock) begin
      read_word <= memory[read_pointer];
      if (issue_1) read_data <= read_word;
    end
  end

  // QUEUE AND HEAD
  // A word goes straight to the head register when the queue behind it is
  // empty, so the head and its flags always leave a register.
  logic load_head;
  logic from_queue;
  logic to_head;
  logic to_queue;

  assign load_head  = !head_valid || pop;
  assign from_queue = load_head && !queue_empty;
  assign to_head    = load_head && queue_empty && issue_2;
  assign to_queue   = issue_2 && !to_head;

  always_ff @(posedge clock) begin
    if (reset) begin
      queue_count <= '0;
      queue_empty <= 1'b1;
      queue_read  <= '0;
      queue_write <= '0;
      head_valid  <= 1'b0;
    end else begin
      if (to_queue)   queue_write <= queue_write + 1'b1;
      if (from_queue) queue_read  <= queue_read + 1'b1;
      if (load_head)  head_valid  <= !queue_empty || issue_2;
      queue_count <= queue_count + 3'(to_queue) - 3'(from_queue);
      queue_empty <= queue_count + 3'(to_queue) - 3'(from_queue) == '0;
    end
  end

  always_ff @(posedge clock) begin
    if (to_queue)        queue[queue_write] <= read_data;
    if (from_queue)      head <= queue[queue_read];
    else if (to_head)    head <= read_data;
  end

endmodule
/* verilator lint_on DECLFILENAME */
