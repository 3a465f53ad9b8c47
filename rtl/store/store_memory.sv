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
  output logic [1:0][WORD_BITS-1:0]                 read_data     // six cycles after the line
);

  // A bank is three blocks of 1,024 lines, each block two EBR side by side in
  // their 18-bit mode.
  localparam int BLOCKS = BANKS * BLOCKS_PER_BANK;
  localparam int GROUPS = BLOCKS / 4;

  for (genvar half = 0; half < 2; half++) begin : g_half

    logic [BLOCKS-1:0][WORD_BITS-1:0] captured;
    logic [GROUPS-1:0][WORD_BITS-1:0] group_word;
    logic [WORD_BITS-1:0]             half_word;

    // ADDRESS COPIES
    // Each group of four blocks has its own copy of the bank and line, so
    // that no register drives EBR across the die. Yosys merges identical
    // registers unless they are kept. The copies add a cycle to the read.
    logic [GROUPS-1:0][2:0] group_bank;
    line_t [GROUPS-1:0]     group_line;

    (* keep *) always_ff @(posedge read_clock) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_bank[group] <= read_bank;
        group_line[group] <= read_line;
      end
    end

    // READ SELECT
    logic [BLOCKS-1:0] select;
    logic [BLOCKS-1:0] select_delay [2];

    always_comb begin
      for (int index = 0; index < BLOCKS; index++)
        select[index] = (group_bank[index / 4] == 3'(index / BLOCKS_PER_BANK))
                     && (group_line[index / 4][11:10] == 2'(index % BLOCKS_PER_BANK));
    end

    (* keep *) always_ff @(posedge read_clock) begin
      select_delay[0] <= select;
      select_delay[1] <= select_delay[0];
    end

    for (genvar index = 0; index < BLOCKS; index++) begin : g_block
      localparam int BANK  = index / BLOCKS_PER_BANK;
      localparam int BLOCK = index % BLOCKS_PER_BANK;
      localparam int GROUP = index / 4;

      logic                 block_write;
      logic [WORD_BITS-1:0] memory_out;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [1:0][17:0]     read_word;
      /* verilator lint_on UNUSEDSIGNAL */

      assign block_write = write_enable[half][BANK] && write_line[half][BANK][11:10] == 2'(BLOCK);
      assign memory_out  = WORD_BITS'(read_word);

      store_block_ram low_part (
          .write_clock  (write_clock),
          .write_enable (block_write),
          .write_address(write_line[half][BANK][9:0]),
          .write_data   (write_data[half][BANK][17:0]),
          .read_clock   (read_clock),
          .read_enable  (1'b1),
          .read_address (group_line[GROUP][9:0]),
          .read_data    (read_word[0])
      );

      store_block_ram high_part (
          .write_clock  (write_clock),
          .write_enable (block_write),
          .write_address(write_line[half][BANK][9:0]),
          .write_data   (18'(write_data[half][BANK][WORD_BITS-1:18])),
          .read_clock   (read_clock),
          .read_enable  (1'b1),
          .read_address (group_line[GROUP][9:0]),
          .read_data    (read_word[1])
      );

      // A fabric register after the EBR, cleared unless selected, so that the
      // words can be combined by OR.
      always_ff @(posedge read_clock) captured[index] <= select_delay[1][index] ? memory_out : '0;
    end

    // COMBINE
    // Groups of four blocks, the most that one LUT level takes.
    logic [GROUPS-1:0][WORD_BITS-1:0] group_or;

    always_comb begin
      for (int group = 0; group < GROUPS; group++)
        group_or[group] = captured[4*group] | captured[4*group+1] | captured[4*group+2] | captured[4*group+3];
    end

    always_ff @(posedge read_clock) group_word <= group_or;

    always_comb begin
      half_word = '0;
      for (int group = 0; group < GROUPS; group++) half_word = half_word | group_word[group];
    end

    always_ff @(posedge read_clock) read_data[half] <= half_word;
  end

endmodule


// One EBR of 1,024 by 18 bits with a write port and a read port through the output register.
/* verilator lint_off DECLFILENAME */
module store_block_ram (
  input  logic        write_clock,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [17:0] write_data,

  input  logic        read_clock,
  input  logic        read_enable,   // loads the output register
  input  logic [9:0]  read_address,
  output logic [17:0] read_data      // two cycles after the address
);

`ifdef SYNTHESIS
  // The EBR is placed directly, because Yosys does not use its output
  // register. That register takes the EBR's long clock-to-output delay off
  // the fabric path at the cost of one cycle.
  DP16KD #(
    .DATA_WIDTH_A        (18),
    .DATA_WIDTH_B        (18),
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
    .ADA13(write_address[9]), .ADA12(write_address[8]), .ADA11(write_address[7]),
    .ADA10(write_address[6]), .ADA9(write_address[5]), .ADA8(write_address[4]),
    .ADA7(write_address[3]), .ADA6(write_address[2]), .ADA5(write_address[1]),
    .ADA4(write_address[0]), .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b1), .ADA0(1'b1),
    .DIA17(write_data[17]), .DIA16(write_data[16]), .DIA15(write_data[15]), .DIA14(write_data[14]),
    .DIA13(write_data[13]), .DIA12(write_data[12]), .DIA11(write_data[11]), .DIA10(write_data[10]),
    .DIA9(write_data[9]), .DIA8(write_data[8]), .DIA7(write_data[7]), .DIA6(write_data[6]),
    .DIA5(write_data[5]), .DIA4(write_data[4]), .DIA3(write_data[3]), .DIA2(write_data[2]),
    .DIA1(write_data[1]), .DIA0(write_data[0]),
    .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
    .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),

    .CLKB(read_clock), .CEB(1'b1), .OCEB(read_enable), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADB13(read_address[9]), .ADB12(read_address[8]), .ADB11(read_address[7]),
    .ADB10(read_address[6]), .ADB9(read_address[5]), .ADB8(read_address[4]),
    .ADB7(read_address[3]), .ADB6(read_address[2]), .ADB5(read_address[1]),
    .ADB4(read_address[0]), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
    .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
    .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
    .DOB17(read_data[17]), .DOB16(read_data[16]), .DOB15(read_data[15]), .DOB14(read_data[14]),
    .DOB13(read_data[13]), .DOB12(read_data[12]), .DOB11(read_data[11]), .DOB10(read_data[10]),
    .DOB9(read_data[9]), .DOB8(read_data[8]), .DOB7(read_data[7]), .DOB6(read_data[6]),
    .DOB5(read_data[5]), .DOB4(read_data[4]), .DOB3(read_data[3]), .DOB2(read_data[2]),
    .DOB1(read_data[1]), .DOB0(read_data[0])
  );
`else
  logic [17:0] memory [1024];
  logic [17:0] read_word;

  always_ff @(posedge write_clock) begin
    if (write_enable) memory[write_address] <= write_data;
  end

  always_ff @(posedge read_clock) begin
    read_word <= memory[read_address];
    if (read_enable) read_data <= read_word;
  end
`endif

endmodule
/* verilator lint_on DECLFILENAME */

`ifdef SYNTHESIS
// Ports of the ECP5 block RAM that the page memory uses. Yosys's ECP5 cell
// library replaces this declaration, which is needed only because the black
// box file read ahead of the RTL does not list DP16KD.
(* blackbox *)
module DP16KD #(
  parameter integer DATA_WIDTH_A        = 18,
  parameter integer DATA_WIDTH_B        = 18,
  parameter         REGMODE_A           = "NOREG",
  parameter         REGMODE_B           = "NOREG",
  parameter         RESETMODE           = "SYNC",
  parameter         ASYNC_RESET_RELEASE = "SYNC",
  parameter         CSDECODE_A          = "0b000",
  parameter         CSDECODE_B          = "0b000",
  parameter         WRITEMODE_A         = "NORMAL",
  parameter         WRITEMODE_B         = "NORMAL",
  parameter         GSR                 = "ENABLED"
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, CSA2, CSA1, CSA0, RSTA,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, CSB2, CSB1, CSB0, RSTB,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
endmodule
`endif
