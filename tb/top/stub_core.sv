// Stand-in core that replays a case's expected frames, for testing the testbench itself.
`timescale 1ns / 1ps
module pusch_core (
    input  logic             clk_core,
    input  logic             clk_walk,
    input  logic             clk_ctrl,
    input  logic             clk_tx,
    input  logic             clk_rx,
    input  logic             core_pll_locked,
    input  logic             tx_pll_locked,
    input  logic [10:0][3:0] rx_nibble,
    output logic [10:0]      rx_delay_loadn,
    output logic [10:0]      rx_delay_move,
    output logic [10:0]      rx_delay_direction,
    output logic [17:0][3:0] tx_nibble,
    input  logic             reset_n_pin,
    input  logic             spi_sck_pin,
    input  logic             spi_cs_n_pin,
    input  logic             spi_mosi_pin,
    output logic             spi_miso_pin,
    output logic             throttle_pin,
    output logic             irq_n_pin
);

  // Faults, one per run: 1 payload bit, 2 dropped frame, 3 counter, 4 CRC,
  // 5 repeated frame, 6 swapped CB order, 7 throttle, 8 SPI word cut short taken
  int fault = 0;

  initial void'($value$plusargs("stub_fault=%d", fault));

  // REGISTERS
  logic [31:0] registers[int];
  logic [31:0] sticky  = '0;
  bit          started = 1'b0;

  assign rx_delay_loadn     = '1;
  assign rx_delay_move      = '0;
  assign rx_delay_direction = '0;
  assign throttle_pin       = fault == 7 && started;

  initial begin
    string  prep;
    int     fd, offset;
    longint value;
    registers[32'h00] = 32'h50555343;
    registers[32'h0C] = 32'h0000_000F;
    registers[32'h28] = 32'd3686;
    if ($value$plusargs("prep=%s", prep)) begin
      fd = $fopen({prep, "/counters.txt"}, "r");
      while (fd != 0 && $fscanf(fd, "%h %d", offset, value) == 2)
        registers[offset] = 32'(value) + ((fault == 3 && offset == 'h80) ? 32'd1 : 32'd0);
      if (fd != 0) $fclose(fd);
    end
  end

  assign irq_n_pin = !(|(sticky & (registers.exists(32'h14) ? registers[32'h14] : 32'h0)));

  // SPI SLAVE
  int          bit_count;
  logic [7:0]  shift_in;
  logic [31:0] word_in;
  logic [7:0]  command;
  logic [23:0] address;
  logic [31:0] read_word;
  logic        miso = 1'b0;

  assign spi_miso_pin = spi_cs_n_pin ? 1'b0 : miso;

  always @(negedge spi_cs_n_pin) begin
    bit_count = 0;
    miso      = 1'b0;
  end

  always @(posedge spi_sck_pin) if (!spi_cs_n_pin) begin
    word_in = {word_in[30:0], spi_mosi_pin};
    bit_count++;
    if (bit_count == 8) command = word_in[7:0];
    if (bit_count == 32) address = word_in[23:0];
    if (command == 8'h02 && bit_count >= 64 && bit_count % 32 == 0) begin
      if (address == 24'h10) sticky &= ~word_in;
      else if (address == 24'h08) registers[address] = word_in & ~32'h100;
      else registers[address] = word_in;
      if (address == 24'h100) started = 1'b1;
      address += 4;
    end
  end

  always @(posedge spi_cs_n_pin)
    if (fault == 8 && command == 8'h02 && bit_count > 32 && bit_count % 32 != 0 && address == 24'h14)
      registers[address] = word_in;

  always @(negedge spi_sck_pin) if (!spi_cs_n_pin && command == 8'h0B && bit_count >= 40) begin
    if ((bit_count - 40) % 32 == 0) begin
      read_word = address == 24'h10 ? sticky : registers.exists(address) ? registers[address] : 32'h0;
      address += 4;
    end
    miso      = read_word[31];
    read_word = {read_word[30:0], 1'b0};
  end

  // FRAME REPLAY
  logic [71:0] link_words[$];

  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [71:0] word);
    for (int bit_index = 71; bit_index >= 0; bit_index--)
      crc = (crc[31] ^ word[bit_index]) ? {crc[30:0], 1'b0} ^ 32'h04C11DB7 : {crc[30:0], 1'b0};
    return crc;
  endfunction

  function automatic void add_frame(input logic [71:0] body[$], input bit corrupt);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (body[index]) crc = crc_update(crc, body[index]);
    repeat (3) link_words.push_back({18{4'hC}});
    link_words.push_back({18{4'hF}});
    link_words.push_back('0);
    foreach (body[index]) link_words.push_back(body[index]);
    link_words.push_back({~crc ^ (corrupt ? 32'h1 : 32'h0), 40'h0});
  endfunction

  initial begin
    string       case_dir;
    int          fd, slot, ue, cb, stream, qm, abort, e, frame;
    logic [71:0] word;
    logic [71:0] body[$];
    logic [71:0] held[$];
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "stub: no +case");
    fd = $fopen({case_dir, "/expected_frames.txt"}, "r");
    frame = 0;
    while (fd != 0 && $fscanf(fd, "%d %d %d %d %d %d %d", slot, ue, cb, stream, qm, abort, e) == 7) begin
      body = {};
      body.push_back({16'(slot), 4'(ue), 8'(cb), 2'(stream), 4'(qm), 1'(abort), 37'h0});
      body.push_back({18'(e), 54'h0});
      if (abort == 0)
        for (int index = 0; index < (e + 13) / 14; index++) begin
          void'($fscanf(fd, "%h", word));
          if (fault == 1 && frame == 0 && index == 0) word ^= 72'h1;
          body.push_back(word);
        end
      body.push_back({18'(abort ? 0 : e), 54'h0});
      frame++;
      if (fault == 2 && frame == 1) continue;
      if (fault == 6 && frame == 1) begin
        held = body;
        continue;
      end
      add_frame(body, fault == 4 && frame == 1);
      if (fault == 5 && frame == 1) add_frame(body, 1'b0);
      if (fault == 6 && frame == 3) add_frame(held, 1'b0);
    end
    if (fd != 0) $fclose(fd);
    repeat (3) link_words.push_back({18{4'hC}});
  end

  // Frames leave on the first commit, one word per clk_tx cycle
  always @(posedge clk_tx) begin
    logic [71:0] word;
    word = {18{4'hC}};
    if (started && link_words.size() > 0) word = link_words.pop_front();
    for (int lane = 0; lane < 18; lane++) tx_nibble[lane] <= word[4*lane +: 4];
  end

endmodule
