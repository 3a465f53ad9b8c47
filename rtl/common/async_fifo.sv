// Dual-clock first-word fall-through FIFO with Gray-coded pointers.
module async_fifo #(
    parameter int WIDTH      = 8,
    parameter int DEPTH_LOG2 = 4
) (
    input  logic                  write_clock,
    // Each reset is used on its own clock and also asserts the peer side.
    /* verilator lint_off SYNCASYNCNET */
    input  logic                  write_reset,
    /* verilator lint_on SYNCASYNCNET */
    input  logic                  write_enable,
    input  logic [WIDTH-1:0]      write_data,
    output logic                  full,
    output logic [DEPTH_LOG2:0]   write_level,
    input  logic                  read_clock,
    /* verilator lint_off SYNCASYNCNET */
    input  logic                  read_reset,
    /* verilator lint_on SYNCASYNCNET */
    input  logic                  read_enable,
    output logic [WIDTH-1:0]      read_data,
    output logic                  empty,
    output logic [DEPTH_LOG2:0]   read_level
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  typedef logic [DEPTH_LOG2:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  // Each bit is the parity of the bits above it. The parities within groups
  // of four are kept as nets of their own, so that synthesis cannot fold the
  // decode into one chain through every bit when it recovers area.
  localparam int GROUPS = DEPTH_LOG2 / 4 + 1;

  function automatic pointer_t group_parity(pointer_t value);
    pointer_t result;
    for (int bit_index = 0; bit_index <= DEPTH_LOG2; bit_index++) begin
      result[bit_index] = 1'b0;
      for (int other = bit_index; other <= DEPTH_LOG2 && other / 4 == bit_index / 4; other++)
        result[bit_index] ^= value[other];
    end
    return result;
  endfunction

  function automatic pointer_t from_group_parity(pointer_t parity);
    pointer_t result;
    for (int bit_index = 0; bit_index <= DEPTH_LOG2; bit_index++) begin
      result[bit_index] = parity[bit_index];
      for (int group = bit_index / 4 + 1; group < GROUPS; group++) result[bit_index] ^= parity[4 * group];
    end
    return result;
  endfunction

  // RESET EXCHANGE
  // A reset on either side clears both sides. Each side's reset asserts the
  // other side's reset synchronizer directly, so both resets must come from
  // registers. Each side then waits until it sees the other side running
  // before it accepts a transfer. The running flags are cleared at once by
  // the peer's reset, so a side never sees a stale flag from before a reset.
  logic write_reset_held;
  logic read_reset_held;
  // The simulation checks also sample the peer resets on their clocks.
  /* verilator lint_off SYNCASYNCNET */
  logic write_peer_reset;
  logic read_peer_reset;
  /* verilator lint_on SYNCASYNCNET */
  logic write_clear;
  logic read_clear;
  logic write_running;
  logic read_running;
  logic read_peer_running;

  always_ff @(posedge write_clock) write_reset_held <= write_reset;
  always_ff @(posedge read_clock)  read_reset_held  <= read_reset;

  reset_sync write_peer_reset_sync (
      .clock    (write_clock),
      .reset_in (read_reset),
      .reset_out(write_peer_reset)
  );

  reset_sync read_peer_reset_sync (
      .clock    (read_clock),
      .reset_in (write_reset),
      .reset_out(read_peer_reset)
  );

  assign write_clear = write_reset || write_reset_held || write_peer_reset;
  assign read_clear  = read_reset || read_reset_held || read_peer_reset;

  always_ff @(posedge write_clock or posedge write_peer_reset) begin
    if (write_peer_reset) write_running <= 1'b0;
    else                  write_running <= !write_clear;
  end

  always_ff @(posedge read_clock or posedge read_peer_reset) begin
    if (read_peer_reset) read_running <= 1'b0;
    else                 read_running <= !read_clear;
  end

  // Three stages, so the peer's cleared pointer has passed this side's
  // synchronizer before the first transfer. The flag and level registers
  // are the third stage.
  logic write_peer_seen;

  sync_bit #(
      .STAGES(2)
  ) write_peer_running_sync (
      .clock   (write_clock),
      .reset   (write_clear),
      .data_in (read_running),
      .data_out(write_peer_seen)
  );

  logic read_peer_seen;

  sync_bit #(
      .STAGES(2)
  ) read_peer_running_sync (
      .clock   (read_clock),
      .reset   (read_clear),
      .data_in (write_running),
      .data_out(read_peer_seen)
  );

  always_ff @(posedge read_clock) read_peer_running <= !read_clear && read_peer_seen;

  // STORAGE
  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] sync_read_word;

  // POINTERS
  // The flags, memory-holds and levels are registered from next values.
  // Each side keeps its own pointer and the pointer one step on in Gray
  // code and compares both with the peer's synchronized Gray pointer, so
  // only a multiplexer follows the transfer decision. In Gray code, full is
  // the peer pointer with its two top bits inverted.
  localparam pointer_t FULL_GRAY = pointer_t'(3) << (DEPTH_LOG2 - 1);

  pointer_t write_binary;
  pointer_t write_gray;
  pointer_t read_binary;
  pointer_t read_gray;

  // WRITE SIDE
  pointer_t sync_read_gray [2];
  pointer_t write_count;       // next value of the level
  logic     write_accept;
  logic     pointers_full_next;
  logic     write_blocked;       // held reset, peer not running or pointers full
  pointer_t write_gray_now;
  pointer_t write_gray_step;     // Gray code of write_binary + 1
  (* keep *) pointer_t read_parity;

  assign read_parity = group_parity(sync_read_gray[1]);

  // Full is the flag register and the two registered resets that can start
  // in this cycle, so a write is refused from the first cycle of either
  // reset. The level has no such term and shows zero from the second cycle.
  assign full         = write_blocked || write_reset || write_peer_reset;
  assign write_accept = write_enable && !full;
  assign write_count  = write_binary + pointer_t'(write_accept) - from_group_parity(read_parity);

  // The count is only meaningful once the peer's pointer has been seen.
  always_ff @(posedge write_clock) begin
    if (write_clear || !write_peer_seen) write_level <= '0;
    else                                 write_level <= write_count;
  end

  always_ff @(posedge write_clock) begin
    if (write_accept) memory[write_binary[DEPTH_LOG2-1:0]] <= write_data;
  end

  // The Gray pointer that crosses follows the write by a cycle, so the
  // entry is in memory before the read side can see it.
  always_ff @(posedge write_clock) begin
    if (write_clear) begin
      write_binary      <= '0;
      write_gray        <= '0;
      sync_read_gray[0] <= '0;
      sync_read_gray[1] <= '0;
      write_gray_now    <= '0;
      write_gray_step   <= to_gray(pointer_t'(1));
    end else begin
      if (write_accept) begin
        write_binary    <= write_binary + 1'b1;
        write_gray_now  <= write_gray_step;
        write_gray_step <= to_gray(write_binary + pointer_t'(2));
      end
      write_gray        <= write_gray_now;
      sync_read_gray[0] <= read_gray;
      sync_read_gray[1] <= sync_read_gray[0];
    end
  end

  assign pointers_full_next = write_accept ? write_gray_step == (sync_read_gray[1] ^ FULL_GRAY)
                                           : write_gray_now == (sync_read_gray[1] ^ FULL_GRAY);

  always_ff @(posedge write_clock) write_blocked <= write_clear || !write_peer_seen || pointers_full_next;

  // READ SIDE
  pointer_t sync_write_gray [2];
  pointer_t read_count;        // next value of the level
  logic     word_valid;
  logic     word_valid_next;
  logic     word_shown;       // word_valid once the peer is running
  logic     pop;
  logic     fetch;
  logic     memory_holds;     // unread entries in memory
  pointer_t read_gray_now;
  pointer_t read_gray_step;
  (* keep *) pointer_t write_parity;

  assign write_parity = group_parity(sync_write_gray[1]);

  // As on the write side, empty adds the registered resets to its register.
  // A fetch in the first cycle of a clear only loads the output word, which
  // the clear then marks invalid.
  assign empty      = !word_shown || read_reset || read_peer_reset;
  assign read_data  = sync_read_word;
  assign pop        = read_enable && !empty;
  assign fetch      = read_peer_running && memory_holds && (!word_valid || pop);
  assign word_valid_next = fetch || (word_valid && !pop);
  assign read_count = from_group_parity(write_parity) - read_binary - pointer_t'(fetch)
                    + pointer_t'(word_valid_next);

  always_ff @(posedge read_clock) begin
    if (read_clear || !read_peer_seen) begin
      word_shown <= 1'b0;
      read_level <= '0;
    end else begin
      word_shown <= word_valid_next;
      read_level <= read_count;
    end
  end

  always_ff @(posedge read_clock) begin
    if (fetch) sync_read_word <= memory[read_binary[DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge read_clock) begin
    if (read_clear) begin
      read_binary        <= '0;
      read_gray          <= '0;
      sync_write_gray[0] <= '0;
      sync_write_gray[1] <= '0;
      word_valid         <= 1'b0;
      memory_holds       <= 1'b0;
      read_gray_now      <= '0;
      read_gray_step     <= to_gray(pointer_t'(1));
    end else begin
      if (fetch) begin
        read_binary    <= read_binary + 1'b1;
        read_gray_now  <= read_gray_step;
        read_gray_step <= to_gray(read_binary + pointer_t'(2));
      end
      word_valid         <= word_valid_next;
      read_gray          <= read_gray_now;
      sync_write_gray[0] <= write_gray;
      sync_write_gray[1] <= sync_write_gray[0];
      memory_holds       <= fetch ? read_gray_step != sync_write_gray[1]
                                  : read_gray_now != sync_write_gray[1];
    end
  end

`ifndef SYNTHESIS
  // CLEAR CHECKS
  logic write_clear_before;
  logic read_clear_before;

  always_ff @(posedge write_clock) begin
    write_clear_before <= write_clear;
    if ((write_reset || write_peer_reset) && write_accept)
      $fatal(1, "async_fifo: a write was taken during a reset");
    if (write_clear_before && (!full || write_level != '0))
      $fatal(1, "async_fifo: the write side is open in the cycle after a clear");
  end

  always_ff @(posedge read_clock) begin
    read_clear_before <= read_clear;
    if ((read_reset || read_peer_reset) && pop)
      $fatal(1, "async_fifo: a read was taken during a reset");
    if (read_clear_before && (!empty || read_level != '0))
      $fatal(1, "async_fifo: the read side is open in the cycle after a clear");
  end
`endif

endmodule
