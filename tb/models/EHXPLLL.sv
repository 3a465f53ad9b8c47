// Behavioural ECP5 PLL: measures CLKI and regenerates the enabled outputs.
`timescale 1ns / 1ps
module EHXPLLL #(
    parameter int    CLKI_DIV         = 1,
    parameter int    CLKFB_DIV        = 1,
    parameter int    CLKOP_DIV        = 8,
    parameter int    CLKOS_DIV        = 8,
    parameter int    CLKOS2_DIV       = 8,
    parameter int    CLKOS3_DIV       = 8,
    parameter        CLKOP_ENABLE     = "ENABLED",
    parameter        CLKOS_ENABLE     = "DISABLED",
    parameter        CLKOS2_ENABLE    = "DISABLED",
    parameter        CLKOS3_ENABLE    = "DISABLED",
    parameter int    CLKOP_CPHASE     = 0,
    parameter int    CLKOS_CPHASE     = 0,
    parameter int    CLKOS2_CPHASE    = 0,
    parameter int    CLKOS3_CPHASE    = 0,
    parameter int    CLKOP_FPHASE     = 0,
    parameter int    CLKOS_FPHASE     = 0,
    parameter int    CLKOS2_FPHASE    = 0,
    parameter int    CLKOS3_FPHASE    = 0,
    parameter        FEEDBK_PATH      = "CLKOP",
    parameter        CLKOP_TRIM_POL   = "RISING",
    parameter int    CLKOP_TRIM_DELAY = 0,
    parameter        CLKOS_TRIM_POL   = "RISING",
    parameter int    CLKOS_TRIM_DELAY = 0,
    parameter        OUTDIVIDER_MUXA  = "DIVA",
    parameter        OUTDIVIDER_MUXB  = "DIVB",
    parameter        OUTDIVIDER_MUXC  = "DIVC",
    parameter        OUTDIVIDER_MUXD  = "DIVD",
    parameter int    PLL_LOCK_MODE    = 0,
    parameter int    PLL_LOCK_DELAY   = 200,
    parameter        STDBY_ENABLE     = "DISABLED",
    parameter        REFIN_RESET      = "DISABLED",
    parameter        SYNC_ENABLE      = "DISABLED",
    parameter        INT_LOCK_STICKY  = "ENABLED",
    parameter        DPHASE_SOURCE    = "DISABLED",
    parameter        PLLRST_ENA       = "DISABLED",
    parameter        INTFB_WAKE       = "DISABLED",
    parameter int    LOCK_CYCLES      = 16          // model only: reference cycles to lock
) (
    input  logic CLKI,
    input  logic CLKFB,
    input  logic PHASESEL1,
    input  logic PHASESEL0,
    input  logic PHASEDIR,
    input  logic PHASESTEP,
    input  logic PHASELOADREG,
    input  logic STDBY,
    input  logic PLLWAKESYNC,
    input  logic RST,
    input  logic ENCLKOP,
    input  logic ENCLKOS,
    input  logic ENCLKOS2,
    input  logic ENCLKOS3,
    output logic CLKOP,
    output logic CLKOS,
    output logic CLKOS2,
    output logic CLKOS3,
    output logic LOCK,
    output logic INTLOCK,
    output logic REFCLK,
    output logic CLKINTFB
);

  // LIMITS
  // Taken from the ECP5 family data sheet's sysCLOCK PLL timing table.
  localparam real VCO_MIN_MHZ = 400.0;
  localparam real VCO_MAX_MHZ = 800.0;
  localparam real PFD_MIN_MHZ = 10.0;
  localparam real PFD_MAX_MHZ = 400.0;
  localparam real OUT_MAX_MHZ = 400.0;

  // String parameters stay untyped, as in the vendor library, so that
  // both simulators compare them as plain vectors.
  /* verilator lint_off WIDTHEXPAND */
  localparam int FEEDBACK_DIV =
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;

  localparam bit [3:0] OUTPUT_ENABLED = {CLKOS3_ENABLE == "ENABLED", CLKOS2_ENABLE == "ENABLED",
                                          CLKOS_ENABLE == "ENABLED", CLKOP_ENABLE == "ENABLED"};
  /* verilator lint_on WIDTHEXPAND */

  function automatic int output_div(int index);
    case (index)
      0:       return CLKOP_DIV;
      1:       return CLKOS_DIV;
      2:       return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  function automatic bit zero_phase(int index);
    case (index)
      0:       return CLKOP_CPHASE == CLKOP_DIV - 1 && CLKOP_FPHASE == 0;
      1:       return CLKOS_CPHASE == CLKOS_DIV - 1 && CLKOS_FPHASE == 0;
      2:       return CLKOS2_CPHASE == CLKOS2_DIV - 1 && CLKOS2_FPHASE == 0;
      default: return CLKOS3_CPHASE == CLKOS3_DIV - 1 && CLKOS3_FPHASE == 0;
    endcase
  endfunction

  initial begin
    for (int i = 0; i < 4; i++)
      if (OUTPUT_ENABLED[i] && !zero_phase(i))
        $warning("EHXPLLL %m: output %0d has a phase offset, which this model does not shift", i);
  end

  // REFERENCE MEASUREMENT
  realtime ref_period = 0.0;
  realtime last_edge  = 0.0;
  realtime vco_period = 0.0;
  realtime origin     = 0.0;
  int      stable     = 0;
  logic    running    = 1'b0;

  always begin
    @(posedge CLKI or posedge RST);
    if (RST) begin
      running = 1'b0;
      stable  = 0;
    end else begin
      realtime period;
      period = $realtime - last_edge;
      if (last_edge > 0.0 && ref_period > 0.0 && period > 0.999 * ref_period && period < 1.001 * ref_period)
        stable = stable + 1;
      else begin
        stable  = 0;
        running = 1'b0;
      end
      ref_period = period;
      last_edge  = $realtime;
      if (!running && stable >= LOCK_CYCLES) begin
        check_limits(1000.0 / ref_period);
        vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
        origin     = $realtime;
        running    = 1'b1;
      end
    end
  end

  // Lock is lost when the reference stops for more than two of its periods.
  always begin
    if (ref_period > 0.0) begin
      #(ref_period);
      if (running && $realtime - last_edge > 2.0 * ref_period) begin
        running = 1'b0;
        stable  = 0;
      end
    end else
      #10.0;
  end

  function automatic void check_limits(real ref_mhz);
    real pfd_mhz, vco_mhz;
    pfd_mhz = ref_mhz / CLKI_DIV;
    vco_mhz = pfd_mhz * CLKFB_DIV * FEEDBACK_DIV;
    if (pfd_mhz < PFD_MIN_MHZ || pfd_mhz > PFD_MAX_MHZ)
      $error("EHXPLLL %m: PFD at %0.3f MHz is outside %0.3f to %0.3f MHz", pfd_mhz, PFD_MIN_MHZ, PFD_MAX_MHZ);
    if (vco_mhz < VCO_MIN_MHZ || vco_mhz > VCO_MAX_MHZ)
      $error("EHXPLLL %m: VCO at %0.3f MHz is outside %0.3f to %0.3f MHz", vco_mhz, VCO_MIN_MHZ, VCO_MAX_MHZ);
    for (int i = 0; i < 4; i++)
      if (OUTPUT_ENABLED[i] && vco_mhz / output_div(i) > OUT_MAX_MHZ)
        $error("EHXPLLL %m: output %0d at %0.3f MHz is above %0.3f MHz", i, vco_mhz / output_div(i), OUT_MAX_MHZ);
  endfunction

  // OUTPUTS
  // Edges are placed at absolute times from the locking reference edge, so
  // rounding to the time precision never accumulates.
  wire [3:0] clock_out;

  for (genvar i = 0; i < 4; i++) begin : g_output
    if (OUTPUT_ENABLED[i]) begin : g_enabled
      logic clock = 1'b0;

      always begin
        realtime half;
        longint  edge_count;
        wait (running);
        half       = vco_period * output_div(i) / 2.0;
        edge_count = 1;
        clock      = 1'b1;
        while (running) begin
          #(origin + edge_count * half - $realtime);
          if (running) begin
            clock = ~clock;
            edge_count++;
          end
        end
        clock = 1'b0;
      end

      assign clock_out[i] = clock;
    end else begin : g_disabled
      assign clock_out[i] = 1'b0;
    end
  end

  assign CLKOP    = clock_out[0];
  assign CLKOS    = clock_out[1];
  assign CLKOS2   = clock_out[2];
  assign CLKOS3   = clock_out[3];
  assign LOCK     = running;
  assign INTLOCK  = running;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

endmodule
