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

  localparam int DEPTH = 1 << DEPTH_LOG2;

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
  // entries in place, so that the reader can still send their aborts. The
  // memory is kept in LUTs, because Yosys would move it into block RAM
  // once its read is registered, which puts the EBR's output delay and a
  // site outside the floorplan on the entry's path.
  (* ram_style = "distributed" *) completion_t memory [DEPTH];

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

  always_ff @(posedge write_clock) begin
    if (write_enable && !full) memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
  end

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
      pointer_t done_after;
      pointer_t issue_after;
      done_after  = done_next ? done_plus : done_pointer;
      issue_after = rewind ? done_after : issue_next ? issue_plus : issue_pointer;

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

  // The read is registered, so the pointer's route to the spread LUT memory
  // ends at this register. The reader loads an entry a cycle after it finds
  // it available, and the pointer is held in that cycle, so the register
  // then holds the entry.
  always_ff @(posedge read_clock) issue_data <= memory[issue_pointer[DEPTH_LOG2-1:0]];

  assign issue_at_done = issue_pointer == done_pointer;

`ifndef SYNTHESIS
  // Once the pointer has held for a cycle at an available entry, the
  // registered entry must equal the memory there.
  logic     read_checks_armed;
  logic     available_before;
  pointer_t issue_pointer_before;

  initial read_checks_armed = 1'b0;

  always_ff @(posedge read_clock) begin
    if (read_hard_reset) read_checks_armed <= 1'b1;
    available_before     <= available && !read_hard_reset;
    issue_pointer_before <= issue_pointer;
    if (read_checks_armed && !read_hard_reset && available_before && issue_pointer == issue_pointer_before
        && issue_data != memory[issue_pointer[DEPTH_LOG2-1:0]])
      $error("store_ring: the registered entry differs from the memory at the issue pointer");
  end
`endif

endmodule
