// Data word crossing with a two-phase request and acknowledge.
module handshake_sync #(
    parameter int WIDTH  = 32,
    parameter int STAGES = 2
) (
    input  logic             source_clock,
    input  logic             source_reset,
    input  logic             source_valid,
    output logic             source_ready,
    input  logic [WIDTH-1:0] source_data,
    input  logic             destination_clock,
    input  logic             destination_reset,
    output logic             destination_valid,   // one cycle per word
    output logic [WIDTH-1:0] destination_data
);

  // Request and acknowledge toggles have no reset and start at zero. A word
  // accepted before a reset of either side is still delivered, once the
  // destination is out of reset, and never twice.
  logic              request;
  logic              acknowledge;
  logic [STAGES-1:0] sync_request;
  logic [STAGES-1:0] sync_acknowledge;
  logic [WIDTH-1:0]  held_data;
  logic [WIDTH-1:0]  sync_data;

  initial begin
    request          = 1'b0;
    acknowledge      = 1'b0;
    sync_request     = '0;
    sync_acknowledge = '0;
  end

  // SOURCE
  always_ff @(posedge source_clock) begin
    sync_acknowledge <= {sync_acknowledge[STAGES-2:0], acknowledge};
  end

  assign source_ready = !source_reset && (request == sync_acknowledge[STAGES-1]);

  always_ff @(posedge source_clock) begin
    if (source_valid && source_ready) begin
      held_data <= source_data;
      request   <= !request;
    end
  end

  // DESTINATION
  // held_data is stable for STAGES destination cycles before it is sampled.
  always_ff @(posedge destination_clock) begin
    sync_request      <= {sync_request[STAGES-2:0], request};
    destination_valid <= 1'b0;
    if (!destination_reset && (sync_request[STAGES-1] != acknowledge)) begin
      sync_data         <= held_data;
      acknowledge       <= !acknowledge;
      destination_valid <= 1'b1;
    end
  end

  assign destination_data = sync_data;

endmodule
