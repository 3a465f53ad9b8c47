// Behavioural ECP5 clock divider, divide by 2 only.
`timescale 1ns / 1ps
module CLKDIVF #(
    parameter        GSR   = "DISABLED",
    parameter        DIV   = "2.0",
    parameter real   DELAY = 0.1        // model only: CLKI to CDIVX, ns
) (
    input  logic CLKI,
    input  logic RST,
    input  logic ALIGNWD,
    output logic CDIVX
);

  initial if (DIV != "2.0") $fatal(1, "CLKDIVF %m: only DIV \"2.0\" is modelled");

  // The output lags CLKI by DELAY so that every register clocked by CDIVX
  // sees the edge-clock logic of the same edge already settled.
  logic phase = 1'b0;
  logic slip  = 1'b0;

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      phase <= 1'b0;
      slip  <= 1'b0;
    end else if (ALIGNWD && !slip) begin
      slip <= 1'b1;
    end else begin
      slip  <= ALIGNWD;
      phase <= ~phase;
    end
  end

  always @(phase) CDIVX <= #(DELAY) phase;

endmodule
