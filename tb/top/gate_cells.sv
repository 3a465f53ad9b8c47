// EBR and multiplier models for the gate-level run, where the vendor library has none.
`timescale 1ns / 1ps

// DP16KD: synchronous read and write, outputs unregistered or with OUTREG,
// INITVAL rows of 16 words in 20-bit slots. Widths below 18 see the 16 data
// bits of each 18-bit word (parity bits 8 and 17 left out), 9 sees halves.
// Width 36 is the pseudo dual-port mode as Yosys maps it: port A writes
// {DIB, DIA} with byte enables on ADA[3:0], port B reads {DOB, DOA}, both at
// address bits 13:5, and one 36-bit word is two consecutive 18-bit words.
module DP16KD #(
    parameter integer DATA_WIDTH_A = 18,
    parameter integer DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter DIA17MUX = "DIA17", parameter DIA16MUX = "DIA16", parameter DIA15MUX = "DIA15",
    parameter DIA14MUX = "DIA14", parameter DIA13MUX = "DIA13", parameter DIA12MUX = "DIA12",
    parameter DIA11MUX = "DIA11", parameter DIA10MUX = "DIA10", parameter DIA9MUX = "DIA9",
    parameter DIA8MUX = "DIA8", parameter DIA7MUX = "DIA7", parameter DIA6MUX = "DIA6",
    parameter DIA5MUX = "DIA5", parameter DIA4MUX = "DIA4", parameter DIA3MUX = "DIA3",
    parameter DIA2MUX = "DIA2", parameter DIA1MUX = "DIA1", parameter DIA0MUX = "DIA0",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter INITVAL_00 = 320'h0,
    parameter INITVAL_01 = 320'h0,
    parameter INITVAL_02 = 320'h0,
    parameter INITVAL_03 = 320'h0,
    parameter INITVAL_04 = 320'h0,
    parameter INITVAL_05 = 320'h0,
    parameter INITVAL_06 = 320'h0,
    parameter INITVAL_07 = 320'h0,
    parameter INITVAL_08 = 320'h0,
    parameter INITVAL_09 = 320'h0,
    parameter INITVAL_0A = 320'h0,
    parameter INITVAL_0B = 320'h0,
    parameter INITVAL_0C = 320'h0,
    parameter INITVAL_0D = 320'h0,
    parameter INITVAL_0E = 320'h0,
    parameter INITVAL_0F = 320'h0,
    parameter INITVAL_10 = 320'h0,
    parameter INITVAL_11 = 320'h0,
    parameter INITVAL_12 = 320'h0,
    parameter INITVAL_13 = 320'h0,
    parameter INITVAL_14 = 320'h0,
    parameter INITVAL_15 = 320'h0,
    parameter INITVAL_16 = 320'h0,
    parameter INITVAL_17 = 320'h0,
    parameter INITVAL_18 = 320'h0,
    parameter INITVAL_19 = 320'h0,
    parameter INITVAL_1A = 320'h0,
    parameter INITVAL_1B = 320'h0,
    parameter INITVAL_1C = 320'h0,
    parameter INITVAL_1D = 320'h0,
    parameter INITVAL_1E = 320'h0,
    parameter INITVAL_1F = 320'h0,
    parameter INITVAL_20 = 320'h0,
    parameter INITVAL_21 = 320'h0,
    parameter INITVAL_22 = 320'h0,
    parameter INITVAL_23 = 320'h0,
    parameter INITVAL_24 = 320'h0,
    parameter INITVAL_25 = 320'h0,
    parameter INITVAL_26 = 320'h0,
    parameter INITVAL_27 = 320'h0,
    parameter INITVAL_28 = 320'h0,
    parameter INITVAL_29 = 320'h0,
    parameter INITVAL_2A = 320'h0,
    parameter INITVAL_2B = 320'h0,
    parameter INITVAL_2C = 320'h0,
    parameter INITVAL_2D = 320'h0,
    parameter INITVAL_2E = 320'h0,
    parameter INITVAL_2F = 320'h0,
    parameter INITVAL_30 = 320'h0,
    parameter INITVAL_31 = 320'h0,
    parameter INITVAL_32 = 320'h0,
    parameter INITVAL_33 = 320'h0,
    parameter INITVAL_34 = 320'h0,
    parameter INITVAL_35 = 320'h0,
    parameter INITVAL_36 = 320'h0,
    parameter INITVAL_37 = 320'h0,
    parameter INITVAL_38 = 320'h0,
    parameter INITVAL_39 = 320'h0,
    parameter INITVAL_3A = 320'h0,
    parameter INITVAL_3B = 320'h0,
    parameter INITVAL_3C = 320'h0,
    parameter INITVAL_3D = 320'h0,
    parameter INITVAL_3E = 320'h0,
    parameter INITVAL_3F = 320'h0,
    parameter INIT_DATA = "STATIC"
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

  reg [17:0] memory [0:1023];

  function [319:0] init_row(input integer row);
    case (row)
      'h00: return INITVAL_00;
      'h01: return INITVAL_01;
      'h02: return INITVAL_02;
      'h03: return INITVAL_03;
      'h04: return INITVAL_04;
      'h05: return INITVAL_05;
      'h06: return INITVAL_06;
      'h07: return INITVAL_07;
      'h08: return INITVAL_08;
      'h09: return INITVAL_09;
      'h0A: return INITVAL_0A;
      'h0B: return INITVAL_0B;
      'h0C: return INITVAL_0C;
      'h0D: return INITVAL_0D;
      'h0E: return INITVAL_0E;
      'h0F: return INITVAL_0F;
      'h10: return INITVAL_10;
      'h11: return INITVAL_11;
      'h12: return INITVAL_12;
      'h13: return INITVAL_13;
      'h14: return INITVAL_14;
      'h15: return INITVAL_15;
      'h16: return INITVAL_16;
      'h17: return INITVAL_17;
      'h18: return INITVAL_18;
      'h19: return INITVAL_19;
      'h1A: return INITVAL_1A;
      'h1B: return INITVAL_1B;
      'h1C: return INITVAL_1C;
      'h1D: return INITVAL_1D;
      'h1E: return INITVAL_1E;
      'h1F: return INITVAL_1F;
      'h20: return INITVAL_20;
      'h21: return INITVAL_21;
      'h22: return INITVAL_22;
      'h23: return INITVAL_23;
      'h24: return INITVAL_24;
      'h25: return INITVAL_25;
      'h26: return INITVAL_26;
      'h27: return INITVAL_27;
      'h28: return INITVAL_28;
      'h29: return INITVAL_29;
      'h2A: return INITVAL_2A;
      'h2B: return INITVAL_2B;
      'h2C: return INITVAL_2C;
      'h2D: return INITVAL_2D;
      'h2E: return INITVAL_2E;
      'h2F: return INITVAL_2F;
      'h30: return INITVAL_30;
      'h31: return INITVAL_31;
      'h32: return INITVAL_32;
      'h33: return INITVAL_33;
      'h34: return INITVAL_34;
      'h35: return INITVAL_35;
      'h36: return INITVAL_36;
      'h37: return INITVAL_37;
      'h38: return INITVAL_38;
      'h39: return INITVAL_39;
      'h3A: return INITVAL_3A;
      'h3B: return INITVAL_3B;
      'h3C: return INITVAL_3C;
      'h3D: return INITVAL_3D;
      'h3E: return INITVAL_3E;
      'h3F: return INITVAL_3F;
      default: return 320'h0;
    endcase
  endfunction

  integer word;
  initial begin
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $display("DP16KD %m: only CSDECODE 0b000 is modelled");
    for (word = 0; word < 1024; word = word + 1) memory[word] = init_row(word / 16) >> (20 * (word % 16));
  end

  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                         DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                         DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        select_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire        select_b = {CSB2, CSB1, CSB0} == 3'b000;

  // READ AND WRITE OF ONE PORT
  // Returns the word as the port sees it and writes it when asked.
  function [17:0] access(input integer width, input [13:0] address, input [17:0] data, input write);
    reg [17:0] stored;
    reg [15:0] packed_data;
    integer    index, unit;
    begin
      case (width)
        18: index = address[13:4];
        9:  index = address[13:4];
        default: index = address[13:4];
      endcase
      stored = memory[index];
      packed_data = {stored[16:9], stored[7:0]};
      case (width)
        18: begin
          access = stored;
          if (write) begin
            if (address[0]) stored[8:0]  = data[8:0];
            if (address[1]) stored[17:9] = data[17:9];
          end
        end
        9: begin
          access = address[3] ? {9'b0, stored[17:9]} : {9'b0, stored[8:0]};
          if (write) begin
            if (address[3]) stored[17:9] = data[8:0];
            else            stored[8:0]  = data[8:0];
          end
        end
        default: begin
          unit   = address[3:0] / width;
          access = (packed_data >> (unit * width)) & ((1 << width) - 1);
          if (write)
            for (integer bit_index = 0; bit_index < width; bit_index = bit_index + 1)
              packed_data[unit * width + bit_index] = data[bit_index];
          if (write) stored = {stored[17], packed_data[15:8], stored[8], packed_data[7:0]};
        end
      endcase
      if (write) memory[index] = stored;
    end
  endfunction

  reg [17:0] latch_a = 18'h0, latch_b = 18'h0, out_a = 18'h0, out_b = 18'h0;

  localparam bit WIDE = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;

  initial
    if (WIDE && (DATA_WIDTH_A != 36 || DATA_WIDTH_B != 36))
      $display("DP16KD %m: width 36 is modelled only on both ports");

  // PSEUDO DUAL PORT
  reg [35:0] wide_latch = 36'h0;

  always @(posedge CLKA)
    if (WIDE && CEA && WEA && select_a) begin
      if (address_a[0]) memory[{address_a[13:5], 1'b0}][8:0]  = data_a[8:0];
      if (address_a[1]) memory[{address_a[13:5], 1'b0}][17:9] = data_a[17:9];
      if (address_a[2]) memory[{address_a[13:5], 1'b1}][8:0]  = data_b[8:0];
      if (address_a[3]) memory[{address_a[13:5], 1'b1}][17:9] = data_b[17:9];
    end

  always @(posedge CLKB or posedge RSTB)
    if (WIDE) begin
      if (RSTB) wide_latch <= 36'h0;
      else if (CEB && select_b) wide_latch <= {memory[{address_b[13:5], 1'b1}], memory[{address_b[13:5], 1'b0}]};
    end

  always @(posedge CLKA) if (!WIDE) begin
    if (RSTA) latch_a <= 18'h0;
    else if (CEA && select_a) begin
      if (!WEA || WRITEMODE_A == "READBEFOREWRITE") latch_a <= access(DATA_WIDTH_A, address_a, data_a, 1'b0);
      if (WEA) begin
        void'(access(DATA_WIDTH_A, address_a, data_a, 1'b1));
        if (WRITEMODE_A == "WRITETHROUGH") latch_a <= access(DATA_WIDTH_A, address_a, data_a, 1'b0);
      end
    end
    if (RSTA) out_a <= 18'h0;
    else if (OCEA) out_a <= latch_a;
  end

  always @(posedge CLKB) if (!WIDE) begin
    if (RSTB) latch_b <= 18'h0;
    else if (CEB && select_b) begin
      if (!WEB || WRITEMODE_B == "READBEFOREWRITE") latch_b <= access(DATA_WIDTH_B, address_b, data_b, 1'b0);
      if (WEB) begin
        void'(access(DATA_WIDTH_B, address_b, data_b, 1'b1));
        if (WRITEMODE_B == "WRITETHROUGH") latch_b <= access(DATA_WIDTH_B, address_b, data_b, 1'b0);
      end
    end
    if (RSTB) out_b <= 18'h0;
    else if (OCEB) out_b <= latch_b;
  end

  wire [17:0] read_a = WIDE ? wide_latch[17:0] : REGMODE_A == "OUTREG" ? out_a : latch_a;
  wire [17:0] read_b = WIDE ? wide_latch[35:18] : REGMODE_B == "OUTREG" ? out_b : latch_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = read_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = read_b;

endmodule

// MULT18X18D with optional input and output registers, all on CLK0 with CE0
// and a synchronous RST0. The pipeline register and the other clocks are not
// modelled.
module MULT18X18D #(
    parameter REG_INPUTA_CLK = "NONE",
    parameter REG_INPUTB_CLK = "NONE",
    parameter REG_INPUTC_CLK = "NONE",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_OUTPUT_CLK = "NONE",
    parameter CLK0_DIV = "ENABLED", parameter CLK1_DIV = "ENABLED",
    parameter CLK2_DIV = "ENABLED", parameter CLK3_DIV = "ENABLED",
    parameter HIGHSPEED_CLK = "NONE",
    parameter REG_INPUTA_CE = "CE0", parameter REG_INPUTA_RST = "RST0",
    parameter REG_INPUTB_CE = "CE0", parameter REG_INPUTB_RST = "RST0",
    parameter REG_INPUTC_CE = "CE0", parameter REG_INPUTC_RST = "RST0",
    parameter REG_PIPELINE_CE = "CE0", parameter REG_PIPELINE_RST = "RST0",
    parameter REG_OUTPUT_CE = "CE0", parameter REG_OUTPUT_RST = "RST0",
    parameter CAS_MATCH_REG = "FALSE",
    parameter MULT_BYPASS = "DISABLED",
    parameter GSR = "ENABLED",
    parameter RESETMODE = "SYNC",
    parameter SOURCEB_MODE = "B_SHIFT",
    parameter MULT9_MODE = "DISABLED"
) (
    input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
    input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
    input  SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
    input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
    input  SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
    output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
    output SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
    output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
    output SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
    output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
    output ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
    output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
    output ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
    output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
    output ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
    output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
    output P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
    output SIGNEDP
);

  initial
    if (REG_PIPELINE_CLK != "NONE" || (REG_INPUTA_CLK != "NONE" && REG_INPUTA_CLK != "CLK0") ||
        (REG_INPUTB_CLK != "NONE" && REG_INPUTB_CLK != "CLK0") ||
        (REG_OUTPUT_CLK != "NONE" && REG_OUTPUT_CLK != "CLK0"))
      $display("MULT18X18D %m: only registers on CLK0 are modelled");

  wire [17:0] a_in = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b_in = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  reg  [17:0] a_register = 18'h0, b_register = 18'h0;
  reg  [35:0] p_register = 36'h0;

  wire [17:0] a = REG_INPUTA_CLK == "NONE" ? a_in : a_register;
  wire [17:0] b = REG_INPUTB_CLK == "NONE" ? b_in : b_register;
  wire [35:0] a_wide = SIGNEDA ? {{18{a[17]}}, a} : {18'b0, a};
  wire [35:0] b_wide = SIGNEDB ? {{18{b[17]}}, b} : {18'b0, b};
  wire [35:0] multiplied = a_wide * b_wide;
  wire [35:0] product = REG_OUTPUT_CLK == "NONE" ? multiplied : p_register;

  always @(posedge CLK0) begin
    if (RST0) begin
      a_register <= 18'h0;
      b_register <= 18'h0;
      p_register <= 36'h0;
    end else if (CE0) begin
      a_register <= a_in;
      b_register <= b_in;
      p_register <= multiplied;
    end
  end

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product;
  assign SIGNEDP = SIGNEDA | SIGNEDB;
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
          ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a;
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
          ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b;
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
          ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = 18'h0;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
          SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a;
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
          SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b;

endmodule
