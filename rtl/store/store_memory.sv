// Page memory of the store: 96 EBR, two tile halves of eight banks.
module store_memory
  import store_pkg::*;
(
  input  logic                                      write_clock,
  input  logic [1:0][BANKS-1:0]                     write_enable,
  input  line_t [1:0][BANKS-1:0]                    write_line,
  input  logic [1:0][BANKS-1:0][WORD_BITS-1:0]      write_data,

  input  logic                                      read_clock,
  input  logic [2:0]                                read_bank,
  input  line_t                                     read_line,
  output logic [1:0][WORD_BITS-1:0]                 read_data     // four cycles after the line
);

  localparam int EBRS = BANKS * EBRS_PER_BANK;

  // READ SELECT
  logic [EBRS-1:0] select;
  logic [EBRS-1:0] select_delay;

  always_comb begin
    for (int index = 0; index < EBRS; index++)
      select[index] = (read_bank == 3'(index / EBRS_PER_BANK))
                   && (read_line[11:9] == 3'(index % EBRS_PER_BANK));
  end

  always_ff @(posedge read_clock) select_delay <= select;

  for (genvar half = 0; half < 2; half++) begin : g_half

    logic [EBRS-1:0][WORD_BITS-1:0] captured;
    logic [BANKS-1:0][WORD_BITS-1:0] bank_word;
    logic [WORD_BITS-1:0]            half_word;

    for (genvar index = 0; index < EBRS; index++) begin : g_ebr
      localparam int BANK = index / EBRS_PER_BANK;
      localparam int EBR  = index % EBRS_PER_BANK;

      logic [WORD_BITS-1:0] memory [512];
      logic [WORD_BITS-1:0] memory_out;

      always_ff @(posedge write_clock) begin
        if (write_enable[half][BANK] && write_line[half][BANK][11:9] == 3'(EBR))
          memory[write_line[half][BANK][8:0]] <= write_data[half][BANK];
      end

      always_ff @(posedge read_clock) memory_out <= memory[read_line[8:0]];

      // A fabric register right after the EBR, cleared unless selected, so
      // that the words can be combined by OR.
      always_ff @(posedge read_clock) captured[index] <= select_delay[index] ? memory_out : '0;
    end

    // COMBINE
    logic [BANKS-1:0][WORD_BITS-1:0] bank_or;

    always_comb begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_or[bank] = '0;
        for (int ebr = 0; ebr < EBRS_PER_BANK; ebr++)
          bank_or[bank] = bank_or[bank] | captured[bank * EBRS_PER_BANK + ebr];
      end
    end

    always_ff @(posedge read_clock) bank_word <= bank_or;

    always_comb begin
      half_word = '0;
      for (int bank = 0; bank < BANKS; bank++) half_word = half_word | bank_word[bank];
    end

    always_ff @(posedge read_clock) read_data[half] <= half_word;
  end

endmodule
