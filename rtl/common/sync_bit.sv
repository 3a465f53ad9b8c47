// Multi-flop synchronizer for a single level signal.
module sync_bit #(
    parameter int STAGES      = 2,
    parameter bit RESET_VALUE = 1'b0
) (
    input  logic clock,
    input  logic reset,      // active high, synchronous to clock
    input  logic data_in,    // a register output in another domain
    output logic data_out
);

  logic [STAGES-1:0] sync_stage;

  always_ff @(posedge clock) begin
    if (reset) sync_stage <= {STAGES{RESET_VALUE}};
    else       sync_stage <= {sync_stage[STAGES-2:0], data_in};
  end

  assign data_out = sync_stage[STAGES-1];

endmodule
