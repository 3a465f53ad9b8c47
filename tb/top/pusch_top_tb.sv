// Pin-level testbench of pusch_top against the model's case files.
`timescale 1ns / 1ps
module pusch_top_tb;

  localparam realtime REF_PERIOD   = 1000.0 / 30.72;
  localparam realtime RX_UI        = 1000.0 / 552.96;    // nominal, before the case's ppm
  localparam realtime TX_UI        = 1000.0 / 552.96;
  localparam realtime SCK_HALF     = 1000.0 / 60.0;      // 30 MHz
  localparam realtime CTRL_PERIOD  = 1000.0 / 61.44;
  localparam int      RX_LANES     = 11;
  localparam int      TX_LANES     = 18;
  localparam int      SPI_GAP_SCK  = 4;
  localparam int      RX_DELAY_TAP = 36;                 // half a UI at 25 ps a tap
  localparam int      THROTTLE_HIGH_PAGES = 696;
  localparam int      THROTTLE_LOW_PAGES  = 576;
  localparam int      IRQ_ENABLE_BITS     = 32'hFFF;
  localparam int      MAX_REPORTED = 5;

  // REGISTERS
  localparam logic [23:0] REG_ID            = 24'h000000;
  localparam logic [23:0] REG_CONTROL       = 24'h000008;
  localparam logic [23:0] REG_STATUS        = 24'h00000C;
  localparam logic [23:0] REG_STICKY        = 24'h000010;
  localparam logic [23:0] REG_IRQ_ENABLE    = 24'h000014;
  localparam logic [23:0] REG_THROTTLE_HIGH = 24'h000018;
  localparam logic [23:0] REG_RX_DELAY      = 24'h000040;
  localparam logic [23:0] REG_COUNTERS      = 24'h000080;
  localparam logic [23:0] REG_ERROR_LOG     = 24'h0000C0;
  localparam logic [31:0] ID_VALUE          = 32'h50555343;
  localparam logic [31:0] CONTROL_ENABLE    = 32'h1;
  localparam logic [31:0] CONTROL_CLEAR     = 32'h100;

  // DEVICE PINS
  logic                ref_clk  = 1'b0;
  logic                rx_clk   = 1'b0;
  logic [10:0]         rx_data  = '0;
  wire                 tx_clk;
  wire  [17:0]         tx_data;
  logic                spi_sck  = 1'b0;
  logic                spi_cs_n = 1'b1;
  logic                spi_mosi = 1'b0;
  wire                 spi_miso;
  wire                 throttle;
  wire                 irq_n;
  logic                reset_n  = 1'b1;

  pusch_top dut (
      .ref_clk (ref_clk),
      .rx_clk  (rx_clk),
      .rx_data (rx_data),
      .tx_clk  (tx_clk),
      .tx_data (tx_data),
      .spi_sck (spi_sck),
      .spi_cs_n(spi_cs_n),
      .spi_mosi(spi_mosi),
      .spi_miso(spi_miso),
      .throttle(throttle),
      .irq_n   (irq_n),
      .reset_n (reset_n)
  );

  // ERRORS
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("tb: ERROR at %0.3f us: %s", $realtime / 1000.0, message);
  endfunction

  // OPTIONS
  string   case_dir, prep_dir;
  bit      relaxed;            // reset tests: aborts allowed, data still exact
  bit      spaced;             // symbol-paced case: the 60 us bound is checked
  bit      pins_latency;       // latency at the pins from the case's frame ends
  bit      power_up;           // reset_n low from time zero
  bit      rx_clock_late;      // rx_clk idle until reset_n has risen
  realtime rx_clock_start_ns = 0.0;  // and for this long after it
  int      recover_slot = -1;  // reset tests: this slot and later ones must leave as data
  realtime timeout_us   = 400.0;
  string   reset_kind   = "";
  int      reset_word   = -1;
  int      reset_frame  = -1;
  realtime reset_hold_ns = 4000.0;
  longint  reset_bit   = -1;      // the hold write ends reset_offset_ns after this input bit at the pins
  realtime reset_offset_ns = 0.0;
  longint  release_bit = -1;      // the release write ends release_offset_ns after this input bit at the pins
  realtime release_offset_ns = 0.0;
  realtime release_after_ns = -1.0;  // the release write ends this long after the hold write
  int      received_file = 0;     // every complete frame, in the format of expected_frames.txt
  int      times_file    = 0;     // start and end time of every complete frame
  int      expect_log_code = 0;   // an error log entry of this code must be read at the end
  int      expect_counter  = -1;  // the counter at this offset must be nonzero at the end
  logic [31:0] expect_sticky = '0;  // STICKY bits that must be set at the end
  string   expected_log    = "";  // rules for the error log: its exact entries, entries it must not hold
  int      log_count_code    = 0;   // entries of this code must equal the counter at log_count_counter
  int      log_count_counter = -1;

  initial begin
    string path;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("tb: FAIL, no +case=<folder>");
      $fatal(1);
    end
    if (!$value$plusargs("prep=%s", prep_dir)) begin
      $display("tb: FAIL, no +prep=<folder>");
      $fatal(1);
    end
    relaxed       = $test$plusargs("relaxed");
    spaced        = $test$plusargs("spaced");
    pins_latency  = $test$plusargs("pins_latency");
    power_up      = $test$plusargs("power_up");
    rx_clock_late = $test$plusargs("rx_clock_after_reset");
    if ($value$plusargs("rx_clock_start_ns=%f", rx_clock_start_ns)) rx_clock_late = 1'b1;
    if (power_up) reset_n = 1'b0;
    void'($value$plusargs("recover_slot=%d", recover_slot));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    void'($value$plusargs("reset_kind=%s", reset_kind));
    void'($value$plusargs("reset_word=%d", reset_word));
    void'($value$plusargs("reset_frame=%d", reset_frame));
    void'($value$plusargs("reset_hold_ns=%f", reset_hold_ns));
    void'($value$plusargs("reset_bit=%d", reset_bit));
    void'($value$plusargs("reset_offset_ns=%f", reset_offset_ns));
    void'($value$plusargs("release_bit=%d", release_bit));
    void'($value$plusargs("release_offset_ns=%f", release_offset_ns));
    void'($value$plusargs("release_after_ns=%f", release_after_ns));
    if ($value$plusargs("received=%s", path)) received_file = $fopen(path, "w");
    if ($value$plusargs("frame_times=%s", path)) times_file = $fopen(path, "w");
    void'($value$plusargs("expect_log_code=%d", expect_log_code));
    void'($value$plusargs("expect_counter=%h", expect_counter));
    void'($value$plusargs("expect_sticky=%h", expect_sticky));
    void'($value$plusargs("expected_log=%s", expected_log));
    void'($value$plusargs("log_count_code=%d", log_count_code));
    void'($value$plusargs("log_count_counter=%h", log_count_counter));
  end

  // REFERENCE CLOCK
  bit ref_enable = 1'b1;

  always #(REF_PERIOD / 2.0) if (ref_enable) ref_clk = ~ref_clk;

  // ===========================================================================
  // INPUT LINK
  // ===========================================================================
  // Words come from rx_lanes.hex (lane 10 first, bit 3 of each nibble first on
  // the wire). Edges are placed at absolute times from a start point, so the
  // 1 ps time precision never accumulates into a frequency error.
  logic [43:0] rx_words[$];
  realtime     rx_ui;
  int          loss_word[$];
  realtime     loss_ns[$];
  int          words_sent   = 0;
  realtime     stream_start_ns = -1.0;
  bit          stream_go    = 1'b0;
  bit          stream_done  = 1'b0;
  bit          reset_released = 1'b0;

  // Bit after each input frame's last bit on its earliest and on its latest
  // lane, from frames.txt, and the time at which the frame ended at the pins
  int          input_first_end_bit[$];
  int          input_end_bit[$];
  realtime     input_end_ns[$];
  int          next_input_end = 0;

  function automatic void input_bits_sent(input int count);
    while (next_input_end < input_end_bit.size() && input_end_bit[next_input_end] <= count) begin
      if (input_end_bit[next_input_end] == count) input_end_ns[next_input_end] = $realtime;
      next_input_end++;
    end
  endfunction

  task automatic load_rx_inputs();
    int          fd, count;
    logic [43:0] word;
    string       key;
    real         ppm, value;
    int          index;

    fd = $fopen({case_dir, "/rx_lanes.hex"}, "r");
    if (fd == 0) begin
      $display("tb: FAIL, cannot open %s/rx_lanes.hex", case_dir);
      $fatal(1);
    end
    while ($fscanf(fd, "%h", word) == 1) rx_words.push_back(word);
    $fclose(fd);
    if (rx_words.size() == 0) begin
      $display("tb: FAIL, %s/rx_lanes.hex holds no words", case_dir);
      $fatal(1);
    end

    fd = $fopen({prep_dir, "/clock.txt"}, "r");
    if (fd == 0) begin
      $display("tb: FAIL, cannot open %s/clock.txt", prep_dir);
      $fatal(1);
    end
    ppm = 0.0;
    while (1) begin
      count = $fscanf(fd, "%s", key);
      if (count != 1) break;
      if (key == "ppm") void'($fscanf(fd, "%f", ppm));
      else if (key == "loss") begin
        void'($fscanf(fd, "%d %f", index, value));
        loss_word.push_back(index);
        loss_ns.push_back(value);
      end else begin
        $display("tb: FAIL, unknown key %s in clock.txt", key);
        $fatal(1);
      end
    end
    $fclose(fd);
    rx_ui = RX_UI / (1.0 + ppm * 1.0e-6);
    $display("tb: %0d rx words, %0.3f ppm, %0d clock losses", rx_words.size(), ppm, loss_word.size());
  endtask

  // The sender idles with the case's first word until the device is set up.
  // Idle with any lane skew is periodic in one word, so the stream follows on
  // without a break.
  initial begin : rx_driver
    realtime start;
    longint  edges;
    int      next_loss;
    realtime word_start;
    logic [43:0] word;

    wait (rx_words.size() > 0);
    if (rx_clock_late) begin
      wait (reset_released);
      #(rx_clock_start_ns);
    end
    start     = $realtime;
    edges     = 0;
    next_loss = 0;
    while (!stream_done) begin
      word_start = $realtime;
      if (stream_go && words_sent < rx_words.size()) word = rx_words[words_sent];
      else word = rx_words[0];
      for (int bit_index = 3; bit_index >= 0; bit_index--) begin
        for (int lane = 0; lane < RX_LANES; lane++) rx_data[lane] = word[4*lane+bit_index];
        rx_clk = ~rx_clk;
        edges++;
        #(start + edges * rx_ui - $realtime);
        if (stream_go) input_bits_sent(4 * words_sent + 4 - bit_index);
      end
      if (stream_go) begin
        // stream_go can rise inside an idle word, which then counts as word 0
        if (words_sent == 0) begin
          stream_start_ns = word_start;
          if (times_file != 0) $fwrite(times_file, "# word0_ns %0.3f word_ns %0.6f\n", stream_start_ns, 4.0 * rx_ui);
        end
        words_sent++;
        if (next_loss < loss_word.size() && loss_word[next_loss] == words_sent - 1) begin
          #(loss_ns[next_loss]);
          next_loss++;
          start = $realtime;
          edges = 0;
        end
        if (words_sent >= rx_words.size()) stream_done = 1'b1;
      end
    end
    // Idle after the case, with the clock running
    word = rx_words[0];
    forever begin
      for (int bit_index = 3; bit_index >= 0; bit_index--) begin
        for (int lane = 0; lane < RX_LANES; lane++) rx_data[lane] = word[4*lane+bit_index];
        rx_clk = ~rx_clk;
        edges++;
        #(start + edges * rx_ui - $realtime);
      end
    end
  end

  // ===========================================================================
  // SPI MASTER
  // ===========================================================================
  bit spi_busy = 1'b0;

  task automatic spi_acquire();
    while (spi_busy) @(negedge spi_busy);
    spi_busy = 1'b1;
  endtask

  task automatic spi_release();
    spi_busy = 1'b0;
  endtask

  // Mode 0: MOSI changes while SCK is low, both sides sample on the rising edge.
  // One transfer runs at a time, so the byte buffers are shared.
  localparam int SPI_BUFFER = 8192;

  byte unsigned spi_out[SPI_BUFFER];
  byte unsigned spi_in[SPI_BUFFER];

  task automatic spi_transfer(input int length);
    spi_cs_n = 1'b0;
    for (int index = 0; index < length; index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        spi_mosi = spi_out[index][bit_index];
        #(SCK_HALF);
        spi_sck = 1'b1;
        spi_in[index][bit_index] = spi_miso;
        if ($isunknown(spi_miso)) fail("spi_miso is unknown during a transfer");
        #(SCK_HALF);
        spi_sck = 1'b0;
      end
    end
    #(SCK_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * SCK_HALF * SPI_GAP_SCK);
  endtask

  // The SPI side is reset by spi_cs_n. Raise it after bit_count bits and hold it
  // high for one SCK period only, so that the next transaction starts in the
  // first SCK cycle after that reset.
  task automatic spi_transfer_cut(input int bit_count);
    spi_cs_n = 1'b0;
    for (int index = 0; index < bit_count; index++) begin
      spi_mosi = spi_out[index / 8][7 - index % 8];
      #(SCK_HALF);
      spi_sck = 1'b1;
      #(SCK_HALF);
      spi_sck = 1'b0;
    end
    #(SCK_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * SCK_HALF);
  endtask

  task automatic spi_command(input logic [7:0] command, input logic [23:0] address);
    spi_out[0] = command;
    spi_out[1] = address[23:16];
    spi_out[2] = address[15:8];
    spi_out[3] = address[7:0];
  endtask

  task automatic spi_write(input logic [23:0] address, input logic [31:0] values[]);
    spi_command(8'h02, address);
    foreach (values[index]) begin
      logic [31:0] value;
      value = values[index];
      for (int part = 0; part < 4; part++) spi_out[4 + 4*index + part] = value[31-8*part -: 8];
    end
    spi_transfer(4 + 4 * values.size());
  endtask

  task automatic spi_read(input logic [23:0] address, input int count, output logic [31:0] values[]);
    for (int index = 0; index < 5 + 4 * count; index++) spi_out[index] = 8'h00;
    spi_command(8'h0B, address);
    spi_transfer(5 + 4 * count);
    values = new[count];
    for (int index = 0; index < count; index++) begin
      logic [31:0] value;
      for (int part = 0; part < 4; part++) value[31-8*part -: 8] = spi_in[5 + 4*index + part];
      values[index] = value;
    end
  endtask

  task automatic write_register(input logic [23:0] address, input logic [31:0] value);
    logic [31:0] values[];
    values = new[1];
    values[0] = value;
    spi_write(address, values);
  endtask

  task automatic read_register(input logic [23:0] address, output logic [31:0] value);
    logic [31:0] values[];
    spi_read(address, 1, values);
    value = values[0];
  endtask

  // TABLE TRANSACTIONS
  // One line of spi.txt: <rx word index> <byte count> <bytes in hex>.
  int           spi_word[$];
  int           spi_offset[$];
  int           spi_count[$];
  byte unsigned spi_data[$];
  bit           spi_paused = 1'b0;
  int           spi_sent   = 0;

  task automatic load_spi();
    int           fd, word, count;
    logic [7:0]   value;
    fd = $fopen({prep_dir, "/spi.txt"}, "r");
    if (fd == 0) begin
      $display("tb: FAIL, cannot open %s/spi.txt", prep_dir);
      $fatal(1);
    end
    while ($fscanf(fd, "%d %d", word, count) == 2) begin
      spi_word.push_back(word);
      spi_offset.push_back(spi_data.size());
      spi_count.push_back(count);
      for (int index = 0; index < count; index++) begin
        if ($fscanf(fd, "%h", value) != 1 || count > SPI_BUFFER) begin
          $display("tb: FAIL, short or long line in spi.txt");
          $fatal(1);
        end
        spi_data.push_back(value);
      end
    end
    $fclose(fd);
  endtask

  bit spi_table_cut = 1'b0;

  // Slots committed since the last reset that lost the tables, and the
  // slots whose commit such a reset lost
  int table_slots[$];
  int lost_table_slots[$];

  function automatic void note_commit(input int index);
    int first;
    first = spi_offset[index];
    if (spi_count[index] == 8 && spi_data[first] == 8'h02 && spi_data[first+1] == 8'h00 && spi_data[first+2] == 8'h01
        && spi_data[first+3] == 8'h00)
      table_slots.push_back({spi_data[first+6], spi_data[first+7]});
  endfunction

  function automatic void tables_lost();
    foreach (table_slots[index]) lost_table_slots.push_back(table_slots[index]);
    table_slots.delete();
  endfunction

  function automatic bit table_lost(input int slot);
    foreach (table_slots[index]) if (table_slots[index] == slot) return 1'b0;
    foreach (lost_table_slots[index]) if (lost_table_slots[index] == slot) return 1'b1;
    return 1'b0;
  endfunction

  initial begin : table_writer
    wait (stream_go);
    for (int index = 0; index < spi_word.size(); index++) begin
      wait (words_sent >= spi_word[index] && !spi_paused);
      spi_acquire();
      for (int part = 0; part < spi_count[index]; part++) spi_out[part] = spi_data[spi_offset[index] + part];
      // SPI reset test: the first table write of at least two words after the
      // reset word is cut in its second data word, and sent again whole at once.
      if (reset_kind == "spi" && !spi_table_cut && words_sent >= reset_word && spi_data[spi_offset[index]] == 8'h02
          && spi_count[index] >= 12) begin
        $display("tb: spi reset: table write %0d of %0d bytes cut after %0d bits at %0.3f us", index,
                 spi_count[index], 8 * 8 + 13, $realtime / 1000.0);
        spi_transfer_cut(8 * 8 + 13);
        spi_table_cut = 1'b1;
      end
      spi_transfer(spi_count[index]);
      note_commit(index);
      spi_release();
      spi_sent++;
      // Let a waiting register access go first
      #(2 * SCK_HALF);
    end
  end

  // ===========================================================================
  // EXPECTED FRAMES
  // ===========================================================================

  // One entry per expected frame, in file order. Separate queues rather
  // than a queue of structs, which Icarus does not take.
  int          expected_slot[$], expected_ue[$], expected_cb[$], expected_stream[$];
  int          expected_qm[$], expected_abort[$], expected_e[$];
  int          expected_offset[$];       // first payload word in expected_payload
  int          expected_group[$];        // (slot, ue, stream) order group
  int          expected_position[$];     // place in its group
  int          expected_received[$];     // complete frames received
  int          expected_completion[$];   // input frame that holds a data CB's last RE
  bit          expected_data_received[$];
  bit          expected_cut_pending[$];  // cut on the link, its abort frame not yet seen
  logic [71:0] expected_payload[$];
  int          group_size[$];
  int          group_next[$];       // next expected position in each group
  int          group_data_last[$];  // last data CB seen in each group (relaxed)
  int          slot_list[$];        // slots in order of first appearance

  // KEY LOOKUP
  // Open-addressed hash tables hold index + 1 of a frame and of a group's
  // first frame. Both simulators take fixed arrays, where Icarus has no
  // associative arrays.
  localparam int HASH_SIZE = 1 << 18;

  int          frame_hash[HASH_SIZE];
  int          group_hash[HASH_SIZE];
  longint      group_keys[$];

  function automatic int hash_of(input longint key);
    return int'((key * 64'd2654435761) % HASH_SIZE);
  endfunction

  // Index of the expected frame with this key, or -1
  function automatic int find_frame(input longint key);
    int slot;
    slot = hash_of(key);
    while (frame_hash[slot] != 0) begin
      if (frame_key(expected_slot[frame_hash[slot]-1], expected_ue[frame_hash[slot]-1],
                    expected_cb[frame_hash[slot]-1], expected_stream[frame_hash[slot]-1]) == key)
        return frame_hash[slot] - 1;
      slot = (slot + 1) % HASH_SIZE;
    end
    return -1;
  endfunction

  function automatic void add_frame_key(input longint key, input int index);
    int slot;
    slot = hash_of(key);
    while (frame_hash[slot] != 0) slot = (slot + 1) % HASH_SIZE;
    frame_hash[slot] = index + 1;
  endfunction

  // Group number of (slot, ue, stream), a new one when first seen
  function automatic int group_of(input longint key);
    int slot;
    slot = hash_of(key);
    while (group_hash[slot] != 0) begin
      if (group_keys[group_hash[slot]-1] == key) return group_hash[slot] - 1;
      slot = (slot + 1) % HASH_SIZE;
    end
    group_hash[slot] = group_keys.size() + 1;
    group_keys.push_back(key);
    group_size.push_back(0);
    group_next.push_back(0);
    group_data_last.push_back(-1);
    return group_keys.size() - 1;
  endfunction

  function automatic int slot_index(input int slot);
    for (int index = slot_list.size() - 1; index >= 0; index--) if (slot_list[index] == slot) return index;
    slot_list.push_back(slot);
    return slot_list.size() - 1;
  endfunction

  function automatic longint frame_key(input int slot, input int ue, input int cb, input int stream);
    return longint'(slot) << 16 | longint'(ue) << 12 | longint'(cb) << 2 | longint'(stream);
  endfunction

  task automatic load_expected();
    int          fd, count;
    int          slot, ue, cb, stream, qm, abort, e, group;
    logic [71:0] word;
    longint      key;
    fd = $fopen({case_dir, "/expected_frames.txt"}, "r");
    if (fd == 0) begin
      $display("tb: FAIL, cannot open %s/expected_frames.txt", case_dir);
      $fatal(1);
    end
    while (1) begin
      count = $fscanf(fd, "%d %d %d %d %d %d %d", slot, ue, cb, stream, qm, abort, e);
      if (count != 7) break;
      key = frame_key(slot, ue, cb, stream);
      if (find_frame(key) >= 0) begin
        $display("tb: FAIL, frame %0d/%0d/%0d/%0d listed twice", slot, ue, cb, stream);
        $fatal(1);
      end
      add_frame_key(key, expected_slot.size());
      group = group_of(frame_key(slot, ue, 0, stream));
      expected_slot.push_back(slot);
      expected_ue.push_back(ue);
      expected_cb.push_back(cb);
      expected_stream.push_back(stream);
      expected_qm.push_back(qm);
      expected_abort.push_back(abort);
      expected_e.push_back(e);
      expected_offset.push_back(expected_payload.size());
      expected_group.push_back(group);
      expected_position.push_back(group_size[group]);
      expected_received.push_back(0);
      expected_completion.push_back(-1);
      expected_data_received.push_back(1'b0);
      expected_cut_pending.push_back(1'b0);
      group_size[group] = group_size[group] + 1;
      void'(slot_index(slot));
      if (abort == 0)
        for (int index = 0; index < (e + 13) / 14; index++) begin
          if ($fscanf(fd, "%h", word) != 1) begin
            $display("tb: FAIL, short payload in expected_frames.txt");
            $fatal(1);
          end
          expected_payload.push_back(word);
        end
    end
    $fclose(fd);
    $display("tb: %0d expected frames, %0d payload words", expected_slot.size(), expected_payload.size());
  endtask

  // One line of completions.txt per data CB of the model: slot, UE, CB,
  // stream and the index in frames.txt of the frame that holds its last RE.
  task automatic load_completions();
    int fd, slot, ue, cb, stream, frame, index;
    fd = $fopen({prep_dir, "/completions.txt"}, "r");
    if (fd == 0) begin
      $display("tb: FAIL, cannot open %s/completions.txt", prep_dir);
      $fatal(1);
    end
    while ($fscanf(fd, "%d %d %d %d %d", slot, ue, cb, stream, frame) == 5) begin
      index = find_frame(frame_key(slot, ue, cb, stream));
      if (index < 0 || frame < 0 || frame >= input_end_bit.size()) begin
        $display("tb: FAIL, completions.txt: slot %0d ue %0d cb %0d stream %0d frame %0d is not an expected CB and frame",
                 slot, ue, cb, stream, frame);
        $fatal(1);
      end
      expected_completion[index] = frame;
    end
    $fclose(fd);
  endtask

  // ===========================================================================
  // OUTPUT LINK CAPTURE
  // ===========================================================================
  // Each lane is sampled half a UI after every tx_clk edge, where a trained
  // receiver would sample. A lane finds its nibble boundary on 16 bits of
  // idle (1100 repeated) and queues nibbles. Frames start when every lane
  // shows the first sync nibble, so lane skew is taken out by the queues.
  typedef enum int {LINK_IDLE, LINK_FRAME} link_state_t;

  logic [15:0]  lane_history [TX_LANES];
  int           lane_phase   [TX_LANES];
  bit           lane_locked  [TX_LANES];
  localparam int LANE_BUFFER = 64;
  logic [3:0]   lane_buffer  [TX_LANES][LANE_BUFFER];
  int           lane_head    [TX_LANES];
  int           lane_count   [TX_LANES];
  longint       tx_bits      = 0;
  realtime      tx_last_edge = 0.0;
  link_state_t  link_state   = LINK_IDLE;
  logic [71:0]  frame_words[$];
  int           frame_length;      // words from H0 to trailer 1, once H1 is in
  int           frames_checked = 0;
  int           frames_passed  = 0;
  int           frames_failed  = 0;
  int           data_frames    = 0;
  int           abort_frames   = 0;
  int           cut_frames     = 0;
  int           reported       = 0;
  bit           frame_in_payload = 1'b0;
  int           payload_seen   = 0;
  realtime      last_frame_end = 0.0;
  realtime      frame_start_ns = 0.0;
  realtime      last_payload_ns = 0.0;  // end of the frame's last payload word at the pins

  function automatic void lanes_restart();
    for (int lane = 0; lane < TX_LANES; lane++) begin
      lane_locked[lane]  = 1'b0;
      lane_history[lane] = '0;
      lane_head[lane]    = 0;
      lane_count[lane]   = 0;
    end
    if (link_state == LINK_FRAME) frame_cut();
    link_state = LINK_IDLE;
  endfunction

  always @(tx_clk) begin : tx_sampler
    realtime now;
    now = $realtime;
    if (tx_last_edge > 0.0 && now - tx_last_edge > 4.0 * TX_UI) lanes_restart();
    tx_last_edge = now;
    #(TX_UI / 2.0);
    if (reset_n && stream_go) begin
      if ($isunknown(tx_data) || $isunknown(tx_clk)) fail("tx_data or tx_clk is unknown");
      tx_bits++;
      for (int lane = 0; lane < TX_LANES; lane++) begin
        lane_history[lane] = {lane_history[lane][14:0], tx_data[lane]};
        if (!lane_locked[lane]) begin
          if (lane_history[lane] == 16'hCCCC) begin
            lane_locked[lane] = 1'b1;
            lane_phase[lane]  = int'(tx_bits % 4);
            lane_push(lane, 4'hC);
          end
        end else if (int'(tx_bits % 4) == lane_phase[lane])
          lane_push(lane, lane_history[lane][3:0]);
      end
      assemble_words();
    end
  end

  function automatic void lane_push(input int lane, input logic [3:0] nibble);
    if (lane_count[lane] == LANE_BUFFER) begin
      fail($sformatf("lane %0d: nibble buffer full", lane));
      return;
    end
    lane_buffer[lane][(lane_head[lane] + lane_count[lane]) % LANE_BUFFER] = nibble;
    lane_count[lane]++;
  endfunction

  function automatic logic [3:0] lane_pop(input int lane);
    logic [3:0] nibble;
    nibble          = lane_buffer[lane][lane_head[lane]];
    lane_head[lane] = (lane_head[lane] + 1) % LANE_BUFFER;
    lane_count[lane]--;
    return nibble;
  endfunction

  function automatic bit all_lanes_ready();
    for (int lane = 0; lane < TX_LANES; lane++)
      if (!lane_locked[lane] || lane_count[lane] == 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void assemble_words();
    logic [71:0] word;
    bit          all_sync;
    if (link_state == LINK_IDLE) begin
      // Drop idle nibbles lane by lane, hold a lane at its first sync nibble
      for (int lane = 0; lane < TX_LANES; lane++)
        while (lane_count[lane] > 0 && lane_buffer[lane][lane_head[lane]] != 4'hF) begin
          if (lane_buffer[lane][lane_head[lane]] != 4'hC)
            fail($sformatf("lane %0d sends nibble %h outside a frame", lane, lane_buffer[lane][lane_head[lane]]));
          void'(lane_pop(lane));
        end
      all_sync = 1'b1;
      for (int lane = 0; lane < TX_LANES; lane++) begin
        if (lane_count[lane] == 0) all_sync = 1'b0;
        if (lane_count[lane] > 13) begin
          fail($sformatf("lane %0d leads the others by more than 3 words", lane));
          lane_count[lane] = 0;
        end
      end
      if (!all_sync) return;
      link_state = LINK_FRAME;
      frame_words.delete();
      frame_length = 0;
      payload_seen = 0;
    end
    while (link_state == LINK_FRAME && all_lanes_ready()) begin
      for (int lane = 0; lane < TX_LANES; lane++) word[4*lane +: 4] = lane_pop(lane);
      frame_word(word);
    end
  endfunction

  // Word numbers within a frame: 0 and 1 sync, 2 and 3 header, then payload
  // and the two trailer words. Bits 71:70 are zero in every header, payload
  // and trailer word, so an all-idle word can only be a cut.
  function automatic void frame_word(input logic [71:0] word);
    int index;
    index = frame_words.size();
    frame_words.push_back(word);
    if (index == 0) begin
      frame_start_ns = $realtime;
      if (word != {18{4'hF}}) fail($sformatf("first sync word is %h", word));
      return;
    end
    if (index == 1) begin
      if (word != '0) fail($sformatf("second sync word is %h", word));
      return;
    end
    if (word == {18{4'hC}}) begin
      void'(frame_words.pop_back());
      frame_cut();
      link_state = LINK_IDLE;
      return;
    end
    if (index == 3) begin
      logic [71:0] h0;
      h0 = frame_words[2];
      frame_length = h0[37] ? 4 : 4 + (int'(word[71:54]) + 13) / 14;
    end
    if (index >= 4 && index < frame_length) begin
      frame_in_payload = 1'b1;
      payload_seen     = index - 3;
    end
    // The word's last bit was sampled now, half a UI into it
    if (index >= 4 && index == frame_length - 1) last_payload_ns = $realtime + TX_UI / 2.0;
    if (index >= 3 && index == frame_length + 1) begin
      frame_in_payload = 1'b0;
      frame_done();
      link_state = LINK_IDLE;
    end
  endfunction

  // CRC-32/BZIP2 over 72-bit words, most significant bit first
  function automatic logic [31:0] crc_words(input int first, input int last);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int index = first; index <= last; index++) begin
      logic [71:0] word;
      word = frame_words[index];
      for (int bit_index = 71; bit_index >= 0; bit_index--)
        crc = (crc[31] ^ word[bit_index]) ? {crc[30:0], 1'b0} ^ 32'h04C11DB7 : {crc[30:0], 1'b0};
    end
    return ~crc;
  endfunction

  function automatic string frame_name(input logic [71:0] h0);
    return $sformatf("slot %0d ue %0d cb %0d stream %0d", h0[71:56], h0[55:52], h0[51:44], h0[43:42]);
  endfunction

  function automatic void frame_problem(input string message);
    frames_failed++;
    errors++;
    if (reported < MAX_REPORTED) $display("tb: ERROR at %0.3f us: %s", $realtime / 1000.0, message);
    else if (reported == MAX_REPORTED) $display("tb: further frame mismatches not shown");
    reported++;
  endfunction

  function automatic void frame_cut();
    logic [71:0] h0;
    longint      key;
    int          index;
    frame_in_payload = 1'b0;
    cut_frames++;
    if (frame_words.size() < 3) begin
      if (!relaxed) fail($sformatf("frame cut before its header (%0d words)", frame_words.size()));
      return;
    end
    h0  = frame_words[2];
    key = frame_key(int'(h0[71:56]), int'(h0[55:52]), int'(h0[51:44]), int'(h0[43:42]));
    index = find_frame(key);
    if (index < 0) begin
      frame_problem($sformatf("cut frame of %s, which is not expected", frame_name(h0)));
      return;
    end
    expected_cut_pending[index] = 1'b1;
    $display("tb: %s cut after %0d words at %0.3f us", frame_name(h0), frame_words.size(), $realtime / 1000.0);
  endfunction

  function automatic void frame_done();
    logic [71:0] h0, h1, trailer0, trailer1, got, want;
    longint      key;
    int          index, words, count;
    bit          bad;
    string       name;
    h0       = frame_words[2];
    h1       = frame_words[3];
    trailer0 = frame_words[frame_length];
    trailer1 = frame_words[frame_length+1];
    name     = frame_name(h0);
    words    = frame_length - 4;
    frames_checked++;
    if (received_file != 0) begin
      $fwrite(received_file, "%0d %0d %0d %0d %0d %0d %0d", h0[71:56], h0[55:52], h0[51:44], h0[43:42], h0[41:38],
              h0[37], h1[71:54]);
      for (int word = 0; word < words; word++) $fwrite(received_file, " %h", frame_words[4 + word]);
      $fwrite(received_file, "\n");
      $fflush(received_file);
    end
    last_frame_end = $realtime;
    if (times_file != 0) begin
      $fwrite(times_file, "%0d %0d %0d %0d %0d %0.3f %0.3f\n", h0[71:56], h0[55:52], h0[51:44], h0[43:42], h0[37],
              frame_start_ns, $realtime);
      $fflush(times_file);
    end
    bad = 1'b0;

    // Format
    if (crc_words(2, frame_length) != trailer1[71:40]) begin
      frame_problem($sformatf("%s: CRC %h, computed %h", name, trailer1[71:40], crc_words(2, frame_length)));
      return;
    end
    if (h0[36:0] != '0 || h1[53:0] != '0 || trailer0[53:0] != '0 || trailer1[39:0] != '0) begin
      frame_problem($sformatf("%s: reserved header or trailer bits set", name));
      return;
    end
    count = int'(trailer0[71:54]);
    if (count != (h0[37] ? 0 : int'(h1[71:54]))) begin
      frame_problem($sformatf("%s: LLR count %0d with E %0d, abort %0d", name, count, h1[71:54], h0[37]));
      return;
    end

    // Against the model
    key = frame_key(int'(h0[71:56]), int'(h0[55:52]), int'(h0[51:44]), int'(h0[43:42]));
    index = find_frame(key);
    if (index < 0) begin
      frame_problem($sformatf("%s: unexpected frame (abort %0d)", name, h0[37]));
      return;
    end
    expected_received[index]++;
    if (expected_received[index] > 1) begin
      frame_problem($sformatf("%s: frame received %0d times", name, expected_received[index]));
      return;
    end
    if (int'(h0[41:38]) != expected_qm[index] || int'(h1[71:54]) != expected_e[index]) begin
      frame_problem($sformatf("%s: qm %0d E %0d, expected qm %0d E %0d", name, h0[41:38], h1[71:54],
                              expected_qm[index], expected_e[index]));
      return;
    end
    if (!h0[37] && expected_abort[index] == 0) note_latency(index, name);
    // Order within (slot, ue, stream)
    if (!relaxed) begin
      if (expected_position[index] != group_next[expected_group[index]]) begin
        frame_problem($sformatf("%s: arrived in place %0d of its UE and stream, listed in place %0d", name,
                                group_next[expected_group[index]], expected_position[index]));
        group_next[expected_group[index]] = expected_position[index] + 1;
        return;
      end
      group_next[expected_group[index]]++;
    end else if (!h0[37]) begin
      if (expected_position[index] < group_data_last[expected_group[index]]) begin
        frame_problem($sformatf("%s: data CB leaves after a later CB of its UE and stream", name));
        return;
      end
      group_data_last[expected_group[index]] = expected_position[index];
    end

    if (expected_cut_pending[index] && !h0[37]) begin
      frame_problem($sformatf("%s: a data frame follows its own cut frame", name));
      return;
    end
    expected_cut_pending[index] = 1'b0;

    if (h0[37]) begin
      abort_frames++;
      if (expected_abort[index] == 0 && !relaxed) begin
        frame_problem($sformatf("%s: abort frame, the model sends data", name));
        return;
      end
    end else begin
      data_frames++;
      if (expected_abort[index] != 0) begin
        frame_problem($sformatf("%s: data frame, the model aborts this CB", name));
        return;
      end
      for (int word = 0; word < words; word++) begin
        got  = frame_words[4 + word];
        want = expected_payload[expected_offset[index] + word];
        if (got !== want) begin
          for (int llr = 0; llr < 14; llr++)
            if (got[5*llr +: 5] !== want[5*llr +: 5]) begin
              frame_problem($sformatf("%s: payload word %0d differs (%h, expected %h), LLR %0d is %0d, expected %0d",
                                      name, word, got, want, 14 * word + llr, $signed(got[5*llr +: 5]),
                                      $signed(want[5*llr +: 5])));
              break;
            end
          if (got[71:70] != 2'b00) frame_problem($sformatf("%s: payload word %0d bits 71:70 set", name, word));
          return;
        end
      end
      expected_data_received[index] = 1'b1;
    end

    frames_passed++;
  endfunction

  // LATENCY AT THE PINS
  // From the end of the input frame that holds the CB's last RE to the end of
  // the CB's last payload word, as the specification measures it.
  localparam realtime LATENCY_BOUND_NS = 60_000.0;

  int      pins_cbs       = 0;
  int      pins_misses    = 0;
  realtime pins_worst_ns  = 0.0;
  string   pins_worst_cb  = "";
  int      counted_cbs    = 0;    // CBs that LATENCY_WORST covers
  realtime counted_worst_ns = 0.0;  // worst latency at the pins less its measure offset
  realtime ctrl_reset_end = 0.0;  // reset_n clears LATENCY_WORST

  // The device's measure starts 13 link cycles after the word cycle in which
  // the frame's last bit arrives on its earliest lane, and ends a link cycle
  // and 2 UI before the last payload word's last bit leaves, as the
  // specification's HARQ section states. r is the earliest lane's bit offset
  // from the receiver's word clock, which starts in step with word 0 here.
  function automatic realtime measure_offset(input int frame);
    int skew, bit_offset;
    skew   = input_end_bit[frame] - input_first_end_bit[frame];
    bit_offset = (4 - input_first_end_bit[frame] % 4) % 4;
    return 52.0 * rx_ui + 6.0 * TX_UI + (bit_offset - skew) * rx_ui;
  endfunction

  function automatic void note_latency(input int index, input string name);
    int      frame;
    realtime latency;
    if (!pins_latency) return;
    frame = expected_completion[index];
    if (frame < 0) begin
      fail($sformatf("%s: completions.txt names no input frame for it", name));
      return;
    end
    if (input_end_ns[frame] < 0.0) begin
      fail($sformatf("%s: input frame %0d, which holds its last RE, was not seen to end", name, frame));
      return;
    end
    latency = last_payload_ns - input_end_ns[frame];
    pins_cbs++;
    if (latency > pins_worst_ns) begin
      pins_worst_ns = latency;
      pins_worst_cb = name;
    end
    if (input_end_ns[frame] > ctrl_reset_end) begin
      counted_cbs++;
      if (latency - measure_offset(frame) > counted_worst_ns) counted_worst_ns = latency - measure_offset(frame);
    end
    if (latency > LATENCY_BOUND_NS) begin
      pins_misses++;
      if (spaced) $display("tb: %s: %0.3f us at the pins", name, latency / 1000.0);
    end
  endfunction

  // Each end samples the time base once, so LATENCY_WORST lies within one
  // ctrl cycle of the worst latency at the pins less its offset.
  function automatic void check_pins_latency(input logic [31:0] latency_worst);
    realtime measured_ns;
    measured_ns = latency_worst * CTRL_PERIOD;
    $display("tb: latency at the pins worst %0.3f us (%s), %0d of %0d CBs over 60 us", pins_worst_ns / 1000.0,
             pins_worst_cb, pins_misses, pins_cbs);
    if (spaced && pins_misses != 0)
      fail($sformatf("%0d CBs over the 60 us bound at the pins, worst %0.2f us (%s)", pins_misses,
                     pins_worst_ns / 1000.0, pins_worst_cb));
    if (counted_cbs == 0) begin
      if (latency_worst != 0) fail($sformatf("LATENCY_WORST reads %0d cycles with no data CB since reset_n",
                                             latency_worst));
      return;
    end
    $display("tb: LATENCY_WORST %0.3f us against %0.3f us from the pins, over %0d CBs", measured_ns / 1000.0,
             counted_worst_ns / 1000.0, counted_cbs);
    if (measured_ns < counted_worst_ns - CTRL_PERIOD || measured_ns > counted_worst_ns + CTRL_PERIOD)
      fail($sformatf("LATENCY_WORST reads %0d cycles (%0.3f us), the pins give %0.3f us after the measure offset",
                     latency_worst, measured_ns / 1000.0, counted_worst_ns / 1000.0));
  endfunction

  function automatic int frames_outstanding();
    int count;
    count = 0;
    foreach (expected_slot[index]) if (expected_received[index] == 0) count++;
    return count;
  endfunction

  // ===========================================================================
  // CONTROL OUTPUT MONITORS
  // ===========================================================================
  bit      checking_outputs = 1'b0;
  bit      throttle_seen    = 1'b0;
  realtime throttle_first   = 0.0;

  always @(throttle or irq_n or spi_miso or tx_clk or tx_data) begin
    if (checking_outputs && reset_n && ($isunknown(throttle) || $isunknown(irq_n) || $isunknown(spi_miso)
        || $isunknown(tx_clk) || $isunknown(tx_data)))
      fail($sformatf("unknown control output: throttle %b irq_n %b spi_miso %b tx_clk %b", throttle, irq_n,
                     spi_miso, tx_clk));
    if (checking_outputs && throttle === 1'b1 && !throttle_seen) begin
      throttle_seen  = 1'b1;
      throttle_first = $realtime;
      $display("tb: throttle asserted at %0.3f us", $realtime / 1000.0);
    end
  end

  always @(spi_miso) if (checking_outputs && spi_cs_n && spi_miso !== 1'b0) fail("spi_miso not low while spi_cs_n is high");

  always @(posedge spi_cs_n) begin
    #(5.0);
    if (checking_outputs && spi_miso !== 1'b0) fail("spi_miso not low 5 ns after spi_cs_n rose");
  end

  // ===========================================================================
  // SETUP
  // ===========================================================================
  task automatic configure(input bit clear_counters);
    logic [31:0] values[];
    values = new[RX_LANES];
    foreach (values[lane]) values[lane] = RX_DELAY_TAP;
    spi_write(REG_RX_DELAY, values);
    values = new[2];
    values[0] = THROTTLE_HIGH_PAGES;
    values[1] = THROTTLE_LOW_PAGES;
    spi_write(REG_THROTTLE_HIGH, values);
    write_register(REG_IRQ_ENABLE, IRQ_ENABLE_BITS);
    write_register(REG_CONTROL, CONTROL_ENABLE);
    if (clear_counters) write_register(REG_CONTROL, CONTROL_ENABLE | CONTROL_CLEAR);
  endtask

  // Polls take the SPI port one at a time, so table writes go on between them.
  task automatic wait_link_aligned(input string when);
    logic [31:0] status, previous;
    previous = '1;
    for (int attempt = 0; attempt < 200; attempt++) begin
      spi_acquire();
      read_register(REG_STATUS, status);
      spi_release();
      if (status != previous) $display("tb: %s: STATUS %h at %0.3f us", when, status, $realtime / 1000.0);
      previous = status;
      if (status[3] && status[2] && status[11:8] == 4'h0) return;
      #(1000.0);
    end
    fail($sformatf("%s: STATUS %h, the input link did not align within 200 polls", when, status));
  endtask

  // The first transaction after a reset starts with the release itself. A
  // write and its read-back must show the whole word or the reset value.
  task automatic first_access(input string when, input bit ctrl_was_reset);
    logic [31:0] values[];
    logic [31:0] value;
    values = new[1];
    values[0] = 32'h0000_00A5;
    spi_write(REG_IRQ_ENABLE, values);
    read_register(REG_IRQ_ENABLE, value);
    if (value == 32'h0000_00A5) $display("tb: %s: first access after the reset taken whole", when);
    else if (ctrl_was_reset && value == 32'h0)
      $display("tb: %s: first access after the reset refused whole", when);
    else fail($sformatf("%s: IRQ_ENABLE reads %h after writing 000000a5", when, value));
    read_register(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("%s: ID reads %h", when, value));
    write_register(REG_IRQ_ENABLE, IRQ_ENABLE_BITS);
  endtask

  // ===========================================================================
  // RESET EVENTS
  // ===========================================================================
  int      pll_losses_injected = 0;
  realtime reset_at = 0.0;

  // Write command to IRQ_ENABLE with one data word, for a transfer to cut
  task automatic load_irq_enable_write(input logic [31:0] value);
    spi_command(8'h02, REG_IRQ_ENABLE);
    for (int part = 0; part < 4; part++) spi_out[4 + part] = value[31-8*part -: 8];
  endtask

  function automatic int domain_bit(input string kind);
    case (kind)
      "rx":    return 4;
      "walk":  return 5;
      "core":  return 6;
      "tx":    return 7;
      default: return -1;
    endcase
  endfunction

  // TIMED WRITES
  // A hold or release can be timed so that spi_cs_n rises at the end of its
  // CONTROL write a given time after an input bit reaches the pins (bit b of
  // the lane stream is bit 3 - b % 4 of word b / 4). The word's time is
  // counted on from a word being sent, so no rx clock loss may lie between.
  localparam realtime WRITE_NS = (2 * 64 + 1) * SCK_HALF;  // one-word write, spi_cs_n fall to rise
  realtime cs_rise_ns = 0.0;

  always @(posedge spi_cs_n) cs_rise_ns = $realtime;

  function automatic realtime write_lead_ns(input realtime offset_ns);
    return WRITE_NS - offset_ns + 1000.0;
  endfunction

  // Leaves the SPI port held, so that the first access after a release follows at once
  task automatic timed_write(input logic [31:0] value, input longint stream_bit, input realtime offset_ns,
                             input string what);
    int      word, anchor;
    realtime word_ns, target;
    word   = int'(stream_bit / 4);
    anchor = word;
    if (write_lead_ns(offset_ns) > 0.0) anchor = word - int'($ceil(write_lead_ns(offset_ns) / (4.0 * rx_ui)));
    if (words_sent > anchor)
      fail($sformatf("%s: rx word %0d already sent, too late to time the write from bit %0d", what, words_sent,
                     stream_bit));
    wait (words_sent >= anchor);
    foreach (loss_word[index])
      if (loss_word[index] >= (word < anchor ? word : anchor) - 1 && loss_word[index] < (word > anchor ? word : anchor))
        fail($sformatf("%s: the rx clock loss after word %0d lies between words %0d and %0d", what,
                       loss_word[index], anchor, word));
    word_ns = $realtime + 4.0 * (word - words_sent) * rx_ui;
    target  = word_ns + (stream_bit % 4) * rx_ui + offset_ns;
    end_write_at(value, target, what);
    $display("tb: %s: spi_cs_n rose at %0.3f us, %0.3f us after input bit %0d reached the pins", what,
             cs_rise_ns / 1000.0, (cs_rise_ns - target + offset_ns) / 1000.0, stream_bit);
  endtask

  task automatic end_write_at(input logic [31:0] value, input realtime target, input string what);
    if (target - WRITE_NS < $realtime)
      fail($sformatf("%s: a write ending at %0.3f us should have started already", what, target / 1000.0));
    else #(target - WRITE_NS - $realtime);
    spi_acquire();
    write_register(REG_CONTROL, value);
    if (cs_rise_ns < target - 1.0 || cs_rise_ns > target + 1.0)
      fail($sformatf("%s: spi_cs_n rose at %0.3f us, planned for %0.3f us", what, cs_rise_ns / 1000.0,
                     target / 1000.0));
  endtask

  initial begin : reset_events
    wait (stream_go);
    if (reset_kind != "") begin
      if (reset_bit >= 0) begin
        if (domain_bit(reset_kind) < 0) begin
          $display("tb: FAIL, +reset_bit needs a domain hold, not %s", reset_kind);
          $fatal(1);
        end
      end else if (reset_word >= 0) wait (words_sent >= reset_word);
      else wait (data_frames + abort_frames >= reset_frame && frame_in_payload && payload_seen >= 8);
      reset_at = $realtime;
      if (reset_bit < 0)
        $display("tb: %s reset at %0.3f us, rx word %0d, output frame %0d", reset_kind, $realtime / 1000.0,
                 words_sent, frames_checked + 1);
      if (reset_kind == "spi") begin
        logic [31:0] value;
        spi_acquire();
        load_irq_enable_write(32'h0000_0F0F);
        spi_transfer_cut(4 * 8 + 21);
        read_register(REG_IRQ_ENABLE, value);
        if (value != IRQ_ENABLE_BITS)
          fail($sformatf("spi reset: IRQ_ENABLE reads %h after a write cut short, expected %h", value, IRQ_ENABLE_BITS));
        else $display("tb: spi reset: the word cut short was discarded");
        first_access("spi reset", 1'b0);
        spi_release();
        wait (spi_table_cut || stream_done);
        if (!spi_table_cut) fail("spi reset: no table write of two words or more after the reset word");
      end else if (reset_kind == "reset_n") begin
        // reset_n is the reset of ctrl, and it resets every other domain with it.
        spi_paused = 1'b1;
        spi_acquire();
        tables_lost();
        reset_n = 1'b0;
        #(reset_hold_ns);
        reset_n = 1'b1;
        lanes_restart();
        first_access("reset_n", 1'b1);
        configure(1'b0);
        spi_release();
        spi_paused = 1'b0;
        wait_link_aligned("reset_n");
      end else if (domain_bit(reset_kind) >= 0) begin
        realtime hold_end;
        if (reset_bit >= 0)
          timed_write(CONTROL_ENABLE | (32'h1 << domain_bit(reset_kind)), reset_bit, reset_offset_ns,
                      {reset_kind, " hold"});
        else begin
          spi_acquire();
          write_register(REG_CONTROL, CONTROL_ENABLE | (32'h1 << domain_bit(reset_kind)));
        end
        hold_end = cs_rise_ns;
        spi_release();
        if (release_bit >= 0) timed_write(CONTROL_ENABLE, release_bit, release_offset_ns, {reset_kind, " release"});
        else if (release_after_ns >= 0.0) begin
          end_write_at(CONTROL_ENABLE, hold_end + release_after_ns, {reset_kind, " release"});
          $display("tb: %s release: spi_cs_n rose %0.3f us after the hold write", reset_kind,
                   (cs_rise_ns - hold_end) / 1000.0);
        end else begin
          #(reset_hold_ns);
          spi_acquire();
          write_register(REG_CONTROL, CONTROL_ENABLE);
        end
        first_access({reset_kind, " reset"}, 1'b0);
        spi_release();
        wait_link_aligned({reset_kind, " reset"});
      end else begin
        // The host stops its table writes until it has set the device up again.
        // A core PLL lock loss resets ctrl, which holds the tables.
        spi_paused = 1'b1;
        spi_acquire();
        if (reset_kind != "tx_pll") tables_lost();
        case (reset_kind)
          "core_pll": begin
            force dut.core_pll_locked = 1'b0;
            pll_losses_injected = 1;
            #(reset_hold_ns);
            release dut.core_pll_locked;
          end
          "tx_pll": begin
            force dut.tx_pll_locked = 1'b0;
            pll_losses_injected = 1;
            #(reset_hold_ns);
            release dut.tx_pll_locked;
          end
          "ref": begin
            ref_enable = 1'b0;
            pll_losses_injected = 2;
            #(reset_hold_ns);
            ref_enable = 1'b1;
            wait (dut.core_pll_locked && dut.tx_pll_locked);
          end
          default: begin
            $display("tb: FAIL, unknown reset kind %s", reset_kind);
            $fatal(1);
          end
        endcase
        first_access({reset_kind, " lock loss"}, reset_kind != "tx_pll");
        if (reset_kind != "tx_pll") configure(1'b0);
        spi_release();
        spi_paused = 1'b0;
        wait_link_aligned({reset_kind, " lock loss"});
      end
      if (reset_kind == "reset_n") ctrl_reset_end = $realtime;
      $display("tb: %s reset handled by %0.3f us", reset_kind, $realtime / 1000.0);
    end
  end

  // ===========================================================================
  // END OF CASE
  // ===========================================================================
  int          counter_offset[$];
  longint      counter_value[$];
  bit          counter_always[$];  // checked in relaxed runs too
  int          counter_every_run[$];

  task automatic load_counters();
    int     fd, offset;
    longint value;
    fd = $fopen({prep_dir, "/counters.txt"}, "r");
    if (fd == 0) begin
      $display("tb: FAIL, cannot open %s/counters.txt", prep_dir);
      $fatal(1);
    end
    while ($fscanf(fd, "%h %d", offset, value) == 2) begin
      counter_offset.push_back(offset);
      counter_value.push_back(value);
      counter_always.push_back(1'b0);
    end
    $fclose(fd);
    fd = $fopen({prep_dir, "/counters_every_run.txt"}, "r");
    if (fd == 0) begin
      $display("tb: FAIL, cannot open %s/counters_every_run.txt", prep_dir);
      $fatal(1);
    end
    while ($fscanf(fd, "%h", offset) == 1) counter_every_run.push_back(offset);
    $fclose(fd);
    foreach (counter_every_run[run_index]) begin
      bit found;
      found = 1'b0;
      foreach (counter_offset[index])
        if (counter_offset[index] == counter_every_run[run_index]) begin
          counter_always[index] = 1'b1;
          found = 1'b1;
        end
      if (!found) begin
        $display("tb: FAIL, counters_every_run.txt names %h, which counters.txt lacks", counter_every_run[run_index]);
        $fatal(1);
      end
    end
  endtask

  // Frames sent, as {slot, symbol, ue}
  logic [23:0] frames_sent[$];

  function automatic bit frame_sent(input logic [23:0] key);
    foreach (frames_sent[index]) if (frames_sent[index] == key) return 1'b1;
    return 1'b0;
  endfunction

  task automatic load_frames();
    int fd, slot, symbol, ue, first_end_bit, end_bit;
    fd = $fopen({prep_dir, "/frames.txt"}, "r");
    if (fd == 0) begin
      $display("tb: FAIL, cannot open %s/frames.txt", prep_dir);
      $fatal(1);
    end
    while ($fscanf(fd, "%d %d %d %d %d", slot, symbol, ue, first_end_bit, end_bit) == 5) begin
      frames_sent.push_back({16'(slot), 4'(symbol), 4'(ue)});
      input_first_end_bit.push_back(first_end_bit);
      input_end_bit.push_back(end_bit);
      input_end_ns.push_back(-1.0);
    end
    $fclose(fd);
  endtask

  // Error log rules, code, slot, symbol and ue in 32 bits each, all ones for
  // any value. They are kept outside the task because Icarus crashes on a
  // queue in an automatic task.
  logic [127:0] log_expected[$];
  logic [127:0] log_absent[$];
  bit           log_exact = 1'b0;

  function automatic bit log_matches(input logic [127:0] rule, input logic [31:0] value);
    return (rule[127:96] == '1 || rule[127:96] == {28'h0, value[27:24]})
           && (rule[95:64] == '1 || rule[95:64] == {16'h0, value[23:8]})
           && (rule[63:32] == '1 || rule[63:32] == {28'h0, value[7:4]})
           && (rule[31:0] == '1 || rule[31:0] == {28'h0, value[3:0]});
  endfunction

  function automatic string log_field(input logic [31:0] rule);
    if (rule == '1) return "any";
    return $sformatf("%0d", rule);
  endfunction

  function automatic string log_rule_text(input logic [127:0] rule);
    return $sformatf("code %s slot %s symbol %s ue %s", log_field(rule[127:96]), log_field(rule[95:64]),
                     log_field(rule[63:32]), log_field(rule[31:0]));
  endfunction

  task automatic final_checks();
    logic [31:0] counters[];
    logic [31:0] block[];
    logic [31:0] status, sticky, irq_enable, store_pages, latency_worst, latency_limit, latency_misses;
    int          missing;
    bit          log_code_seen;
    bit [15:0]   log_codes;
    int          log_read;
    int          log_code_entries;
    bit          counter_found;
    bit          lossy;
    realtime     worst_us;
    string       throttle_text;

    // Registers
    spi_acquire();
    spi_read(REG_COUNTERS, 16, counters);
    spi_read(REG_STATUS, 9, block);
    spi_release();
    status         = block[0];
    sticky         = block[1];
    irq_enable     = block[2];
    store_pages    = block[5];
    latency_worst  = block[6];
    latency_limit  = block[7];
    latency_misses = block[8];

    counter_found = 1'b0;
    foreach (counter_offset[index]) begin
      logic [31:0] got;
      got = counters[(counter_offset[index] - 'h80) / 4];
      if (expect_counter == counter_offset[index]) begin
        counter_found = 1'b1;
        if (got == 0) fail($sformatf("counter at %h is 0, expected an event", counter_offset[index]));
      end
      if (relaxed && counter_offset[index] != 'h9C && !counter_always[index]) continue;
      if (relaxed && counter_offset[index] == 'h9C) begin
        if (got != counter_value[index] + pll_losses_injected)
          fail($sformatf("counter at %h is %0d, expected %0d", counter_offset[index], got,
                         counter_value[index] + pll_losses_injected));
      end else if (got != counter_value[index])
        fail($sformatf("counter at %h is %0d, expected %0d", counter_offset[index], got, counter_value[index]));
    end

    if (expect_counter >= 0 && !counter_found)
      fail($sformatf("counter at %h is not in the case's counter file", expect_counter));

    worst_us = latency_worst * CTRL_PERIOD / 1000.0;
    if (throttle_seen) throttle_text = "seen";
    else throttle_text = "never asserted";
    $display("tb: STATUS %h, STICKY %h, STORE_PAGES in use %0d, peak %0d", status, sticky, store_pages[15:0],
             store_pages[31:16]);
    $display("tb: latency worst %0d cycles (%0.2f us), limit %0d, misses %0d, throttle %s", latency_worst,
             worst_us, latency_limit, latency_misses, throttle_text);
    if (status[11:8] != 4'h0) fail($sformatf("STATUS shows domains in reset (%b)", status[11:8]));
    if (status[1:0] != 2'b11) fail($sformatf("STATUS shows a PLL unlocked (%b)", status[1:0]));
    if (store_pages[15:0] != 0) fail($sformatf("%0d store pages still in use after the traffic", store_pages[15:0]));
    if (spaced && latency_misses != 0) fail($sformatf("LATENCY_MISSES counts %0d CBs over the 60 us bound", latency_misses));
    if (pins_latency) check_pins_latency(latency_worst);
    else $display("tb: latency at the pins not checked");
    if (throttle !== 1'b0) fail("throttle asserted with the store empty");
    if (store_pages[31:16] >= THROTTLE_HIGH_PAGES && !throttle_seen)
      fail($sformatf("peak of %0d pages without throttle", store_pages[31:16]));
    if (store_pages[31:16] < THROTTLE_HIGH_PAGES && throttle_seen)
      fail($sformatf("throttle asserted with a peak of %0d pages", store_pages[31:16]));
    if (pll_losses_injected > 0 && sticky[1:0] == 2'b00) fail("STICKY shows no PLL lock loss");
    if (pll_losses_injected == 0 && sticky[1:0] != 2'b00) fail($sformatf("STICKY shows a PLL lock loss (%b)", sticky[1:0]));
    if ((sticky & expect_sticky) != expect_sticky)
      fail($sformatf("STICKY %h lacks bits %h", sticky, expect_sticky & ~sticky));

    // Error log, oldest entry first
    if (expected_log != "") begin
      int    fd, code, slot, symbol, ue;
      string kind;
      fd = $fopen(expected_log, "r");
      if (fd == 0) fail($sformatf("cannot open %s", expected_log));
      else begin
        while ($fscanf(fd, "%s", kind) == 1) begin
          if (kind == "exact") log_exact = 1'b1;
          else if ((kind == "entry" || kind == "absent") && $fscanf(fd, "%d %d %d %d", code, slot, symbol, ue) == 4) begin
            if (kind == "entry") log_expected.push_back({code, slot, symbol, ue});
            else log_absent.push_back({code, slot, symbol, ue});
          end else begin
            $display("tb: FAIL, cannot parse %s at %s", expected_log, kind);
            $fatal(1);
          end
        end
        $fclose(fd);
      end
    end
    log_code_seen = 1'b0;
    log_codes     = '0;
    log_read = 0;
    log_code_entries = 0;
    spi_acquire();
    for (int entry = 0; entry < 17; entry++) begin
      logic [31:0]  value;
      logic [127:0] wanted;
      read_register(REG_ERROR_LOG, value);
      if (!value[31]) break;
      $display("tb: error log: code %0d slot %0d symbol %0d ue %0d", value[27:24], value[23:8], value[7:4], value[3:0]);
      if (int'(value[27:24]) == expect_log_code) log_code_seen = 1'b1;
      if (int'(value[27:24]) == log_count_code) log_code_entries++;
      log_codes[value[27:24]] = 1'b1;
      // RX FIFO, IDFT and bypass overflows name the frame that lost data
      if ((value[27:24] == 4'd5 || value[27:24] == 4'd11 || value[27:24] == 4'd12) && !frame_sent(value[23:0]))
        fail($sformatf("error log code %0d names slot %0d symbol %0d ue %0d, which is not a frame of the case",
                       value[27:24], value[23:8], value[7:4], value[3:0]));
      // Icarus takes no part-select of a queue element, so the entry is copied first
      wanted = log_read < log_expected.size() ? log_expected[log_read] : '0;
      if (log_exact && log_read < log_expected.size() && !log_matches(wanted, value))
        fail($sformatf("error log entry %0d is code %0d slot %0d symbol %0d ue %0d, expected %s", log_read,
                       value[27:24], value[23:8], value[7:4], value[3:0], log_rule_text(wanted)));
      foreach (log_absent[index]) begin
        logic [127:0] rule;
        rule = log_absent[index];
        if (log_matches(rule, value))
          fail($sformatf("error log entry %0d is code %0d slot %0d symbol %0d ue %0d, which the case rules out (%s)",
                         log_read, value[27:24], value[23:8], value[7:4], value[3:0], log_rule_text(rule)));
      end
      log_read++;
    end
    spi_release();
    if (expect_log_code != 0 && !log_code_seen) fail($sformatf("no error log entry of code %0d", expect_log_code));
    if (log_exact && log_read != log_expected.size())
      fail($sformatf("error log holds %0d entries, expected %0d", log_read, log_expected.size()));
    if (log_count_counter >= 0 && counters[(log_count_counter - 'h80) / 4] != log_code_entries)
      fail($sformatf("counter at %h is %0d, the error log holds %0d entries of code %0d", log_count_counter,
                     counters[(log_count_counter - 'h80) / 4], log_code_entries, log_count_code));
    if (log_codes[5] && !sticky[9]) fail("RX FIFO overflow logged without STICKY bit 9");
    if (log_codes[11] && !sticky[10]) fail("IDFT overflow logged without STICKY bit 10");
    if (log_codes[12] && !sticky[11]) fail("bypass overflow logged without STICKY bit 11");

    // Interrupt follows STICKY and IRQ_ENABLE
    if (irq_n !== !(|(sticky & irq_enable)))
      fail($sformatf("irq_n is %b with STICKY %h and IRQ_ENABLE %h", irq_n, sticky, irq_enable));
    spi_acquire();
    write_register(REG_STICKY, 32'hFFFF_FFFF);
    #(2000.0);
    read_register(REG_STICKY, sticky);
    spi_release();
    if (sticky == 0 && irq_n !== 1'b1) fail("irq_n still low after STICKY was cleared");

    // Every expected frame exactly once. A reset that loses the tables may
    // leave a slot with none, and reset_n clears the list of CBs owed abort
    // frames, so CBs of slots before the recovery slot may be missing without one.
    lossy   = relaxed && reset_kind == "reset_n";
    missing = 0;
    foreach (slot_list[position]) begin
      int got, data, slot, listed;
      slot   = slot_list[position];
      got    = 0;
      data   = 0;
      listed = 0;
      foreach (expected_slot[index])
        if (expected_slot[index] == slot) begin
          listed++;
          if (expected_received[index] > 0) got++;
          if (expected_data_received[index]) data++;
        end
      if (relaxed && got == 0 && table_lost(slot)) begin
        $display("tb: slot %0d: no frames, its table was lost in the reset", slot);
        continue;
      end
      if (relaxed && recover_slot >= 0 && slot >= recover_slot && data != listed)
        fail($sformatf("slot %0d: %0d of %0d CBs left as data after the reset", slot, data, listed));
      if (lossy && recover_slot >= 0 && slot < recover_slot) begin
        $display("tb: slot %0d: %0d of %0d CBs as data, %0d aborted, %0d lost with reset_n", slot, data, listed,
                 got - data, listed - got);
        continue;
      end
      foreach (expected_slot[index])
        if (expected_slot[index] == slot && expected_received[index] == 0) begin
          missing++;
          if (missing <= MAX_REPORTED)
            fail($sformatf("slot %0d ue %0d cb %0d stream %0d: no frame (abort %0d expected)", slot,
                           expected_ue[index], expected_cb[index], expected_stream[index], expected_abort[index]));
          else errors++;
        end
      if (relaxed)
        $display("tb: slot %0d: %0d of %0d CBs as data, %0d aborted", slot, data, listed, got - data);
    end
    foreach (expected_slot[index])
      if (expected_cut_pending[index] && !(lossy && expected_slot[index] < recover_slot))
        fail($sformatf("slot %0d ue %0d cb %0d: cut on the link and never aborted", expected_slot[index],
                       expected_ue[index], expected_cb[index]));
    $display("tb: frames: %0d expected, %0d checked, %0d passed, %0d failed, %0d missing (%0d data, %0d abort, %0d cut)",
             expected_slot.size(), frames_checked, frames_passed, frames_failed, missing, data_frames, abort_frames,
             cut_frames);
  endtask

  // ===========================================================================
  // SEQUENCE
  // ===========================================================================
  initial begin : main_sequence
    logic [31:0] value;
    realtime     deadline;

    // A run from random initial state starts the testbench's own tables and
    // lane state at random values too, so they are cleared first.
    foreach (frame_hash[index]) frame_hash[index] = 0;
    foreach (group_hash[index]) group_hash[index] = 0;
    lanes_restart();

    load_rx_inputs();
    load_spi();
    load_expected();
    load_counters();
    load_frames();
    if (pins_latency) load_completions();

    // Reset and PLL lock, then an SPI access that starts as reset_n rises.
    // reset_n falls after time zero, so that every asynchronous reset sees an
    // edge in a four-state simulator. A power-up run holds it low from time zero.
    if (!power_up) begin
      #(10.0);
      reset_n = 1'b0;
    end
    #(3000.0);
    reset_n = 1'b1;
    reset_released = 1'b1;
    read_register(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %h right after reset_n", value));
    checking_outputs = 1'b1;

    configure(1'b1);
    wait_link_aligned("setup");
    write_register(REG_STICKY, 32'hFFFF_FFFF);
    read_register(REG_STICKY, value);
    if (value != 0) fail($sformatf("STICKY reads %h after the clear at setup", value));
    if (irq_n !== 1'b1) fail("irq_n low after setup");

    $display("tb: setup done at %0.3f us, stream starts", $realtime / 1000.0);
    stream_go = 1'b1;

    // Stream, then the frames still queued in the device
    wait (stream_done && spi_sent == spi_word.size());
    $display("tb: stream sent at %0.3f us, %0d frames outstanding", $realtime / 1000.0, frames_outstanding());
    deadline = $realtime + timeout_us * 1000.0;
    while ($realtime < deadline && (relaxed || frames_outstanding() > 0 || link_state == LINK_FRAME)) begin
      #(1000.0);
      if (relaxed && $realtime - last_frame_end > 100_000.0 && link_state == LINK_IDLE) break;
    end
    if (!relaxed && frames_outstanding() > 0)
      $display("tb: time-out, %0d frames outstanding %0.1f us after the stream", frames_outstanding(), timeout_us);
    #(20_000.0);

    final_checks();
    if (errors == 0) begin
      $display("tb: PASS");
      $finish;
    end else begin
      // A coverage run ends normally, so that the simulator writes its data
      $display("tb: FAIL, %0d errors", errors);
      if ($test$plusargs("finish_on_fail")) $finish;
      else $fatal(1);
    end
  end

  // Hard limit on simulated time, from the stream length
  initial begin : watchdog
    realtime lost;
    wait (rx_words.size() > 0);
    #(1.0);
    lost = 0.0;
    foreach (loss_ns[index]) lost += loss_ns[index];
    #(200_000.0 + rx_words.size() * 4.0 * RX_UI * 1.5 + lost + timeout_us * 2000.0 + 2.0 * reset_hold_ns);
    $display("tb: FAIL, simulation time-out at %0.3f us", $realtime / 1000.0);
    $fatal(1);
  end

endmodule
