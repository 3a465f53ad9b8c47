// SPI slave, mode 0: SCK shift register and its word handshake into ctrl.
module ctrl_spi (
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,

    input  logic        clock,
    input  logic        reset,

    output logic        header_valid,     // command and address received
    output logic        header_read,
    output logic [23:0] header_address,
    output logic        write_valid,      // a whole write word received
    output logic [31:0] write_data,
    output logic        loaded,           // read_word taken for shifting out
    input  logic [31:0] read_word,        // held from the request until loaded
    input  logic        read_word_ready
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h0B;

  typedef enum logic [2:0] {
    PHASE_HEADER,
    PHASE_WRITE,
    PHASE_TURNAROUND,
    PHASE_READ,
    PHASE_IGNORE
  } phase_t;

  // SCK RISING EDGE
  phase_t      phase;
  logic [4:0]  bit_count;
  logic [30:0] shift_in;
  logic        load_next;
  logic [31:0] received;

  assign received = {shift_in, spi_mosi};

  // spi_cs_n can be high from power-up without a rising edge, so these start
  // at their reset values, as the flops do after configuration.
  initial begin
    phase     = PHASE_HEADER;
    bit_count = '0;
    load_next = 1'b0;
  end

  always_ff @(posedge spi_sck or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      phase     <= PHASE_HEADER;
      bit_count <= '0;
      load_next <= 1'b0;
    end else begin
      bit_count <= bit_count + 5'd1;
      load_next <= 1'b0;
      case (phase)
        PHASE_HEADER: begin
          if (bit_count == 5'd7 && received[7:0] != COMMAND_WRITE && received[7:0] != COMMAND_READ)
            phase <= PHASE_IGNORE;
          if (bit_count == 5'd31 && received[31:24] == COMMAND_READ)  phase <= PHASE_TURNAROUND;
          if (bit_count == 5'd31 && received[31:24] == COMMAND_WRITE) phase <= PHASE_WRITE;
        end
        PHASE_TURNAROUND: begin
          if (bit_count == 5'd7) begin
            phase     <= PHASE_READ;
            bit_count <= '0;
            load_next <= 1'b1;
          end
        end
        PHASE_READ:   load_next <= bit_count == 5'd31;
        default:      ;
      endcase
    end
  end

  always_ff @(posedge spi_sck) shift_in <= received[30:0];

  // Messages into ctrl: a toggle and the word it qualifies change on one
  // edge, and the word is held for at least 8 SCK periods. A header reaches
  // this point only with a valid command, the others go to PHASE_IGNORE.
  // While spi_cs_n is high the phase and count stay reset, so SCK edges for
  // another device on the bus send nothing.
  logic        message_toggle;
  logic [1:0]  message_kind;
  logic [31:0] message_word;

  localparam logic [1:0] MESSAGE_WRITE_HEADER = 2'd0;
  localparam logic [1:0] MESSAGE_READ_HEADER  = 2'd1;
  localparam logic [1:0] MESSAGE_WRITE_WORD   = 2'd2;

  initial message_toggle = 1'b0;

  always_ff @(posedge spi_sck) begin
    if (phase == PHASE_HEADER && bit_count == 5'd31) begin
      message_toggle <= !message_toggle;
      message_kind   <= received[31:24] == COMMAND_READ ? MESSAGE_READ_HEADER : MESSAGE_WRITE_HEADER;
      message_word   <= received;
    end else if (phase == PHASE_WRITE && bit_count == 5'd31) begin
      message_toggle <= !message_toggle;
      message_kind   <= MESSAGE_WRITE_WORD;
      message_word   <= received;
    end
  end

  // SCK FALLING EDGE
  // read_word crosses without a synchronizer. ctrl writes it within about
  // five ctrl cycles of the request, and it is loaded here at least 8.5 SCK
  // periods after the request, so it is stable by then (see the assertion).
  logic [31:0] shift_out;
  logic        loaded_toggle;

  initial begin
    shift_out     = '0;
    loaded_toggle = 1'b0;
  end

  always_ff @(negedge spi_sck or posedge spi_cs_n) begin
    if (spi_cs_n)       shift_out <= '0;
    else if (load_next) shift_out <= read_word;
    else                shift_out <= {shift_out[30:0], 1'b0};
  end

  always_ff @(negedge spi_sck) begin
    if (load_next) loaded_toggle <= !loaded_toggle;
  end

`ifndef SYNTHESIS
  always_ff @(negedge spi_sck) begin
    if (load_next)
      assert (read_word_ready) else $error("ctrl_spi: read word loaded before ctrl wrote it");
  end
`endif

  assign spi_miso = !spi_cs_n && shift_out[31];

  // CTRL SIDE
  logic message_sync;
  logic message_seen;
  logic loaded_sync;
  logic loaded_seen;

  sync_bit message_sync_bit (
      .clock   (clock),
      .reset   (1'b0),
      .data_in (message_toggle),
      .data_out(message_sync)
  );

  sync_bit loaded_sync_bit (
      .clock   (clock),
      .reset   (1'b0),
      .data_in (loaded_toggle),
      .data_out(loaded_sync)
  );

  always_ff @(posedge clock) begin
    message_seen <= message_sync;
    loaded_seen  <= loaded_sync;
    if (reset) begin
      header_valid <= 1'b0;
      write_valid  <= 1'b0;
      loaded       <= 1'b0;
    end else begin
      header_valid <= (message_sync != message_seen) && message_kind != MESSAGE_WRITE_WORD;
      write_valid  <= (message_sync != message_seen) && message_kind == MESSAGE_WRITE_WORD;
      loaded       <= loaded_sync != loaded_seen;
    end
    header_read    <= message_kind == MESSAGE_READ_HEADER;
    header_address <= message_word[23:0];
    write_data     <= message_word;
  end

endmodule
