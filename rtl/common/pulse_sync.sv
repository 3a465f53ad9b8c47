// Single-cycle pulse crossing through a toggle.
module pulse_sync #(
    parameter int STAGES = 2
) (
    input  logic source_clock,
    input  logic source_reset,
    input  logic source_pulse,
    input  logic destination_clock,
    input  logic destination_reset,
    output logic destination_pulse
);

  // The toggles have no reset and start at zero, so a reset on either side
  // never fakes a pulse. Pulses must be at least STAGES + 2 destination
  // cycles apart, or two of them merge into one.
  logic              source_toggle;
  logic [STAGES-1:0] sync_toggle;
  logic              toggle_seen;

  initial begin
    source_toggle = 1'b0;
    sync_toggle   = '0;
    toggle_seen   = 1'b0;
  end

  // SOURCE
  always_ff @(posedge source_clock) begin
    if (source_pulse && !source_reset) source_toggle <= !source_toggle;
  end

  // DESTINATION
  always_ff @(posedge destination_clock) begin
    sync_toggle       <= {sync_toggle[STAGES-2:0], source_toggle};
    toggle_seen       <= sync_toggle[STAGES-1];
    destination_pulse <= !destination_reset && (sync_toggle[STAGES-1] != toggle_seen);
  end

endmodule
