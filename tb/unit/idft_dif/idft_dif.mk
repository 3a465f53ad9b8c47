UNIT_IDFT_DIF_DIR  := build/unit/idft_dif
UNIT_IDFT_DIF_TB   := $(UNIT_IDFT_DIF_DIR)/obj/idft_tb
UNIT_IDFT_DIF_GEN  := PYTHONPATH=. $(PYTHON) tb/unit/idft_dif/gen_idft.py
UNIT_IDFT_DIF_JOBS ?= 4

# Runs and their output stall in percent of cycles. Latency and period are
# checked only where the output is always ready.
UNIT_IDFT_DIF_RUNS := alone:0 period:0 orders:0 slot:0 cuts:0 stalled:10
UNIT_IDFT_DIF_CHECKS := values latency bound period overflow protocol resets

.PHONY: unit-idft_dif unit-idft_dif-runs unit-idft_dif-selftest unit-idft_dif-rules unit-idft_dif-rules-selftest \
        unit-idft_dif-powerup

$(UNIT_IDFT_DIF_TB): tb/unit/idft_dif/idft_tb.sv rtl/pusch_pkg.sv $(wildcard rtl/idft_dif/*.sv rtl/idft_dif/*.svh rtl/common/*.sv)
	mkdir -p $(UNIT_IDFT_DIF_DIR)
	verilator --binary --timing -j $(UNIT_IDFT_DIF_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY --timescale 1ns/1ps -O2 -Irtl/idft_dif \
	  -y rtl/idft_dif -y rtl/common -Mdir $(UNIT_IDFT_DIF_DIR)/obj -o idft_tb --top-module idft_tb \
	  rtl/pusch_pkg.sv $(filter %_pkg.sv,$(wildcard rtl/idft_dif/*.sv)) $(filter %_tables.sv,$(wildcard rtl/idft_dif/*.sv)) tb/unit/idft_dif/idft_tb.sv \
	  > $(UNIT_IDFT_DIF_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(UNIT_IDFT_DIF_DIR)/build.log; exit 1; }

# The self-tests run even when a run fails, and all must pass.
unit-idft_dif: $(UNIT_IDFT_DIF_TB)
	@status=0; $(MAKE) --no-print-directory unit-idft_dif-runs || status=1; \
	$(MAKE) --no-print-directory unit-idft_dif-selftest || status=1; \
	$(MAKE) --no-print-directory unit-idft_dif-rules-selftest || status=1; \
	exit $$status

# A run without its PASS line fails, whatever its counts say.
unit-idft_dif-runs: $(UNIT_IDFT_DIF_TB)
	@for run in $(UNIT_IDFT_DIF_RUNS); do echo "$${run%%:*} $${run#*:}"; done \
	  | xargs -P $(UNIT_IDFT_DIF_JOBS) -L 1 sh -c '$(UNIT_IDFT_DIF_GEN) $$0 --out $(UNIT_IDFT_DIF_DIR)/$$0 > $(UNIT_IDFT_DIF_DIR)/$$0.gen.log 2>&1 \
	      && $(UNIT_IDFT_DIF_TB) +dir=$(UNIT_IDFT_DIF_DIR)/$$0 +stall=$$1 > $(UNIT_IDFT_DIF_DIR)/$$0.log 2>&1; true'
	@missed=0; for run in $(UNIT_IDFT_DIF_RUNS); do \
	  run=$${run%%:*}; \
	  if ! grep -q "^gen_idft:" $(UNIT_IDFT_DIF_DIR)/$$run.gen.log; then \
	    echo "idft_tb $$run: the generator failed"; tail -n 5 $(UNIT_IDFT_DIF_DIR)/$$run.gen.log; missed=$$((missed + 1)); continue; fi; \
	  grep "^idft_tb: check\|^idft_tb: worst" $(UNIT_IDFT_DIF_DIR)/$$run.log | sed -e "s/^idft_tb:/idft_tb $$run:/" || true; \
	  grep -m 3 "%Error\|%Fatal" $(UNIT_IDFT_DIF_DIR)/$$run.log | sed -e "s/^/idft_tb $$run: /" || true; \
	  if grep -q "^idft_tb: PASS" $(UNIT_IDFT_DIF_DIR)/$$run.log; then echo "idft_tb $$run: PASS"; \
	  else echo "idft_tb $$run: FAIL"; missed=$$((missed + 1)); fi; \
	done; \
	echo "unit-idft_dif: $$missed of $(words $(UNIT_IDFT_DIF_RUNS)) runs failed"; \
	unrun=0; for check in $(UNIT_IDFT_DIF_CHECKS); do \
	  grep -qs "^idft_tb: check $$check \(PASS\|FAIL\)" $(foreach run,$(UNIT_IDFT_DIF_RUNS),$(UNIT_IDFT_DIF_DIR)/$(firstword $(subst :, ,$(run))).log) \
	    || { echo "unit-idft_dif: check $$check was not run in any run"; unrun=$$((unrun + 1)); }; \
	done; \
	test "$$missed" -eq 0 && test "$$unrun" -eq 0

# The self-test runs the testbench on a stand-in that replays the expected
# output at the expected latency, so it needs no RTL. The clean replay must
# pass, and under each planted fault the check named before the colon must
# fail more often than in the same run without the fault.
UNIT_IDFT_DIF_REPLAY := $(UNIT_IDFT_DIF_DIR)/replay/idft_tb
UNIT_IDFT_DIF_FAULTS := values:value:0 latency:delay:0 bound:delay:0 protocol:hold:10 protocol:reset:0 overflow:overflow:0

$(UNIT_IDFT_DIF_REPLAY): tb/unit/idft_dif/idft_tb.sv tb/unit/idft_dif/idft_replay.sv rtl/pusch_pkg.sv
	mkdir -p $(UNIT_IDFT_DIF_DIR)
	verilator --binary --timing -j $(UNIT_IDFT_DIF_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY --timescale 1ns/1ps -O2 -DREPLAY \
	  -Mdir $(UNIT_IDFT_DIF_DIR)/replay -o idft_tb --top-module idft_tb \
	  rtl/pusch_pkg.sv tb/unit/idft_dif/idft_replay.sv tb/unit/idft_dif/idft_tb.sv > $(UNIT_IDFT_DIF_DIR)/replay.log 2>&1 \
	  || { tail -n 30 $(UNIT_IDFT_DIF_DIR)/replay.log; exit 1; }

unit-idft_dif-selftest: $(UNIT_IDFT_DIF_REPLAY)
	@$(UNIT_IDFT_DIF_GEN) selftest --out $(UNIT_IDFT_DIF_DIR)/selftest > $(UNIT_IDFT_DIF_DIR)/selftest.gen.log
	@rm -f $(UNIT_IDFT_DIF_DIR)/selftest-*.log
	@for stall in 0 10; do \
	  $(UNIT_IDFT_DIF_REPLAY) +dir=$(UNIT_IDFT_DIF_DIR)/selftest +stall=$$stall > $(UNIT_IDFT_DIF_DIR)/selftest-clean$$stall.log 2>&1 || true; \
	done
	@caught=0; missed=0; \
	if grep -q "^idft_tb: PASS" $(UNIT_IDFT_DIF_DIR)/selftest-clean0.log; then \
	  echo "unit-idft_dif-selftest: the replayed expected output passes"; \
	else \
	  echo "unit-idft_dif-selftest: the replayed expected output FAILS"; grep "^idft_tb" $(UNIT_IDFT_DIF_DIR)/selftest-clean0.log | head -20; \
	  missed=$$((missed + 1)); \
	fi; \
	for fault in $(UNIT_IDFT_DIF_FAULTS); do \
	  check=$${fault%%:*}; rest=$${fault#*:}; name=$${rest%%:*}; stall=$${rest#*:}; \
	  log=$(UNIT_IDFT_DIF_DIR)/selftest-$$name.log; \
	  [ -f $$log ] || { $(UNIT_IDFT_DIF_REPLAY) +dir=$(UNIT_IDFT_DIF_DIR)/selftest +stall=$$stall +fault=$$name > $$log 2>&1 || true; }; \
	  before=$$(sed -n "s/^idft_tb: check $$check [A-Za-z ]*, \([0-9]*\) failed of [0-9]*$$/\1/p" $(UNIT_IDFT_DIF_DIR)/selftest-clean$$stall.log); \
	  after=$$(sed -n "s/^idft_tb: check $$check [A-Za-z ]*, \([0-9]*\) failed of [0-9]*$$/\1/p" $$log); \
	  if [ -n "$$before" ] && [ -n "$$after" ] && [ "$$after" -gt "$$before" ] && grep -q "^idft_tb: FAIL" $$log; then \
	    echo "unit-idft_dif-selftest: fault $$name caught by check $$check ($$before failed without it, $$after with it)"; \
	    caught=$$((caught + 1)); \
	  else \
	    echo "unit-idft_dif-selftest: fault $$name NOT caught by check $$check ($${before:-no count} without it, $${after:-no count} with it)"; \
	    missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "unit-idft_dif-selftest: $$caught caught, $$missed missed"; \
	test "$$missed" -eq 0

# RUNS FROM CHOSEN POWER-UP STATES
# Arguments: the target's name, its runs as name:stall, the power-up states
# as name:mode:seed (Verilator's rand+reset mode and seed) and the folder.
# A run passes only with its PASS line and no simulation error in its log.
define UNIT_IDFT_DIF_STATE_RUNS
	@rm -rf $(UNIT_IDFT_DIF_DIR)/$(4); mkdir -p $(UNIT_IDFT_DIF_DIR)/$(4)
	@for run in $(2); do run=$${run%%:*}; \
	  $(UNIT_IDFT_DIF_GEN) $$run --out $(UNIT_IDFT_DIF_DIR)/$(4)/$$run > $(UNIT_IDFT_DIF_DIR)/$(4)/$$run.gen.log 2>&1 \
	    || { echo "idft_tb $$run: the generator failed"; tail -n 5 $(UNIT_IDFT_DIF_DIR)/$(4)/$$run.gen.log; }; \
	done
	@for run in $(2); do for state in $(3); do echo "$$run:$$state" | tr : ' '; done; done \
	  | xargs -P $(UNIT_IDFT_DIF_JOBS) -L 1 sh -c 'test -f $(UNIT_IDFT_DIF_DIR)/$(4)/$$0/stimulus.txt \
	      && $(UNIT_IDFT_DIF_TB) +dir=$(UNIT_IDFT_DIF_DIR)/$(4)/$$0 +stall=$$1 +verilator+rand+reset+$$3 +verilator+seed+$$4 \
	         > $(UNIT_IDFT_DIF_DIR)/$(4)/$$0-$$2.log 2>&1; true'
	@missed=0; total=0; for run in $(2); do run=$${run%%:*}; for state in $(3); do \
	  state=$${state%%:*}; log=$(UNIT_IDFT_DIF_DIR)/$(4)/$$run-$$state.log; total=$$((total + 1)); \
	  if grep -qs "^idft_tb: PASS" $$log && ! grep -qs "%Error\|%Fatal" $$log; then \
	    echo "idft_tb $$run $$state: PASS"; \
	  else \
	    echo "idft_tb $$run $$state: FAIL"; \
	    grep -s -m 3 "^idft_tb: cycle" $$log | sed -e "s/^idft_tb:/idft_tb $$run $$state:/" || true; \
	    grep -s "%Error\|%Fatal" $$log | grep -v "idft_tb\.sv" | head -n 1 | sed -e "s/^/idft_tb $$run $$state: /" || true; \
	    missed=$$((missed + 1)); \
	  fi; \
	done; done; \
	echo "$(1): $$missed of $$total runs failed"; \
	test "$$missed" -eq 0
endef

# RULE RUNS
# Each holds the path to one rule of the design note on cut-short and lost
# transforms or on the slot start, from a zero power-up state and three
# random ones. They stay out of unit-idft_dif.
UNIT_IDFT_DIF_RULES       := after_cuts:0 window_stall:0 cut_by_frame:0 cut_by_token:0 left_open:0 \
                             cut_start:0 lost_start:0 flushed_twiddles:0 cut_last_group:0
UNIT_IDFT_DIF_RULE_STATES := zero:0:1 random1:2:1 random2:2:2 random3:2:3

unit-idft_dif-rules: $(UNIT_IDFT_DIF_TB)
	$(call UNIT_IDFT_DIF_STATE_RUNS,unit-idft_dif-rules,$(UNIT_IDFT_DIF_RULES),$(UNIT_IDFT_DIF_RULE_STATES),rules)

# The six runs of unit-idft_dif from an all-ones power-up state and two
# random ones.
UNIT_IDFT_DIF_POWERUP_STATES := ones:1:1 random1:2:1 random2:2:2

unit-idft_dif-powerup: $(UNIT_IDFT_DIF_TB)
	$(call UNIT_IDFT_DIF_STATE_RUNS,unit-idft_dif-powerup,$(UNIT_IDFT_DIF_RUNS),$(UNIT_IDFT_DIF_POWERUP_STATES),powerup)

# The checks of a frame that may be lost and of the verdict rule get planted
# faults of their own on the replay. Each fault of the first list must fail
# the check before its colon more often than the clean replay. The second
# list loses a frame as the design note allows (its samples gone, its token
# bad, one overflow pulse) and must pass.
UNIT_IDFT_DIF_RULE_FAULTS  := values:lost_good values:partial values:other_bad values:own_good values:later_bad
UNIT_IDFT_DIF_RULE_ALLOWED := lost

unit-idft_dif-rules-selftest: $(UNIT_IDFT_DIF_REPLAY)
	@$(UNIT_IDFT_DIF_GEN) selftest_rules --out $(UNIT_IDFT_DIF_DIR)/selftest_rules > $(UNIT_IDFT_DIF_DIR)/selftest_rules.gen.log
	@rm -f $(UNIT_IDFT_DIF_DIR)/selftest_rules-*.log
	@for fault in none $(UNIT_IDFT_DIF_RULE_ALLOWED) $(foreach fault,$(UNIT_IDFT_DIF_RULE_FAULTS),$(lastword $(subst :, ,$(fault)))); do \
	  $(UNIT_IDFT_DIF_REPLAY) +dir=$(UNIT_IDFT_DIF_DIR)/selftest_rules +stall=0 +fault=$$fault \
	    > $(UNIT_IDFT_DIF_DIR)/selftest_rules-$$fault.log 2>&1 || true; \
	done
	@caught=0; missed=0; \
	for fault in none $(UNIT_IDFT_DIF_RULE_ALLOWED); do \
	  if grep -q "^idft_tb: PASS" $(UNIT_IDFT_DIF_DIR)/selftest_rules-$$fault.log; then \
	    echo "unit-idft_dif-rules-selftest: $$fault passes"; \
	  else \
	    echo "unit-idft_dif-rules-selftest: $$fault FAILS"; grep "^idft_tb" $(UNIT_IDFT_DIF_DIR)/selftest_rules-$$fault.log | head -10; \
	    missed=$$((missed + 1)); \
	  fi; \
	done; \
	grep -q "^idft_tb: 1 losable frames lost" $(UNIT_IDFT_DIF_DIR)/selftest_rules-lost.log \
	  || { echo "unit-idft_dif-rules-selftest: fault lost did not lose a frame"; missed=$$((missed + 1)); }; \
	for fault in $(UNIT_IDFT_DIF_RULE_FAULTS); do \
	  check=$${fault%%:*}; name=$${fault#*:}; log=$(UNIT_IDFT_DIF_DIR)/selftest_rules-$$name.log; \
	  before=$$(sed -n "s/^idft_tb: check $$check [A-Za-z ]*, \([0-9]*\) failed of [0-9]*$$/\1/p" $(UNIT_IDFT_DIF_DIR)/selftest_rules-none.log); \
	  after=$$(sed -n "s/^idft_tb: check $$check [A-Za-z ]*, \([0-9]*\) failed of [0-9]*$$/\1/p" $$log); \
	  if [ -n "$$before" ] && [ -n "$$after" ] && [ "$$after" -gt "$$before" ] && grep -q "^idft_tb: FAIL" $$log; then \
	    echo "unit-idft_dif-rules-selftest: fault $$name caught by check $$check ($$before failed without it, $$after with it)"; \
	    caught=$$((caught + 1)); \
	  else \
	    echo "unit-idft_dif-rules-selftest: fault $$name NOT caught by check $$check ($${before:-no count} without it, $${after:-no count} with it)"; \
	    missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "unit-idft_dif-rules-selftest: $$caught caught, $$missed missed"; \
	test "$$missed" -eq 0
