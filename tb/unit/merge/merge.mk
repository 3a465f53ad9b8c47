UNIT_MERGE_DIR := build/unit/merge
UNIT_MERGE_SRC := rtl/pusch_pkg.sv rtl/store/store_pkg.sv rtl/store/store_memory.sv rtl/demap/pusch_merge.sv tb/unit/merge/merge_tb.sv
UNIT_MERGE_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -O1 \
  --top-module merge_tb

# Each fault undoes one part of the overflow handling: the bad token of a
# frame that lost an entry, its second copy, and the main words kept for tokens.
UNIT_MERGE_MUTANTS := \
  "s/assign token_forced   = encode_token.good \&\& context_lost\[encode_context\];/assign token_forced   = 1'b0;/" \
  "s/assign main_pop   = decode \&\& !(head_word.token \&\& head_token.pair \&\& !pair_second);/assign main_pop   = decode;/" \
  "s/.SPARE(TOKEN_SPARE)/.SPARE(0)/"

.PHONY: unit-merge unit-merge-run unit-merge-mutants

unit-merge: unit-merge-run unit-merge-mutants

unit-merge-run:
	mkdir -p $(UNIT_MERGE_DIR)
	$(UNIT_MERGE_VERILATOR) -Mdir $(UNIT_MERGE_DIR)/obj -o merge_tb $(UNIT_MERGE_SRC) > $(UNIT_MERGE_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(UNIT_MERGE_DIR)/build.log; exit 1; }
	$(UNIT_MERGE_DIR)/obj/merge_tb > $(UNIT_MERGE_DIR)/run.log 2>&1 || true
	@grep "^merge_tb" $(UNIT_MERGE_DIR)/run.log | tail -n 4
	@grep -q "^merge_tb: PASS" $(UNIT_MERGE_DIR)/run.log

unit-merge-mutants:
	@index=0; for mutation in $(UNIT_MERGE_MUTANTS); do \
	  index=$$((index + 1)); dir=$(UNIT_MERGE_DIR)/mutant$$index; mkdir -p $$dir; \
	  sed -e "$$mutation" rtl/demap/pusch_merge.sv > $$dir/pusch_merge.sv; \
	  if cmp -s rtl/demap/pusch_merge.sv $$dir/pusch_merge.sv; then \
	    echo "unit-merge: mutant $$index ($$mutation) does not apply"; exit 1; fi; \
	  sources=$$(echo $(UNIT_MERGE_SRC) | sed -e "s@rtl/demap/pusch_merge.sv@$$dir/pusch_merge.sv@"); \
	  $(UNIT_MERGE_VERILATOR) -Mdir $$dir/obj -o merge_tb $$sources > $$dir/build.log 2>&1 \
	    || { echo "unit-merge: mutant $$index does not build"; exit 1; }; \
	  $$dir/obj/merge_tb > $$dir/run.log 2>&1 || true; \
	  if grep -q "^merge_tb: PASS" $$dir/run.log; then \
	    echo "unit-merge: mutant $$index ($$mutation) NOT caught"; exit 1; fi; \
	  echo "unit-merge: mutant $$index caught: $$(grep -m1 -E 'ERROR|Error|FAIL' $$dir/run.log)"; \
	done
