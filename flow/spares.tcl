# ----------------------------------------------------------------------
# spares.tcl
# Spare gates and flip-flops for metal-only changes
# ----------------------------------------------------------------------

# Sourced by place.tcl after global placement and the ring clock flops,
# and ahead of scan stitching, so the spare flops join the chains and
# every spare is legalized with the rest.

set spare_pitch  200.0
set spare_gates  [dict create \
  sg13g2_inv_1   2 \
  sg13g2_nand2_1 2 \
  sg13g2_nor2_1  2 \
  sg13g2_o21ai_1 2 \
  sg13g2_a21oi_1 2 \
  sg13g2_xnor2_1 1 \
  sg13g2_mux2_1  1 \
  sg13g2_buf_4   1]
set spare_flop   sg13g2_sdfrbpq_1
set spare_flops  2
set tie_fanout   8

# ----------------------------------------------------------------------
# Group grid
# ----------------------------------------------------------------------

set spare_rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set rows_lx    [[[lindex $spare_rows 0 1] getBBox] xMin]
set rows_ux    [[[lindex $spare_rows 0 1] getBBox] xMax]
set rows_ly    [lindex $spare_rows 0 0]
set rows_uy    [[[lindex $spare_rows end 1] getBBox] yMax]
set columns    [expr {max(1, round(double($rows_ux - $rows_lx) / ($spare_pitch * $dbu)))}]
set tiers      [expr {max(1, round(double($rows_uy - $rows_ly) / ($spare_pitch * $dbu)))}]
set row_pitch  [expr {round($row_height * $dbu)}]

# A group inside the ring clock's box takes its flops on ring_clk, so a
# change in the register ring has flops of its own domain at hand.
set ring_xs [lmap inst $ring_flops {[$inst getBBox] xMin}]
set ring_ys [lmap inst $ring_flops {[$inst getBBox] yMin}]
lassign [list [tcl::mathfunc::min {*}$ring_xs] [tcl::mathfunc::min {*}$ring_ys] \
  [tcl::mathfunc::max {*}$ring_xs] [tcl::mathfunc::max {*}$ring_ys]] ring_lx ring_ly ring_ux ring_uy

set low_master  [[ord::get_db] findMaster sg13g2_tielo]
set high_master [[ord::get_db] findMaster sg13g2_tiehi]
set flop_master [[ord::get_db] findMaster $spare_flop]
set power_net   [$block findNet VDD]
set ground_net  [$block findNet VSS]

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

set group      0
set counts     [dict create]
set spare_area 0.0
for {set column 0} {$column < $columns} {incr column} {
  for {set tier 0} {$tier < $tiers} {incr tier} {
    set centre_x [expr {$rows_lx + round(($column + 0.5) * ($rows_ux - $rows_lx) / $columns)}]
    set centre_y [expr {$rows_ly + round(($tier + 0.5) * ($rows_uy - $rows_ly) / $tiers)}]
    set in_ring [expr {$centre_x >= $ring_lx && $centre_x <= $ring_ux && $centre_y >= $ring_ly && $centre_y <= $ring_uy}]
    set clock_net [$block findNet [expr {$in_ring ? "ring_clk" : "clk"}]]
    set prefix [format spare_%02d $group]

    set cells  {}
    set low    {}
    set high   {}
    dict for {name count} $spare_gates {
      set master [[ord::get_db] findMaster $name]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master ${prefix}_[regsub {^sg13g2_(.*)_[0-9]+$} $name {\1}]_$index]
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend low $iterm
          }
        }
        lappend cells $inst
      }
    }
    for {set index 0} {$index < $spare_flops} {incr index} {
      set inst [odb::dbInst_create $block $flop_master ${prefix}_flop_$index]
      [$inst findITerm CLK] connect $clock_net
      lappend low  [$inst findITerm D]
      lappend high [$inst findITerm RESET_B]
      lappend cells $inst
    }

    # Ties of at most 8 loads each, for the Liberty fanout limit
    set ties {}
    foreach {pins master pin level} [list $low $low_master L_LO low $high $high_master L_HI high] {
      for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
        set index [expr {$first / $tie_fanout}]
        set tie   [odb::dbInst_create $block $master ${prefix}_[string map {sg13g2_ {}} [$master getName]]_$index]
        set net   [odb::dbNet_create $block ${prefix}_${level}_$index]
        [$tie findITerm $pin] connect $net
        foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
          $iterm connect $net
        }
        lappend ties $tie
      }
    }
    set cells [concat $ties $cells]

    # Three rows about the centre, filled west to east
    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    set line_width [expr {$width / 3}]
    set first_row  [expr {max(0, min([llength $spare_rows] - 3, ($centre_y - $rows_ly) / $row_pitch - 1))}]
    set start_x    [expr {$rows_lx + (($centre_x - $line_width / 2 - $rows_lx) / $site) * $site}]
    set line 0
    set x    $start_x
    foreach inst $cells {
      if {$x - $start_x >= $line_width && $line < 2} {
        incr line
        set x $start_x
      }
      set row [lindex $spare_rows [expr {$first_row + $line}] 1]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus PLACED
      set master [$inst getMaster]
      incr x [$master getWidth]
      dict incr counts [expr {[$master isSequential] ? "flops" : [$master getName]}]
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }

    # Global_connect skips a dont_touch cell, so the supply pins are
    # connected here. The flops stay free, because the tree builder and
    # scan stitching must still connect their clock and scan pins.
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getSigType] {
          POWER  { $iterm connect $power_net }
          GROUND { $iterm connect $ground_net }
        }
      }
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
    }
    incr group
  }
}

# ----------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------

# Later stages compare their spares with this count of each master.
odb::dbStringProperty_create $block spare_cells [lsort -stride 2 -index 0 $counts]
puts [format "spares: %d groups on a %d x %d grid, %d cells, %.0f um2" $group $columns $tiers \
  [tcl::mathop::+ {*}[dict values $counts]] $spare_area]
