// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clock,
    input  logic reset_in,   // active high, any clock
    output logic reset_out   // active high, released on clock
);

  logic [STAGES-1:0] sync_reset_stage;

  always_ff @(posedge clock or posedge reset_in) begin
    if (reset_in) sync_reset_stage <= '1;
    else          sync_reset_stage <= {sync_reset_stage[STAGES-2:0], 1'b0};
  end

  assign reset_out = sync_reset_stage[STAGES-1];

endmodule
