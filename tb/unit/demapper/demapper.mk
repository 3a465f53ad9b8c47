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

# Each fault keeps one stage of the valid pipeline out of reset, and the
# testbench must fail on the count named before the colon.
UNIT_DEMAPPER_FAULTS := \
  "stale:s/stage = 0; stage < LATENCY; stage++) valid_delay/stage = 1; stage < LATENCY; stage++) valid_delay/" \
  "reset:s/stage < LATENCY; stage++) valid_delay\[stage\] <= 1'b0/stage < LATENCY - 1; stage++) valid_delay[stage] <= 1'b0/"

# The short case is run as generated, with one expected LLR changed, and with
# the LLR of the entry offered in the first cycle after a reset changed. The
# testbench must count exactly one more failure in each changed run.
unit-demapper-selftest: $(UNIT_DEMAPPER_TB)
	$(UNIT_DEMAPPER_GEN) --out $(UNIT_DEMAPPER_DIR)/short --entries 400
	$(UNIT_DEMAPPER_GEN) --out $(UNIT_DEMAPPER_DIR)/corrupt --entries 400 --corrupt
	$(UNIT_DEMAPPER_GEN) --out $(UNIT_DEMAPPER_DIR)/corrupt-reset --entries 400 --corrupt-after-reset
	@for run in short corrupt corrupt-reset; do \
	  $(UNIT_DEMAPPER_TB) +dir=$(UNIT_DEMAPPER_DIR)/$$run > $(UNIT_DEMAPPER_DIR)/$$run.log || true; \
	done
	short=$$(sed -n 's/^demapper_tb: [0-9]* passed, \([0-9]*\) failed$$/\1/p' $(UNIT_DEMAPPER_DIR)/short.log); \
	corrupt=$$(sed -n 's/^demapper_tb: [0-9]* passed, \([0-9]*\) failed$$/\1/p' $(UNIT_DEMAPPER_DIR)/corrupt.log); \
	after=$$(sed -n 's/^demapper_tb: [0-9]* passed, \([0-9]*\) failed$$/\1/p' $(UNIT_DEMAPPER_DIR)/corrupt-reset.log); \
	echo "unit-demapper-selftest: $${short:-no count} failed on the short case, $${corrupt:-no count} with one LLR changed, $${after:-no count} with one LLR after a reset changed"; \
	test -n "$$short" && test -n "$$corrupt" && test -n "$$after" \
	  && test "$$corrupt" -eq "$$((short + 1))" && test "$$after" -eq "$$((short + 1))"
	@index=0; for fault in $(UNIT_DEMAPPER_FAULTS); do \
	  index=$$((index + 1)); dir=$(UNIT_DEMAPPER_DIR)/fault$$index; mkdir -p $$dir; \
	  sed -e "$${fault#*:}" rtl/demap/pusch_demapper.sv > $$dir/pusch_demapper.sv; \
	  if cmp -s rtl/demap/pusch_demapper.sv $$dir/pusch_demapper.sv; then \
	    echo "unit-demapper-selftest: fault $$index ($${fault#*:}) does not apply"; exit 1; fi; \
	  sources=$$(echo $(UNIT_DEMAPPER_RTL) | sed -e "s@rtl/demap/pusch_demapper.sv@$$dir/pusch_demapper.sv@"); \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY --timescale 1ns/1ps -O2 -Irtl/demap \
	    -Mdir $$dir/obj -o demapper_tb --top-module demapper_tb $$sources tb/unit/demapper/demapper_tb.sv \
	    > $$dir/build.log 2>&1 || { echo "unit-demapper-selftest: fault $$index does not build"; exit 1; }; \
	  $$dir/obj/demapper_tb +dir=$(UNIT_DEMAPPER_DIR)/short > $$dir/run.log || true; \
	  counts=$$(sed -n 's/^demapper_tb: \([0-9]*\) outputs in reset, \([0-9]*\) stale outputs$$/\1 \2/p' $$dir/run.log); \
	  set -- $$counts; \
	  case $${fault%%:*} in reset) count=$${1:-0};; stale) count=$${2:-0};; esac; \
	  if grep -q "^demapper_tb: FAIL" $$dir/run.log && [ "$$count" -gt 0 ]; then \
	    echo "unit-demapper-selftest: fault $$index caught, $${1:-no} outputs in reset, $${2:-no} stale outputs"; \
	  else echo "unit-demapper-selftest: fault $$index ($${fault#*:}) NOT caught"; exit 1; fi; \
	done
