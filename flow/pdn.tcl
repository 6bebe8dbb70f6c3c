# ----------------------------------------------------------------------
# pdn.tcl
# Power grid of rtr_core with SRAM macro grids
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/2_floorplan.odb

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

# The SRAM array supply has no pin of its own on the block and joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# Metal1 rails run east to west and meet only the TopMetal1 straps, so
# every rail is tied up by a via stack at each crossing.
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $row_strap_width \
  -pitch $row_strap_pitch -offset $row_strap_offset
add_pdn_stripe -grid core -layer $top_supply_layer -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers [list Metal1 $top_supply_layer]
add_pdn_connect -grid core -layers [list Metal5 $top_supply_layer]

# ----------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------

# The macros bring VDD!, VDDARRAY! and VSS! up as Metal4 stripes from
# edge to edge. Dense Metal5 straps cross them and reach the TopMetal1
# straps above.
define_pdn_grid -macro -name sram -cells $sram_masters -orient {R0 MX} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $top_supply_layer]

pdngen

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
