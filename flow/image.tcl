# ----------------------------------------------------------------------
# image.tcl
# Layout picture of a stage database
# ----------------------------------------------------------------------

# The picture is drawn by the GUI. Without a display, Qt's offscreen
# platform serves (QT_QPA_PLATFORM=offscreen, as make image sets it).

source [file join [file dirname [info script]] settings.tcl]

set database [env_or IMAGE_DB $build_dir/4_place.odb]
set image    [env_or IMAGE_FILE [file rootname $database].png]
set width    1000

# The viewer leaves out cells narrower than a few pixels, so the picture
# is drawn large and scaled down with ImageMagick.
set drawn_width 3000
set drawn_image [file rootname $image]_full.png

read_db $database

proc save_layout_image {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # IMAGE_SPARES=1 shows the spares that a metal-only change took and
  # its new nets over the cells, with the other wires hidden.
  if {[env_or IMAGE_SPARES 0] == 1} {
    gui::set_display_controls "Nets/*" visible false
    set block [ord::get_db_block]
    set used  [odb::dbStringProperty_find $block spare_used]
    if {$used eq "NULL"} {
      error "image: the database lists no used spares"
    }
    foreach name [$used getValue] {
      gui::highlight_inst $name 0
    }
    foreach net [$block getNets] {
      if {[string match eco_m1_* [$net getName]]} {
        gui::highlight_net [$net getName] 1
      }
    }
  }
  save_image -width $::drawn_width $::drawn_image
}

gui::show save_layout_image false
exec convert $drawn_image -resize ${width}x $image
file delete $drawn_image
puts "image: $image"
