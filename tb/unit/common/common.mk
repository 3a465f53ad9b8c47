UNIT_COMMON_DIR := build/unit/common
UNIT_COMMON_RTL := rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/async_fifo.sv
UNIT_COMMON_TB  := tb/unit/common/async_fifo_tb.sv

# Clock pairs (half periods in ns) and seeds: rx to walk, ctrl to tx, tx to sck
UNIT_COMMON_RUNS := \
  "+write_half=3.617 +read_half=5.425 +seed=1" \
  "+write_half=8.138 +read_half=3.617 +seed=2" \
  "+write_half=3.617 +read_half=16.67 +seed=3 +cycles=60000"

# Each FIFO is built twice: with the LUT RAM read into one head register (0)
# and with the block RAM read through its output register and prefetch (1).
UNIT_COMMON_MODES := 0 1

# Two more builds have the 1,024 and 2,048 entries and the DP16KD that
# synthesis places, with the testbench's EBR model. SYNTHESIS leaves out the
# FIFO's own checks. Each fault puts read address bit 1 on the EBR's bit 0.
UNIT_COMMON_PLACED        := -DSYNTHESIS -GOUTPUT_REGISTER=1 tb/top/gate_cells.sv
UNIT_COMMON_PLACED_DEPTHS := 10 11
UNIT_COMMON_PLACED_FAULT_10 := s/{read_address, 4'b0000}/{read_address[9:1], read_address[1], 4'b0000}/
UNIT_COMMON_PLACED_FAULT_11 := s/{read_address, 3'b000}/{read_address[10:1], read_address[1], 3'b000}/

# The first two clock pairs only. With the slow read clock, resets empty so
# many of the entries that the reads fall below the testbench's floor.
UNIT_COMMON_PLACED_RUNS := \
  "+write_half=3.617 +read_half=5.425 +seed=1" \
  "+write_half=8.138 +read_half=3.617 +seed=2"

# Each mutant breaks the FIFO in one way that the testbench must catch. They
# are built with SYNTHESIS defined, which leaves out the FIFO's own checks.
# The last four break the read side: the fetch count crossing in place of the
# pop count, a fetch only with a free register left before the pop, a word
# taken a stage early, and head registers that a clear leaves valid.
UNIT_COMMON_MUTANTS := \
  "s/full         = write_blocked || write_reset || write_peer_reset;/full         = write_blocked;/" \
  "s/empty      = !word_shown || read_reset || read_peer_reset;/empty      = !word_shown;/" \
  "s/\.reset_in (read_reset),/.reset_in (1'b0),/" \
  "s/if (write_accept) memory/if (write_enable) memory/" \
  "s/read_gray          <= popped_gray_now;/read_gray          <= read_gray_now;/" \
  "s/(!outstanding_full || pop);/!outstanding_full;/" \
  "s/if (fetched\[READ_STAGES\] \&\& write_slot/if (fetched[READ_STAGES-1] \&\& write_slot/" \
  "s/held_count <= '0;/held_count <= held_count;/"

# Mutants run on the prefetch build
UNIT_COMMON_PREFETCH_MUTANTS := 5 6 7 8

# A write refused as full lands on the entry of the oldest word not yet
# popped, which is usually in a head register already. Mutant 4 therefore
# runs with the slow read clock, so the FIFO fills before the first fetch.
UNIT_COMMON_SLOW_MUTANTS := 4

# The first two again with the FIFO's checks, which must stop the run
UNIT_COMMON_CHECK_MUTANTS := 1 2

# Testbench style: initialized variables, blocking updates of counters and
# run-time clock periods
UNIT_COMMON_WAIVERS := -Wno-DECLFILENAME -Wno-PROCASSINIT -Wno-BLKSEQ -Wno-ZERODLY

.PHONY: unit-common unit-common-fifo unit-common-placed unit-common-mutants

unit-common: unit-common-fifo unit-common-placed unit-common-mutants

unit-common-fifo:
	@for mode in $(UNIT_COMMON_MODES); do \
	  dir=$(UNIT_COMMON_DIR)/fifo$$mode; mkdir -p $$dir; \
	  verilator --binary --timing -Wall $(UNIT_COMMON_WAIVERS) --timescale 1ns/1ps -Mdir $$dir \
	    -GOUTPUT_REGISTER=$$mode -o async_fifo_tb --top-module async_fifo_tb $(UNIT_COMMON_RTL) $(UNIT_COMMON_TB) \
	    > $$dir/build.log || { cat $$dir/build.log; echo "unit-common: build $$mode failed"; exit 1; }; \
	  run=0; for args in $(UNIT_COMMON_RUNS); do \
	    run=$$((run + 1)); \
	    echo "unit-common: OUTPUT_REGISTER=$$mode run $$run"; \
	    $$dir/async_fifo_tb $$args | tee $$dir/run$$run.log; \
	    grep -q "^async_fifo_tb: PASS" $$dir/run$$run.log || { echo "unit-common: mode $$mode run $$run failed"; exit 1; }; \
	  done; \
	done

# Each placed build runs once as it is and once with its fault.
unit-common-placed:
	@for depth in $(UNIT_COMMON_PLACED_DEPTHS); do \
	  dir=$(UNIT_COMMON_DIR)/placed$$depth; mkdir -p $$dir; \
	  case $$depth in 10) fault="$(UNIT_COMMON_PLACED_FAULT_10)";; *) fault="$(UNIT_COMMON_PLACED_FAULT_11)";; esac; \
	  sed -e "$$fault" rtl/common/async_fifo.sv > $$dir/async_fifo_fault.sv; \
	  if cmp -s rtl/common/async_fifo.sv $$dir/async_fifo_fault.sv; then \
	    echo "unit-common: the placed fault of depth $$depth does not apply"; exit 1; fi; \
	  for build in good fault; do \
	    source=rtl/common/async_fifo.sv; [ $$build = fault ] && source=$$dir/async_fifo_fault.sv; \
	    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps $(UNIT_COMMON_PLACED) \
	      -GDEPTH_LOG2=$$depth -Mdir $$dir/$$build -o async_fifo_tb --top-module async_fifo_tb \
	      rtl/common/reset_sync.sv rtl/common/sync_bit.sv $$source $(UNIT_COMMON_TB) > $$dir/$$build.build.log 2>&1 \
	      || { tail -20 $$dir/$$build.build.log; echo "unit-common: placed build $$build of depth $$depth failed"; exit 1; }; \
	  done; \
	  run=0; for args in $(UNIT_COMMON_PLACED_RUNS); do \
	    run=$$((run + 1)); \
	    echo "unit-common: placed EBR, DEPTH_LOG2=$$depth, run $$run"; \
	    $$dir/good/async_fifo_tb $$args | grep "^async_fifo_tb" | tee $$dir/run$$run.log; \
	    grep -q "^async_fifo_tb: PASS" $$dir/run$$run.log || { echo "unit-common: placed run $$run of depth $$depth failed"; exit 1; }; \
	  done; \
	  $$dir/fault/async_fifo_tb +seed=1 +cycles=40000 > $$dir/fault.run.log 2>&1 || true; \
	  if grep -q "^async_fifo_tb: FAIL" $$dir/fault.run.log; then \
	    echo "unit-common: placed fault of depth $$depth caught: $$(grep -m1 ERROR $$dir/fault.run.log)"; \
	  else echo "unit-common: placed fault of depth $$depth ($$fault) NOT caught"; exit 1; fi; \
	done

unit-common-mutants:
	@index=0; for mutation in $(UNIT_COMMON_MUTANTS); do \
	  index=$$((index + 1)); dir=$(UNIT_COMMON_DIR)/mutant$$index; mkdir -p $$dir; \
	  sed -e "$$mutation" rtl/common/async_fifo.sv > $$dir/async_fifo.sv; \
	  if cmp -s rtl/common/async_fifo.sv $$dir/async_fifo.sv; then \
	    echo "unit-common: mutant $$index ($$mutation) does not apply"; exit 1; fi; \
	  mode=0; if echo " $(UNIT_COMMON_PREFETCH_MUTANTS) " | grep -q " $$index "; then mode=1; fi; \
	  clocks=; if echo " $(UNIT_COMMON_SLOW_MUTANTS) " | grep -q " $$index "; then clocks="+write_half=3.617 +read_half=16.67"; fi; \
	  for checks in testbench fifo; do \
	    if [ $$checks = fifo ] && ! echo " $(UNIT_COMMON_CHECK_MUTANTS) " | grep -q " $$index "; then continue; fi; \
	    if [ $$checks = testbench ]; then define=-DSYNTHESIS; pattern="^async_fifo_tb: FAIL"; shown="ERROR"; \
	    else define=; pattern="async_fifo: "; shown="$$pattern"; fi; \
	    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps $$define -GOUTPUT_REGISTER=$$mode \
	      -Mdir $$dir/$$checks -o async_fifo_tb \
	      --top-module async_fifo_tb rtl/common/reset_sync.sv rtl/common/sync_bit.sv $$dir/async_fifo.sv \
	      $(UNIT_COMMON_TB) > $$dir/$$checks.build.log 2>&1 \
	      || { echo "unit-common: mutant $$index does not build"; exit 1; }; \
	    $$dir/$$checks/async_fifo_tb $$clocks +seed=1 +cycles=40000 > $$dir/$$checks.run.log 2>&1 || true; \
	    if grep -q "$$pattern" $$dir/$$checks.run.log; then \
	      echo "unit-common: mutant $$index caught by the $$checks checks: $$(grep -m1 "$$shown" $$dir/$$checks.run.log)"; \
	    else echo "unit-common: mutant $$index ($$mutation) NOT caught by the $$checks checks"; exit 1; fi; \
	  done; \
	done
