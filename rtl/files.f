rtl/top/clock_plls.sv
rtl/top/rx_phy.sv
rtl/top/tx_phy.sv
rtl/top/pusch_io.sv
rtl/top/pusch_top.sv
