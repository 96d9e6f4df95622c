add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# block grid: rails, M5 straps between the macros, M6 over everything, M7 as the supply pins
define_pdn_grid -name block -pins M7
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 0.3

# M6 pitch divides the tile pitch, and one pair of straps runs along every channel
set m6_count [expr {max(1, round($tile_pitch / 5.4))}]
set m6_pitch [expr {round($tile_pitch / $m6_count * 1000) / 1000.0}]
set m6_offset [expr {fmod($tile0_y - $channel / 2 - 0.336 - $core_margin_y, $m6_pitch)}]
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
# and a pair over the middle of each sram: fed from the column's straps alone, the srams' supply
# pins dropped 11.8 mV (1.68%, limit 1.5%), mostly on the M6 straps' way across to the nearest
# M7 strap and through the few M5 stripes over the sram (so these are at half the pitch below)
set core_x [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.224 -pitch 20.0 -number_of_straps 1 \
    -offset [expr {$middle - $core_x - 0.544 - 0.112}]
}

add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
# default M6-M7 via arrays break the V6 spacing rule
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch {0.34 0.08}

# tiles: M6 straps land on their M5 supply pins
define_pdn_grid -name tile -macro -cells sdm_tile -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M5 M6}

# srams: supply rails on M4 joined by the M5 straps above them
define_pdn_grid -name sram -macro -cells fakeregfile_64x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
