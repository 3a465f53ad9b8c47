// Twiddle factor from a quarter-wave cosine table and a phase accumulator.
module idft_twiddle (
  input  logic               clock,
  input  logic               restart,      // phase to zero
  input  logic               advance,      // phase plus step
  input  logic               load,         // phase set to step
  input  logic [27:0]        step,
  output logic signed [17:0] real_part,    // for the phase held TWIDDLE_LATENCY cycles earlier
  output logic signed [17:0] imag_part
);
  import idft_tables_pkg::*;

  // PHASE ACCUMULATOR
  // The phase is kept modulo 2^28, because the table step uses bits 16 to 27 only.
  logic [27:0] phase;

  always_ff @(posedge clock)
    if (restart)      phase <= '0;
    else if (load)    phase <= step;
    else if (advance) phase <= phase + step;

  // TABLE STEP
  // rs(phase, 16) mod 4096, the step of the phase on a circle of 4,096
  logic [11:0] rounded;
  logic [1:0]  quadrant;
  logic [9:0]  offset;
  logic [9:0]  mirror;
  logic        on_axis;

  assign rounded = phase[27:16] + 12'(phase[15]);

  always_ff @(posedge clock) begin
    quadrant <= rounded[11:10];
    offset   <= rounded[9:0];
  end

  assign mirror = 10'd0 - offset;

  // TABLE READ
  // Both ports carry two registers, so Yosys places the second in the block
  // RAM's own output register.
  logic [16:0] table_words [QUARTER_WORDS];
  initial for (int i = 0; i < QUARTER_WORDS; i++) table_words[i] = COSINE[i];

  logic [16:0] cosine_word;
  logic [16:0] sine_word;
  logic [16:0] cosine_out;
  logic [16:0] sine_out;
  logic [1:0]  quadrant_delay [2];
  logic        on_axis_delay [2];

  assign on_axis = offset == 10'd0;

  always_ff @(posedge clock) begin
    cosine_word      <= table_words[offset];
    sine_word        <= table_words[mirror];
    cosine_out       <= cosine_word;
    sine_out         <= sine_word;
    quadrant_delay   <= '{quadrant, quadrant_delay[0]};
    on_axis_delay    <= '{on_axis, on_axis_delay[0]};
  end

  // QUADRANT
  logic signed [17:0] cosine_value;
  logic signed [17:0] sine_value;

  assign cosine_value = 18'(cosine_out);
  assign sine_value   = on_axis_delay[1] ? 18'sd0 : 18'(sine_out);

  always_ff @(posedge clock)
    unique case (quadrant_delay[1])
      2'd0: begin real_part <=  cosine_value; imag_part <=  sine_value;   end
      2'd1: begin real_part <= -sine_value;   imag_part <=  cosine_value; end
      2'd2: begin real_part <= -cosine_value; imag_part <= -sine_value;   end
      2'd3: begin real_part <=  sine_value;   imag_part <= -cosine_value; end
    endcase

endmodule
