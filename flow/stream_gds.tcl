# ----------------------------------------------------------------------
# stream_gds.tcl
# GDS of a DEF merged with the kit's cell layouts
# ----------------------------------------------------------------------

proc stream_gds {def_file gds_file} {
  set kit_dir   $::env(PDK_ROOT)/ihp-sg13g2
  set lef_files [list $::tech_lef $::cell_lef]
  set cell_gds  [list $kit_dir/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
  foreach master $::sram_masters {
    lappend lef_files $::platform_dir/lef/$master.lef
    lappend cell_gds  $kit_dir/libs.ref/sg13g2_sram/gds/$master.gds
  }

  exec klayout -zz \
    -rd top=$::top \
    -rd def_file=$def_file \
    -rd gds_file=$gds_file \
    -rd tech_file=$::platform_dir/sg13g2.lyt \
    -rd map_file=$::platform_dir/sg13g2.map \
    -rd lef_files=[join $lef_files] \
    -rd cell_gds=[join $cell_gds] \
    -r [file join $::root_dir flow stream.py] >@ stdout 2>@ stderr
}
