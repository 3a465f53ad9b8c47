UNIT_POSITION_DIR := build/unit/idft_position
UNIT_POSITION_RTL := rtl/idft_dif/idft_tables_pkg.sv rtl/common/mult18_registered.sv rtl/idft_dif/idft_twiddle.sv \
                     rtl/idft_dif/idft_line_ram.sv rtl/idft_dif/idft_butterfly.sv rtl/idft_dif/idft_position.sv
UNIT_POSITION_TB  := $(UNIT_POSITION_DIR)/obj/idft_position_tb
UNIT_CHAIN_TB     := $(UNIT_POSITION_DIR)/chain_obj/idft_chain_tb
UNIT_POSITION_GEN := $(PYTHON) tb/unit/idft_position/gen_idft_position.py

.PHONY: unit-idft_position unit-idft_position-selftest

$(UNIT_POSITION_TB): tb/unit/idft_position/idft_position_tb.sv $(UNIT_POSITION_RTL)
	mkdir -p $(UNIT_POSITION_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY --timescale 1ns/1ps -O2 \
	  -Mdir $(UNIT_POSITION_DIR)/obj -o idft_position_tb --top-module idft_position_tb \
	  $(UNIT_POSITION_RTL) tb/unit/idft_position/idft_position_tb.sv > $(UNIT_POSITION_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(UNIT_POSITION_DIR)/build.log; exit 1; }

$(UNIT_CHAIN_TB): tb/unit/idft_position/idft_chain_tb.sv $(UNIT_POSITION_RTL)
	mkdir -p $(UNIT_POSITION_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY --timescale 1ns/1ps -O2 \
	  -Mdir $(UNIT_POSITION_DIR)/chain_obj -o idft_chain_tb --top-module idft_chain_tb \
	  $(UNIT_POSITION_RTL) tb/unit/idft_position/idft_chain_tb.sv > $(UNIT_POSITION_DIR)/chain_build.log 2>&1 \
	  || { tail -n 30 $(UNIT_POSITION_DIR)/chain_build.log; exit 1; }

# Every position against the model's stage arithmetic and the schedule
# model's output cycles, on all 53 lengths, mixed orders, random pace and
# cuts, then whole transforms through the seven positions in a row against
# model/idft_dif.py half_fixed.
unit-idft_position: $(UNIT_POSITION_TB) $(UNIT_CHAIN_TB)
	$(UNIT_POSITION_GEN) --out $(UNIT_POSITION_DIR)/full
	$(UNIT_POSITION_TB) +dir=$(UNIT_POSITION_DIR)/full +verilator+error+limit+1000000 > $(UNIT_POSITION_DIR)/full.log 2>&1 || true
	@grep "^idft_position_tb: position" $(UNIT_POSITION_DIR)/full.log || true
	@grep -q "^idft_position_tb: PASS" $(UNIT_POSITION_DIR)/full.log \
	  || { grep -v "^idft_position_tb: position [0-9], " $(UNIT_POSITION_DIR)/full.log | head -40; exit 1; }
	$(UNIT_POSITION_GEN) --out $(UNIT_POSITION_DIR)/chain --chain
	$(UNIT_CHAIN_TB) +dir=$(UNIT_POSITION_DIR)/chain > $(UNIT_POSITION_DIR)/chain.log 2>&1 || true
	@grep "^idft_chain_tb" $(UNIT_POSITION_DIR)/chain.log
	@grep -q "^idft_chain_tb: PASS" $(UNIT_POSITION_DIR)/chain.log

# The short set with one expected word changed at every position must fail on
# exactly those seven words, and a pair of long transforms at an unbroken 2
# samples a cycle must overfill line 0 of position 1 and be counted there.
unit-idft_position-selftest: $(UNIT_POSITION_TB)
	$(UNIT_POSITION_GEN) --out $(UNIT_POSITION_DIR)/overfill --overfill
	$(UNIT_POSITION_TB) +dir=$(UNIT_POSITION_DIR)/overfill +verilator+error+limit+1000000 \
	  > $(UNIT_POSITION_DIR)/overfill.log 2>&1 || true
	count=$$(grep -c "^idft_position_tb: position 1 cycle [0-9]* overflow" $(UNIT_POSITION_DIR)/overfill.log || true); \
	echo "unit-idft_position-selftest: $$count overflow pulses at position 1 on the overfilling pair"; \
	test "$$count" -gt 0
	$(UNIT_POSITION_GEN) --out $(UNIT_POSITION_DIR)/short --quick
	$(UNIT_POSITION_GEN) --out $(UNIT_POSITION_DIR)/corrupt --quick --corrupt
	$(UNIT_POSITION_TB) +dir=$(UNIT_POSITION_DIR)/short +verilator+error+limit+1000000 > $(UNIT_POSITION_DIR)/short.log 2>&1 || true
	$(UNIT_POSITION_TB) +dir=$(UNIT_POSITION_DIR)/corrupt +verilator+error+limit+1000000 > $(UNIT_POSITION_DIR)/corrupt.log 2>&1 || true
	short=$$(sed -n 's/^idft_position_tb: [0-9]* words, \([0-9]*\) failed.*/\1/p' $(UNIT_POSITION_DIR)/short.log); \
	corrupt=$$(sed -n 's/^idft_position_tb: [0-9]* words, \([0-9]*\) failed.*/\1/p' $(UNIT_POSITION_DIR)/corrupt.log); \
	echo "unit-idft_position-selftest: $${short:-no count} failed on the short set, $${corrupt:-no count} with seven words changed"; \
	test -n "$$short" && test -n "$$corrupt" && test "$$corrupt" -eq "$$((short + 7))"
