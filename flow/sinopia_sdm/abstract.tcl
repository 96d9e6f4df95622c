source $::env(FLOW_DIR)/lib/asap7.tcl

read_db $::env(TILE_ODB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/sdm_tile.lef
