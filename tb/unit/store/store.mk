UNIT_STORE_DIR := build/unit/store
UNIT_STORE_RTL := rtl/pusch_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/async_fifo.sv \
  rtl/store/store_pkg.sv rtl/store/store_memory.sv rtl/store/store_ring.sv rtl/store/store_write.sv \
  rtl/store/store_read.sv rtl/store/pusch_store.sv
UNIT_STORE_TB_SRC := tb/unit/store/context_config_check.sv tb/unit/store/store_tb.sv
UNIT_STORE_TB  := $(UNIT_STORE_DIR)/obj/store_tb
UNIT_STORE_VERILATOR := verilator --binary --build-jobs 4 --timing -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
  --timescale 1ns/1ps -O2 --top-module store_tb

# Four seeds of three UEs a slot and two of two UEs, which stall more often.
# The exhaustion run fills the store before a UE's first entry, seed 12 finds
# the store full twice in random traffic, and seed 51 drops a slot while a
# UE's context still holds that UE's slot before.
UNIT_STORE_RUNS := "+seed=1" "+seed=2" "+seed=3" "+seed=4" "+seed=5 +pool=2 +slots=100" "+seed=6 +pool=2 +slots=100" \
  "+seed=1 +exhaust" "+seed=12" "+seed=51 +pool=2 +slots=100"

.PHONY: unit-store unit-store-seeds unit-store-misses unit-store-faults

unit-store: unit-store-seeds unit-store-misses unit-store-faults

$(UNIT_STORE_TB): $(UNIT_STORE_TB_SRC) $(UNIT_STORE_RTL)
	mkdir -p $(UNIT_STORE_DIR)
	$(UNIT_STORE_VERILATOR) -Mdir $(UNIT_STORE_DIR)/obj -o store_tb $(UNIT_STORE_RTL) $(UNIT_STORE_TB_SRC) \
	  > $(UNIT_STORE_DIR)/build.log 2>&1 || { tail -n 30 $(UNIT_STORE_DIR)/build.log; exit 1; }

# An RTL assertion prints %Error, which fails the run like a failed check.
unit-store-seeds: $(UNIT_STORE_TB)
	@failed=0; run=0; for args in $(UNIT_STORE_RUNS); do \
	  run=$$((run + 1)); \
	  $(UNIT_STORE_TB) $$args > $(UNIT_STORE_DIR)/run$$run.log 2>&1 || true; \
	  grep "^store_tb" $(UNIT_STORE_DIR)/run$$run.log | grep -v ERROR | sed -e "s/^store_tb:/store_tb $$args:/"; \
	  grep -m5 -E "ERROR|%Error" $(UNIT_STORE_DIR)/run$$run.log || true; \
	  if ! grep -q "^store_tb: PASS" $(UNIT_STORE_DIR)/run$$run.log || grep -q "%Error" $(UNIT_STORE_DIR)/run$$run.log; then \
	    failed=$$((failed + 1)); fi; \
	done; \
	echo "unit-store: $$failed of $$run runs failed"; test $$failed -eq 0

# LISTED MISSES
# Entries of name|arguments|pattern. Each run must fail with exactly its
# listed errors, and the target fails once it passes or fails in another way.
# None are listed.
UNIT_STORE_MISSES :=

unit-store-misses: $(UNIT_STORE_TB)
	@for miss in $(UNIT_STORE_MISSES); do \
	  name=$${miss%%|*}; rest=$${miss#*|}; args=$${rest%%|*}; pattern=$${rest#*|}; \
	  log=$(UNIT_STORE_DIR)/miss-$$name.log; \
	  $(UNIT_STORE_TB) $$args > $$log 2>&1 || true; \
	  listed=$$(grep -cE "$$pattern" $$log || true); \
	  other=$$(grep -E "ERROR|%Error" $$log | grep -vcE "$$pattern" || true); \
	  if grep -q "^store_tb: PASS" $$log; then \
	    echo "unit-store: listed miss $$name now passes, take it off the list"; exit 1; \
	  elif [ "$$listed" -gt 0 ] && [ "$$other" -eq 0 ]; then \
	    echo "unit-store: listed miss $$name ($$args): $$listed listed errors, $$(grep -m1 -E "$$pattern" $$log)"; \
	  else \
	    echo "unit-store: listed miss $$name failed in another way"; grep -m5 -E "ERROR|%Error" $$log; exit 1; \
	  fi; \
	done

# The first three faults break the registers behind the LLR FIFO in one
# way each: the head takes a new entry during a stall, the FIFO is popped
# during a stall, or the core reset clears them. The fourth forgets at a
# group reset which UEs' aborts the sweep has sent from their tables, and
# the fifth does not show the group reset on sweep_done.
UNIT_STORE_FAULTS := \
  "rtl/store/pusch_store.sv:s/    if (head_advance) head_entry  <= ahead_entry;/    head_entry  <= ahead_entry;/" \
  "rtl/store/pusch_store.sv:s/  assign fifo_pop     = !fifo_empty \&\& ahead_load;/  assign fifo_pop     = !fifo_empty;/" \
  "rtl/store/pusch_store.sv:s/      if (head_advance) head_valid  <= ahead_valid;/      if (head_advance || core_reset) head_valid  <= ahead_valid \&\& !core_reset;/" \
  "rtl/store/store_write.sv:s/    end else if (!group_reset) begin/    end else if (group_reset) begin swept_valid <= '0; end else begin/" \
  "rtl/store/store_write.sv:s/      sweep_done   <= 2'b11;/      sweep_done   <= 2'b00;/"

# The configuration check must also fail on a bad input, a context written
# twice before the store has read it.
unit-store-faults: $(UNIT_STORE_TB)
	@$(UNIT_STORE_TB) +seed=1 +early_config=5 > $(UNIT_STORE_DIR)/early.log 2>&1 || true; \
	if grep -q "^context_config_check: ERROR .* rewritten" $(UNIT_STORE_DIR)/early.log \
	   && grep -q "^store_tb: FAIL" $(UNIT_STORE_DIR)/early.log; then \
	  echo "unit-store: early configuration caught: $$(grep -m1 '^context_config_check: ERROR' $(UNIT_STORE_DIR)/early.log)"; \
	else echo "unit-store: early configuration NOT caught"; exit 1; fi
	@index=0; for fault in $(UNIT_STORE_FAULTS); do \
	  index=$$((index + 1)); dir=$(UNIT_STORE_DIR)/fault$$index; mkdir -p $$dir; \
	  file=$${fault%%:*}; edit=$${fault#*:}; \
	  sed -e "$$edit" $$file > $$dir/$$(basename $$file); \
	  if cmp -s $$file $$dir/$$(basename $$file); then \
	    echo "unit-store: fault $$index ($$edit) does not apply"; exit 1; fi; \
	  sources=$$(echo $(UNIT_STORE_RTL) | sed -e "s@$$file@$$dir/$$(basename $$file)@"); \
	  $(UNIT_STORE_VERILATOR) -Mdir $$dir/obj -o store_tb $$sources $(UNIT_STORE_TB_SRC) > $$dir/build.log 2>&1 \
	    || { echo "unit-store: fault $$index does not build"; exit 1; }; \
	  timeout 120 $$dir/obj/store_tb +seed=1 > $$dir/run.log 2>&1 || true; \
	  if grep -q "^store_tb: PASS" $$dir/run.log; then \
	    echo "unit-store: fault $$index ($$edit) NOT caught"; exit 1; fi; \
	  echo "unit-store: fault $$index caught: $$(grep -m1 -E 'ERROR|%Error|^store_tb: FAIL' $$dir/run.log || echo 'no summary line')"; \
	done
