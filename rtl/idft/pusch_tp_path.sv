// Transform precoding path: inverse DFT of each symbol, PTRS removal and codeword indices.
module pusch_tp_path
  import pusch_pkg::*;
  import idft_tables::*;
(
  input  logic          clock,
  input  logic          reset,

  input  logic          in_valid,
  input  walk_entry_t   in_entry,

  output logic          out_valid,
  input  logic          out_ready,
  output symbol_entry_t out_entry,

  output logic          overflow        // pulse, an input sample or frame was lost
);

  // RING SIZES IN WORDS OF TWO POSITIONS
  localparam int INPUT_WORDS  = 4096;    // per bank of one sample
  localparam int RING_WORDS   = 512;
  localparam int LAST_WORDS   = 2048;
  localparam int OUTPUT_WORDS = 4096;    // per bank of one sample
  localparam int QUEUE_DEPTH  = 32;
  localparam int CONFIG_DEPTH = 16;

  function automatic logic not_after(input logic [19:0] a, input logic [19:0] b);
    return $signed(b - a) >= 0;
  endfunction

  // INPUT RING
  logic [19:0] frame_base;
  logic [11:0] count;
  logic [19:0] input_free;
  logic        write_even;
  logic        write_odd;
  logic [11:0] address_even;
  logic [11:0] address_odd;
  logic [23:0] data_even;
  logic [23:0] data_odd;
  logic        lost_sample;

  logic [3:0]  frame_ue;
  logic        frame_parity;
  logic [3:0]  frame_symbol;
  logic        frame_slot_start;
  logic [31:0] start_pending;        // per slot parity and UE, a dropped frame began the slot
  logic [4:0]  frame_context;
  logic [3:0]  frame_qm;
  logic [7:0]  frame_llr_scale;
  logic [5:0]  frame_index;          // length index of the first entry's PRB count
  logic [11:0] frame_length;
  logic [11:0] length_less_one;
  logic [11:0] length_less_two;

  logic        sample_valid;
  logic [1:0]  samples;
  assign sample_valid = in_valid && !in_entry.token && in_entry.valid[0];
  assign samples      = in_entry.valid[1] ? 2'd2 : 2'd1;

  // positions of the two samples of an entry, the first at frame_base + count
  always_comb begin
    logic [19:0] position [2];
    logic        fits [2];
    position[0] = frame_base + 20'(count);
    position[1] = position[0] + 20'd1;
    for (int n = 0; n < 2; n++) fits[n] = !not_after(input_free + 20'(2 * INPUT_WORDS), position[n]);
    write_even   = 1'b0;
    write_odd    = 1'b0;
    address_even = position[0][0] ? 12'(position[1][19:1]) : 12'(position[0][19:1]);
    address_odd  = position[0][0] ? 12'(position[0][19:1]) : 12'(position[1][19:1]);
    data_even    = position[0][0] ? in_entry.re[1] : in_entry.re[0];
    data_odd     = position[0][0] ? in_entry.re[0] : in_entry.re[1];
    lost_sample  = 1'b0;
    if (sample_valid) begin
      for (int n = 0; n < 2; n++) begin
        if (n < samples) begin
          if (fits[n]) begin
            if (position[n][0]) write_odd = 1'b1;
            else write_even = 1'b1;
          end else begin
            lost_sample = 1'b1;
          end
        end
      end
    end
  end

  logic [23:0] input_data [2];
  logic [11:0] input_address [2];
  logic        input_read;

  idft_ram #(.WIDTH(24), .DEPTH(INPUT_WORDS)) input_even (
    .clock(clock), .write_enable(write_even), .write_address(address_even), .write_data(data_even),
    .read_enable(input_read), .read_address(input_address[0]), .read_data(input_data[0]));
  idft_ram #(.WIDTH(24), .DEPTH(INPUT_WORDS)) input_odd (
    .clock(clock), .write_enable(write_odd), .write_address(address_odd), .write_data(data_odd),
    .read_enable(input_read), .read_address(input_address[1]), .read_data(input_data[1]));

  // The layer demap sends transform-precoded entries only, and their per-RE
  // SINR items are replaced by the frame's smallest one.
  logic unused_fields;
  assign unused_fields = ^{in_entry.sinr, in_entry.transform_precoding};

  // FRAME AND TOKEN QUEUE
  // record: 0 token, 12:1 M, 16:13 ue, 17 parity, 21:18 symbol, 22 slot start or good,
  // frame: 26:23 qm, 34:27 llr_scale, 35 PTRS, 37:36 groups, 38 samples, 54:39 sinr_min,
  // 60:55 length index; token: 38:23 timestamp, 42:39 qm, 50:43 llr_scale, 51 slot start
  logic [63:0] record;
  logic        record_push;
  logic [63:0] queue_head;
  logic        queue_empty;
  logic        queue_full;
  logic        queue_pop;
  logic [5:0]  index;
  logic        bad_length;
  logic        short_or_long;

  assign index = length_index(in_entry.prb_count);

  // A frame whose sample count is not 12 x prb_count of its first entry is
  // dropped like one with a length that is not allowed. Its samples are
  // overwritten by the next frame, and its token still goes through. The
  // length is registered at the first entry to keep the check short, and a
  // frame of one entry is always short.
  always_comb begin
    if (in_entry.first) short_or_long = 1'b1;
    else if (!sample_valid) short_or_long = count != frame_length;
    else if (in_entry.valid[1]) short_or_long = count != length_less_two;
    else short_or_long = count != length_less_one;
  end
  assign frame_context = in_entry.first ? {in_entry.parity, in_entry.ue} : {frame_parity, frame_ue};

  always_comb begin
    record      = '0;
    record_push = 1'b0;
    bad_length  = 1'b0;
    if (in_valid && in_entry.token) begin
      record_push    = 1'b1;
      record[0]      = 1'b1;
      record[16:13]  = in_entry.ue;
      record[17]     = in_entry.parity;
      record[21:18]  = in_entry.symbol;
      record[22]     = in_entry.good;
      record[38:23]  = in_entry.timestamp;
      record[42:39]  = in_entry.qm;
      record[50:43]  = in_entry.llr_scale;
      record[51]     = in_entry.slot_start && in_entry.good;
    end else if (in_valid && in_entry.last) begin
      record[12:1]   = frame_length;
      bad_length     = frame_index == 6'd63 || short_or_long;
      record_push    = !bad_length;
      record[16:13]  = in_entry.first ? in_entry.ue : frame_ue;
      record[17]     = in_entry.first ? in_entry.parity : frame_parity;
      record[21:18]  = in_entry.first ? in_entry.symbol : frame_symbol;
      record[22]     = frame_slot_start || in_entry.slot_start || start_pending[frame_context];
      record[26:23]  = in_entry.first ? in_entry.qm : frame_qm;
      record[34:27]  = in_entry.first ? in_entry.llr_scale : frame_llr_scale;
      record[35]     = in_entry.ptrs_enable;
      record[37:36]  = in_entry.ptrs_groups;
      record[38]     = in_entry.ptrs_samples;
      record[54:39]  = in_entry.sinr_min;
      record[60:55]  = frame_index;
    end
  end

  idft_fifo #(.WIDTH(64), .DEPTH(QUEUE_DEPTH)) queue (
    .clock(clock), .reset(reset), .push(record_push), .push_data(record),
    .pop(queue_pop), .head(queue_head), .empty(queue_empty), .full(queue_full));

  always_ff @(posedge clock) begin
    if (reset) begin
      frame_base       <= '0;
      count            <= '0;
      frame_slot_start <= 1'b0;
      start_pending    <= '0;
      overflow         <= 1'b0;
    end else begin
      overflow <= lost_sample || bad_length || (record_push && queue_full);
      if (in_valid && !in_entry.token) begin
        if (in_entry.first) begin
          frame_ue        <= in_entry.ue;
          frame_parity    <= in_entry.parity;
          frame_symbol    <= in_entry.symbol;
          frame_qm        <= in_entry.qm;
          frame_llr_scale <= in_entry.llr_scale;
          frame_index     <= index;
          frame_length    <= (12'(in_entry.prb_count) << 3) + (12'(in_entry.prb_count) << 2);
          length_less_one <= (12'(in_entry.prb_count) << 3) + (12'(in_entry.prb_count) << 2) - 12'd1;
          length_less_two <= (12'(in_entry.prb_count) << 3) + (12'(in_entry.prb_count) << 2) - 12'd2;
        end
        frame_slot_start <= (frame_slot_start && !in_entry.first) || in_entry.slot_start;
        if (in_entry.last) begin
          count            <= '0;
          frame_slot_start <= 1'b0;
          // the slot start of a dropped frame goes to the UE's next frame
          start_pending[frame_context] <= bad_length && record[22];
          if (!bad_length) frame_base <= frame_base + 20'(record[12:1]);
        end else if (sample_valid) begin
          count <= count + 12'(samples);
        end
      end
    end
  end

  // PLAN SEQUENCER
  // Constant products are built from shifts, because Yosys would give each
  // one a multiplier block.
  function automatic logic [9:0] plan_base(input logic [5:0] position);
    logic [9:0] base;
    base = '0;
    for (int b = 0; b < 5; b++) if (PLAN_WORDS[b]) base += 10'(position) << b;
    return base;
  endfunction

  logic [35:0] plan_rom [PLAN_DEPTH];
  initial for (int n = 0; n < PLAN_DEPTH; n++) plan_rom[n] = PLAN[n];

  logic [35:0]  plan_word;
  logic [9:0]   plan_address;
  logic [4:0]   word_count;
  logic         reading;
  logic         collected;
  logic [35:0]  words [PLAN_WORDS];
  logic         read_pending;
  logic [4:0]   read_word;

  logic         first_push;
  logic         unit_push;
  logic         job_push;
  logic [199:0] job_record;
  logic         first_full;
  logic [6:1]   unit_full;
  logic         job_full;
  logic         targets_full;

  assign targets_full = first_full || (|unit_full) || job_full;

  always_ff @(posedge clock) plan_word <= plan_rom[plan_address];

  always_comb begin
    queue_pop  = 1'b0;
    first_push = 1'b0;
    unit_push  = 1'b0;
    job_push   = 1'b0;
    job_record = '0;
    if (!queue_empty && queue_head[0] && !reading && !read_pending && !collected) begin
      job_record[63:0] = queue_head;
      job_push         = !job_full;
      queue_pop        = !job_full;
    end else if (collected && !targets_full) begin
      first_push              = 1'b1;
      unit_push               = 1'b1;
      job_push                = 1'b1;
      queue_pop               = 1'b1;
      job_record[54:0]        = queue_head[54:0];
      job_record[63:55]       = words[18][8:0];
      job_record[135:64]      = {words[16], words[15]};
      job_record[171:136]     = words[17];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      reading      <= 1'b0;
      collected    <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= 1'b0;
      if (!reading && !read_pending && !collected && !queue_empty && !queue_head[0]) begin
        reading      <= 1'b1;
        word_count   <= '0;
        plan_address <= plan_base(queue_head[60:55]);
      end else if (reading) begin
        read_pending <= 1'b1;
        read_word    <= word_count;
        plan_address <= plan_address + 10'd1;
        word_count   <= word_count + 5'd1;
        if (word_count == 5'(PLAN_WORDS - 1)) reading <= 1'b0;
      end
      if (read_pending) begin
        words[read_word] <= plan_word;
        if (read_word == 5'(PLAN_WORDS - 1)) collected <= 1'b1;
      end
      if (collected && !targets_full) collected <= 1'b0;
    end
  end

  // STAGE UNITS
  logic [19:0] written [8];      // written[s]: positions written into ring s (ring 0 is the input)
  logic [19:0] freed   [8];      // freed[s]: positions of ring s that its reader has finished

  assign written[0]  = frame_base;
  assign input_free  = freed[0];

  logic         first_valid;
  logic [107:0] first_config;
  logic         first_pop;
  logic         first_empty;

  idft_fifo #(.WIDTH(108), .DEPTH(CONFIG_DEPTH)) first_queue (
    .clock(clock), .reset(reset), .push(first_push), .push_data({words[2], words[1], words[0]}),
    .pop(first_pop), .head(first_config), .empty(first_empty), .full(first_full));
  assign first_valid = !first_empty;

  // TWIDDLE ROMS
  // Units 1 and 2, 3 and 4, and 5 and 6 share a ROM, one port each. Unit 6
  // scales by the gain, so its port is idle.
  logic [1:0]         twiddle_select [1:6];
  logic [9:0]         twiddle_index  [1:6];
  logic signed [17:0] twiddle_cosine [1:6];
  logic signed [17:0] twiddle_sine   [1:6];

  for (genvar pair = 0; pair < 3; pair++) begin : g_twiddles
    logic [1:0]         rom_select [2];
    logic [9:0]         rom_index  [2];
    logic signed [17:0] rom_cosine [2];
    logic signed [17:0] rom_sine   [2];
    for (genvar port = 0; port < 2; port++) begin : g_port
      assign rom_select[port]                    = twiddle_select[2*pair + 1 + port];
      assign rom_index[port]                     = twiddle_index[2*pair + 1 + port];
      assign twiddle_cosine[2*pair + 1 + port]   = rom_cosine[port];
      assign twiddle_sine[2*pair + 1 + port]     = rom_sine[port];
    end
    idft_twiddle_rom twiddles (
      .clock        (clock),
      .table_select (rom_select),
      .index        (rom_index),
      .cosine       (rom_cosine),
      .sine         (rom_sine)
    );
  end

  logic        ring_write   [1:7];
  logic [11:0] ring_waddr   [1:7];
  logic [71:0] ring_wdata   [1:7];
  logic        ring_read    [1:6];
  logic [11:0] ring_raddr   [1:6];
  logic [71:0] ring_rdata   [1:6];

  idft_first #(.IN_DEPTH(INPUT_WORDS), .OUT_DEPTH(RING_WORDS)) first (
    .clock         (clock),
    .reset         (reset),
    .config_valid  (first_valid),
    .config_data   (first_config),
    .config_pop    (first_pop),
    .in_written    (written[0]),
    .in_free       (freed[0]),
    .read_enable   (input_read),
    .read_address  (input_address),
    .read_data     (input_data),
    .out_free      (freed[1]),
    .out_written   (written[1]),
    .write_enable  (ring_write[1]),
    .write_address (ring_waddr[1][$clog2(RING_WORDS)-1:0]),
    .write_data    (ring_wdata[1])
  );

  for (genvar u = 1; u <= 6; u++) begin : g_unit
    localparam int IN_WORDS  = u == 6 ? LAST_WORDS : RING_WORDS;
    localparam int OUT_WORDS = u == 5 ? LAST_WORDS : u == 6 ? OUTPUT_WORDS : RING_WORDS;
    localparam bit IS_LAST   = u == 6;

    logic        config_valid;
    logic [71:0] config_data;
    logic        config_pop;
    logic        config_empty;

    idft_fifo #(.WIDTH(72), .DEPTH(CONFIG_DEPTH)) unit_queue (
      .clock(clock), .reset(reset), .push(unit_push), .push_data({words[2*u+2], words[2*u+1]}),
      .pop(config_pop), .head(config_data), .empty(config_empty), .full(unit_full[u]));
    assign config_valid = !config_empty;

    // ring u between unit u-1 and unit u
    idft_ram #(.WIDTH(72), .DEPTH(IN_WORDS)) ring (
      .clock(clock), .write_enable(ring_write[u]), .write_address(ring_waddr[u][$clog2(IN_WORDS)-1:0]),
      .write_data(ring_wdata[u]), .read_enable(ring_read[u]),
      .read_address(ring_raddr[u][$clog2(IN_WORDS)-1:0]), .read_data(ring_rdata[u]));

    logic [$clog2(OUT_WORDS)-1:0] waddr;
    logic [(IS_LAST ? 48 : 72)-1:0] wdata;

    // Stages after the first are aligned to the last unit, so radix 5 falls on
    // units 4 to 6 only and radix 2 and 4 on units 1 to 5 only.
    idft_unit #(.IN_DEPTH(IN_WORDS), .OUT_DEPTH(OUT_WORDS), .LAST(IS_LAST),
                .RADIX4(u <= 5), .RADIX5(u >= 4)) unit (
      .clock         (clock),
      .reset         (reset),
      .config_valid  (config_valid),
      .config_data   (config_data),
      .config_pop    (config_pop),
      .in_written    (written[u]),
      .in_free       (freed[u]),
      .read_enable   (ring_read[u]),
      .read_address  (ring_raddr[u][$clog2(IN_WORDS)-1:0]),
      .read_data     (ring_rdata[u]),
      .out_free      (freed[u+1]),
      .out_written   (written[u+1]),
      .write_enable  (ring_write[u+1]),
      .write_address (waddr),
      .write_data    (wdata),
      .twiddle_select(twiddle_select[u]),
      .twiddle_index (twiddle_index[u]),
      .twiddle_cosine(twiddle_cosine[u]),
      .twiddle_sine  (twiddle_sine[u])
    );
    assign ring_waddr[u+1] = 12'(waddr);
    assign ring_wdata[u+1] = 72'(wdata);
    assign ring_raddr[u][11:$clog2(IN_WORDS)] = '0;
  end
  assign ring_waddr[1][11:$clog2(RING_WORDS)] = '0;

  // OUTPUT RING AND READER
  logic [11:0] output_address [2];
  logic [23:0] output_data    [2];

  idft_ram #(.WIDTH(24), .DEPTH(OUTPUT_WORDS)) output_even (
    .clock(clock), .write_enable(ring_write[7]), .write_address(ring_waddr[7][11:0] ),
    .write_data(ring_wdata[7][23:0]), .read_enable(1'b1), .read_address(output_address[0]),
    .read_data(output_data[0]));
  idft_ram #(.WIDTH(24), .DEPTH(OUTPUT_WORDS)) output_odd (
    .clock(clock), .write_enable(ring_write[7]), .write_address(ring_waddr[7][11:0]),
    .write_data(ring_wdata[7][47:24]), .read_enable(1'b1), .read_address(output_address[1]),
    .read_data(output_data[1]));

  logic         job_valid;
  logic [199:0] job_data;
  logic         job_pop;
  logic         job_empty;

  idft_fifo #(.WIDTH(200), .DEPTH(QUEUE_DEPTH)) job_queue (
    .clock(clock), .reset(reset), .push(job_push), .push_data(job_record),
    .pop(job_pop), .head(job_data), .empty(job_empty), .full(job_full));
  assign job_valid = !job_empty;

  idft_reader #(.DEPTH(OUTPUT_WORDS)) reader (
    .clock        (clock),
    .reset        (reset),
    .job_valid    (job_valid),
    .job_data     (job_data),
    .job_pop      (job_pop),
    .in_written   (written[7]),
    .in_free      (freed[7]),
    .read_address (output_address),
    .read_data    (output_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_entry    (out_entry)
  );

endmodule
