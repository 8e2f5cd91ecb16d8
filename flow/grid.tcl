source [file join [file dirname [info script]] setup.tcl]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
lassign $supply_layers ring_vertical ring_horizontal
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers $supply_layers -widths $core_ring_width -spacings $core_ring_spacing \
  -core_offsets $core_ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer [lindex $signal_layers 0] -width $rail_width -followpins -extend_to_core_ring
foreach strap [list $mesh_vertical $mesh_horizontal] {
  lassign $strap layer width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -extend_to_core_ring
}
add_pdn_connect -grid core -layers [list [lindex $signal_layers 0] $ring_vertical]
add_pdn_connect -grid core -layers $supply_layers

# The srams block Metal1 to Metal4 and bring their supplies up on Metal4, so Metal5 straps cross those pins
# and join the TopMetal1 straps above.
lassign $sram_strap layer width pitch offset
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer $layer -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers [list Metal4 $layer]
add_pdn_connect -grid sram -layers [list $layer $ring_vertical]

pdngen

run_hook grid
save_stage grid
