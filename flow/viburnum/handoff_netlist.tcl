read_db $::env(HANDOFF_DB)
write_verilog $::env(HANDOFF_VERILOG)
write_verilog -include_pwr_gnd $::env(HANDOFF_VERILOG_SUPPLY)
