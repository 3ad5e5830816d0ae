# Power grid: met1 rails, met4 and met5 straps, SRAM supplies joined from met5

source flow/settings.tcl
source flow/common.tcl
read_stage floorplan

# Supplies of cells, taps and SRAMs
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# The SoC's met5 straps meet the block on its east and west edges, so the horizontal
# met5 straps run to the die edge and end in pins there.
define_pdn_grid -name core_grid -voltage_domains Core -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap_width_met4 -pitch $strap_pitch_met4 \
  -offset [expr {$strap_pitch_met4 / 2}]
add_pdn_stripe -grid core_grid -layer met5 -width $strap_width_met5 -pitch $strap_pitch_met5 \
  -offset [expr {$strap_pitch_met5 / 2}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Each SRAM's vccd1 and vssd1 rise on met4 at its left and right edges, under the met5
# straps that cross it
define_pdn_grid -name sram_grid -voltage_domains Core -macro -cells $sram_master \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo" -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

check_power_grid -net $power_net
check_power_grid -net $ground_net

write_stage pdn
