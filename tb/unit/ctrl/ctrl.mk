UNIT_CTRL_DIR := build/ctrl/unit
UNIT_CTRL_SRC := rtl/pusch_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/pulse_sync.sv \
  rtl/common/gray_sync.sv rtl/common/handshake_sync.sv rtl/common/async_fifo.sv \
  rtl/ctrl/ctrl_resets.sv rtl/ctrl/ctrl_error_log.sv rtl/ctrl/ctrl_spi.sv rtl/ctrl/pusch_ctrl.sv \
  tb/unit/ctrl/ctrl_tb.sv

# Testbench style: initialized variables, blocking updates and run-time delays
UNIT_CTRL_WAIVERS := -Wno-DECLFILENAME -Wno-PROCASSINIT -Wno-BLKSEQ -Wno-ZERODLY -Wno-UNUSEDSIGNAL

.PHONY: unit-ctrl unit-ctrl-verilator unit-ctrl-icarus

unit-ctrl: unit-ctrl-verilator unit-ctrl-icarus

unit-ctrl-verilator:
	mkdir -p $(UNIT_CTRL_DIR)
	verilator --binary --timing --assert -Wall $(UNIT_CTRL_WAIVERS) --timescale 1ns/1ps flow/lint.vlt \
	  -Mdir $(UNIT_CTRL_DIR)/obj -o ctrl_tb --top-module ctrl_tb $(UNIT_CTRL_SRC) > $(UNIT_CTRL_DIR)/build.log
	$(UNIT_CTRL_DIR)/obj/ctrl_tb $(UNIT_CTRL_ARGS) > $(UNIT_CTRL_DIR)/verilator.log || true
	@cat $(UNIT_CTRL_DIR)/verilator.log
	@grep -q "^unit-ctrl: PASS" $(UNIT_CTRL_DIR)/verilator.log

# Four-state run, which also checks that no output is unknown after reset
unit-ctrl-icarus:
	mkdir -p $(UNIT_CTRL_DIR)
	iverilog -g2012 -o $(UNIT_CTRL_DIR)/ctrl_tb.vvp -s ctrl_tb $(UNIT_CTRL_SRC) 2> $(UNIT_CTRL_DIR)/icarus-build.log
	vvp -n $(UNIT_CTRL_DIR)/ctrl_tb.vvp $(UNIT_CTRL_ARGS) > $(UNIT_CTRL_DIR)/icarus.log || true
	@tail -n 3 $(UNIT_CTRL_DIR)/icarus.log
	@grep -q "^unit-ctrl: PASS" $(UNIT_CTRL_DIR)/icarus.log
