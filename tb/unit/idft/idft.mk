UNIT_IDFT_DIR := build/unit/idft
UNIT_IDFT_RTL := rtl/pusch_pkg.sv rtl/idft/idft_tables_pkg.sv rtl/idft/idft_record_pkg.sv rtl/idft/pusch_tp_path.sv
UNIT_IDFT_TB  := $(UNIT_IDFT_DIR)/obj/idft_tb
UNIT_IDFT_GEN := PYTHONPATH=. $(PYTHON) tb/unit/idft/gen_idft.py

.PHONY: unit-idft unit-idft-selftest

$(UNIT_IDFT_TB): tb/unit/idft/idft_tb.sv $(UNIT_IDFT_RTL) $(wildcard rtl/idft/*.sv rtl/common/*.sv)
	mkdir -p $(UNIT_IDFT_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY --timescale 1ns/1ps -O2 -Irtl/idft \
	  -y rtl/idft -y rtl/common -Mdir $(UNIT_IDFT_DIR)/obj -o idft_tb --top-module idft_tb \
	  $(UNIT_IDFT_RTL) tb/unit/idft/idft_tb.sv > $(UNIT_IDFT_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(UNIT_IDFT_DIR)/build.log; exit 1; }

# All 53 lengths and both mixed orders without output stalls, the short set
# with the output stalled on 10% of cycles, and the resets in mid-traffic at
# the same stalls. The last line sums the three runs.
unit-idft: $(UNIT_IDFT_TB)
	$(UNIT_IDFT_GEN) --out $(UNIT_IDFT_DIR)/full
	$(UNIT_IDFT_TB) +dir=$(UNIT_IDFT_DIR)/full > $(UNIT_IDFT_DIR)/full.log || true
	$(UNIT_IDFT_GEN) --out $(UNIT_IDFT_DIR)/stalled --quick --seed 2
	$(UNIT_IDFT_TB) +dir=$(UNIT_IDFT_DIR)/stalled +stall=10 > $(UNIT_IDFT_DIR)/stalled.log || true
	$(UNIT_IDFT_GEN) --out $(UNIT_IDFT_DIR)/resets --resets --seed 3
	$(UNIT_IDFT_TB) +dir=$(UNIT_IDFT_DIR)/resets +stall=10 > $(UNIT_IDFT_DIR)/resets.log || true
	@passed=0; failed=0; for run in full stalled resets; do \
	  grep "^idft_tb" $(UNIT_IDFT_DIR)/$$run.log | sed -e "s/^idft_tb:/idft_tb $$run:/"; \
	  counts=$$(sed -n 's/^idft_tb: \([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p' $(UNIT_IDFT_DIR)/$$run.log); \
	  set -- $${counts:-0 1}; passed=$$((passed + $$1)); failed=$$((failed + $$2)); \
	  grep -q "^idft_tb: PASS" $(UNIT_IDFT_DIR)/$$run.log || [ "$$2" -gt 0 ] || failed=$$((failed + 1)); \
	done; \
	echo "unit-idft: $$passed passed, $$failed failed"; \
	test "$$failed" -eq 0

# Each fault keeps one queue of the path out of reset, and the reset run must
# fail on the count named before the first colon.
UNIT_IDFT_FAULTS := \
  "leaked:pusch_tp_path.sv:s/\.reset(reset), \.push(record_push)/.reset(1'b0), .push(record_push)/" \
  "reset:idft_reader.sv:s/\.reset     (reset),/.reset     (1'b0),/"

# The short set is run twice, the second time with one expected sample
# changed, and so is the reset run, where the changed sample is the first one
# after a reset. The testbench must count exactly one more failure in each.
unit-idft-selftest: $(UNIT_IDFT_TB)
	$(UNIT_IDFT_GEN) --out $(UNIT_IDFT_DIR)/short --quick
	$(UNIT_IDFT_GEN) --out $(UNIT_IDFT_DIR)/corrupt --quick --corrupt
	$(UNIT_IDFT_GEN) --out $(UNIT_IDFT_DIR)/resets --resets --seed 3
	$(UNIT_IDFT_GEN) --out $(UNIT_IDFT_DIR)/corrupt-resets --resets --seed 3 --corrupt
	@for run in short corrupt resets corrupt-resets; do \
	  $(UNIT_IDFT_TB) +dir=$(UNIT_IDFT_DIR)/$$run > $(UNIT_IDFT_DIR)/$$run.log || true; \
	done
	short=$$(sed -n 's/^idft_tb: [0-9]* passed, \([0-9]*\) failed$$/\1/p' $(UNIT_IDFT_DIR)/short.log); \
	corrupt=$$(sed -n 's/^idft_tb: [0-9]* passed, \([0-9]*\) failed$$/\1/p' $(UNIT_IDFT_DIR)/corrupt.log); \
	resets=$$(sed -n 's/^idft_tb: [0-9]* passed, \([0-9]*\) failed$$/\1/p' $(UNIT_IDFT_DIR)/resets.log); \
	after=$$(sed -n 's/^idft_tb: [0-9]* passed, \([0-9]*\) failed$$/\1/p' $(UNIT_IDFT_DIR)/corrupt-resets.log); \
	echo "unit-idft-selftest: $${short:-no count} failed on the short set, $${corrupt:-no count} with one sample changed"; \
	echo "unit-idft-selftest: $${resets:-no count} failed on the reset run, $${after:-no count} with one sample after a reset changed"; \
	test -n "$$short" && test -n "$$corrupt" && test -n "$$resets" && test -n "$$after" \
	  && test "$$corrupt" -eq "$$((short + 1))" && test "$$after" -eq "$$((resets + 1))"
	@index=0; for fault in $(UNIT_IDFT_FAULTS); do \
	  index=$$((index + 1)); dir=$(UNIT_IDFT_DIR)/fault$$index; rm -rf $$dir; mkdir -p $$dir/rtl; \
	  count=$${fault%%:*}; rest=$${fault#*:}; file=$${rest%%:*}; mutation=$${rest#*:}; \
	  cp rtl/idft/*.sv $$dir/rtl/; \
	  sed -e "$$mutation" rtl/idft/$$file > $$dir/rtl/$$file; \
	  if cmp -s rtl/idft/$$file $$dir/rtl/$$file; then \
	    echo "unit-idft-selftest: fault $$index ($$mutation) does not apply"; exit 1; fi; \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY --timescale 1ns/1ps -O2 \
	    -I$$dir/rtl -y $$dir/rtl -y rtl/common -Mdir $$dir/obj -o idft_tb --top-module idft_tb \
	    rtl/pusch_pkg.sv $$dir/rtl/idft_tables_pkg.sv $$dir/rtl/idft_record_pkg.sv $$dir/rtl/pusch_tp_path.sv tb/unit/idft/idft_tb.sv \
	    > $$dir/build.log 2>&1 || { echo "unit-idft-selftest: fault $$index does not build"; exit 1; }; \
	  $$dir/obj/idft_tb +dir=$(UNIT_IDFT_DIR)/resets +stall=10 > $$dir/run.log || true; \
	  counts=$$(sed -n 's/^idft_tb: \([0-9]*\) outputs in reset, \([0-9]*\) stale outputs, \([0-9]*\) aborted tokens leaked$$/\1 \2 \3/p' $$dir/run.log); \
	  set -- $$counts; \
	  case $$count in reset) found=$${1:-0};; leaked) found=$${3:-0};; esac; \
	  if grep -q "^idft_tb: FAIL" $$dir/run.log && [ "$$found" -gt 0 ]; then \
	    echo "unit-idft-selftest: fault $$index caught, $${1:-no} outputs in reset, $${2:-no} stale outputs, $${3:-no} aborted tokens leaked"; \
	  else echo "unit-idft-selftest: fault $$index ($$mutation) NOT caught"; exit 1; fi; \
	done
