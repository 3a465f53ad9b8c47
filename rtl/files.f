rtl/pusch_pkg.sv
rtl/common/reset_sync.sv
rtl/common/sync_bit.sv
rtl/common/pulse_sync.sv
rtl/common/gray_sync.sv
rtl/common/handshake_sync.sv
rtl/common/async_fifo.sv
rtl/common/event_sync.sv
rtl/common/crc32_stream.sv
rtl/common/mult18_registered.sv
rtl/top/clock_plls.sv
rtl/top/rx_phy.sv
rtl/top/tx_phy.sv
rtl/top/pusch_io.sv
rtl/top/pusch_top.sv
+incdir+rtl/demap
rtl/demap/pusch_demapper.sv
rtl/demap/pusch_merge.sv
rtl/walker/walker_pkg.sv
rtl/walker/pusch_tables.sv
rtl/walker/pusch_walker.sv
rtl/walker/pusch_layer_demap.sv
rtl/walker/pusch_walk_top.sv
rtl/store/store_pkg.sv
rtl/store/store_memory.sv
rtl/store/store_ring.sv
rtl/store/store_write.sv
rtl/store/store_read.sv
rtl/store/pusch_store.sv
rtl/rx/pusch_rx.sv
rtl/tx/pusch_tx.sv
rtl/idft/idft_tables_pkg.sv
rtl/idft/idft_record_pkg.sv
rtl/idft/idft_fifo.sv
rtl/idft/idft_twiddle.sv
rtl/idft/idft_line_ram.sv
rtl/idft/idft_butterfly.sv
rtl/idft/idft_position.sv
rtl/idft/idft_combine.sv
rtl/idft/idft_reorder.sv
rtl/idft/idft_reader.sv
rtl/idft/pusch_tp_path.sv
rtl/ctrl/ctrl_resets.sv
rtl/ctrl/ctrl_error_log.sv
rtl/ctrl/ctrl_spi.sv
rtl/ctrl/pusch_ctrl.sv
rtl/top/pusch_core.sv
