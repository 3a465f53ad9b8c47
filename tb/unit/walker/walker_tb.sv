// Unit testbench of the table banks, the walker's choice of bank and its slot drops, against the interface note's outcomes.
module walker_tb;
  import pusch_pkg::*;

  // CLOCKS AND RESETS
  logic clock_ctrl = 1'b0;
  logic clock_walk = 1'b0;
  logic clock_core = 1'b0;

  always #8.138 clock_ctrl = ~clock_ctrl;
  always #5.425 clock_walk = ~clock_walk;
  always #4.069 clock_core = ~clock_core;

  logic reset_ctrl = 1'b1;
  logic reset_walk = 1'b1;
  logic reset_core = 1'b1;

  // DUT
  logic            table_write_enable = 1'b0;
  logic [15:0]     table_write_address = '0;
  logic [31:0]     table_write_data = '0;
  logic            table_write_refused;
  logic            commit_valid = 1'b0;
  logic [1:0]      commit_bank = '0;
  logic [15:0]     commit_slot = '0;
  logic [3:0]      bank_committed;
  logic [3:0]      bank_in_use;
  logic [3:0][15:0] committed_slot;
  logic            frame_accepted;
  logic            slot_dropped;
  logic            uci_descriptor;
  logic            error_valid;
  error_t          error_code;
  logic [15:0]     error_slot;
  logic [3:0]      error_symbol;
  logic [3:0]      error_ue;
  rx_entry_t       rx_entry;
  logic            rx_empty;
  logic            rx_read;
  logic            context_write;
  logic [4:0]      context_write_address;
  context_config_t context_write_data;
  logic            idft_valid;
  walk_entry_t     idft_entry;
  logic            bypass_valid;
  symbol_entry_t   bypass_entry;
  logic [1:0]      sweep_done;

  // The link counts as down from reset until the receiver first runs, which
  // is no loss, so link_error stays low then.
  logic            link_down  = 1'b1;
  logic            link_error = 1'b0;

  pusch_walk_top dut (
    .clock_ctrl           (clock_ctrl),
    .reset_ctrl           (reset_ctrl),
    .table_write_enable   (table_write_enable),
    .table_write_address  (table_write_address),
    .table_write_data     (table_write_data),
    .table_write_refused  (table_write_refused),
    .commit_valid         (commit_valid),
    .commit_bank          (commit_bank),
    .commit_slot          (commit_slot),
    .bank_committed       (bank_committed),
    .bank_in_use          (bank_in_use),
    .committed_slot       (committed_slot),
    .frame_accepted       (frame_accepted),
    .slot_dropped         (slot_dropped),
    .uci_descriptor       (uci_descriptor),
    .error_valid          (error_valid),
    .error_code           (error_code),
    .error_slot           (error_slot),
    .error_symbol         (error_symbol),
    .error_ue             (error_ue),
    .clock_walk           (clock_walk),
    .reset_walk           (reset_walk),
    .rx_entry             (rx_entry),
    .rx_empty             (rx_empty),
    .rx_read              (rx_read),
    .link_down            (link_down),
    .link_error           (link_error),
    .link_error_code      (ERR_RX_CLOCK),
    .context_write        (context_write),
    .context_write_address(context_write_address),
    .context_write_data   (context_write_data),
    .sweep_done           (sweep_done),
    .clock_core           (clock_core),
    .reset_core           (reset_core),
    .idft_valid           (idft_valid),
    .idft_entry           (idft_entry),
    .bypass_valid         (bypass_valid),
    .bypass_entry         (bypass_entry)
  );

  // RX FIFO MODEL
  // First-word fall-through, filled by the test, read by the walker.
  rx_entry_t rx_memory [65536];
  int        rx_head = 0;
  int        rx_tail = 0;

  assign rx_empty = rx_head == rx_tail;
  assign rx_entry = rx_memory[rx_head[15:0]];

  always @(posedge clock_walk) if (rx_read && !rx_empty) rx_head <= rx_head + 1;

  // One PRB of one layer, each RE tagged with its symbol and subcarrier in I
  // and its slot in Q.
  task automatic push_frame(int slot, int symbol, int ue);
    for (int pair = 0; pair < 6; pair++) begin
      rx_entry_t entry = '0;
      entry.sof              = pair == 0;
      entry.eof              = pair == 5;
      entry.good             = pair == 5;
      entry.timestamp        = 16'(symbol);
      entry.header.slot      = 16'(slot);
      entry.header.symbol    = 4'(symbol);
      entry.header.ue        = 4'(ue);
      entry.header.prb_start = '0;
      entry.header.prb_count = 9'd1;
      for (int n = 0; n < 2; n++) begin
        entry.re[n].i = 12'({4'(symbol), 4'(2 * pair + n)});
        entry.re[n].q = 12'(slot);
        entry.sinr[n] = 16'd256;
      end
      rx_memory[rx_tail[15:0]] = entry;
      rx_tail++;
    end
  endtask

  task automatic push_slot(int slot, int first, int count);
    for (int symbol = first; symbol < first + count; symbol++) push_frame(slot, symbol, 0);
  endtask

  task automatic push_pair(int slot);
    for (int symbol = 0; symbol < 4; symbol++) push_frame(slot, symbol, symbol / 2);
  endtask

  // HOST
  // Table words are written one per 32 SCK periods at 30 MHz (65 ctrl
  // cycles), as the SPI port delivers them.
  int refused = 0;

  always @(posedge clock_ctrl) if (!reset_ctrl && table_write_refused) refused++;

  task automatic host_write(int bank, int offset, logic [31:0] data);
    @(negedge clock_ctrl);
    table_write_enable  = 1'b1;
    table_write_address = 16'(32'h1000 * (bank + 1) + offset);
    table_write_data    = data;
    @(negedge clock_ctrl);
    table_write_enable  = 1'b0;
    repeat (64) @(negedge clock_ctrl);
  endtask

  task automatic host_commit(int bank, int slot);
    @(negedge clock_ctrl);
    commit_valid = 1'b1;
    commit_bank  = 2'(bank);
    commit_slot  = 16'(slot);
    @(negedge clock_ctrl);
    commit_valid = 1'b0;
  endtask

  // Commits of several banks in a row, spaced as the SPI port spaces them
  task automatic host_commit_spaced(int bank, int slot);
    host_commit(bank, slot);
    repeat (130) @(negedge clock_ctrl);
  endtask

  // UE 0 unless named: CP-OFDM, one layer, QPSK, one PRB, one CB of all its
  // data REs. The bank is told apart by llr_scale (16 + bank + 16 x mark).
  task automatic write_ue(int bank, int first, int count, int data_res, int mark = 0, int ue = 0);
    host_write(bank, 16 * ue + 'h000, {1'b1, 1'b0, 1'b0, 1'b0, 4'd2, 4'(first), 4'(count), 8'(16 + bank + 16 * mark), 8'd0});
    host_write(bank, 16 * ue + 'h004, {7'd0, 9'd0, 7'd0, 9'd1});
    host_write(bank, 16 * ue + 'h008, {8'd1, 8'd1, 16'd0});
    host_write(bank, 16 * ue + 'h00C, 32'(2 * data_res));
  endtask

  // UE 0 in symbols 0 and 1, UE 1 in symbols 2 and 3
  task automatic write_pair(int bank);
    write_ue(bank, 0, 2, 24);
    write_ue(bank, 2, 2, 24, 0, 1);
  endtask

  task automatic clear_ue(int bank, int ue);
    host_write(bank, 16 * ue, 32'd0);
  endtask

  // A descriptor for UE 0 on layer 0 in one symbol and one PRB
  task automatic write_descriptor(int bank, int index, int kind, int symbol, logic [11:0] pattern, int prb = 0);
    host_write(bank, 'h400 + 8 * index, {4'(kind), 1'b0, 4'd0, 2'b01, 2'd0, 5'd0, 14'(1 << symbol)});
    host_write(bank, 'h404 + 8 * index, {2'd0, 9'(prb), 9'(prb), pattern});
  endtask

  // OUTPUT CAPTURE
  // Every bypass RE by its tag, with the llr_scale it carries.
  int re_scale [int];
  int re_seen  [int];

  always @(posedge clock_core) begin
    if (!reset_core && bypass_valid && !bypass_entry.token) begin
      for (int n = 0; n < 2; n++) begin
        if (bypass_entry.valid[n]) begin
          int tag;
          tag = int'({bypass_entry.re[n].q, bypass_entry.re[n].i});
          re_scale[tag] = int'(bypass_entry.llr_scale);
          if (re_seen.exists(tag)) re_seen[tag]++;
          else                     re_seen[tag] = 1;
        end
      end
    end
  end

  int log_code [$];
  int log_slot [$];
  int log_symbol [$];
  int log_ue [$];

  always @(posedge clock_ctrl) begin
    if (!reset_ctrl && error_valid) begin
      log_code.push_back(int'(error_code));
      log_slot.push_back(int'(error_slot));
      log_symbol.push_back(int'(error_symbol));
      log_ue.push_back(int'(error_ue));
    end
  end

  // Slot numbers of the tables loaded into the context registers
  int context_loads [int];

  // and the slot of each load in order, with the walk cycle of its first write
  int load_order [$];
  int load_cycle [$];
  int walk_cycle = 0;

  always @(posedge clock_walk) walk_cycle++;

  always @(posedge clock_walk) begin
    if (!reset_walk && context_write) begin
      if (context_loads.exists(int'(context_write_data.slot))) context_loads[int'(context_write_data.slot)]++;
      else                                                     context_loads[int'(context_write_data.slot)] = 1;
      if (context_write_address[3:0] == 4'd0) begin
        load_order.push_back(int'(context_write_data.slot));
        load_cycle.push_back(walk_cycle);
      end
    end
  end

  function automatic int loads_of(int slot);
    return context_loads.exists(slot) ? context_loads[slot] / 16 : 0;
  endfunction

  int dropped = 0;

  always @(posedge clock_ctrl) if (!reset_ctrl && slot_dropped) dropped++;

  // STORE SWEEP STAND-IN
  // The store's sweep of a slot abort ends a while after the abort's bypass
  // token, the second of its pair. A test can hold the answer back. The slot
  // that each abort names is kept, -1 for an abort that names none, with the
  // walk cycle of its token.
  localparam int SWEEP_CYCLES = 100;

  bit         sweep_hold = 1'b0;
  int         sweep_queue [$];
  int         abort_named [$];
  int         abort_cycle [$];
  int         done_queue [$];
  logic [1:0] done_pulse = 2'b00;

  // The store group is reset by a walk reset, or alone by a tx reset. The
  // store holds sweep_done at 2'b11 through it and for three walk cycles
  // after, and it loses the sweeps in hand and any token that reaches it
  // meanwhile. It then sweeps both parities, one done pulse each.
  logic       store_tx_reset = 1'b0;
  logic [2:0] store_group_tail = '0;
  logic       store_group;
  int         group_epoch = 0;

  always @(posedge clock_walk) store_group_tail <= {store_group_tail[1:0], reset_walk || store_tx_reset};

  assign store_group = reset_walk || store_tx_reset || store_group_tail != '0;
  assign sweep_done  = store_group ? 2'b11 : done_pulse;

  always @(posedge store_group) begin
    group_epoch++;
    sweep_queue.delete();
    done_queue.delete();
  end

  always @(negedge clock_walk) begin
    done_pulse <= 2'b00;
    if (done_queue.size() != 0) done_pulse <= 2'(1 << done_queue.pop_front());
  end

  always @(posedge clock_core) begin
    if (!reset_core && bypass_valid && bypass_entry.token && !bypass_entry.good) begin
      if (!store_group) sweep_queue.push_back(int'(bypass_entry.parity));
      abort_named.push_back(bypass_entry.symbol == 4'hF ? int'(bypass_entry.timestamp) : -1);
      abort_cycle.push_back(walk_cycle);
    end
  end

  initial begin : sweep_stand_in
    forever begin
      int parity;
      int epoch;
      while (sweep_queue.size() == 0) @(negedge clock_walk);
      parity = sweep_queue.pop_front();
      epoch  = group_epoch;
      repeat (SWEEP_CYCLES) @(negedge clock_walk);
      while (sweep_hold) @(negedge clock_walk);
      if (epoch == group_epoch && !store_group) done_queue.push_back(parity);
    end
  end

  // A test can hold the sweep after a group reset back as well.
  bit group_sweep_hold = 1'b0;

  initial begin : group_sweep_stand_in
    forever begin
      int epoch;
      @(negedge store_group);
      epoch = group_epoch;
      repeat (SWEEP_CYCLES) @(negedge clock_walk);
      while (group_sweep_hold) @(negedge clock_walk);
      if (epoch == group_epoch && !store_group) begin
        done_queue.push_back(0);
        done_queue.push_back(1);
      end
    end
  end

  // The store group reset alone, as a tx reset or a TX PLL lock loss gives it
  task automatic tx_hold(int cycles = 100);
    @(negedge clock_walk);
    store_tx_reset = 1'b1;
    repeat (cycles) @(negedge clock_walk);
    store_tx_reset = 1'b0;
  endtask

  // Walk cycle of the given abort naming a slot, counted from 1, or -1
  function automatic int abort_cycle_of(int slot, int which);
    int seen = 0;
    foreach (abort_named[index]) begin
      if (abort_named[index] == slot) seen++;
      if (abort_named[index] == slot && seen == which) return abort_cycle[index];
    end
    return -1;
  endfunction

  function automatic int load_cycle_of(int slot);
    foreach (load_order[index]) if (load_order[index] == slot) return load_cycle[index];
    return -1;
  endfunction

  function automatic int count_of(int values [$], int value);
    int count = 0;
    foreach (values[index]) if (values[index] == value) count++;
    return count;
  endfunction

  function automatic int aborts_naming(int slot);
    return count_of(abort_named, slot);
  endfunction

  // A loss of the link after it was up: link_error marks it and link_down
  // stays high for the given walk cycles.
  task automatic link_loss(int cycles);
    @(negedge clock_walk);
    link_down  = 1'b1;
    link_error = 1'b1;
    @(negedge clock_walk);
    link_error = 1'b0;
    repeat (cycles) @(negedge clock_walk);
    link_down  = 1'b0;
  endtask

  function automatic int tag_of(int slot, int symbol, int subcarrier);
    return int'({12'(slot), 4'd0, 4'(symbol), 4'(subcarrier)});
  endfunction

  // REs of a slot that reached the bypass, and the llr_scale values they had
  function automatic int slot_res(int slot, output int scale);
    int count = 0;
    scale = -1;
    foreach (re_seen[tag]) begin
      if (tag[23:12] == 12'(slot)) begin
        count += re_seen[tag];
        if (scale == -1) scale = re_scale[tag];
        else if (scale != re_scale[tag]) scale = -2;
      end
    end
    return count;
  endfunction

  function automatic int logged(int code, int slot);
    int count = 0;
    foreach (log_code[index]) if (log_code[index] == code && log_slot[index] == slot) count++;
    return count;
  endfunction

  function automatic int logged_at(int code, int slot, int symbol, int ue);
    int count = 0;
    foreach (log_code[index])
      if (log_code[index] == code && log_slot[index] == slot && log_symbol[index] == symbol && log_ue[index] == ue) count++;
    return count;
  endfunction

  function automatic int logged_any(int slot);
    return count_of(log_slot, slot);
  endfunction

  // Walk held in reset for 400 cycles, as CONTROL = 0x21 then 0x01 does. The
  // link counts as down from the reset until the receiver's next toggle. The
  // reset empties the RX FIFO, which a test can ask for.
  task automatic walk_hold(bit empty_fifo = 1'b0);
    @(negedge clock_walk);
    reset_walk = 1'b1;
    link_down  = 1'b1;
    if (empty_fifo) rx_head = rx_tail;
    wait_walk(400);
    @(negedge clock_walk);
    reset_walk = 1'b0;
    wait_walk(10);
    link_down = 1'b0;
  endtask

  task automatic wait_walk(int cycles);
    repeat (cycles) @(negedge clock_walk);
  endtask

  // Waits for the first context write of a slot's table
  task automatic wait_load(int slot);
    @(posedge clock_walk iff (!reset_walk && context_write && int'(context_write_data.slot) == slot));
  endtask

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
      $display("walker_tb: ok   %s", what);
    end else begin
      failed++;
      $display("walker_tb: ERROR %s", what);
    end
  endtask

  // MAIN
  initial begin
    int scale;
    int count;
    int used_from;
    int dropped_after;
    int race_used;
    int race_dropped;
    int race_mixed;
    bit preloaded;

    repeat (10) @(negedge clock_ctrl);
    reset_ctrl = 1'b0;
    reset_walk = 1'b0;
    reset_core = 1'b0;
    repeat (200) @(negedge clock_walk);
    link_down = 1'b0;

    // OUT OF ORDER BEFORE THE FIRST ACCEPT
    // The link was down from reset until the receiver ran, which is no loss,
    // so slot 401 sent from its second symbol is a sequence error (code 3).
    write_ue(2, 0, 2, 24);
    host_commit(2, 401);
    wait_walk(3000);
    push_frame(401, 1, 0);
    wait_walk(2000);
    check(logged(ERR_SEQUENCE, 401) == 1 && logged(ERR_RX_CLOCK, 401) == 0,
          $sformatf("slot 401 out of order after the start-up link down: code 3 (%0d code 3, %0d code 6)",
                    logged(ERR_SEQUENCE, 401), logged(ERR_RX_CLOCK, 401)));

    // TWO BANKS WITH ONE SLOT NUMBER
    // Banks 3 and 1 both committed with slot 1, bank 3 first: bank 1 is used.
    write_ue(1, 0, 2, 24);
    write_ue(3, 0, 2, 24);
    host_commit(3, 1);
    host_commit(1, 1);
    wait_walk(3000);
    push_slot(1, 0, 2);
    wait_walk(3000);
    count = slot_res(1, scale);
    check(count == 24 && scale == 17, $sformatf("two banks with slot 1: 24 REs at llr_scale 17 of bank 1 (%0d REs, llr_scale %0d)", count, scale));

    // REFUSED WRITE TO A BANK IN USE
    // Slot 3 on bank 1 is held open after its first frame while the host
    // writes bank 1. The write is refused and counted, the bank keeps its
    // content (seen again at slot 5), and a write once the bank is released
    // takes effect and uncommits it.
    host_commit(1, 3);
    wait_walk(3000);
    push_frame(3, 0, 0);
    wait_walk(200);
    check(bank_in_use[1], "bank 1 shows in use while slot 3 is open");
    refused = 0;
    host_write(1, 'h000, {1'b1, 1'b0, 1'b0, 1'b0, 4'd2, 4'd0, 4'd2, 8'd99, 8'd0});
    check(refused == 1, $sformatf("a write to bank 1 in use is refused once (%0d refusals)", refused));
    push_frame(3, 1, 0);
    wait_walk(3000);
    count = slot_res(3, scale);
    check(count == 24 && scale == 17, $sformatf("slot 3 uses bank 1 as it was (%0d REs, llr_scale %0d)", count, scale));
    host_commit(1, 5);
    wait_walk(3000);
    push_slot(5, 0, 2);
    wait_walk(3000);
    count = slot_res(5, scale);
    check(count == 24 && scale == 17, $sformatf("bank 1 is unchanged by the refused write at slot 5 (%0d REs, llr_scale %0d)", count, scale));
    check(!bank_in_use[1] && bank_committed[1], "bank 1 is released and still committed after slot 5");
    refused = 0;
    write_ue(1, 0, 2, 24, 1);
    check(refused == 0 && !bank_committed[1], $sformatf("a write to bank 1 not in use is taken and uncommits it (%0d refusals, committed %0d)",
                                                      refused, bank_committed[1]));
    host_commit(1, 7);
    wait_walk(3000);
    push_slot(7, 0, 2);
    wait_walk(3000);
    count = slot_res(7, scale);
    check(count == 24 && scale == 33, $sformatf("slot 7 on bank 1 sees the accepted write (%0d REs, llr_scale %0d)", count, scale));

    // COMMIT RACE
    // Bank 2 is committed for a one-frame slot while its frame arrives, at
    // offsets from well before to well after the commit, 10 cycles apart and
    // then cycle by cycle from 120 to 143. Each slot is either
    // used whole from bank 2 or dropped with code 4, and a later frame never
    // fares worse than an earlier one.
    write_ue(2, 0, 1, 12);
    used_from     = -1;
    dropped_after = -1000;
    race_used     = 0;
    race_dropped  = 0;
    race_mixed    = 0;
    for (int trial = 0; trial < 48; trial++) begin
      int slot;
      int offset;                              // walk cycles from the commit to the frame
      bit used;
      bit dropped;
      slot   = 9 + 2 * trial;
      offset = (trial < 24) ? 10 * trial - 60 : 96 + trial;
      if (offset < 0) begin
        push_frame(slot, 0, 0);
        wait_walk(-offset);
        host_commit(2, slot);
      end else begin
        fork
          host_commit(2, slot);
          begin
            wait_walk(offset);
            push_frame(slot, 0, 0);
          end
        join
      end
      wait_walk(4000);
      count   = slot_res(slot, scale);
      used    = count == 12 && scale == 18;
      dropped = count == 0 && logged(ERR_NO_TABLE, slot) == 1;
      if (used) race_used++;
      else if (dropped) race_dropped++;
      else begin
        race_mixed++;
        $display("walker_tb: ERROR commit race at %0d cycles: %0d REs, llr_scale %0d, %0d code 4 entries", offset, count,
                 scale, logged(ERR_NO_TABLE, slot));
      end
      if (used && (used_from < 0 || offset < used_from)) used_from = offset;
      if (dropped && offset > dropped_after) dropped_after = offset;
      // The next trial needs bank 2 uncommitted, and a rewrite does that.
      host_write(2, 'h000, {1'b1, 1'b0, 1'b0, 1'b0, 4'd2, 4'd0, 4'd1, 8'd18, 8'd0});
    end
    check(race_mixed == 0, $sformatf("commit race: %0d slots used, %0d dropped with code 4, %0d neither", race_used,
                                     race_dropped, race_mixed));
    check(race_used > 0 && race_dropped > 0, "commit race: both outcomes were reached");
    check(used_from >= 0 && dropped_after < used_from, $sformatf("commit race: no drop after the first use (first use at %0d, last drop at %0d cycles)",
                                                                used_from, dropped_after));

    // DESCRIPTOR-LIST OVERFLOW
    // 25 descriptors of kind 3 in one symbol drop the slot with code 10, and
    // 24 are accepted. They name PRB 5, which UE 0 does not have, so they
    // remove nothing. A descriptor with an empty pattern is not counted.
    write_ue(3, 0, 1, 12);
    for (int index = 0; index < 24; index++) write_descriptor(3, index, 3, 0, 12'h001, 5);
    host_commit(3, 201);
    wait_walk(3000);
    push_slot(201, 0, 1);
    wait_walk(3000);
    count = slot_res(201, scale);
    check(count == 12 && logged(ERR_ALLOCATION, 201) == 0, $sformatf("24 descriptors in a symbol: slot 201 kept (%0d REs, %0d code 10)",
                                                                   count, logged(ERR_ALLOCATION, 201)));
    write_descriptor(3, 24, 3, 0, 12'h001, 5);
    host_commit(3, 203);
    wait_walk(3000);
    push_slot(203, 0, 1);
    wait_walk(3000);
    count = slot_res(203, scale);
    check(count == 0 && logged(ERR_ALLOCATION, 203) == 1, $sformatf("25 descriptors in a symbol: slot 203 dropped with code 10 (%0d REs, %0d code 10)",
                                                                  count, logged(ERR_ALLOCATION, 203)));

    // 128 DESCRIPTORS
    // Descriptor i removes subcarrier i / 14 of symbol i % 14, so symbols 0
    // and 1 keep subcarriers 10 and 11 and the others 9 to 11. Descriptor 127
    // alone removes subcarrier 9 of symbol 1.
    write_ue(0, 0, 14, 40);
    for (int index = 0; index < 128; index++) write_descriptor(0, index, 3, index % 14, 12'(1 << (index / 14)));
    host_commit(0, 205);
    wait_walk(4000);
    push_slot(205, 0, 14);
    wait_walk(6000);
    begin
      int wrong = 0;
      for (int symbol = 0; symbol < 14; symbol++) begin
        for (int subcarrier = 0; subcarrier < 12; subcarrier++) begin
          bit kept;
          int tag;
          kept = subcarrier >= ((symbol < 2) ? 10 : 9);
          tag  = tag_of(205, symbol, subcarrier);
          if (kept != re_seen.exists(tag) || (kept && re_seen[tag] != 1)) begin
            wrong++;
            if (wrong <= 5) $display("walker_tb: ERROR slot 205 symbol %0d subcarrier %0d %s", symbol, subcarrier,
                                     kept ? "missing or repeated" : "not removed");
          end
        end
      end
      count = slot_res(205, scale);
      check(wrong == 0 && count == 40, $sformatf("128 descriptors: the 40 REs that no descriptor removes, and only those (%0d REs, %0d wrong)",
                                                 count, wrong));
    end

    // WRITE TO A PRELOADED BANK
    // Bank 2 holds slot 302 and is preloaded once slot 301 on bank 3 has
    // planned its last frame. The host then rewrites UE 0 and adds a
    // descriptor that removes subcarrier 0. The write is taken, and after the
    // new commit slot 302 uses the new table.
    write_ue(3, 0, 1, 12);
    write_descriptor(3, 24, 0, 0, 12'h000);
    for (int index = 0; index < 24; index++) write_descriptor(3, index, 0, 0, 12'h000);
    host_commit(3, 301);
    write_ue(2, 0, 1, 12);
    host_commit(2, 302);
    wait_walk(4000);
    push_slot(301, 0, 1);
    wait_walk(2000);
    preloaded = dut.walker.preload_ready;
    check(preloaded, "bank 2 is preloaded for slot 302 after slot 301");
    refused = 0;
    write_ue(2, 0, 1, 11, 2);
    write_descriptor(2, 0, 3, 0, 12'h001);
    check(refused == 0 && !bank_committed[2], $sformatf("writes to the preloaded bank are taken (%0d refusals, committed %0d)",
                                                      refused, bank_committed[2]));
    host_commit(2, 302);
    wait_walk(4000);
    push_slot(302, 0, 1);
    wait_walk(3000);
    count = slot_res(302, scale);
    check(count == 11 && scale == 50 && !re_seen.exists(tag_of(302, 0, 0)),
          $sformatf("slot 302 uses the rewritten bank 2 (%0d REs, llr_scale %0d, subcarrier 0 %0s)", count, scale,
                    re_seen.exists(tag_of(302, 0, 0)) ? "kept" : "removed"));
    count = slot_res(301, scale);
    check(count == 12 && scale == 19, $sformatf("slot 301 on bank 3 (%0d REs, llr_scale %0d)", count, scale));

    // SWEEP BEFORE A SLOT OF THE SAME PARITY
    // Slot 601 is dropped (out of order), and its abort's sweep is held. Slot
    // 603 has the same parity, so its table must not reach the context
    // registers until the sweep has ended. Slot 602 in between does not wait.
    // Bank 0 still holds the 128 descriptors, so it serves only a dropped slot.
    write_ue(0, 0, 2, 24);
    write_ue(1, 0, 1, 12);
    write_ue(3, 0, 1, 12);
    host_commit_spaced(0, 601);
    host_commit_spaced(1, 602);
    host_commit_spaced(3, 603);
    wait_walk(4000);
    sweep_hold = 1'b1;
    push_frame(601, 1, 0);
    wait_walk(2000);
    push_slot(602, 0, 1);
    wait_walk(2000);
    push_slot(603, 0, 1);
    wait_walk(3000);
    count = slot_res(602, scale);
    check(count == 12, $sformatf("slot 602 of the other parity goes ahead while slot 601's sweep is held (%0d REs)", count));
    check(!context_loads.exists(603) && slot_res(603, scale) == 0,
          $sformatf("slot 603 waits for slot 601's sweep (%0d context writes, %0d REs)",
                    context_loads.exists(603) ? context_loads[603] : 0, slot_res(603, scale)));
    sweep_hold = 1'b0;
    wait_walk(3000);
    count = slot_res(603, scale);
    check(count == 12 && scale == 19, $sformatf("slot 603 starts once the sweep has ended (%0d REs, llr_scale %0d)", count, scale));

    // SLOTS LOST WITH THE LINK
    // Slot 700 is whole, then the link is lost and every frame of slots 701
    // and 702 with it. Their banks are committed, so each is opened and
    // dropped in slot order with code 6 and an abort that names it, before
    // slot 703 starts.
    write_ue(0, 0, 1, 12);
    write_ue(1, 0, 1, 12);
    write_ue(2, 0, 1, 12);
    write_ue(3, 0, 1, 12);
    host_commit_spaced(1, 700);
    host_commit_spaced(0, 701);
    host_commit_spaced(2, 702);
    host_commit_spaced(3, 703);
    wait_walk(4000);
    push_slot(700, 0, 1);
    wait_walk(2000);
    link_loss(100);
    wait_walk(200);
    push_slot(703, 0, 1);
    wait_walk(4000);
    check(logged(ERR_RX_CLOCK, 701) == 1 && logged(ERR_RX_CLOCK, 702) == 1,
          $sformatf("slots 701 and 702 lost whole are logged as code 6 (%0d and %0d entries)", logged(ERR_RX_CLOCK, 701),
                    logged(ERR_RX_CLOCK, 702)));
    check(context_loads.exists(701) && context_loads.exists(702) && aborts_naming(701) == 1 && aborts_naming(702) == 1,
          $sformatf("slots 701 and 702 are loaded and aborted by name (%0d and %0d aborts)", aborts_naming(701),
                    aborts_naming(702)));
    begin
      int first_701 = -1;
      int first_702 = -1;
      foreach (abort_named[index]) begin
        if (abort_named[index] == 701 && first_701 < 0) first_701 = index;
        if (abort_named[index] == 702 && first_702 < 0) first_702 = index;
      end
      check(first_701 >= 0 && first_701 < first_702, "slot 701 is aborted before slot 702");
    end
    count = slot_res(703, scale);
    check(count == 12 && scale == 19 && logged(ERR_RX_CLOCK, 703) == 0,
          $sformatf("slot 703 after the loss is whole (%0d REs, llr_scale %0d)", count, scale));

    // A LOSS FAR FROM THE LAST SLOT
    // After a walk reset and a loss, the last slot opened (703) lies far
    // below the frame's, so the walker looks for lost slots among the four
    // slot numbers below the frame's. Slot 801 is lost whole, slot 797 is
    // committed but outside that window, and slot 802 follows.
    write_ue(0, 0, 1, 12);
    write_ue(2, 0, 1, 12);
    write_ue(3, 0, 1, 12);
    host_commit_spaced(0, 797);
    host_commit_spaced(2, 801);
    host_commit_spaced(3, 802);
    wait_walk(4000);
    @(negedge clock_walk);
    reset_walk = 1'b1;
    link_down  = 1'b1;
    wait_walk(20);
    reset_walk = 1'b0;
    wait_walk(100);
    link_down = 1'b0;
    wait_walk(4000);
    link_loss(100);
    wait_walk(200);
    push_slot(802, 0, 1);
    wait_walk(4000);
    check(logged(ERR_RX_CLOCK, 801) == 1 && aborts_naming(801) == 1 && logged(ERR_RX_CLOCK, 797) == 0
          && aborts_naming(797) == 0,
          $sformatf("after a walk reset, slot 801 lost whole is dropped and slot 797 is not (%0d and %0d aborts)",
                    aborts_naming(801), aborts_naming(797)));
    count = slot_res(802, scale);
    check(count == 12 && scale == 19, $sformatf("slot 802 after the loss is whole (%0d REs, llr_scale %0d)", count, scale));

    // A SLOT BEHIND ABORT TOKENS HELD BY A CORE RESET
    // Slot 901 is open when core is reset, so its writes are refused and its
    // abort waits. Slot 902 starts while the tokens are held. It is opened
    // and dropped, and its abort names it once core is back.
    write_ue(1, 0, 2, 24);
    write_ue(2, 0, 2, 24);
    host_commit_spaced(1, 901);
    host_commit_spaced(2, 902);
    wait_walk(4000);
    push_frame(901, 0, 0);
    wait_walk(300);
    @(negedge clock_core);
    reset_core = 1'b1;
    wait_walk(50);
    push_frame(901, 1, 0);
    wait_walk(300);
    dropped_after = dropped;
    push_slot(902, 0, 2);
    wait_walk(1000);
    @(negedge clock_core);
    reset_core = 1'b0;
    wait_walk(3000);
    check(context_loads.exists(902) && aborts_naming(902) == 1 && aborts_naming(901) == 1 && dropped == dropped_after + 1,
          $sformatf("slot 902 behind held tokens is loaded, dropped once and aborted by name (%0d aborts, %0d drops)",
                    aborts_naming(902), dropped - dropped_after));

    // A LOSS AFTER A WHOLE SLOT
    // The same out-of-order start as slot 401, now after a loss of a link
    // that was up, is logged as a lost rx clock.
    write_ue(3, 0, 2, 24);
    host_commit(3, 1001);
    wait_walk(4000);
    link_loss(100);
    wait_walk(200);
    push_frame(1001, 1, 0);
    wait_walk(2000);
    check(logged(ERR_RX_CLOCK, 1001) == 1, $sformatf("slot 1001 out of order after a loss: code 6 (%0d entries)",
                                                      logged(ERR_RX_CLOCK, 1001)));

    // A SWEEP THAT NEVER ENDS
    // A token lost in core would leave the sweep owed, so a slot start gives
    // up waiting after two symbol periods. Slot 1101 is dropped with its
    // sweep held (code 6, as no frame was accepted since the loss), and slot
    // 1103 of the same parity starts without it.
    write_ue(1, 0, 2, 24);
    write_ue(3, 0, 1, 12);
    host_commit_spaced(1, 1101);
    host_commit_spaced(3, 1103);
    wait_walk(4000);
    sweep_hold = 1'b1;
    push_frame(1101, 1, 0);
    wait_walk(2000);
    push_slot(1103, 0, 1);
    wait_walk(3000);
    count = slot_res(1103, scale);
    check(count == 0, $sformatf("slot 1103 waits while slot 1101's sweep is owed (%0d REs)", count));
    wait_walk(5000);
    count = slot_res(1103, scale);
    check(count == 12 && scale == 19, $sformatf("slot 1103 starts after two symbol periods without the sweep (%0d REs, llr_scale %0d)",
                                                count, scale));
    sweep_hold = 1'b0;
    wait_walk(500);

    // TABLES THROUGH A WALK RESET
    // Bank 3 holds slot 1201 when walk is reset alone. While walk is held,
    // bank 1 is committed for slot 1203 and bank 2, committed and idle, is
    // written. The frames of slots 1201 and 1203 are offered in the first
    // cycle after the reset and must find their banks. The writes must be
    // taken, and slot 1205 then uses the written bank 2.
    write_ue(3, 0, 1, 12);
    host_commit(3, 1201);
    write_ue(1, 0, 1, 12, 1);
    wait_walk(3000);
    refused = 0;
    @(negedge clock_walk);
    reset_walk = 1'b1;
    wait_walk(20);
    host_commit(1, 1203);
    write_ue(2, 0, 1, 12, 3);
    wait_walk(400);
    @(negedge clock_walk);
    reset_walk = 1'b0;
    push_frame(1201, 0, 0);
    push_frame(1203, 0, 0);
    wait_walk(3000);
    count = slot_res(1201, scale);
    check(count == 12 && scale == 19 && logged(ERR_NO_TABLE, 1201) == 0,
          $sformatf("slot 1201 right after a walk reset uses bank 3 committed before it (%0d REs, llr_scale %0d, %0d code 4)",
                    count, scale, logged(ERR_NO_TABLE, 1201)));
    count = slot_res(1203, scale);
    check(count == 12 && scale == 33 && logged(ERR_NO_TABLE, 1203) == 0,
          $sformatf("slot 1203 right after a walk reset uses bank 1 committed during it (%0d REs, llr_scale %0d, %0d code 4)",
                    count, scale, logged(ERR_NO_TABLE, 1203)));
    check(refused == 0 && !bank_committed[2], $sformatf("writes to idle bank 2 during a walk reset are taken (%0d refusals, committed %0d)",
                                                      refused, bank_committed[2]));
    host_commit(2, 1205);
    wait_walk(3000);
    push_slot(1205, 0, 1);
    wait_walk(3000);
    count = slot_res(1205, scale);
    check(count == 11 && scale == 66, $sformatf("slot 1205 uses bank 2 as written during the walk reset (%0d REs, llr_scale %0d)",
                                               count, scale));


    // WALK RESET WITH THE SLOT OPEN
    // Banks 1 and 3 hold UE 0 in symbols 0 and 1 and UE 1 in symbols 2 and 3.
    // Slot 1301 has taken UE 0's frame of symbol 0 when walk is held, so UE 1
    // has no RE anywhere. Once the store has swept after the reset, the
    // walker loads slot 1301 again and waits for its first frame. A frame of
    // the slot that is not that frame drops it as code 3 with its own symbol
    // and UE, and the abort names slot 1301, so the sweep reaches UE 1.
    write_pair(1);
    write_pair(3);
    host_commit_spaced(1, 1301);
    host_commit_spaced(3, 1302);
    wait_walk(4000);
    push_frame(1301, 0, 0);
    wait_walk(500);
    dropped_after = dropped;
    group_sweep_hold = 1'b1;
    walk_hold();
    wait_walk(1000);
    check(loads_of(1301) == 1, $sformatf("slot 1301 is not loaded again before the store's sweep after the reset (%0d loads)",
                                         loads_of(1301)));
    group_sweep_hold = 1'b0;
    wait_walk(1000);
    check(loads_of(1301) == 2 && aborts_naming(1301) == 0,
          $sformatf("slot 1301, open at a walk reset, is loaded again and waits (%0d loads, %0d aborts)", loads_of(1301),
                    aborts_naming(1301)));
    push_frame(1301, 2, 1);
    wait_walk(2000);
    push_pair(1302);
    wait_walk(3000);
    count = slot_res(1302, scale);
    check(logged_at(ERR_SEQUENCE, 1301, 2, 1) == 1 && logged_any(1301) == 1 && aborts_naming(1301) == 1
          && dropped == dropped_after + 1 && count == 48 && logged_any(1302) == 0,
          $sformatf("its frame of symbol 2 drops slot 1301 as code 3 with symbol 2 and UE 1, and slot 1302 is whole (%0d entries, %0d aborts, %0d drops, %0d REs)",
                    logged_any(1301), aborts_naming(1301), dropped - dropped_after, count));

    // WALK RESET, THEN A LATER SLOT
    // As above, but the next frame after the reset is slot 1304's first. It
    // drops slot 1303 as code 3 with the expected frame, symbol 0 and UE 0,
    // and then starts its own slot.
    host_commit_spaced(1, 1303);
    host_commit_spaced(3, 1304);
    wait_walk(9000);
    push_frame(1303, 0, 0);
    wait_walk(500);
    dropped_after = dropped;
    walk_hold();
    wait_walk(2000);
    push_pair(1304);
    wait_walk(3000);
    check(logged_at(ERR_SEQUENCE, 1303, 0, 0) == 1 && logged_any(1303) == 1 && aborts_naming(1303) == 1
          && loads_of(1303) == 2 && dropped == dropped_after + 1,
          $sformatf("slot 1304's first frame drops slot 1303 as code 3 with symbol 0 and UE 0 (%0d entries, %0d aborts, %0d loads)",
                    logged_any(1303), aborts_naming(1303), loads_of(1303)));
    count = slot_res(1304, scale);
    check(count == 48 && logged_any(1304) == 0, $sformatf("slot 1304 is whole (%0d REs)", count));

    // WALK RESET, THEN NOTHING
    // No frame follows the reset, so slot 1305 is dropped at the timeout of
    // its first frame (code 7, symbol 0, UE 0).
    host_commit_spaced(1, 1305);
    wait_walk(9000);
    push_frame(1305, 0, 0);
    wait_walk(500);
    dropped_after = dropped;
    walk_hold();
    wait_walk(5000);
    check(aborts_naming(1305) == 0, $sformatf("slot 1305 is not dropped before the timeout (%0d aborts)", aborts_naming(1305)));
    wait_walk(4000);
    check(logged_at(ERR_TIMEOUT, 1305, 0, 0) == 1 && logged_any(1305) == 1 && aborts_naming(1305) == 1
          && dropped == dropped_after + 1,
          $sformatf("slot 1305 without a frame after the reset times out as code 7 (%0d entries, %0d aborts, %0d drops)",
                    logged_any(1305), aborts_naming(1305), dropped - dropped_after));

    // WALK RESET AFTER THE SLOT CLOSED
    // Slot 1307 has taken every frame when walk is held, but entries of it
    // may still be in core. It is loaded again and dropped at once, without
    // a log entry or a dropped slot, so the sweep names what never reached
    // the store. Slot 1309 closed more than two symbol periods before its
    // reset and is left alone.
    host_commit_spaced(1, 1307);
    host_commit_spaced(3, 1309);
    wait_walk(9000);
    push_pair(1307);
    wait_walk(1000);
    dropped_after = dropped;
    walk_hold();
    wait_walk(2000);
    count = slot_res(1307, scale);
    check(count == 48 && loads_of(1307) == 2 && aborts_naming(1307) == 1 && logged_any(1307) == 0 && dropped == dropped_after,
          $sformatf("slot 1307, closed at a walk reset, is loaded again and aborted by name without an event (%0d REs, %0d loads, %0d aborts, %0d entries, %0d drops)",
                    count, loads_of(1307), aborts_naming(1307), logged_any(1307), dropped - dropped_after));
    push_pair(1309);
    wait_walk(9000);
    walk_hold();
    wait_walk(2000);
    check(slot_res(1309, scale) == 48 && loads_of(1309) == 1 && aborts_naming(1309) == 0,
          $sformatf("slot 1309, closed two symbol periods before a walk reset, is left alone (%0d loads, %0d aborts)",
                    loads_of(1309), aborts_naming(1309)));

    // WALK RESET AFTER THE SLOT DROPPED
    // Slot 1311 is dropped out of order and its sweep is held when walk is
    // held, so the store may never sweep its abort. It is loaded again after
    // the reset and aborted by name a second time, without a second event.
    // Slot 1313's sweep ended before its reset, so it is left alone.
    host_commit_spaced(1, 1311);
    host_commit_spaced(3, 1313);
    wait_walk(4000);
    sweep_hold = 1'b1;
    push_frame(1311, 1, 0);
    wait_walk(1000);
    dropped_after = dropped;
    walk_hold();
    wait_walk(2000);
    sweep_hold = 1'b0;
    wait_walk(1000);
    check(logged(ERR_SEQUENCE, 1311) == 1 && logged_any(1311) == 1 && aborts_naming(1311) == 2 && loads_of(1311) == 2
          && dropped == dropped_after,
          $sformatf("slot 1311, dropped with its sweep owed at a walk reset, is aborted by name again (%0d entries, %0d aborts, %0d loads, %0d more drops)",
                    logged_any(1311), aborts_naming(1311), loads_of(1311), dropped - dropped_after));
    push_frame(1313, 1, 0);
    wait_walk(2000);
    walk_hold();
    wait_walk(2000);
    check(logged(ERR_SEQUENCE, 1313) == 1 && aborts_naming(1313) == 1 && loads_of(1313) == 1,
          $sformatf("slot 1313, swept before its walk reset, is left alone (%0d aborts, %0d loads)", aborts_naming(1313),
                    loads_of(1313)));

    // WALK RESET WITH TWO SLOTS KEPT
    // Slot 1315 has closed and slot 1316 is open when walk is held. Slot 1315
    // is loaded and dropped first, then slot 1316 is loaded and waits, and a
    // frame of slot 1316 drops it.
    host_commit_spaced(1, 1315);
    host_commit_spaced(3, 1316);
    wait_walk(9000);
    push_pair(1315);
    push_frame(1316, 0, 0);
    wait_walk(1000);
    begin
      int loads_before;
      loads_before = load_order.size();
      walk_hold();
      wait_walk(2000);
      check(load_order.size() == loads_before + 2 && load_order[loads_before] == 1315 && load_order[loads_before + 1] == 1316,
            $sformatf("slots 1315 and 1316 are loaded again in slot order after a walk reset (%0d loads)",
                      load_order.size() - loads_before));
    end
    push_frame(1316, 3, 1);
    wait_walk(2000);
    check(aborts_naming(1315) == 1 && logged_any(1315) == 0 && logged_at(ERR_SEQUENCE, 1316, 3, 1) == 1
          && aborts_naming(1316) == 1,
          $sformatf("slot 1315 is aborted without an event and slot 1316 as code 3 (%0d and %0d aborts)", aborts_naming(1315),
                    aborts_naming(1316)));

    // WALK RESET, THEN A LINK LOSS
    // Slot 1317 is open again after the reset when the link is lost, which
    // drops it as code 6 with its first frame, symbol 0 and UE 0.
    host_commit_spaced(1, 1317);
    wait_walk(9000);
    push_frame(1317, 0, 0);
    wait_walk(500);
    walk_hold();
    wait_walk(1000);
    link_loss(100);
    wait_walk(1000);
    check(logged_at(ERR_RX_CLOCK, 1317, 0, 0) == 1 && logged_any(1317) == 1 && aborts_naming(1317) == 1,
          $sformatf("a link loss after the reset drops slot 1317 as code 6 with symbol 0 and UE 0 (%0d entries, %0d aborts)",
                    logged_any(1317), aborts_naming(1317)));
    clear_ue(1, 1);
    clear_ue(3, 1);

    // WALK RESET OVER A WHOLE SLOT
    // Every frame of slot 1402 arrives while walk is held, so the walker never
    // looks it up. Slot 1403's first frame makes the search drop it as code 3
    // with its first expected frame (symbol 1, UE 2), once the store's sweep
    // after the reset has ended. Slot 1401 closed long before the reset and
    // lies in the window, and it is left alone.
    write_ue(2, 0, 1, 12);
    clear_ue(0, 0);
    write_ue(0, 1, 2, 24, 0, 2);
    write_ue(1, 0, 1, 12);
    host_commit_spaced(2, 1401);
    host_commit_spaced(0, 1402);
    host_commit_spaced(1, 1403);
    wait_walk(4000);
    push_slot(1401, 0, 1);
    wait_walk(9000);
    dropped_after = dropped;
    group_sweep_hold = 1'b1;
    walk_hold();
    push_slot(1403, 0, 1);
    wait_walk(1000);
    check(loads_of(1402) == 0 && aborts_naming(1402) == 0,
          $sformatf("slot 1402 is not dropped before the store's sweep after the reset (%0d loads, %0d aborts)",
                    loads_of(1402), aborts_naming(1402)));
    group_sweep_hold = 1'b0;
    wait_walk(3000);
    check(logged_at(ERR_SEQUENCE, 1402, 1, 2) == 1 && logged_any(1402) == 1 && aborts_naming(1402) == 1
          && loads_of(1402) == 1 && dropped == dropped_after + 1,
          $sformatf("slot 1402, lost whole to a walk hold, is dropped as code 3 with symbol 1 and UE 2 (%0d entries, %0d aborts, %0d loads, %0d drops)",
                    logged_any(1402), aborts_naming(1402), loads_of(1402), dropped - dropped_after));
    count = slot_res(1403, scale);
    check(count == 12 && logged_any(1403) == 0 && logged_any(1401) == 0 && aborts_naming(1401) == 0 && loads_of(1401) == 1,
          $sformatf("slot 1403 is whole and slot 1401 before the reset is left alone (%0d REs, %0d aborts of 1401)",
                    count, aborts_naming(1401)));

    // WALK RESET DURING THE LOST-SLOT SEARCH
    // Slots 1405 and 1406 are lost with the link. The walk reset comes while
    // the search loads slot 1405, before its drop is logged, and the RX FIFO
    // loses slot 1407's frame. Both slots are still dropped once as code 6
    // with their first expected frames, and slot 1407 sent again is whole.
    write_ue(3, 0, 1, 12);
    host_commit_spaced(2, 1404);
    host_commit_spaced(3, 1405);
    host_commit_spaced(0, 1406);
    host_commit_spaced(1, 1407);
    wait_walk(4000);
    push_slot(1404, 0, 1);
    wait_walk(2000);
    link_loss(100);
    wait_walk(200);
    dropped_after = dropped;
    push_slot(1407, 0, 1);
    wait_load(1405);
    walk_hold(1'b1);
    push_slot(1407, 0, 1);
    wait_walk(4000);
    count = slot_res(1407, scale);
    check(logged_at(ERR_RX_CLOCK, 1405, 0, 0) == 1 && logged_any(1405) == 1 && aborts_naming(1405) == 1
          && logged_at(ERR_RX_CLOCK, 1406, 1, 2) == 1 && logged_any(1406) == 1 && aborts_naming(1406) == 1
          && dropped == dropped_after + 2 && count == 12 && logged_any(1407) == 0,
          $sformatf("slots 1405 and 1406 are dropped once as code 6 across a walk reset in the search, and slot 1407 is whole (%0d and %0d entries, %0d and %0d aborts, %0d drops, %0d REs)",
                    logged_any(1405), logged_any(1406), aborts_naming(1405), aborts_naming(1406), dropped - dropped_after,
                    count));

    // WALK RESET DURING A SEARCH DROP'S SWEEP
    // As above, but slot 1409's drop is logged and its sweep held when walk
    // is reset. Slot 1409 is aborted by name again without a second event,
    // the search goes on from slot 1410, and slot 1411 is whole.
    host_commit_spaced(2, 1408);
    host_commit_spaced(3, 1409);
    host_commit_spaced(0, 1410);
    host_commit_spaced(1, 1411);
    wait_walk(4000);
    push_slot(1408, 0, 1);
    wait_walk(2000);
    link_loss(100);
    wait_walk(200);
    dropped_after = dropped;
    sweep_hold = 1'b1;
    push_slot(1411, 0, 1);
    while (aborts_naming(1409) == 0) wait_walk(1);
    walk_hold(1'b1);
    sweep_hold = 1'b0;
    push_slot(1411, 0, 1);
    wait_walk(4000);
    count = slot_res(1411, scale);
    check(logged(ERR_RX_CLOCK, 1409) == 1 && logged_any(1409) == 1 && aborts_naming(1409) == 2
          && logged_at(ERR_RX_CLOCK, 1410, 1, 2) == 1 && logged_any(1410) == 1 && aborts_naming(1410) >= 1
          && dropped == dropped_after + 2 && count == 12 && logged_any(1411) == 0,
          $sformatf("slot 1409, dropped with its sweep owed at the reset, is aborted again without an event, slot 1410 is dropped once and slot 1411 is whole (%0d and %0d entries, %0d and %0d aborts, %0d drops, %0d REs)",
                    logged_any(1409), logged_any(1410), aborts_naming(1409), aborts_naming(1410), dropped - dropped_after,
                    count));

    // WALK RESET DURING A DROP BEHIND HELD TOKENS
    // Slot 1413 starts while a core reset holds slot 1412's abort, and walk is
    // reset while it is loaded to be dropped. It is kept as a slot that had
    // not started, so its next frame drops it as code 3 and it counts once.
    write_ue(1, 0, 2, 24);
    write_ue(2, 0, 2, 24);
    host_commit_spaced(1, 1412);
    host_commit_spaced(2, 1413);
    wait_walk(4000);
    push_frame(1412, 0, 0);
    wait_walk(300);
    @(negedge clock_core);
    reset_core = 1'b1;
    wait_walk(50);
    push_frame(1412, 1, 0);
    wait_walk(300);
    dropped_after = dropped;
    push_frame(1413, 0, 0);
    wait_load(1413);
    fork
      walk_hold(1'b1);
      begin
        wait_walk(100);
        @(negedge clock_core);
        reset_core = 1'b0;
      end
    join
    wait_walk(1000);
    push_frame(1413, 1, 0);
    wait_walk(3000);
    check(logged_at(ERR_SEQUENCE, 1413, 1, 0) == 1 && logged_any(1413) == 1 && aborts_naming(1413) == 1
          && dropped == dropped_after + 1,
          $sformatf("slot 1413, caught by a walk reset before its drop behind held tokens, counts once (%0d entries, %0d aborts, %0d drops)",
                    logged_any(1413), aborts_naming(1413), dropped - dropped_after));

    // WALK RESET AFTER A DROP, WITH AN OLDER SLOT KEPT
    // Slot 1415 has closed and slot 1416 has been dropped and swept when walk
    // is held, so only slot 1415 is kept. Its lookup after the reset must not
    // take the search back to slot 1416, which slot 1417's first frame would
    // then drop a second time.
    write_ue(3, 0, 1, 12);
    host_commit_spaced(3, 1415);
    host_commit_spaced(0, 1416);
    host_commit_spaced(1, 1417);
    wait_walk(4000);
    push_slot(1415, 0, 1);
    wait_walk(1000);
    push_frame(1416, 2, 2);
    wait_walk(1000);
    dropped_after = dropped;
    walk_hold();
    wait_walk(1000);
    push_slot(1417, 0, 2);
    wait_walk(3000);
    count = slot_res(1417, scale);
    check(logged_at(ERR_SEQUENCE, 1416, 2, 2) == 1 && logged_any(1416) == 1 && aborts_naming(1416) == 1
          && loads_of(1416) == 1 && aborts_naming(1415) == 1 && dropped == dropped_after && count == 24,
          $sformatf("slot 1416, dropped before the reset, is not dropped again after slot 1415's lookup (%0d entries, %0d aborts, %0d loads, %0d more drops, %0d REs of 1417)",
                    logged_any(1416), aborts_naming(1416), loads_of(1416), dropped - dropped_after, count));

    // TX RESET DURING A DROPPED SLOT'S SWEEP
    // A tx reset resets the store group alone. Slot 1501 is dropped out of
    // order and its sweep is held when the store group is reset, which ends
    // that sweep. Only once the store's sweep after the reset has ended is
    // slot 1501 aborted by name again, without a second event, and slot 1503
    // of the same parity waits for that abort's sweep.
    host_commit_spaced(1, 1501);
    host_commit_spaced(3, 1503);
    wait_walk(4000);
    dropped_after = dropped;
    sweep_hold = 1'b1;
    push_frame(1501, 1, 0);
    wait_walk(1000);
    group_sweep_hold = 1'b1;
    tx_hold();
    sweep_hold = 1'b0;
    push_slot(1503, 0, 1);
    wait_walk(1000);
    count = slot_res(1503, scale);
    check(aborts_naming(1501) == 1 && count == 0,
          $sformatf("slot 1501 is not aborted again, and slot 1503 does not start, before the store's sweep after a tx reset (%0d aborts, %0d REs)",
                    aborts_naming(1501), count));
    group_sweep_hold = 1'b0;
    wait_walk(3000);
    count = slot_res(1503, scale);
    check(logged(ERR_SEQUENCE, 1501) == 1 && logged_any(1501) == 1 && aborts_naming(1501) == 2 && loads_of(1501) == 1
          && dropped == dropped_after + 1,
          $sformatf("slot 1501, dropped with its sweep owed at a tx reset, is aborted by name again without an event (%0d entries, %0d aborts, %0d loads, %0d drops)",
                    logged_any(1501), aborts_naming(1501), loads_of(1501), dropped - dropped_after));
    check(count == 12 && load_cycle_of(1503) > abort_cycle_of(1501, 2) + SWEEP_CYCLES,
          $sformatf("slot 1503 is whole and starts after the sweep of slot 1501's second abort (%0d REs, load at %0d, abort at %0d)",
                    count, load_cycle_of(1503), abort_cycle_of(1501, 2)));

    // TX RESET OVER A DROP'S TOKENS
    // Slot 1505 is dropped while the store group is in reset, so the store
    // never sees its tokens. Its abort is sent again after the store's sweep.
    host_commit_spaced(2, 1505);
    wait_walk(4000);
    dropped_after = dropped;
    fork
      tx_hold(400);
      begin
        wait_walk(20);
        push_frame(1505, 1, 0);
      end
    join
    check(aborts_naming(1505) == 1,
          $sformatf("slot 1505 is dropped during a tx reset (%0d aborts)", aborts_naming(1505)));
    wait_walk(2000);
    check(logged(ERR_SEQUENCE, 1505) == 1 && logged_any(1505) == 1 && aborts_naming(1505) == 2 && dropped == dropped_after + 1,
          $sformatf("slot 1505, whose tokens met a tx reset, is aborted by name again without an event (%0d entries, %0d aborts, %0d drops)",
                    logged_any(1505), aborts_naming(1505), dropped - dropped_after));

    // TX RESET WITH THE SLOT OPEN
    // Slot 1507 is open and owes no sweep at a tx reset, so nothing is sent
    // again and the slot goes on.
    host_commit_spaced(1, 1507);
    wait_walk(4000);
    push_frame(1507, 0, 0);
    wait_walk(500);
    tx_hold();
    push_frame(1507, 1, 0);
    wait_walk(2000);
    count = slot_res(1507, scale);
    check(count == 24 && aborts_naming(1507) == 0 && logged_any(1507) == 0,
          $sformatf("slot 1507, open at a tx reset, is whole and not aborted (%0d REs, %0d aborts)", count,
                    aborts_naming(1507)));

    // TABLES LOST WITH CTRL
    // reset_n resets ctrl, walk and core together. Bank 3 committed before it
    // for slot 1207, and bank 1 whose commit for slot 1209 is still crossing
    // when the reset starts, are both gone afterwards: their slots are
    // dropped with code 4 and no bank shows committed.
    host_commit(3, 1207);
    wait_walk(3000);
    host_commit(1, 1209);
    @(negedge clock_ctrl);
    reset_ctrl = 1'b1;
    reset_walk = 1'b1;
    reset_core = 1'b1;
    repeat (20) @(negedge clock_ctrl);
    reset_ctrl = 1'b0;
    reset_walk = 1'b0;
    reset_core = 1'b0;
    wait_walk(1000);
    push_frame(1207, 0, 0);
    push_frame(1209, 0, 0);
    wait_walk(3000);
    check(bank_committed == 4'd0, $sformatf("no bank shows committed after reset_n (%b)", bank_committed));
    count = slot_res(1207, scale) + slot_res(1209, scale);
    check(count == 0 && logged(ERR_NO_TABLE, 1207) == 1 && logged(ERR_NO_TABLE, 1209) == 1,
          $sformatf("slots 1207 and 1209 are dropped with code 4 after reset_n (%0d REs, %0d and %0d code 4)", count,
                    logged(ERR_NO_TABLE, 1207), logged(ERR_NO_TABLE, 1209)));

    // No event other than those provoked above
    begin
      int unexpected = 0;
      foreach (log_code[index]) begin
        if (!(log_code[index] == ERR_NO_TABLE && log_slot[index] >= 9 && log_slot[index] < 9 + 2 * 48)
            && !(log_code[index] == ERR_NO_TABLE && (log_slot[index] == 1207 || log_slot[index] == 1209))
            && !(log_code[index] == ERR_ALLOCATION && log_slot[index] == 203)
            && !(log_code[index] == ERR_SEQUENCE
                 && log_slot[index] inside {401, 601, 1301, 1303, 1311, 1313, 1316, 1402, 1413, 1416, 1501, 1505})
            && !(log_code[index] == ERR_TIMEOUT && log_slot[index] == 1305)
            && !(log_code[index] == ERR_RX_CLOCK
                 && log_slot[index] inside {701, 702, 801, 1001, 1101, 1317, 1405, 1406, 1409, 1410})) begin
          unexpected++;
          $display("walker_tb: ERROR unexpected event code %0d slot %0d", log_code[index], log_slot[index]);
        end
      end
      check(unexpected == 0, $sformatf("no other error log entries (%0d)", unexpected));
    end

    $display("walker_tb: %0d passed, %0d failed", passed, failed);
    $display("walker_tb: %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #50ms;
    $display("walker_tb: ERROR time-out");
    $display("walker_tb: FAIL");
    $finish;
  end

endmodule
