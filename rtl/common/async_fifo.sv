// Dual-clock first-word fall-through FIFO with Gray-coded pointers.
module async_fifo #(
    parameter int WIDTH           = 8,
    parameter int DEPTH_LOG2      = 4,
    parameter bit OUTPUT_REGISTER = DEPTH_LOG2 >= 10   // block RAM read through its output register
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
  // synchronizer and the decode register behind it before the first
  // transfer. The flag and level registers are the fourth stage.
  logic write_peer_seen;

  sync_bit #(
      .STAGES(3)
  ) write_peer_running_sync (
      .clock   (write_clock),
      .reset   (write_clear),
      .data_in (read_running),
      .data_out(write_peer_seen)
  );

  logic read_peer_seen;

  sync_bit #(
      .STAGES(3)
  ) read_peer_running_sync (
      .clock   (read_clock),
      .reset   (read_clear),
      .data_in (write_running),
      .data_out(read_peer_seen)
  );

  always_ff @(posedge read_clock) read_peer_running <= !read_clear && read_peer_seen;

`ifndef SYNTHESIS
  // Each side's simulation checks start after its first clear, because until
  // then its registers hold whatever they powered up with.
  logic write_armed;
  logic read_armed;

  initial write_armed = 1'b0;
  initial read_armed  = 1'b0;

  always_ff @(posedge write_clock) if (write_clear) write_armed <= 1'b1;
  always_ff @(posedge read_clock)  if (read_clear)  read_armed  <= 1'b1;
`endif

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
  pointer_t read_gray;           // words popped, as the write side sees them

  // WRITE SIDE
  pointer_t sync_read_gray [3];  // [2] beside its binary decode
  pointer_t read_decoded;
  pointer_t write_count;       // next value of the level
  logic     write_accept;
  logic     pointers_full_next;
  logic     write_blocked;       // held reset, peer not running or pointers full
  pointer_t write_gray_now;
  pointer_t write_gray_step;     // Gray code of write_binary + 1
  (* keep *) pointer_t read_parity;

  // The peer pointer is decoded into a register before the level uses it,
  // which keeps the decode off the level's adder. Full compares the Gray copy
  // of the same sample, so the flag and the level agree.
  assign read_parity = group_parity(sync_read_gray[1]);

  // Full is the flag register and the two registered resets that can start
  // in this cycle, so a write is refused from the first cycle of either
  // reset. The level has no such term and shows zero from the second cycle.
  // The memory, the pointers and the level take a write past the flag
  // register alone, so no reset net reaches the block RAM write enables. In
  // the first cycle of a reset such a write lands on an entry that the read
  // side cannot hold, because the flag register was clear, and the clear
  // wins over every pointer and level update it makes.
  assign full         = write_blocked || write_reset || write_peer_reset;
  assign write_accept = write_enable && !write_blocked;
  assign write_count  = write_binary + pointer_t'(write_accept) - read_decoded;

  // The count is only meaningful once the peer's pointer has been seen.
  always_ff @(posedge write_clock) begin
    if (write_clear || !write_peer_seen) write_level <= '0;
    else                                 write_level <= write_count;
  end

  // The Gray pointer that crosses follows the write by a cycle, so the
  // entry is in memory before the read side can see it.
  always_ff @(posedge write_clock) begin
    if (write_clear) begin
      write_binary      <= '0;
      write_gray        <= '0;
      sync_read_gray[0] <= '0;
      sync_read_gray[1] <= '0;
      sync_read_gray[2] <= '0;
      read_decoded      <= '0;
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
      sync_read_gray[2] <= sync_read_gray[1];
      read_decoded      <= from_group_parity(read_parity);
    end
  end

  assign pointers_full_next = write_accept ? write_gray_step == (sync_read_gray[2] ^ FULL_GRAY)
                                           : write_gray_now == (sync_read_gray[2] ^ FULL_GRAY);

  always_ff @(posedge write_clock) write_blocked <= write_clear || !write_peer_seen || pointers_full_next;

  // READ SIDE
  // A fetched word reaches the head registers READ_STAGES cycles after its
  // fetch. Up to PREFETCH words are held there or in flight, enough for a pop
  // in every cycle.
  localparam int READ_STAGES = OUTPUT_REGISTER ? 2 : 0;
  localparam int PREFETCH    = READ_STAGES + 1;

  pointer_t         sync_write_gray [2];
  pointer_t         write_decoded;     // sync_write_gray[1] a cycle later, in binary
  pointer_t         read_count;        // next value of the level
  pointer_t         level_kept;        // next value of the level without a pop
  pointer_t         popped_binary;
  pointer_t         popped_gray_now;
  pointer_t         popped_gray_step;
  logic             head_valid_next;
  logic             word_shown;        // head word valid once the peer is running
  logic             pop;
  logic             fetch;
  logic             memory_holds;      // unread entries in memory
  logic [WIDTH-1:0] memory_word;       // fetched word as it arrives
  pointer_t         read_gray_now;
  pointer_t         read_gray_step;
  (* keep *) pointer_t write_parity;

  // The level takes the decoded peer pointer a cycle after memory-holds has
  // compared it, which is still no later than the word shows.
  assign write_parity = group_parity(sync_write_gray[1]);

  // As on the write side, empty adds the registered resets to its register.
  // A fetch in the first cycle of a clear only loads the head registers,
  // which the clear then marks invalid.
  assign empty      = !word_shown || read_reset || read_peer_reset;
  assign pop        = read_enable && !empty;

  // The level and the pointer that crosses to the write side count pops, so
  // the words in the head registers and in flight stay in both levels and
  // keep their entries from being written. Only the pop, which comes late,
  // selects the level.
  assign level_kept = write_decoded - popped_binary;
  assign read_count = pop ? level_kept - 1'b1 : level_kept;

  always_ff @(posedge read_clock) begin
    if (read_clear || !read_peer_seen) begin
      word_shown <= 1'b0;
      read_level <= '0;
    end else begin
      word_shown <= head_valid_next;
      read_level <= read_count;
    end
  end

  always_ff @(posedge read_clock) begin
    if (read_clear) begin
      read_binary        <= '0;
      popped_binary      <= '0;
      read_gray          <= '0;
      sync_write_gray[0] <= '0;
      sync_write_gray[1] <= '0;
      write_decoded      <= '0;
      memory_holds       <= 1'b0;
      read_gray_now      <= '0;
      read_gray_step     <= to_gray(pointer_t'(1));
      popped_gray_now    <= '0;
      popped_gray_step   <= to_gray(pointer_t'(1));
    end else begin
      if (fetch) begin
        read_binary    <= read_binary + 1'b1;
        read_gray_now  <= read_gray_step;
        read_gray_step <= to_gray(read_binary + pointer_t'(2));
      end
      if (pop) begin
        popped_binary    <= popped_binary + 1'b1;
        popped_gray_now  <= popped_gray_step;
        popped_gray_step <= to_gray(popped_binary + pointer_t'(2));
      end
      read_gray          <= popped_gray_now;
      sync_write_gray[0] <= write_gray;
      sync_write_gray[1] <= sync_write_gray[0];
      write_decoded      <= from_group_parity(write_parity);
      memory_holds       <= fetch ? read_gray_step != sync_write_gray[1]
                                  : read_gray_now != sync_write_gray[1];
    end
  end

  generate
    if (READ_STAGES == 0) begin : direct
      // HEAD REGISTER
      logic             word_valid;
      logic             word_valid_next;
      logic [WIDTH-1:0] sync_read_word;

      assign fetch           = read_peer_running && memory_holds && (!word_valid || pop);
      assign word_valid_next = fetch || (word_valid && !pop);
      assign head_valid_next = word_valid_next;
      assign read_data       = sync_read_word;

      always_ff @(posedge read_clock) begin
        if (read_clear) word_valid <= 1'b0;
        else            word_valid <= word_valid_next;
      end

      always_ff @(posedge read_clock) begin
        if (fetch) sync_read_word <= memory_word;
      end

    end else begin : prefetch
      // IN FLIGHT
      logic [READ_STAGES:0] fetched;

      assign fetched[0] = fetch;

      always_ff @(posedge read_clock) begin
        if (read_clear) fetched[READ_STAGES:1] <= '0;
        else            fetched[READ_STAGES:1] <= fetched[READ_STAGES-1:0];
      end

      // CREDIT
      // A fetch is made only when the word will find a free head register,
      // counting the words in flight, so the block RAM pipeline never stalls.
      logic [1:0] outstanding;
      logic [1:0] outstanding_next;
      logic       outstanding_full;

      assign fetch            = read_peer_running && memory_holds && (!outstanding_full || pop);
      assign outstanding_next = outstanding + 2'(fetch) - 2'(pop);

      always_ff @(posedge read_clock) begin
        if (read_clear) begin
          outstanding      <= '0;
          outstanding_full <= 1'b0;
        end else begin
          outstanding      <= outstanding_next;
          outstanding_full <= outstanding_next == 2'(PREFETCH);
        end
      end

      // HEAD REGISTERS
      // Arriving words are written in turn into a ring, and the head is picked
      // by an index. The pop, which comes late, then drives only the index and
      // the count and never the enables of the word registers.
      localparam int SLOT_BITS  = $clog2(PREFETCH);
      localparam int COUNT_BITS = $clog2(PREFETCH + 1);

      logic [PREFETCH-1:0][WIDTH-1:0] held_word;   // packed, so it stays in flip-flops
      logic [COUNT_BITS-1:0] held_count;
      logic [COUNT_BITS-1:0] held_count_next;
      logic [SLOT_BITS-1:0]  write_slot;
      logic [SLOT_BITS-1:0]  read_slot;

      function automatic logic [SLOT_BITS-1:0] slot_after(logic [SLOT_BITS-1:0] slot);
        return (slot == SLOT_BITS'(PREFETCH - 1)) ? '0 : slot + 1'b1;
      endfunction

      assign held_count_next = held_count + COUNT_BITS'(fetched[READ_STAGES]) - COUNT_BITS'(pop);
      assign head_valid_next = held_count_next != '0;
      assign read_data       = held_word[read_slot];

      always_ff @(posedge read_clock) begin
        if (read_clear) begin
          held_count <= '0;
          write_slot <= '0;
          read_slot  <= '0;
        end else begin
          held_count <= held_count_next;
          if (fetched[READ_STAGES]) write_slot <= slot_after(write_slot);
          if (pop)                  read_slot  <= slot_after(read_slot);
        end
      end

      always_ff @(posedge read_clock) begin
        for (int slot = 0; slot < PREFETCH; slot++)
          if (fetched[READ_STAGES] && write_slot == SLOT_BITS'(slot)) held_word[slot] <= memory_word;
      end

`ifndef SYNTHESIS
      always_ff @(posedge read_clock) begin
        if (read_armed && !read_clear && fetched[READ_STAGES] && held_count == COUNT_BITS'(PREFETCH) && !pop)
          $fatal(1, "async_fifo: a prefetched word found no free head register");
      end
`endif
    end
  endgenerate

  // STORAGE
  // The block RAM FIFOs of 1,024 and 2,048 entries place their EBRs directly,
  // because Yosys does not use the EBR output register.
`ifdef SYNTHESIS
  localparam bit PLACED = OUTPUT_REGISTER && (DEPTH_LOG2 == 10 || DEPTH_LOG2 == 11);
`else
  localparam bit PLACED = 1'b0;
`endif

  generate
    if (PLACED) begin : placed
      localparam int BLOCK_WIDTH = DEPTH_LOG2 == 11 ? 9 : 18;
      localparam int BLOCKS      = (WIDTH + BLOCK_WIDTH - 1) / BLOCK_WIDTH;

      logic [BLOCK_WIDTH*BLOCKS-1:0] write_word;
      logic [BLOCK_WIDTH*BLOCKS-1:0] read_word;

      assign write_word  = (BLOCK_WIDTH * BLOCKS)'(write_data);
      assign memory_word = read_word[WIDTH-1:0];

      for (genvar block = 0; block < BLOCKS; block++) begin : ebr
        logic [17:0] block_read;

        async_fifo_block_ram #(
            .ADDRESS_BITS(DEPTH_LOG2)
        ) ram (
            .write_clock  (write_clock),
            .write_enable (write_accept),
            .write_address(write_binary[DEPTH_LOG2-1:0]),
            .write_data   (18'(write_word[BLOCK_WIDTH*block+:BLOCK_WIDTH])),
            .read_clock   (read_clock),
            .read_address (read_binary[DEPTH_LOG2-1:0]),
            .read_data    (block_read)
        );

        assign read_word[BLOCK_WIDTH*block+:BLOCK_WIDTH] = block_read[BLOCK_WIDTH-1:0];
      end

    end else begin : inferred
      logic [WIDTH-1:0] memory [DEPTH];

      always_ff @(posedge write_clock) begin
        if (write_accept) memory[write_binary[DEPTH_LOG2-1:0]] <= write_data;
      end

      if (READ_STAGES == 0) begin : lut_read
        assign memory_word = memory[read_binary[DEPTH_LOG2-1:0]];
      end else begin : registered_read
        logic [WIDTH-1:0] memory_stage;

        always_ff @(posedge read_clock) begin
          memory_stage <= memory[read_binary[DEPTH_LOG2-1:0]];
          memory_word  <= memory_stage;
        end
      end
    end
  endgenerate

`ifndef SYNTHESIS
  // CLEAR CHECKS
  logic write_clear_before;
  logic read_clear_before;

  always_ff @(posedge write_clock) begin
    write_clear_before <= write_clear;
    if ((write_reset || write_peer_reset) && write_enable && !full)
      $fatal(1, "async_fifo: a write was taken during a reset");
    if (write_armed && write_clear_before && write_binary != '0)
      $fatal(1, "async_fifo: a write during a reset moved the write pointer");
    if (write_armed && write_clear_before && (!full || write_level != '0))
      $fatal(1, "async_fifo: the write side is open in the cycle after a clear");
  end

  always_ff @(posedge read_clock) begin
    read_clear_before <= read_clear;
    if ((read_reset || read_peer_reset) && pop)
      $fatal(1, "async_fifo: a read was taken during a reset");
    if (read_armed && read_clear_before && (!empty || read_level != '0))
      $fatal(1, "async_fifo: the read side is open in the cycle after a clear");
  end
`endif

endmodule

`ifdef SYNTHESIS
// One EBR of 1,024 by 18 or 2,048 by 9 bits, read two cycles after the address through its output register.
/* verilator lint_off DECLFILENAME */
module async_fifo_block_ram #(
  parameter int ADDRESS_BITS = 10   // 10 or 11
) (
  input  logic                    write_clock,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [17:0]             write_data,

  input  logic                    read_clock,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [17:0]             read_data
);

  localparam int DATA_WIDTH = ADDRESS_BITS == 11 ? 9 : 18;

  logic [13:0] address_a;
  logic [13:0] address_b;

  // At 18 bits the two low bits of port A are its byte enables.
  if (ADDRESS_BITS == 11) begin : narrow
    assign address_a = {write_address, 3'b000};
    assign address_b = {read_address, 3'b000};
  end else begin : wide
    assign address_a = {write_address, 4'b0011};
    assign address_b = {read_address, 4'b0000};
  end

  // The DP16KD declaration comes from the store's page memory.
  DP16KD #(
    .DATA_WIDTH_A        (DATA_WIDTH),
    .DATA_WIDTH_B        (DATA_WIDTH),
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
    .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]),
    .ADA9(address_a[9]), .ADA8(address_a[8]), .ADA7(address_a[7]), .ADA6(address_a[6]),
    .ADA5(address_a[5]), .ADA4(address_a[4]), .ADA3(address_a[3]),
    .ADA2(address_a[2]), .ADA1(address_a[1]), .ADA0(address_a[0]),
    .DIA17(write_data[17]), .DIA16(write_data[16]), .DIA15(write_data[15]), .DIA14(write_data[14]),
    .DIA13(write_data[13]), .DIA12(write_data[12]), .DIA11(write_data[11]), .DIA10(write_data[10]),
    .DIA9(write_data[9]), .DIA8(write_data[8]), .DIA7(write_data[7]), .DIA6(write_data[6]),
    .DIA5(write_data[5]), .DIA4(write_data[4]), .DIA3(write_data[3]), .DIA2(write_data[2]),
    .DIA1(write_data[1]), .DIA0(write_data[0]),
    .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
    .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),

    .CLKB(read_clock), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]),
    .ADB9(address_b[9]), .ADB8(address_b[8]), .ADB7(address_b[7]), .ADB6(address_b[6]),
    .ADB5(address_b[5]), .ADB4(address_b[4]), .ADB3(address_b[3]),
    .ADB2(address_b[2]), .ADB1(address_b[1]), .ADB0(address_b[0]),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
    .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
    .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
    .DOB17(read_data[17]), .DOB16(read_data[16]), .DOB15(read_data[15]), .DOB14(read_data[14]),
    .DOB13(read_data[13]), .DOB12(read_data[12]), .DOB11(read_data[11]), .DOB10(read_data[10]),
    .DOB9(read_data[9]), .DOB8(read_data[8]), .DOB7(read_data[7]), .DOB6(read_data[6]),
    .DOB5(read_data[5]), .DOB4(read_data[4]), .DOB3(read_data[3]), .DOB2(read_data[2]),
    .DOB1(read_data[1]), .DOB0(read_data[0])
  );

endmodule
/* verilator lint_on DECLFILENAME */
`endif
