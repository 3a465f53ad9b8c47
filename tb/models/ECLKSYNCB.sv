// Behavioural ECP5 edge-clock synchronizer: a glitch-free gate on ECLKI.
`timescale 1ns / 1ps
module ECLKSYNCB (
    input  logic ECLKI,
    input  logic STOP,
    output logic ECLKO
);

  logic stopped = 1'b0;

  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;

endmodule
