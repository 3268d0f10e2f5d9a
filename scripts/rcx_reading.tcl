read_lef $::env(READING_TECH_LEF)
read_def scripts/rcx_reading.def
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(READING_RULES)
write_spef $::env(READING_SPEF)
