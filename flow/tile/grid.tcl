# Beam tile power grid: Metal1 rails, Metal4 and Metal5 straps, pins on Metal5

source $::env(FLOW_DIR)/common.tcl
load_checkpoint 2_scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's TopMetal1 straps cross the tile and land on its Metal5 pins.
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
lassign $::env(GRID_METAL4) width pitch offset
add_pdn_stripe -grid tile -layer Metal4 -width $width -pitch $pitch -offset $offset
lassign $::env(GRID_METAL5) width pitch offset
add_pdn_stripe -grid tile -layer Metal5 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
pdngen

save_checkpoint 3_grid
