# Power grid

source [file dirname [info script]]/load.tcl

# Connect the supplies, the SRAM array supply to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, TopMetal1 north to south as the block's supply pins
# Metal5 straps parallel to the rails leave every rail without a via, which pdngen refuses (PDN-0179),
# so the rails join TopMetal1 through via stacks and Metal5 straps run over the SRAMs only.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(GRID_TOP_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width $::env(GRID_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer $::env(GRID_TOP_LAYER) -width $::env(GRID_TOP_WIDTH) \
    -pitch $::env(GRID_TOP_PITCH) -offset [expr {$::env(GRID_TOP_PITCH) / 4}]
add_pdn_connect -grid core -layers [list Metal1 $::env(GRID_TOP_LAYER)]

# SRAM grid: Metal5 straps across the SRAMs' Metal4 supply pins
define_pdn_grid -macro -name sram -cells $sram -voltage_domains CORE
add_pdn_stripe -grid sram -layer $::env(GRID_STRAP_LAYER) -width $::env(GRID_STRAP_WIDTH) \
    -pitch $::env(GRID_STRAP_PITCH) -offset [expr {$::env(GRID_STRAP_PITCH) / 4}]
add_pdn_connect -grid sram -layers [list Metal4 $::env(GRID_STRAP_LAYER)]
add_pdn_connect -grid sram -layers [list $::env(GRID_STRAP_LAYER) $::env(GRID_TOP_LAYER)]

# Build the grid
pdngen

# Save the stage
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
puts "grid: done"
