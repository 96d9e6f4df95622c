source flow/lib/asap7.tcl

read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
