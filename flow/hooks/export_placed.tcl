read_db $::env(PLACED_DB)
write_def $::env(PLACED_DIR)/placed.def
write_verilog $::env(PLACED_DIR)/placed.v
