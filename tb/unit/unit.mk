UNIT_BUILD     := build/unit
UNIT_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -O2

.PHONY: unit unit-idft unit-demapper unit-selftest

unit: unit-demapper unit-idft

# DEMAPPER
DEMAPPER_RTL := rtl/pusch_pkg.sv rtl/demap/pusch_demapper.sv

$(UNIT_BUILD)/demapper/obj/demapper_tb: tb/unit/demapper/demapper_tb.sv $(DEMAPPER_RTL) rtl/demap/demap_tables.svh
	mkdir -p $(UNIT_BUILD)/demapper
	$(UNIT_VERILATOR) -Irtl/demap -Mdir $(UNIT_BUILD)/demapper/obj -o demapper_tb \
	  --top-module demapper_tb $(DEMAPPER_RTL) tb/unit/demapper/demapper_tb.sv

unit-demapper: $(UNIT_BUILD)/demapper/obj/demapper_tb
	PYTHONPATH=. $(PYTHON) tb/unit/demapper/gen_demapper.py --out $(UNIT_BUILD)/demapper/full
	$< +dir=$(UNIT_BUILD)/demapper/full | tee $(UNIT_BUILD)/demapper/full.log
	grep -q "^demapper_tb: PASS" $(UNIT_BUILD)/demapper/full.log

# IDFT
IDFT_RTL := rtl/pusch_pkg.sv rtl/idft/idft_tables.sv rtl/idft/pusch_tp_path.sv

$(UNIT_BUILD)/idft/obj/idft_tb: tb/unit/idft/idft_tb.sv $(IDFT_RTL) $(wildcard rtl/idft/*.sv rtl/idft/*.svh rtl/common/*.sv)
	mkdir -p $(UNIT_BUILD)/idft
	$(UNIT_VERILATOR) -Irtl/idft -y rtl/idft -y rtl/common -Mdir $(UNIT_BUILD)/idft/obj -o idft_tb \
	  --top-module idft_tb $(IDFT_RTL) tb/unit/idft/idft_tb.sv

unit-idft: $(UNIT_BUILD)/idft/obj/idft_tb
	PYTHONPATH=. $(PYTHON) tb/unit/idft/gen_idft.py --out $(UNIT_BUILD)/idft/full
	$< +dir=$(UNIT_BUILD)/idft/full | tee $(UNIT_BUILD)/idft/full.log
	grep -q "^idft_tb: PASS" $(UNIT_BUILD)/idft/full.log
	PYTHONPATH=. $(PYTHON) tb/unit/idft/gen_idft.py --out $(UNIT_BUILD)/idft/stalled --quick --seed 2
	$< +dir=$(UNIT_BUILD)/idft/stalled +stall=10 | tee $(UNIT_BUILD)/idft/stalled.log
	grep -q "^idft_tb: PASS" $(UNIT_BUILD)/idft/stalled.log

# SELF-TEST
# Each testbench runs a short case twice, the second time with one expected
# value changed, and must count exactly one more failure on the second run.
failures_in = $$(sed -n 's/^$(1): [0-9]* passed, \([0-9]*\) failed$$/\1/p' $(2))

define unit_selftest
	PYTHONPATH=. $(PYTHON) tb/unit/$(1)/gen_$(1).py --out $(UNIT_BUILD)/$(1)/short $(3)
	PYTHONPATH=. $(PYTHON) tb/unit/$(1)/gen_$(1).py --out $(UNIT_BUILD)/$(1)/corrupt $(3) --corrupt
	$(UNIT_BUILD)/$(1)/obj/$(2) +dir=$(UNIT_BUILD)/$(1)/short > $(UNIT_BUILD)/$(1)/short.log 2>&1 || true
	$(UNIT_BUILD)/$(1)/obj/$(2) +dir=$(UNIT_BUILD)/$(1)/corrupt > $(UNIT_BUILD)/$(1)/corrupt.log 2>&1 || true
	short=$(call failures_in,$(2),$(UNIT_BUILD)/$(1)/short.log); \
	corrupt=$(call failures_in,$(2),$(UNIT_BUILD)/$(1)/corrupt.log); \
	echo "$(2): $${short:-no} failures on the short case, $${corrupt:-no} with one value changed"; \
	test -n "$$short" && test -n "$$corrupt" && test "$$corrupt" -eq "$$((short + 1))"
endef

unit-selftest: $(UNIT_BUILD)/demapper/obj/demapper_tb $(UNIT_BUILD)/idft/obj/idft_tb
	$(call unit_selftest,demapper,demapper_tb,--entries 400)
	$(call unit_selftest,idft,idft_tb,--quick)
