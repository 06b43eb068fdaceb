source flow/common.tcl
read_db $out/2_floorplan.odb
read_constraints
hook pdn pre

# supplies, SRAM array included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rows and straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
foreach layer $strap_layers {
  set width [expr {[dict exists $strap_widths $layer] ? [dict get $strap_widths $layer] : $grid_width}]
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $grid_pitch -offset $grid_offset
}
add_pdn_connect -grid core -layers [list Metal1 [lindex $strap_layers 0]]
if {[llength $strap_layers] > 1} {
  add_pdn_connect -grid core -layers $strap_layers
}

# SRAM supplies are upright Metal4 pins, crossed here by Metal5
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# partitions bring their grid up to TopMetal1 pins, joined here from TopMetal2
if {[llength $block_masters]} {
  define_pdn_grid -name partition -macro -cells $block_masters -voltage_domains CORE -grid_over_boundary
  add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
hook pdn post
write_db $out/3_pdn.odb
