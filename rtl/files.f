rtl/pusch_pkg.sv
rtl/common/reset_sync.sv
rtl/common/sync_bit.sv
rtl/common/pulse_sync.sv
rtl/common/gray_sync.sv
rtl/common/handshake_sync.sv
rtl/common/async_fifo.sv
