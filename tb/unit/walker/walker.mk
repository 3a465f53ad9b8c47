UNIT_WALKER_DIR := build/unit/walker
UNIT_WALKER_RTL := rtl/pusch_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/async_fifo.sv \
  rtl/common/handshake_sync.sv rtl/walker/walker_pkg.sv rtl/walker/pusch_tables.sv rtl/walker/pusch_walker.sv \
  rtl/walker/pusch_layer_demap.sv rtl/walker/pusch_walk_top.sv
UNIT_WALKER_TB  := $(UNIT_WALKER_DIR)/obj/walker_tb
UNIT_WALKER_VERILATOR := verilator --binary --build-jobs 4 --timing -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
  --timescale 1ns/1ps -O2 --top-module walker_tb

.PHONY: unit-walker unit-walker-run unit-walker-faults

unit-walker: unit-walker-run unit-walker-faults

$(UNIT_WALKER_TB): tb/unit/walker/walker_tb.sv $(UNIT_WALKER_RTL)
	mkdir -p $(UNIT_WALKER_DIR)
	$(UNIT_WALKER_VERILATOR) -Mdir $(UNIT_WALKER_DIR)/obj -o walker_tb $(UNIT_WALKER_RTL) tb/unit/walker/walker_tb.sv \
	  > $(UNIT_WALKER_DIR)/build.log 2>&1 || { tail -n 30 $(UNIT_WALKER_DIR)/build.log; exit 1; }

# An RTL assertion prints %Error, which fails the run like a failed check.
unit-walker-run: $(UNIT_WALKER_TB)
	$(UNIT_WALKER_TB) > $(UNIT_WALKER_DIR)/run.log 2>&1 || true
	@grep -E "^walker_tb|%Error" $(UNIT_WALKER_DIR)/run.log
	@grep -q "^walker_tb: PASS" $(UNIT_WALKER_DIR)/run.log && ! grep -q "%Error" $(UNIT_WALKER_DIR)/run.log

# Each fault breaks one outcome of the interface note or the specification:
# the higher bank wins a shared slot number, a write to a bank in use is
# taken, the list limit is one descriptor higher, the descriptor pass stops
# before the last one, a write to a preloaded bank keeps the preload, a walk
# reset clears the tables, a commit sent before reset_n outlives it, the link
# counts as lost from reset, a link loss drops no slot it took whole, or a
# slot opens before the sweep of the last abort of its parity. After a walk
# reset: no kept slot is opened again, an open one is dropped at once, the
# drop of a closed one counts, a kept slot opens before the store's sweep, a
# closed slot is kept for good, a swept one is kept, a kept slot is opened
# again and again, or the newer of two goes first. Across a walk reset: the
# reset starts no search, it clears a pending link loss, a slot caught
# before its drop was logged is kept as one to drop without an event, the
# reset forgets the last slot looked up, the search drops a slot before the
# store's sweep after the reset, a slot that the search finds without a
# link loss is logged as code 6, or a kept slot's lookup leaves the search
# after that slot. Across a tx reset: a slot abort whose sweep the store's
# group reset cut short is not sent again.
UNIT_WALKER_FAULTS := \
  "rtl/walker/pusch_tables.sv:s/for (int bank = 3; bank >= 0; bank--) if (head_match\[bank\])/for (int bank = 0; bank < 4; bank++) if (head_match[bank])/" \
  "rtl/walker/pusch_tables.sv:s/reply_ok    <= !walk_in_use\[request_arrival.bank\];/reply_ok    <= 1'b1;/" \
  "rtl/walker/pusch_walker.sv:s/parameter int LIST_SLOTS     = 24,/parameter int LIST_SLOTS     = 25,/" \
  "rtl/walker/pusch_tables.sv:s/pass_count <= {1'b0, pass_arrival_index} + 8'd1;/pass_count <= {1'b0, pass_arrival_index};/" \
  "rtl/walker/pusch_walker.sv:s/if (bank_changed\[preload_bank\] || set_slot_c) begin/if (set_slot_c) begin/" \
  "rtl/walker/pusch_tables.sv:s/    .reset_in (reset_ctrl),/    .reset_in (reset_ctrl || reset_walk),/" \
  "rtl/walker/pusch_tables.sv:s/    .destination_reset(1'b0),/    .destination_reset(reset_tables),/" \
  "rtl/walker/pusch_walker.sv:s/else if (!reset && link_error) link_lost <= 1'b1;/else if (!reset \&\& link_down)  link_lost <= 1'b1;/" \
  "rtl/walker/pusch_walker.sv:s/parameter int LOSS_WINDOW    = 4 /parameter int LOSS_WINDOW    = 0 /" \
  "rtl/walker/pusch_walker.sv:s/owed_valid\[half\])  sweep_owed\[half\] <= 1'b1;/owed_valid[half])  sweep_owed[half] <= 1'b0;/" \
  "rtl/walker/pusch_walker.sv:s/reopen       <= tables_reset ? 2'b00 : held_valid;/reopen       <= 2'b00;/" \
  "rtl/walker/pusch_walker.sv:s/slot_resweep <= reopen_pending && !held_open\[head_slot\[0\]\];/slot_resweep <= reopen_pending;/" \
  "rtl/walker/pusch_walker.sv:s/event_slot_drop_c = !slot_resweep;/event_slot_drop_c = 1'b1;/" \
  "rtl/walker/pusch_walker.sv:s/reset_sweep  <= 2'b11;/reset_sweep  <= 2'b00;/" \
  "rtl/walker/pusch_walker.sv:s/if (held_closed\[half\] && held_age\[half\] == AGE_BITS'(TIMEOUT_CYCLES))/if (1'b0)/" \
  "rtl/walker/pusch_walker.sv:s/&& owed_slot\[half\] == held_slot\[half\])/\&\& 1'b0)/" \
  "rtl/walker/pusch_walker.sv:s/reopen_pending) reopen\[head_slot\[0\]\] <= 1'b0;/reopen_pending) reopen[head_slot[0]] <= 1'b1;/" \
  "rtl/walker/pusch_walker.sv:s/reopen_first <= 1'((held_slot\[1\] - held_slot\[0\]) >> 15);/reopen_first <= !1'((held_slot[1] - held_slot[0]) >> 15);/" \
  "rtl/walker/pusch_walker.sv:s/else if (reset || link_error)  search_armed <= 1'b1;/else if (link_error)  search_armed <= 1'b1;/" \
  "rtl/walker/pusch_walker.sv:s/if (tables_reset)              link_lost <= 1'b0;/if (tables_reset || reset)     link_lost <= 1'b0;/" \
  "rtl/walker/pusch_walker.sv:s/<= reopen_pending ? held_open\[head_slot\[0\]\] : 1'b1;/<= reopen_pending ? held_open[head_slot[0]] : !skip_pending \&\& !slot_held;/" \
  "rtl/walker/pusch_walker.sv:s/if (tables_reset) slot_known <= 1'b0;/if (tables_reset || reset) slot_known <= 1'b0;/" \
  "rtl/walker/pusch_walker.sv:s/skip_c        = !sweep_owed\[slot_next\[0\]\] && !reset_sweep\[slot_next\[0\]\];/skip_c        = !sweep_owed[slot_next[0]];/" \
  "rtl/walker/pusch_walker.sv:s/abort_code_c = link_lost ? ERR_RX_CLOCK : ERR_SEQUENCE;/abort_code_c = ERR_RX_CLOCK;/" \
  "rtl/walker/pusch_walker.sv:s/slot_next <= slot_resume;/slot_next <= head_slot + 16'd1;/" \
  "rtl/walker/pusch_walker.sv:s/          resend\[half\] <= 1'b1;/          resend[half] <= 1'b0;/"

unit-walker-faults:
	@index=0; for fault in $(UNIT_WALKER_FAULTS); do \
	  index=$$((index + 1)); dir=$(UNIT_WALKER_DIR)/fault$$index; mkdir -p $$dir; \
	  file=$${fault%%:*}; edit=$${fault#*:}; \
	  sed -e "$$edit" $$file > $$dir/$$(basename $$file); \
	  if cmp -s $$file $$dir/$$(basename $$file); then \
	    echo "unit-walker: fault $$index ($$edit) does not apply"; exit 1; fi; \
	  sources=$$(echo $(UNIT_WALKER_RTL) | sed -e "s@$$file@$$dir/$$(basename $$file)@"); \
	  $(UNIT_WALKER_VERILATOR) -Mdir $$dir/obj -o walker_tb $$sources tb/unit/walker/walker_tb.sv > $$dir/build.log 2>&1 \
	    || { echo "unit-walker: fault $$index does not build"; exit 1; }; \
	  timeout 120 $$dir/obj/walker_tb > $$dir/run.log 2>&1 || true; \
	  if grep -q "^walker_tb: PASS" $$dir/run.log; then \
	    echo "unit-walker: fault $$index ($$edit) NOT caught"; exit 1; fi; \
	  echo "unit-walker: fault $$index caught: $$(grep -m1 -E 'ERROR|%Error|^walker_tb: FAIL' $$dir/run.log || echo 'no summary line')"; \
	done
