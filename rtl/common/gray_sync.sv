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
  logic [WIDTH-1:0] gray_last;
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
  assign gray_last = sync_gray[STAGES-1];

  always_comb begin
    binary[WIDTH-1] = gray_last[WIDTH-1];
    for (int bit_index = WIDTH - 2; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index+1] ^ gray_last[bit_index];
  end

  always_ff @(posedge destination_clock) begin
    if (destination_reset) destination_count <= '0;
    else                   destination_count <= binary;
  end

endmodule
