UNIT_IDFT_DIR := build/unit/idft
UNIT_IDFT_RTL := rtl/pusch_pkg.sv rtl/idft/idft_tables.sv rtl/idft/pusch_tp_path.sv
UNIT_IDFT_TB  := $(UNIT_IDFT_DIR)/obj/idft_tb
UNIT_IDFT_GEN := PYTHONPATH=. $(PYTHON) tb/unit/idft/gen_idft.py

.PHONY: unit-idft unit-idft-selftest

$(UNIT_IDFT_TB): tb/unit/idft/idft_tb.sv $(UNIT_IDFT_RTL) $(wildcard rtl/idft/*.sv rtl/common/*.sv)
	mkdir -p $(UNIT_IDFT_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY --timescale 1ns/1ps -O2 -Irtl/idft \
	  -y rtl/idft -y rtl/common -Mdir $(UNIT_IDFT_DIR)/obj -o idft_tb --top-module idft_tb \
	  $(UNIT_IDFT_RTL) tb/unit/idft/idft_tb.sv > $(UNIT_IDFT_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(UNIT_IDFT_DIR)/build.log; exit 1; }

# All 53 lengths and both mixed orders without output stalls, then the short
# set with the output stalled on 10% of cycles
unit-idft: $(UNIT_IDFT_TB)
	$(UNIT_IDFT_GEN) --out $(UNIT_IDFT_DIR)/full
	$(UNIT_IDFT_TB) +dir=$(UNIT_IDFT_DIR)/full > $(UNIT_IDFT_DIR)/full.log || true
	@grep "^idft_tb" $(UNIT_IDFT_DIR)/full.log
	@grep -q "^idft_tb: PASS" $(UNIT_IDFT_DIR)/full.log
	$(UNIT_IDFT_GEN) --out $(UNIT_IDFT_DIR)/stalled --quick --seed 2
	$(UNIT_IDFT_TB) +dir=$(UNIT_IDFT_DIR)/stalled +stall=10 > $(UNIT_IDFT_DIR)/stalled.log || true
	@grep "^idft_tb" $(UNIT_IDFT_DIR)/stalled.log
	@grep -q "^idft_tb: PASS" $(UNIT_IDFT_DIR)/stalled.log

# The short set is run twice, the second time with one expected sample
# changed, and the testbench must count exactly one more failure there.
unit-idft-selftest: $(UNIT_IDFT_TB)
	$(UNIT_IDFT_GEN) --out $(UNIT_IDFT_DIR)/short --quick
	$(UNIT_IDFT_GEN) --out $(UNIT_IDFT_DIR)/corrupt --quick --corrupt
	$(UNIT_IDFT_TB) +dir=$(UNIT_IDFT_DIR)/short > $(UNIT_IDFT_DIR)/short.log || true
	$(UNIT_IDFT_TB) +dir=$(UNIT_IDFT_DIR)/corrupt > $(UNIT_IDFT_DIR)/corrupt.log || true
	short=$$(sed -n 's/^idft_tb: [0-9]* passed, \([0-9]*\) failed$$/\1/p' $(UNIT_IDFT_DIR)/short.log); \
	corrupt=$$(sed -n 's/^idft_tb: [0-9]* passed, \([0-9]*\) failed$$/\1/p' $(UNIT_IDFT_DIR)/corrupt.log); \
	echo "unit-idft-selftest: $${short:-no count} failed on the short set, $${corrupt:-no count} with one sample changed"; \
	test -n "$$short" && test -n "$$corrupt" && test "$$corrupt" -eq "$$((short + 1))"
