// Unit testbench of the store under write-port stalls, a core reset, walk resets and tx resets, against a de-interleaving reference.
module store_tb;
  import pusch_pkg::*;
  import store_pkg::*;

  localparam int MAX_PLANS   = 4096;
  localparam int MAX_RES     = 1 << 20;
  localparam int IDLE_LIMIT  = 200000;   // walk cycles without output before the run ends

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_walk = 1'b0;
  logic clk_tx   = 1'b0;

  always #4.069 clk_core = ~clk_core;
  always #5.425 clk_walk = ~clk_walk;
  always #3.617 clk_tx   = ~clk_tx;

  // Stimulus changes on falling edges, and a task that starts between edges
  // of its clock first waits for one.
  realtime core_fall = 0;
  realtime walk_fall = 0;

  always @(negedge clk_core) core_fall = $realtime;
  always @(negedge clk_walk) walk_fall = $realtime;

  logic core_reset      = 1'b1;
  logic walk_reset      = 1'b1;
  logic walk_hard_reset = 1'b1;
  logic tx_reset        = 1'b1;
  logic tx_hard_reset   = 1'b1;

  // DUT
  logic            llr_valid = 1'b0;
  llr_entry_t      llr_entry = '0;
  logic            llr_full;
  logic [10:0]     llr_level;
  logic [4:0]      config_address;
  context_config_t config_data;
  logic            throttle;
  logic [15:0]     pages_in_use;
  logic [15:0]     pages_peak;
  logic            error_valid;
  error_t          error_code;
  logic [15:0]     error_slot;
  logic [3:0]      error_symbol;
  logic [3:0]      error_ue;
  logic [1:0]      extra_res;
  logic            cb_valid;
  cb_header_t      cb_header;
  logic            cb_ready = 1'b0;
  logic            word_valid;
  logic [69:0]     word_data;
  logic            word_last;
  logic            word_abort;
  logic            word_ready = 1'b0;

  pusch_store dut (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .llr_valid      (llr_valid),
    .llr_entry      (llr_entry),
    .llr_full       (llr_full),
    .llr_level      (llr_level),
    .clk_walk       (clk_walk),
    .walk_reset     (walk_reset),
    .walk_hard_reset(walk_hard_reset),
    .config_address (config_address),
    .config_data    (config_data),
    .throttle_high  (16'd696),
    .throttle_low   (16'd576),
    .throttle       (throttle),
    .pages_in_use   (pages_in_use),
    .pages_peak     (pages_peak),
    .peak_clear     (1'b0),
    .error_valid    (error_valid),
    .error_code     (error_code),
    .error_slot     (error_slot),
    .error_symbol   (error_symbol),
    .error_ue       (error_ue),
    .extra_res      (extra_res),
    .clk_tx         (clk_tx),
    .tx_reset       (tx_reset),
    .tx_hard_reset  (tx_hard_reset),
    .cb_valid       (cb_valid),
    .cb_header      (cb_header),
    .cb_ready       (cb_ready),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_last      (word_last),
    .word_abort     (word_abort),
    .word_ready     (word_ready),
    .core_lock_lost (1'b0),
    .tx_lock_lost   (1'b0)
  );

  // CONTEXT MEMORY
  // As in the core: written by the walker at a slot's first frame, read by
  // the store a cycle after the address, zero until written.
  logic            context_write = 1'b0;
  logic [4:0]      context_write_address = '0;
  context_config_t context_write_data = '0;
  context_config_t context_memory [32];
  logic [31:0]     context_written;

  always_ff @(posedge clk_walk) begin
    if (context_write) context_memory[context_write_address] <= context_write_data;
    if (walk_reset)         context_written <= '0;
    else if (context_write) context_written[context_write_address] <= 1'b1;
    config_data <= context_written[config_address] ? context_memory[config_address] : '0;
  end

  // CONFIGURATION RULE
  // The check sits at the write port's own ports, where the store takes
  // each entry and its configuration.
  logic [31:0] config_unread;
  int          config_violations;

  context_config_check config_check (
    .clock        (clk_walk),
    .reset        (walk_reset),
    .write        (context_write),
    .write_address(context_write_address),
    .write_data   (context_write_data),
    .entry_taken  (dut.write_port.entry_valid && dut.write_port.entry_pop),
    .entry_start  (dut.write_port.entry.slot_start),
    .entry_abort  (dut.write_port.entry.token && !dut.write_port.entry.good),
    .entry_named  (dut.write_port.entry.symbol == ABORT_SLOT_SYMBOL),
    .entry_slot   (dut.write_port.entry.timestamp),
    .entry_context({dut.write_port.entry.parity, dut.write_port.entry.ue}),
    .read_address (config_address),
    .read_data    (config_data),
    .unread       (config_unread),
    .violations   (config_violations)
  );

  // PLANS
  // One plan is one UE in one slot. Its REs take consecutive places of the
  // LLR memory, Qm LLRs each, and fill its CBs in order.
  int plan_count = 0;
  int plan_slot      [MAX_PLANS];
  int plan_ue        [MAX_PLANS];
  int plan_qm        [MAX_PLANS];
  int plan_layers    [MAX_PLANS];
  int plan_cbs       [MAX_PLANS];
  int plan_short     [MAX_PLANS];
  int plan_e_short   [MAX_PLANS];
  int plan_first     [MAX_PLANS];
  int plan_last      [MAX_PLANS];
  int plan_base      [MAX_PLANS];
  int plan_total     [MAX_PLANS];
  int plan_res       [MAX_PLANS][14];
  int plan_timestamp [MAX_PLANS][14];
  bit plan_cut       [MAX_PLANS];       // the slot was aborted after some frames
  int plan_sent      [MAX_PLANS];       // REs in frames whose good token was sent
  byte llr_memory [];
  int  re_count = 0;

  function automatic int cb_length(int plan, int cb);
    return (cb < plan_short[plan]) ? plan_e_short[plan] : plan_e_short[plan] + plan_layers[plan] * plan_qm[plan];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic int random_qm();
    int choice = random_range(0, 4);
    return (choice == 0) ? 1 : 2 * choice;
  endfunction

  // A UE with its CBs, REs spread over its symbols, at least one RE a frame.
  function automatic int add_plan(int slot, int ue, int first, int count, int largest);
    int qm = random_qm();
    int layers = (qm == 1) ? 1 : random_range(1, 2);
    int cbs = random_range(1, 3);
    return add_fixed_plan(slot, ue, first, count, qm, layers, cbs, random_range(0, cbs),
                          layers * qm * random_range(layers == 1 ? 2 : 1, largest));
  endfunction

  function automatic int add_fixed_plan(int slot, int ue, int first, int count, int qm, int layers, int cbs,
                                        int short_cbs, int e_short);
    int plan = plan_count;
    int res;
    int left;
    plan_count++;
    plan_slot[plan]    = slot;
    plan_ue[plan]      = ue;
    plan_qm[plan]      = qm;
    plan_layers[plan]  = layers;
    plan_cbs[plan]     = cbs;
    plan_short[plan]   = short_cbs;
    plan_e_short[plan] = e_short;
    res = 0;
    for (int cb = 0; cb < plan_cbs[plan]; cb++) res += cb_length(plan, cb) / plan_qm[plan];
    if (count > res) count = res;
    plan_cut[plan]   = 1'b0;
    plan_sent[plan]  = 0;
    plan_first[plan] = first;
    plan_last[plan]  = first + count - 1;
    plan_total[plan] = res;
    plan_base[plan]  = re_count;
    for (int symbol = 0; symbol < 14; symbol++) begin
      plan_res[plan][symbol]       = 0;
      plan_timestamp[plan][symbol] = int'($urandom % 65536);
    end
    left = res;
    for (int symbol = first; symbol <= plan_last[plan]; symbol++) begin
      int share = (symbol == plan_last[plan]) ? left : random_range(1, left - (plan_last[plan] - symbol));
      plan_res[plan][symbol] = share;
      left -= share;
    end
    if (re_count + res > MAX_RES) $fatal(1, "store_tb: the LLR memory is too small");
    for (int re = 0; re < res; re++)
      for (int bit_index = 0; bit_index < 8; bit_index++)
        llr_memory[8 * (re_count + re) + bit_index] = (bit_index < plan_qm[plan]) ? byte'(random_range(-15, 15)) : 8'sd0;
    re_count += res;
    return plan;
  endfunction

  // WALKER WRITES
  // A context is written for its next slot only once the store has taken the
  // slot before, as the walker's slot spacing ensures. With +early_config the
  // planted bad input writes one context twice.
  int early_plan = -1;
  int config_errors = 0;

  task automatic write_config(int plan);
    context_config_t data;
    int address = {plan_slot[plan] % 2, 4'(plan_ue[plan])};
    data.valid          = 1'b1;
    data.last_symbol    = 4'(plan_last[plan]);
    data.slot           = 16'(plan_slot[plan]);
    data.two_layers     = plan_layers[plan] == 2;
    data.qm             = 4'(plan_qm[plan]);
    data.cb_count       = 8'(plan_cbs[plan]);
    data.cb_short_count = 8'(plan_short[plan]);
    data.e_short        = 18'(plan_e_short[plan]);
    if ($realtime != walk_fall) @(negedge clk_walk);

    for (int wait_cycles = 0; config_unread[address]; wait_cycles++) begin
      if (wait_cycles == 100000) begin
        $display("store_tb: ERROR the store never read context %0d for slot %0d", address, plan_slot[plan] - 2);
        config_errors++;
        break;
      end
      @(negedge clk_walk);
    end
    if (verbose) $display("store_tb: %0t config %0d slot %0d qm %0d cbs %0d short %0d e_short %0d last %0d", $time,
                          address, data.slot, data.qm, data.cb_count, data.cb_short_count, data.e_short, data.last_symbol);
    context_write         = 1'b1;
    context_write_address = 5'(address);
    context_write_data    = data;
    @(negedge clk_walk);
    if (plan == early_plan) begin
      context_write_data.slot = data.slot + 16'd2;
      @(negedge clk_walk);
    end
    context_write = 1'b0;
  endtask

  // CORE WRITES
  int  gap_percent = 30;
  bit  one_by_one = 1'b0;       // wait for the FIFO to drain after every entry
  bit  offer_at_once = 1'b0;   // the first cycle after a core reset
  bit  first_cycle_refused = 1'b0;
  int  sent_entries = 0;

  task automatic offer(llr_entry_t entry);
    if ($realtime != core_fall) @(negedge clk_core);
    if (offer_at_once) begin
      offer_at_once       = 1'b0;
      first_cycle_refused = llr_full;
      llr_valid = 1'b1;
      llr_entry = entry;
      @(negedge clk_core);
      llr_valid = 1'b0;
      if (!first_cycle_refused) begin
        sent_entries++;
        return;
      end
    end
    if (gap_percent > 0) while (random_range(1, 100) <= gap_percent) @(negedge clk_core);
    while (llr_full || core_reset) @(negedge clk_core);
    llr_valid = 1'b1;
    llr_entry = entry;
    @(negedge clk_core);
    llr_valid = 1'b0;
    sent_entries++;
    if (one_by_one) begin
      repeat (2) @(negedge clk_core);
      while (llr_level != '0) @(negedge clk_core);
      repeat (8) @(negedge clk_walk);
    end
  endtask

  function automatic llr_entry_t base_entry(int plan, int symbol);
    llr_entry_t entry = '0;
    entry.ue     = 4'(plan_ue[plan]);
    entry.parity = 1'(plan_slot[plan] % 2);
    entry.symbol = 4'(symbol);
    entry.qm     = 4'(plan_qm[plan]);
    return entry;
  endfunction

  // Every frame of a slot: symbol by symbol, UE by UE, REs then the good token.
  bit reset_hook = 1'b0;

  // A cut slot ends after cut_after frames with the walker's two abort
  // tokens, as for a dropped slot.
  task automatic send_slot(int first_plan, int last_plan, int cut_after = -1);
    int next_re [MAX_PLANS];
    bit started [MAX_PLANS];
    int frames = 0;
    // A dropped slot's sweep reads the configuration of each UE that never
    // started, and a later slot start of the parity ends that slot's aborts.
    // Slots of one parity are a millisecond apart in the device, so the
    // walker model waits here for the dropped slot's abort frames.
    for (int earlier = first_plan - 1; earlier >= 0 && plan_slot[earlier] >= plan_slot[first_plan] - 16; earlier--) begin
      if (plan_slot[earlier] % 2 != plan_slot[first_plan] % 2 || !plan_cut[earlier]) continue;
      for (int wait_cycles = 0; !plan_done(earlier); wait_cycles++) begin
        if (wait_cycles == 100000) begin
          $display("store_tb: ERROR the CBs of slot %0d UE %0d never left", plan_slot[earlier], plan_ue[earlier]);
          config_errors++;
          break;
        end
        @(negedge clk_walk);
      end
    end

    for (int plan = first_plan; plan <= last_plan; plan++) begin
      next_re[plan] = 0;
      started[plan] = 1'b0;
      write_config(plan);
    end
    for (int symbol = 0; symbol < 14; symbol++) begin
      for (int plan = first_plan; plan <= last_plan; plan++) begin
        llr_entry_t entry;
        int end_re;
        if (symbol < plan_first[plan] || symbol > plan_last[plan]) continue;
        if (frames == cut_after) break;
        end_re = next_re[plan] + plan_res[plan][symbol];
        while (next_re[plan] < end_re) begin
          entry = base_entry(plan, symbol);
          entry.slot_start = !started[plan];
          started[plan]    = 1'b1;
          for (int n = 0; n < 2; n++) begin
            if (next_re[plan] < end_re) begin
              entry.valid[n] = 1'b1;
              for (int bit_index = 0; bit_index < 8; bit_index++)
                entry.llr[n][bit_index] = 5'(llr_memory[8 * (plan_base[plan] + next_re[plan]) + bit_index]);
              next_re[plan]++;
            end
          end
          offer(entry);
          if (reset_hook) reset_while_held();
        end
        entry           = base_entry(plan, symbol);
        entry.token     = 1'b1;
        entry.good      = 1'b1;
        entry.timestamp = 16'(plan_timestamp[plan][symbol]);
        offer(entry);
        plan_sent[plan] = next_re[plan];
        frames++;
        if (reset_hook) reset_while_held();
      end
    end
    // The drop does not wait for the slot before of its parity, so a UE's
    // context may still hold that slot when the abort tokens arrive.
    if (cut_after >= 0) begin
      llr_entry_t entry;
      for (int plan = first_plan; plan <= last_plan; plan++) plan_cut[plan] = 1'b1;
      entry        = base_entry(first_plan, 13);
      entry.token  = 1'b1;
      entry.good   = 1'b0;
      repeat (2) offer(entry);
    end
  endtask

  // TX SIDE
  // cb_ready and word_ready are drawn every cycle, and tx_pause holds both
  // low so that the completion queue fills.
  int ready_percent = 70;
  bit tx_pause = 1'b0;

  always @(negedge clk_tx) begin
    cb_ready   <= !tx_pause && random_range(1, 100) <= ready_percent;
    word_ready <= !tx_pause && random_range(1, 100) <= ready_percent;
  end

  // OUTPUT CAPTURE
  typedef logic [69:0] word_t;
  typedef logic [27:0] key_t;           // {slot, ue, cb}

  int         frames_received [key_t];
  bit         frame_aborted   [key_t];
  cb_header_t frame_header    [key_t];
  word_t      frame_words     [key_t][$];
  key_t       open_frames     [$];
  int         last_cb         [int];
  int         output_errors = 0;
  longint     last_output_time = 0;

  function automatic key_t key_of(int slot, int ue, int cb);
    return {16'(slot), 4'(ue), 8'(cb)};
  endfunction

  always @(posedge clk_tx) begin
    key_t key;
    int   owner;
    if (!tx_reset && cb_valid && cb_ready) begin
      key   = key_of(cb_header.slot, cb_header.ue, cb_header.cb);
      owner = {cb_header.slot, cb_header.ue};
      last_output_time = $time;
      if (verbose) $display("store_tb: %0t header slot %0d UE %0d CB %0d E %0d aborted %0d", $time, cb_header.slot,
                            cb_header.ue, cb_header.cb, cb_header.e, cb_header.aborted);
      if (frames_received.exists(key)) frames_received[key]++;
      else                             frames_received[key] = 1;
      frame_aborted[key] = cb_header.aborted;
      frame_header[key]  = cb_header;
      if (last_cb.exists(owner) && int'(cb_header.cb) <= last_cb[owner]) begin
        $display("store_tb: ERROR slot %0d UE %0d CB %0d left after CB %0d", cb_header.slot, cb_header.ue,
                 cb_header.cb, last_cb[owner]);
        output_errors++;
      end
      last_cb[owner] = int'(cb_header.cb);
      if (!cb_header.aborted) open_frames.push_back(key);
    end
    if (!tx_reset && word_valid && word_ready) begin
      last_output_time = $time;
      if (word_abort) begin
        $display("store_tb: ERROR a CB was cut, which no reset of the store group caused");
        output_errors++;
      end else if (open_frames.size() == 0) begin
        $display("store_tb: ERROR a payload word arrived before its CB header");
        output_errors++;
      end else begin
        frame_words[open_frames[0]].push_back(word_data);
        if (word_last) void'(open_frames.pop_front());
      end
    end
  end

  // STORE EVENTS
  // Exhaustion (code 8) may abort the unreleased CBs of its slot, and any
  // other event is an error here, because every plan fills its CBs exactly.
  int exhausted_slot [int];
  int event_errors = 0;

  always @(posedge clk_walk) begin
    if (!walk_reset && error_valid) begin
      if (error_code == ERR_STORE_FULL) begin
        exhausted_slot[int'(error_slot)] = 1;
      end else begin
        $display("store_tb: ERROR store event code %0d slot %0d symbol %0d UE %0d", error_code, error_slot,
                 error_symbol, error_ue);
        event_errors++;
      end
    end
  end

  always @(posedge clk_walk)
    if (verbose && dut.write_port.entry_valid && dut.write_port.entry_pop && dut.write_port.entry.slot_start)
      $display("store_tb: %0t start of context %0d", $time, {dut.write_port.entry.parity, dut.write_port.entry.ue});

  initial if ($test$plusargs("watch")) forever begin
    #20000;
    $display("store_tb: watch %0t unread %h full %0d level %0d held %0d pages %0d", $time, config_unread, llr_full,
             llr_level, dut.write_port.entry_valid && !dut.write_port.entry_pop, pages_in_use);
    $fflush();
  end

  // STALL COUNT
  // A stalled write port leaves the entry behind the LLR FIFO in place.
  int stall_cycles = 0;
  int stall_episodes = 0;
  int traffic_stalls = 0;       // stalls outside the reset sequence
  bit stalled_last = 1'b0;
  bit reset_sequence = 1'b0;

  always @(posedge clk_walk) begin
    bit stalled;
    stalled = dut.write_port.entry_valid && !dut.write_port.entry_pop;
    if (stalled) stall_cycles++;
    if (stalled && !stalled_last) stall_episodes++;
    if (stalled && !stalled_last && !reset_sequence) traffic_stalls++;
    stalled_last = stalled;
  end

  // CORE RESET WHILE AN ENTRY IS HELD
  // The FIFO is drained first, so only the held entry is behind the core
  // reset and no slot has REs in core. The entry must still be held after
  // the reset and is written once when the stall ends.
  int  reset_errors = 0;
  bit  reset_done = 1'b0;
  bit  full_in_reset = 1'b0;

  task automatic reset_while_held();
    store_entry_t held;
    if (!(dut.write_port.entry_valid && !dut.write_port.entry_pop)) return;
    repeat (16) @(negedge clk_walk);
    if (!(dut.write_port.entry_valid && !dut.write_port.entry_pop) || llr_level != '0) return;
    held = dut.write_port.entry;
    reset_hook = 1'b0;

    @(negedge clk_core);
    core_reset = 1'b1;
    repeat (3) @(negedge clk_core);
    full_in_reset = llr_full;
    repeat (8) @(negedge clk_core);
    core_reset = 1'b0;
    reset_done = 1'b1;
    one_by_one = 1'b0;
    if (!full_in_reset) begin
      $display("store_tb: ERROR the LLR FIFO did not report full to the core during its reset");
      reset_errors++;
    end

    // The next entry is offered in the first cycle after the reset. It is
    // taken whole or refused whole, and a refused one is offered again.
    offer_at_once = 1'b1;

    fork begin
      repeat (40) @(negedge clk_walk);
      if (!(dut.write_port.entry_valid && !dut.write_port.entry_pop && dut.write_port.entry == held)) begin
        $display("store_tb: ERROR the entry held behind the LLR FIFO did not survive the core reset");
        reset_errors++;
      end
      tx_pause = 1'b0;
    end join_none
  endtask

  int slot_number = 1000;

  // WALK RESET IN A WALKER'S SWEEP
  // The walker drops a slot in which UE 0 has started and UEs 1 to 5 have
  // not, and its abort names the slot. Walk is reset once the sweep has
  // pushed the given number of entries. As for a kept slot, the walker then
  // writes the tables again and aborts the slot by name once more, after the
  // store's own sweep. Each CB of the slot must still leave once.
  int sweep_reset_trials = 0;
  int sweep_reset_errors = 0;

  task automatic walker_abort(int plan);
    llr_entry_t entry;
    entry           = base_entry(plan, int'(ABORT_SLOT_SYMBOL));
    entry.token     = 1'b1;
    entry.good      = 1'b0;
    entry.timestamp = 16'(plan_slot[plan]);
    repeat (2) offer(entry);
  endtask

  // six UEs of one CB list each, cut short, for the sweep trials
  task automatic add_sweep_plans();
    for (int ue = 0; ue < 6; ue++) begin
      int plan;
      plan = add_fixed_plan(slot_number, ue, 1, 3, 2, 1, 2, 2, 40);
      plan_res[plan][1] = 4;
      plan_res[plan][2] = 4;
      plan_res[plan][3] = 32;
      plan_cut[plan]    = 1'b1;
    end
  endtask

  task automatic wait_sweep_pushes(int first_plan, int pushes);
    int seen = 0;
    for (int wait_cycles = 0; seen < pushes; wait_cycles++) begin
      if (wait_cycles == 5000) begin
        $display("store_tb: ERROR the sweep of slot %0d pushed %0d entries, not %0d", plan_slot[first_plan], seen, pushes);
        sweep_reset_errors++;
        break;
      end
      @(posedge clk_walk);
      if (dut.write_port.push) seen++;
    end
  endtask

  task automatic wait_plans_done(int first_plan);
    for (int wait_cycles = 0; wait_cycles < 20000; wait_cycles++) begin
      bit done = 1'b1;
      for (int plan = first_plan; plan < plan_count; plan++) done = done && plan_done(plan);
      if (done) break;
      @(negedge clk_walk);
    end
    repeat (500) @(negedge clk_walk);
  endtask

  task automatic sweep_reset_trial(int pushes);
    int         first_plan = plan_count;
    int         swept = 0;
    llr_entry_t entry;
    add_sweep_plans();
    for (int plan = first_plan; plan < plan_count; plan++) write_config(plan);

    // UE 0's frame of symbol 1, which ends no CB
    for (int re = 0; re < 4; re += 2) begin
      entry = base_entry(first_plan, 1);
      entry.slot_start = re == 0;
      entry.valid      = 2'b11;
      for (int n = 0; n < 2; n++)
        for (int bit_index = 0; bit_index < 8; bit_index++)
          entry.llr[n][bit_index] = 5'(llr_memory[8 * (plan_base[first_plan] + re + n) + bit_index]);
      offer(entry);
    end
    entry       = base_entry(first_plan, 1);
    entry.token = 1'b1;
    entry.good  = 1'b1;
    offer(entry);
    plan_sent[first_plan] = 4;
    walker_abort(first_plan);

    wait_sweep_pushes(first_plan, pushes);
    @(negedge clk_walk);
    walk_reset = 1'b1;
    repeat (20) @(negedge clk_walk);
    walk_reset = 1'b0;
    for (int wait_cycles = 0; swept != 2'b11; wait_cycles++) begin
      if (wait_cycles == 5000) begin
        $display("store_tb: ERROR the store's sweep after the walk reset never ended");
        sweep_reset_errors++;
        break;
      end
      @(posedge clk_walk);
      swept = swept | int'(dut.sweep_done);
    end
    for (int plan = first_plan; plan < plan_count; plan++) write_config(plan);
    walker_abort(first_plan);
    slot_number++;

    wait_plans_done(first_plan);
    sweep_reset_trials++;
  endtask

  // TX RESET IN A WALKER'S SWEEP
  // No UE of the dropped slot has an RE in the store, and the store group is
  // reset from the tx side once the sweep has pushed the given number of
  // entries, or with the tokens still in the LLR FIFO for none. The store
  // must hold sweep_done at 2'b11 through the reset and end each parity's
  // sweep apart after it. As the walker does then, the abort names the slot
  // once more, with the tables that the reset left in the context memory.
  // Each CB of the slot must still leave once.
  int tx_sweep_trials = 0;

  task automatic tx_sweep_trial(int pushes);
    int         first_plan = plan_count;
    int         level_cycles = 0;
    bit         reset_seen = 1'b0;
    logic [1:0] swept = 2'b00;
    add_sweep_plans();
    for (int plan = first_plan; plan < plan_count; plan++) write_config(plan);
    walker_abort(first_plan);

    wait_sweep_pushes(first_plan, pushes);
    @(negedge clk_tx);
    tx_reset = 1'b1;
    repeat (20) @(negedge clk_tx);
    tx_reset = 1'b0;
    for (int wait_cycles = 0; swept != 2'b11; wait_cycles++) begin
      if (wait_cycles == 5000) begin
        $display("store_tb: ERROR the store's sweep after the tx reset never ended");
        sweep_reset_errors++;
        break;
      end
      @(posedge clk_walk);
      if (dut.write_port.group_reset) reset_seen = 1'b1;
      if (dut.sweep_done == 2'b11) level_cycles++;
      else if (reset_seen && !dut.write_port.group_reset) swept = swept | dut.sweep_done;
    end
    if (level_cycles == 0) begin
      $display("store_tb: ERROR sweep_done did not show the store group reset of slot %0d's sweep", plan_slot[first_plan]);
      sweep_reset_errors++;
    end
    walker_abort(first_plan);
    slot_number++;

    wait_plans_done(first_plan);
    tx_sweep_trials++;
  endtask

  // SLOT PLANS
  task automatic run_slot(int ue_pool, int symbols, int largest, int cut_percent);
    int first_plan = plan_count;
    int last_plan;
    int cut_after = -1;
    for (int ue = 0; ue < ue_pool; ue++) begin
      if (random_range(0, 99) < 55) begin
        int first = random_range(0, 13 - symbols + 1);
        void'(add_plan(slot_number, ue, first, random_range(1, symbols), largest));
      end
    end
    last_plan = plan_count - 1;
    if (verbose) begin
      $display("store_tb: %0t slot %0d, plans %0d to %0d", $time, slot_number, first_plan, last_plan);
      $fflush();
    end
    if (last_plan > first_plan && random_range(1, 100) <= cut_percent) begin
      int frames = 0;
      for (int plan = first_plan; plan <= last_plan; plan++) frames += plan_last[plan] - plan_first[plan] + 1;
      cut_after = random_range(1, frames - 1);
    end
    if (last_plan >= first_plan) send_slot(first_plan, last_plan, cut_after);
    slot_number++;
  endtask

  // MAIN
  int seed;
  int slots;
  int pool;
  int skip_percent;
  bit verbose;
  bit exhaust;

  initial begin
    int early_slot;
    llr_memory = new[8 * MAX_RES];
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("slots=%d", slots)) slots = 120;
    if (!$value$plusargs("early_config=%d", early_slot)) early_slot = -1;
    if (!$value$plusargs("pool=%d", pool)) pool = 3;
    if (!$value$plusargs("skip=%d", skip_percent)) skip_percent = 40;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 10;
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    exhaust = $test$plusargs("exhaust");

    repeat (20) @(negedge clk_walk);
    walk_hard_reset = 1'b0;
    tx_hard_reset   = 1'b0;
    repeat (4) @(negedge clk_walk);
    walk_reset = 1'b0;
    tx_reset   = 1'b0;
    core_reset = 1'b0;
    repeat (40) @(negedge clk_walk);

    // NORMAL TRAFFIC
    // Six UEs share the slots, so a context often starts its next slot
    // while the sweep of its last one is still due, and the write port stalls.
    for (int slot = 0; slot < slots; slot++) begin
      if (slot == early_slot) early_plan = plan_count;
      if (random_range(0, 99) < skip_percent) begin
        slot_number++;
        continue;
      end
      if (random_range(0, 99) < 10) begin
        tx_pause = 1'b1;
        fork begin
          repeat (random_range(50, 400)) @(negedge clk_tx);
          tx_pause = 1'b0;
        end join_none
      end
      run_slot(pool, 3, 24, 12);
    end

    // RESET WHILE HELD
    // The tx side pauses, the completion queue fills with single-symbol
    // releases, and the sweeps behind them hold a later slot's first entry.
    repeat (2000) @(negedge clk_walk);
    reset_sequence = 1'b1;
    tx_pause = 1'b1;
    for (int slot = 0; slot < 8; slot++) begin
      int first_plan;
      first_plan = plan_count;
      if (slot >= 5) begin
        one_by_one = 1'b1;
        reset_hook = !reset_done;
      end
      for (int ue = 0; ue < 16; ue++) void'(add_plan(slot_number, ue, 4, 1, 4));
      send_slot(first_plan, plan_count - 1);
      slot_number++;
    end
    tx_pause   = 1'b0;
    one_by_one = 1'b0;
    reset_hook = 1'b0;
    reset_sequence = 1'b0;

    for (int slot = 0; slot < 6; slot++) run_slot(6, 3, 24, 12);

    // PAGE EXHAUSTION
    // With +exhaust, UE 0 needs 786 pages in symbol 0 against the 768, and
    // UE 1 of the same slot starts in symbol 1, after the slot's aborts.
    if (exhaust) begin
      int first_plan;
      first_plan = plan_count;
      void'(add_fixed_plan(slot_number, 0, 0, 1, 8, 1, 4, 4, 88000));
      void'(add_fixed_plan(slot_number, 1, 1, 1, 2, 1, 2, 2, 40));
      send_slot(first_plan, plan_count - 1);
      slot_number++;
      for (int slot = 0; slot < 2; slot++) run_slot(3, 3, 24, 0);
    end

    // WALK AND TX RESETS IN WALKER SWEEPS
    // After everything before has left, so that no CB is on the link. A walk
    // reset comes after UE 0's entry, after UE 1's, and after UE 3's, and a
    // tx reset before the sweep, after UE 1's entry and after UE 3's.
    begin
      longint idle;
      idle = 0;
      while (idle < IDLE_LIMIT && !all_received()) begin
        @(negedge clk_walk);
        idle = ($time - last_output_time) / 10;
      end
    end
    sweep_reset_trial(1);
    sweep_reset_trial(2);
    sweep_reset_trial(4);
    tx_sweep_trial(0);
    tx_sweep_trial(2);
    tx_sweep_trial(4);

    // DRAIN
    begin
      longint idle;
      idle = 0;
      while (idle < IDLE_LIMIT && !all_received()) begin
        @(negedge clk_walk);
        idle = ($time - last_output_time) / 10;
      end
    end
    repeat (200) @(negedge clk_walk);
    finish_run();
  end

  function automatic bit plan_done(int plan);
    for (int cb = 0; cb < plan_cbs[plan]; cb++)
      if (!frames_received.exists(key_of(plan_slot[plan], plan_ue[plan], cb))) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit all_received();
    for (int plan = 0; plan < plan_count; plan++)
      for (int cb = 0; cb < plan_cbs[plan]; cb++)
        if (!frames_received.exists(key_of(plan_slot[plan], plan_ue[plan], cb))) return 1'b0;
    return 1'b1;
  endfunction

  // CHECK
  task automatic finish_run();
    int passed = 0;
    int failed = 0;
    int aborted = 0;
    int expected_frames = 0;
    int cut_slots = 0;
    for (int plan = 0; plan < plan_count; plan++)
      if (plan_cut[plan] && (plan == 0 || plan_slot[plan - 1] != plan_slot[plan])) cut_slots++;
    for (int plan = 0; plan < plan_count; plan++) begin
      int  re_start = plan_base[plan];
      bit  abort_seen = 1'b0;
      bit  may_abort = exhausted_slot.exists(plan_slot[plan]);
      int  symbol = plan_first[plan];
      int  symbol_end = plan_res[plan][symbol];
      for (int cb = 0; cb < plan_cbs[plan]; cb++) begin
        key_t key = key_of(plan_slot[plan], plan_ue[plan], cb);
        int   e = cb_length(plan, cb);
        int   res = e / plan_qm[plan];
        bit   good = 1'b1;
        string reason = "";
        int   last_re = re_start + res - 1 - plan_base[plan];
        while (last_re >= symbol_end) begin
          symbol++;
          symbol_end += plan_res[plan][symbol];
        end
        expected_frames++;
        if (!frames_received.exists(key)) begin
          good = 1'b0;
          reason = "never left";
        end else if (frames_received[key] != 1) begin
          good = 1'b0;
          $sformat(reason, "left %0d times", frames_received[key]);
        end else if (frame_header[key].e != 18'(e) || frame_header[key].qm != 4'(plan_qm[plan])
                     || frame_header[key].stream != STREAM_DATA) begin
          good = 1'b0;
          $sformat(reason, "header E %0d Qm %0d, expected E %0d Qm %0d", frame_header[key].e,
                   frame_header[key].qm, e, plan_qm[plan]);
        end else if (frame_aborted[key]) begin
          abort_seen = 1'b1;
          aborted++;
          if (plan_cut[plan] && re_start + res - plan_base[plan] <= plan_sent[plan] && !may_abort) begin
            good = 1'b0;
            reason = "aborted although its frame's good token came before the abort";
          end else if (!plan_cut[plan] && !may_abort) begin
            good = 1'b0;
            reason = "aborted without a store exhaustion or an abort in its slot";
          end
        end else if (plan_cut[plan] && re_start + res - plan_base[plan] > plan_sent[plan]) begin
          good = 1'b0;
          reason = "sent as data although its slot was aborted before its last RE";
        end else if (abort_seen) begin
          good = 1'b0;
          reason = "data after an aborted CB of the same UE";
        end else if (int'(frame_header[key].timestamp) != plan_timestamp[plan][symbol]) begin
          good = 1'b0;
          $sformat(reason, "timestamp %0d, expected %0d of symbol %0d", frame_header[key].timestamp,
                   plan_timestamp[plan][symbol], symbol);
        end else if (frame_words[key].size() != (e + 13) / 14) begin
          good = 1'b0;
          $sformat(reason, "%0d payload words, expected %0d", frame_words[key].size(), (e + 13) / 14);
        end else begin
          for (int word = 0; word < (e + 13) / 14 && good; word++) begin
            word_t expected = '0;
            for (int lane = 0; lane < 14; lane++) begin
              int position = 14 * word + lane;
              if (position < e) begin
                int bit_index = position / res;
                int re = re_start + position % res;
                expected[5 * lane +: 5] = 5'(llr_memory[8 * re + bit_index]);
              end
            end
            if (frame_words[key][word] !== expected) begin
              good = 1'b0;
              $sformat(reason, "payload word %0d is %h, expected %h", word, frame_words[key][word], expected);
            end
          end
        end
        if (good) passed++;
        else begin
          failed++;
          if (failed <= 20)
            $display("store_tb: ERROR slot %0d UE %0d CB %0d: %s", plan_slot[plan], plan_ue[plan], cb, reason);
        end
        re_start += res;
      end
    end
    foreach (frames_received[key]) begin
      bit known = 1'b0;
      for (int plan = 0; plan < plan_count && !known; plan++)
        if (plan_slot[plan] == int'(key[27:12]) && plan_ue[plan] == int'(key[11:8]) && int'(key[7:0]) < plan_cbs[plan])
          known = 1'b1;
      if (!known) begin
        failed++;
        $display("store_tb: ERROR slot %0d UE %0d CB %0d left but was never sent", key[27:12], key[11:8], key[7:0]);
      end
    end

    $display("store_tb: %0d entries, %0d CBs expected, %0d of them aborted (%0d slots aborted by the walker, %0d exhausted)",
             sent_entries, expected_frames, aborted, cut_slots, exhausted_slot.num());
    $display("store_tb: %0d stall cycles in %0d stalls (%0d in random traffic), core reset while held %0s, first entry after it %0s",
             stall_cycles, stall_episodes, traffic_stalls, reset_done ? "done" : "NOT REACHED",
             first_cycle_refused ? "refused and sent again" : "taken");
    $display("store_tb: pages in use at the end %0d, configuration rule violations %0d, walk resets in walker sweeps %0d, tx resets %0d",
             pages_in_use, config_violations, sweep_reset_trials, tx_sweep_trials);
    if (traffic_stalls == 0) begin
      $display("store_tb: ERROR the write port never stalled in random traffic");
      failed++;
    end
    if (!reset_done) failed++;
    if (sweep_reset_trials != 3) begin
      $display("store_tb: ERROR %0d of 3 walk resets in walker sweeps were run", sweep_reset_trials);
      failed++;
    end
    if (tx_sweep_trials != 3) begin
      $display("store_tb: ERROR %0d of 3 tx resets in walker sweeps were run", tx_sweep_trials);
      failed++;
    end
    if (pages_in_use != 0) begin
      $display("store_tb: ERROR %0d pages were not returned", pages_in_use);
      failed++;
    end
    failed += output_errors + event_errors + reset_errors + config_violations + config_errors + sweep_reset_errors;
    $display("store_tb: %0d passed, %0d failed", passed, failed);
    $display("store_tb: %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  endtask

endmodule
