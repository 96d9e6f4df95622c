source flow/check/common.tcl

read_db [input_file HANDOFF_ODB]
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
