// Pipelined CRC-32 over a stream of wide words, most significant bit first.
module crc32_stream #(
    parameter int          WIDTH  = 44,
    parameter int          GROUPS = 4,             // slices of the word term, one register each
    parameter logic [31:0] POLY   = 32'h04C1_1DB7
) (
    input  logic             clock,
    input  logic             word_valid,   // the word is covered by the CRC
    input  logic             word_first,   // first covered word, the register starts from all ones
    input  logic [WIDTH-1:0] word,
    output logic [31:0]      crc           // includes words up to two cycles back, before the final XOR
);

  localparam int SLICE = (WIDTH + GROUPS - 1) / GROUPS;

  function automatic logic [31:0] advance(logic [31:0] value, logic [WIDTH-1:0] data);
    for (int bit_index = WIDTH - 1; bit_index >= 0; bit_index--) begin
      logic feedback;
      feedback = value[31] ^ data[bit_index];
      value    = {value[30:0], 1'b0} ^ (feedback ? POLY : 32'h0);
    end
    return value;
  endfunction

  function automatic logic [WIDTH-1:0] word_mask(logic [4:0] row);
    logic [WIDTH-1:0] mask;
    for (int column = 0; column < WIDTH; column++) begin
      logic [31:0] image;
      image        = advance(32'h0, WIDTH'(1) << column);
      mask[column] = image[row];
    end
    return mask;
  endfunction

  function automatic logic [31:0] state_mask(logic [4:0] row);
    logic [31:0] mask;
    for (int column = 0; column < 32; column++) begin
      logic [31:0] image;
      image        = advance(32'h1 << column, '0);
      mask[column] = image[row];
    end
    return mask;
  endfunction

  localparam logic [31:0] START = advance(32'hFFFF_FFFF, '0);

  // Each output bit is an explicit XOR of masked inputs, and the word term
  // is registered in slices, so synthesis cannot chain the shared XOR terms
  // of a 44 or 72-bit word into one deep path.
  logic [GROUPS-1:0][31:0] partial;
  logic                    partial_valid;
  logic                    partial_first;
  logic [31:0]             advanced;

  for (genvar row = 0; row < 32; row++) begin : g_row
    localparam logic [WIDTH-1:0] WORD_MASK  = word_mask(5'(row));
    localparam logic [31:0]      STATE_MASK = state_mask(5'(row));

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam int LOW  = group * SLICE;
      localparam int HIGH = (LOW + SLICE > WIDTH ? WIDTH : LOW + SLICE) - 1;

      always_ff @(posedge clock) partial[group][row] <= ^(word[HIGH:LOW] & WORD_MASK[HIGH:LOW]);
    end

    assign advanced[row] = partial_first ? START[row] : ^(crc & STATE_MASK);
  end

  always_ff @(posedge clock) begin
    partial_valid <= word_valid;
    partial_first <= word_first;
  end

  always_ff @(posedge clock) begin
    if (partial_valid) begin
      logic [31:0] term;
      term = '0;
      for (int group = 0; group < GROUPS; group++) term ^= partial[group];
      crc <= advanced ^ term;
    end
  end

endmodule
