// Lossless event crossing: a Gray-coded event count, replayed as pulses.
module event_sync #(
    parameter int WIDTH  = 4,
    parameter int STAGES = 2
) (
    input  logic source_clock,
    input  logic source_reset,
    input  logic source_event,
    input  logic destination_clock,
    input  logic destination_reset,
    output logic destination_event
);

  // The counts have no reset, so a reset on either side never fakes or loses
  // a step of the Gray code. Up to 2^WIDTH - 1 events may be in flight, and
  // the destination replays one per cycle.
  logic [WIDTH-1:0] source_count;
  logic [WIDTH-1:0] source_gray;
  logic [WIDTH-1:0] sync_gray [STAGES];
  logic [WIDTH-1:0] count_arrived;
  logic [WIDTH-1:0] count_replayed;

  initial begin
    source_count   = '0;
    source_gray    = '0;
    count_replayed = '0;
    for (int stage = 0; stage < STAGES; stage++) sync_gray[stage] = '0;
  end

  // SOURCE
  always_ff @(posedge source_clock) begin
    if (source_event && !source_reset) source_count <= source_count + 1'b1;
    source_gray <= source_count ^ (source_count >> 1);
  end

  // DESTINATION
  always_ff @(posedge destination_clock) begin
    sync_gray[0] <= source_gray;
    for (int stage = 1; stage < STAGES; stage++) sync_gray[stage] <= sync_gray[stage-1];
  end

  always_comb begin
    count_arrived[WIDTH-1] = sync_gray[STAGES-1][WIDTH-1];
    for (int bit_index = WIDTH - 2; bit_index >= 0; bit_index--)
      count_arrived[bit_index] = count_arrived[bit_index+1] ^ sync_gray[STAGES-1][bit_index];
  end

  always_ff @(posedge destination_clock) begin
    destination_event <= 1'b0;
    if (destination_reset) begin
      count_replayed <= count_arrived;
    end else if (count_replayed != count_arrived) begin
      count_replayed    <= count_replayed + 1'b1;
      destination_event <= 1'b1;
    end
  end

endmodule
