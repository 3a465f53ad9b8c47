// Behavioural ECP5 4:1 output serializer; D0 leaves first.
`timescale 1ns / 1ps
module ODDRX2F #(
    parameter        GSR = "ENABLED"
) (
    input  logic SCLK,
    input  logic ECLK,
    input  logic RST,
    input  logic D3,
    input  logic D2,
    input  logic D1,
    input  logic D0,
    output logic Q
);

  logic [3:0] word         = '0;
  logic       word_toggle  = 1'b0;
  logic       taken_toggle = 1'b0;
  logic [1:0] second_pair  = '0;
  logic       high_bit     = 1'b0;   // driven while ECLK is high
  logic       low_bit      = 1'b0;   // driven while ECLK is low

  // Word capture on SCLK
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      word        <= '0;
      word_toggle <= 1'b0;
    end else begin
      word        <= {D3, D2, D1, D0};
      word_toggle <= ~word_toggle;
    end
  end

  // Bit pairs on the ECLK rising edge. The first rising edge after an SCLK
  // edge starts the new word.
  always @(posedge ECLK or posedge RST) begin
    if (RST) begin
      taken_toggle <= 1'b0;
      high_bit     <= 1'b0;
      low_bit      <= 1'b0;
      second_pair  <= '0;
    end else if (word_toggle != taken_toggle) begin
      taken_toggle <= word_toggle;
      high_bit     <= word[0];
      low_bit      <= word[1];
      second_pair  <= word[3:2];
    end else begin
      high_bit <= second_pair[0];
      low_bit  <= second_pair[1];
    end
  end

  assign Q = ECLK ? high_bit : low_bit;

endmodule
