// Behavioural ECP5 1:4 input deserializer; Q0 is the oldest bit.
`timescale 1ns / 1ps
module IDDRX2F #(
    parameter        GSR = "ENABLED"
) (
    input  logic D,
    input  logic SCLK,
    input  logic ECLK,
    input  logic RST,
    input  logic ALIGNWD,
    output logic Q3,
    output logic Q2,
    output logic Q1,
    output logic Q0
);

  logic [3:0] history = '0;
  logic [3:0] word    = '0;

  // Sampling on both ECLK edges
  always @(posedge ECLK or negedge ECLK) history <= {history[2:0], D};

  // Transfer on SCLK, which lags the ECLK rising edge that closes the word
  always @(posedge SCLK or posedge RST) begin
    if (RST)
      word <= '0;
    else
      word <= history;
  end

  always @(posedge SCLK)
    if (ALIGNWD) $warning("IDDRX2F %m: ALIGNWD is not modelled");

  assign {Q0, Q1, Q2, Q3} = word;

endmodule
