set design sdm_tile
set build_dir build/sdm_tile
set sdc_func constraints/sdm_tile.func.sdc
set sdc_shift constraints/sdm_tile.shift.sdc
set clock_port clk

# floorplan
set core_utilization 0.58
set die_aspect 2.0
set core_margin 1.08
set min_routing_layer M2
set max_routing_layer M5
set pin_layer_side M4
set pin_layer_edge M5

# west pins, south to north, at the same offsets in every tile
set west_pin_first 2.988
set west_pin_pitch 0.384
set west_pin_order {
  sym_data[0:31] - tile_id[0:3] ctl_valid ctl_class[0:1] ctl_bank ctl_acc - rst_n scan_en - clk - dec_data[0:11]
}

# north and south pins, share of the core width from the west edge
set ld_pin_span {0.05 0.20}
set ps_pin_span {0.24 0.84}
set edge_pin_pitch 0.192
set strap_clearance 0.144

# power grid
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 2.7

# scan
set scan_chains 8
set scan_strip_height 2.16

# placement
set place_density 0.66
set tap_distance 25
