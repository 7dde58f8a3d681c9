rtl/sync_cell.sv
rtl/config_sync.sv
tb/unit/config_sync_tb.sv
