// Counter crossing in Gray code.
module gray_sync #(
    parameter int WIDTH       = 16,
    parameter int STAGES      = 2,
    parameter bit SOURCE_GRAY = 1'b0   // source_count is already a registered Gray code
) (
    input  logic             source_clock,
    input  logic [WIDTH-1:0] source_count,      // moves by at most one step per source cycle
    input  logic             destination_clock,
    input  logic             destination_reset,
    output logic [WIDTH-1:0] destination_count  // binary
);

  logic [WIDTH-1:0] source_gray;
  logic [WIDTH-1:0] sync_gray [STAGES];
  logic [WIDTH-1:0] group_parity;
  logic [WIDTH-1:0] binary;

  // SOURCE REGISTER
  if (SOURCE_GRAY) begin : g_gray_in
    logic unused_clock;
    assign unused_clock = source_clock;
    assign source_gray  = source_count;
  end else begin : g_binary_in
    always_ff @(posedge source_clock) source_gray <= source_count ^ (source_count >> 1);
  end

  // SYNCHRONIZER
  always_ff @(posedge destination_clock) begin
    sync_gray[0] <= source_gray;
    for (int stage = 1; stage < STAGES; stage++) sync_gray[stage] <= sync_gray[stage-1];
  end

  // DECODE
  // The decode takes two cycles, so that no path has more than one LUT of
  // the XOR prefix. The first register holds, for every bit, the parity of
  // the bits from it to the top of its group of four, and the second adds
  // the parities of the whole groups above.
  function automatic logic [WIDTH-1:0] within_groups(logic [WIDTH-1:0] gray);
    logic [WIDTH-1:0] result;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      result[bit_index] = 1'b0;
      for (int other = bit_index; other < WIDTH && other / 4 == bit_index / 4; other++)
        result[bit_index] ^= gray[other];
    end
    return result;
  endfunction

  always_ff @(posedge destination_clock) group_parity <= within_groups(sync_gray[STAGES-1]);

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      binary[bit_index] = group_parity[bit_index];
      for (int group = bit_index / 4 + 1; group < (WIDTH + 3) / 4; group++)
        binary[bit_index] ^= group_parity[4 * group];
    end
  end

  always_ff @(posedge destination_clock) begin
    if (destination_reset) destination_count <= '0;
    else                   destination_count <= binary;
  end

endmodule
