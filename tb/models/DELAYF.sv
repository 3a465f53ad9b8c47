// Behavioural ECP5 input delay line with run-time steps.
`timescale 1ns / 1ps
module DELAYF #(
    parameter        DEL_MODE  = "USER_DEFINED",
    parameter int    DEL_VALUE = 0,
    parameter real   STEP      = 0.025     // model only: ns per tap
) (
    input  logic A,
    input  logic LOADN,
    input  logic MOVE,
    input  logic DIRECTION,
    output logic Z,
    output logic CFLAG
);

  localparam int MAX_TAP = 127;

  int tap = DEL_VALUE;

  // DIRECTION low adds delay, high removes it. A step is taken on each
  // rising edge of MOVE; LOADN low returns to DEL_VALUE.
  always begin
    @(negedge LOADN or posedge MOVE);
    if (!LOADN)
      tap = DEL_VALUE;
    else if (!DIRECTION && tap < MAX_TAP)
      tap = tap + 1;
    else if (DIRECTION && tap > 0)
      tap = tap - 1;
  end

  assign CFLAG = (!DIRECTION && tap == MAX_TAP) || (DIRECTION && tap == 0);

  always @(A) Z <= #(tap * STEP) A;

endmodule
