tests/unit/adapter_cells.sv
rtl/ingot_clock_gate.sv
rtl/ingot_sync.sv
rtl/ingot_reset_sync.sv
rtl/ingot_async_fifo.sv
rtl/ingot_rx_adapter.sv
rtl/ingot_tx_adapter.sv
tests/unit/adapter_tb.sv
