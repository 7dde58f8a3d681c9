rtl/sync_cell.sv
rtl/clock_gate.sv
rtl/clock_reset.sv
rtl/ring_registers.sv
rtl/config_sync.sv
rtl/status_sync.sv
rtl/ring_node.sv
tb/unit/hold_data_tb.sv
