# ----------------------------------------------------------------------
# finish.tcl
# Fill, final database, DEF, netlist and GDS
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spare_check.tcl]
source [file join [file dirname [info script]] stream_gds.tcl]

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

stream_gds $build_dir/6_final.def $build_dir/6_final.gds
