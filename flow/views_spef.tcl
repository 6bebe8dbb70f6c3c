# ----------------------------------------------------------------------
# views_spef.tcl
# Hand-off SPEF of one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set corner [env_or CORNER ""]
if {$corner ni [dict keys $corner_libs]} {
  error "views_spef: CORNER must be one of [dict keys $corner_libs], not \"$corner\""
}

read_views $corner
read_db $build_dir/6_final.odb

set block     [ord::get_db_block]
set views_dir $build_dir/views
file mkdir $views_dir

proc read_text {path} {
  set input [open $path]
  set text  [read $input]
  close $input
  return $text
}

proc elapsed {start} {
  return [format "%.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# ----------------------------------------------------------------------
# Corner rules
# ----------------------------------------------------------------------

# The kit gives OpenRCX its nominal pattern rules, which sign-off uses,
# and maximum and minimum sets derived from Magic. The derived sets put
# 0.46 fF/um of coupling between minimum-spaced Metal2 wires, four times
# the nominal set's 0.117, so their capacitance is not taken. Their
# resistance is: every resistance of the nominal set is scaled, layer by
# layer, to the corner set's, and ground and coupling capacitance are
# scaled as sign-off scales them.
set kit_rules_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
set nominal_rules     $platform_dir/IHP_rcx_patterns.rules
set corner_rules      [dict create slow $kit_rules_dir/ihp-sg13g2.max.magic.rules \
                                   fast $kit_rules_dir/ihp-sg13g2.min.magic.rules]
set capacitance_scale [dict create slow 1.12 fast 0.88]

set number {[-+0-9.eE]+}
set row    "^($number) ($number) ($number) ($number)\$"

# Resistance per um of each layer, from its first RESOVER row
proc layer_resistance {rules} {
  set resistance [dict create]
  set layer ""
  foreach line [split [read_text $rules] \n] {
    if {[regexp {^Metal (\d+) RESOVER 0$} $line -> layer]} {
      continue
    }
    if {$layer ne "" && [regexp $::row $line -> - - - value]} {
      dict set resistance $layer $value
      set layer ""
    }
  }
  return $resistance
}

set nominal_resistance [layer_resistance $nominal_rules]
set corner_resistance  [layer_resistance [dict get $corner_rules $corner]]
if {[lsort [dict keys $nominal_resistance]] ne [lsort [dict keys $corner_resistance]]
    || [dict size $nominal_resistance] == 0} {
  error "views_spef: the nominal and $corner rules name different layers"
}
set resistance_scale [dict map {layer value} $nominal_resistance {
  expr {[dict get $corner_resistance $layer] / $value}
}]

set rules_file $build_dir/views_rules_$corner.rules
set rules  {}
set layer  ""
set scaled 0
foreach line [split [read_text $nominal_rules] \n] {
  regexp {^Metal (\d+) } $line -> layer
  if {$layer ne "" && [regexp $row $line -> distance coupling fringe resistance]} {
    set resistance [expr {$resistance * [dict get $resistance_scale $layer]}]
    set line "$distance $coupling $fringe [format %.6g $resistance]"
    incr scaled
  }
  lappend rules $line
}
set output [open $rules_file w]
puts -nonewline $output [join $rules \n]
close $output

set factors [lmap {layer value} $resistance_scale {format "layer %s %.3f" $layer $value}]
puts "views_spef: $corner resistance scale [join $factors {, }], $scaled rows"

# ----------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------

set start [clock milliseconds]

set scale     [dict get $capacitance_scale $corner]
set spef_file $views_dir/${top}_$corner.spef
file delete $spef_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_file
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $spef_file
file delete $rules_file

# SPEF check
# Every routed signal net of the database has its own parasitics.
set routed_count 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed_count
  }
}
if {![file exists $spef_file]} {
  error "views_spef: no SPEF written for the $corner corner"
}
lassign [exec awk {
  /^\*D_NET/ {count++; total += $3}
  /^\*RES/   {res = 1; next}
  /^\*END/   {res = 0}
  res && NF == 4 {ohms += $4}
  END {printf "%d %.3f %.0f", count, total, ohms}
} $spef_file] spef_count capacitance_total resistance_total
if {$routed_count == 0 || $spef_count < $routed_count} {
  error "views_spef: [file tail $spef_file] holds $spef_count nets, the database $routed_count routed nets"
}
puts "views_spef: $corner SPEF $spef_count nets, capacitance scale $scale, total $capacitance_total pF and $resistance_total ohm, [elapsed $start]"
