`verilator_config

hier_block -module "sdm_tile"
