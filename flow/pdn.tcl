# Power grid
source [file join [file dirname [info script]] common.tcl]
load_hooks pdn
load_stage 2_floorplan.odb

# supply connections, cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
hook global_connections
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, straps and the level's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $::flow(pdn_pins)
add_pdn_stripe -grid core -layer Metal1 -width $::flow(pdn_rail_width) -followpins
lassign $::flow(pdn_strap) strap_layer strap_width strap_pitch strap_offset
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -starts_with $::flow(pdn_starts_with) -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]
hook core_grid

# macros
hook macro_grids

pdngen -failed_via_report $::build_dir/3_pdn.failed_vias.rpt
check_power_grid -net VDD
check_power_grid -net VSS

stage_report 3_pdn
save_stage 3_pdn.odb
