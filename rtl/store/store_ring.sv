// Completion queue from walk to tx that keeps each entry until the reader has delivered it.
module store_ring
  import store_pkg::*;
#(
  parameter int DEPTH_LOG2 = 5
) (
  input  logic        write_clock,
  input  logic        write_hard_reset,
  input  logic        write_enable,
  input  completion_t write_data,
  output logic        full,             // registered
  output logic        almost_full,      // one place left

  input  logic        read_clock,
  input  logic        read_hard_reset,
  output logic        available,        // an entry at the issue pointer, registered
  output completion_t issue_data,       // entry at the issue pointer of the cycle before
  input  logic        issue_next,
  input  logic        rewind,           // issue pointer back to the oldest undelivered entry
  input  logic        done_next,
  output logic        issue_at_done
);

  localparam int DEPTH      = 1 << DEPTH_LOG2;
  localparam int ENTRY_BITS = $bits(completion_t);
  localparam int PARTS      = 4;
  localparam int PART_BITS  = 28;          // whole LUT memories of four bits

  typedef logic [DEPTH_LOG2:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t value);
    pointer_t result;
    result[DEPTH_LOG2] = value[DEPTH_LOG2];
    for (int bit_index = DEPTH_LOG2 - 1; bit_index >= 0; bit_index--)
      result[bit_index] = result[bit_index+1] ^ value[bit_index];
    return result;
  endfunction

  // The pointers are cleared by reset_n alone. A store group reset leaves the
  // entries in place, so that the reader can still send their aborts.
  pointer_t write_pointer;
  pointer_t write_gray;
  pointer_t done_gray_sync [2];
  pointer_t done_seen;
  pointer_t issue_pointer;
  pointer_t issue_plus;             // issue_pointer + 1, kept
  pointer_t done_plus;              // done_pointer + 1, kept
  pointer_t write_seen;
  pointer_t done_pointer;
  pointer_t done_gray;
  pointer_t write_gray_sync [2];

  // WRITE SIDE

  // The fill flags are registered from the next write pointer and the done
  // pointer already decoded, which only makes them late to clear.
  always_ff @(posedge write_clock) begin
    if (write_hard_reset) begin
      write_pointer     <= '0;
      write_gray        <= '0;
      done_gray_sync[0] <= '0;
      done_gray_sync[1] <= '0;
      done_seen         <= '0;
      full              <= 1'b0;
      almost_full       <= 1'b0;
    end else begin
      pointer_t write_next;
      pointer_t count_next;
      write_next = write_pointer + pointer_t'(write_enable && !full);
      count_next = write_next - done_seen;

      write_pointer     <= write_next;
      write_gray        <= to_gray(write_pointer);
      done_gray_sync[0] <= done_gray;
      done_gray_sync[1] <= done_gray_sync[0];
      done_seen         <= from_gray(done_gray_sync[1]);
      full              <= count_next >= pointer_t'(DEPTH);
      almost_full       <= count_next >= pointer_t'(DEPTH - 1);
    end
  end

  // READ SIDE

  pointer_t done_after;
  pointer_t issue_after;

  always_comb begin
    done_after  = done_next ? done_plus : done_pointer;
    issue_after = rewind ? done_after : issue_next ? issue_plus : issue_pointer;
  end

  always_ff @(posedge read_clock) begin
    if (read_hard_reset) begin
      issue_pointer      <= '0;
      done_pointer       <= '0;
      done_gray          <= '0;
      write_gray_sync[0] <= '0;
      write_gray_sync[1] <= '0;
      write_seen         <= '0;
      issue_plus         <= pointer_t'(1);
      done_plus          <= pointer_t'(1);
      available          <= 1'b0;
    end else begin
      issue_pointer <= issue_after;
      issue_plus    <= issue_after + 1'b1;
      done_pointer  <= done_after;
      done_plus     <= done_after + 1'b1;

      // Registered from the write pointer as seen a cycle ago, so an entry
      // that has just crossed becomes available a cycle later.
      available <= issue_after != write_seen;

      done_gray          <= to_gray(done_pointer);
      write_gray_sync[0] <= write_gray;
      write_gray_sync[1] <= write_gray_sync[0];
      write_seen         <= from_gray(write_gray_sync[1]);
    end
  end

  assign issue_at_done = issue_pointer == done_pointer;

  // MEMORY
  // Four parts, each with its own copy of the issue pointer, and a read
  // registered every cycle, so that no register drives the whole memory and
  // the route to it ends at a flop. The reader loads an entry a cycle after
  // it finds it available, and the pointer is held in that cycle, so the
  // register then holds the entry. The parts are kept in LUTs, because
  // Yosys would move a registered read into block RAM, whose output delay
  // and site outside the floorplan would then be on the entry's path.
  logic [ENTRY_BITS-1:0] write_word;
  logic [ENTRY_BITS-1:0] read_word;

  assign write_word = write_data;
  assign issue_data = completion_t'(read_word);

`ifndef SYNTHESIS
  logic     read_checks_armed;
  logic     available_before;
  pointer_t issue_pointer_before;

  initial read_checks_armed = 1'b0;

  always_ff @(posedge read_clock) begin
    if (read_hard_reset) read_checks_armed <= 1'b1;
    available_before     <= available && !read_hard_reset;
    issue_pointer_before <= issue_pointer;
  end
`endif

  for (genvar part = 0; part < PARTS; part++) begin : g_part
    localparam int LOW   = part * PART_BITS;
    localparam int WIDTH = part == PARTS - 1 ? ENTRY_BITS - LOW : PART_BITS;

    (* ram_style = "distributed" *) logic [WIDTH-1:0] memory [DEPTH];
    logic [DEPTH_LOG2-1:0] read_address;   // issue_pointer, kept

    always_ff @(posedge write_clock) begin
      if (write_enable && !full) memory[write_pointer[DEPTH_LOG2-1:0]] <= write_word[LOW +: WIDTH];
    end

    (* keep *) always_ff @(posedge read_clock) begin
      if (read_hard_reset) read_address <= '0;
      else                 read_address <= issue_after[DEPTH_LOG2-1:0];
    end

    always_ff @(posedge read_clock) read_word[LOW +: WIDTH] <= memory[read_address];

`ifndef SYNTHESIS
    // Once the pointer has held for a cycle at an available entry, the
    // registered entry must equal the memory there.
    always_ff @(posedge read_clock) begin
      if (read_checks_armed && !read_hard_reset && read_address != issue_pointer[DEPTH_LOG2-1:0])
        $error("store_ring: an address copy differs from the issue pointer");
      if (read_checks_armed && !read_hard_reset && available_before && issue_pointer == issue_pointer_before
          && read_word[LOW +: WIDTH] != memory[issue_pointer[DEPTH_LOG2-1:0]])
        $error("store_ring: the registered entry differs from the memory at the issue pointer");
    end
`endif
  end

endmodule
