# ----------------------------------------------------------------------
# finish.tcl
# Fill, final database, DEF, netlist and GDS
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spare_check.tcl]

read_views slow
read_db $build_dir/6_eco.odb

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Plain fill only. The decap cells break Metal1 spacing (M1.b) next to
# routed wires.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

filler_placement $fill_cells
global_connect
check_placement -verbose

# Spares as the ECO stage left them, listed for later metal-only changes
require_spares 6_final

# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v

set kit_dir   $::env(PDK_ROOT)/ihp-sg13g2
set lef_files [list $tech_lef $cell_lef]
set cell_gds  [list $kit_dir/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
  lappend lef_files $platform_dir/lef/$master.lef
  lappend cell_gds  $kit_dir/libs.ref/sg13g2_sram/gds/$master.gds
}

exec klayout -zz \
  -rd top=$top \
  -rd def_file=$build_dir/6_final.def \
  -rd gds_file=$build_dir/6_final.gds \
  -rd tech_file=$platform_dir/sg13g2.lyt \
  -rd map_file=$platform_dir/sg13g2.map \
  -rd lef_files=[join $lef_files] \
  -rd cell_gds=[join $cell_gds] \
  -r [file join [file dirname [info script]] stream.py] >@ stdout 2>@ stderr
