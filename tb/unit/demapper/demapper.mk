UNIT_DEMAPPER_DIR := build/unit/demapper
UNIT_DEMAPPER_RTL := rtl/pusch_pkg.sv rtl/common/mult18_registered.sv rtl/demap/pusch_demapper.sv
UNIT_DEMAPPER_TB  := $(UNIT_DEMAPPER_DIR)/obj/demapper_tb
UNIT_DEMAPPER_GEN := PYTHONPATH=. $(PYTHON) tb/unit/demapper/gen_demapper.py

.PHONY: unit-demapper unit-demapper-selftest

$(UNIT_DEMAPPER_TB): tb/unit/demapper/demapper_tb.sv $(UNIT_DEMAPPER_RTL) rtl/demap/demap_tables.svh
	mkdir -p $(UNIT_DEMAPPER_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY --timescale 1ns/1ps -O2 -Irtl/demap \
	  -Mdir $(UNIT_DEMAPPER_DIR)/obj -o demapper_tb --top-module demapper_tb \
	  $(UNIT_DEMAPPER_RTL) tb/unit/demapper/demapper_tb.sv > $(UNIT_DEMAPPER_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(UNIT_DEMAPPER_DIR)/build.log; exit 1; }

unit-demapper: $(UNIT_DEMAPPER_TB)
	$(UNIT_DEMAPPER_GEN) --out $(UNIT_DEMAPPER_DIR)/full
	$(UNIT_DEMAPPER_TB) +dir=$(UNIT_DEMAPPER_DIR)/full > $(UNIT_DEMAPPER_DIR)/full.log || true
	@grep "^demapper_tb" $(UNIT_DEMAPPER_DIR)/full.log
	@grep -q "^demapper_tb: PASS" $(UNIT_DEMAPPER_DIR)/full.log

# The short case is run twice, the second time with one expected LLR changed,
# and the testbench must count exactly one more failure there.
unit-demapper-selftest: $(UNIT_DEMAPPER_TB)
	$(UNIT_DEMAPPER_GEN) --out $(UNIT_DEMAPPER_DIR)/short --entries 400
	$(UNIT_DEMAPPER_GEN) --out $(UNIT_DEMAPPER_DIR)/corrupt --entries 400 --corrupt
	$(UNIT_DEMAPPER_TB) +dir=$(UNIT_DEMAPPER_DIR)/short > $(UNIT_DEMAPPER_DIR)/short.log || true
	$(UNIT_DEMAPPER_TB) +dir=$(UNIT_DEMAPPER_DIR)/corrupt > $(UNIT_DEMAPPER_DIR)/corrupt.log || true
	short=$$(sed -n 's/^demapper_tb: [0-9]* passed, \([0-9]*\) failed$$/\1/p' $(UNIT_DEMAPPER_DIR)/short.log); \
	corrupt=$$(sed -n 's/^demapper_tb: [0-9]* passed, \([0-9]*\) failed$$/\1/p' $(UNIT_DEMAPPER_DIR)/corrupt.log); \
	echo "unit-demapper-selftest: $${short:-no count} failed on the short case, $${corrupt:-no count} with one LLR changed"; \
	test -n "$$short" && test -n "$$corrupt" && test "$$corrupt" -eq "$$((short + 1))"
