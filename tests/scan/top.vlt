`verilator_config

// the twelve tiles share one model
hier_block -module "gre_tile"
