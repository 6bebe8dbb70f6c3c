# ----------------------------------------------------------------------
# scan_replace.tcl
# Swap every flip-flop for its scan twin
# ----------------------------------------------------------------------

# Sourced by floorplan.tcl. It must run before the power grid, because
# scan_replace crashes on IHP once the grid is built.

proc count_masters {block names} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $names} {
      incr count
    }
  }
  return $count
}

set plain_flops [dict keys $scan_twins]
set scan_flops  [dict values $scan_twins]
set plain_count [count_masters $block $plain_flops]

scan_replace

set left_count  [count_masters $block $plain_flops]
set scan_count  [count_masters $block $scan_flops]
puts "scan_replace: $plain_count flops, $scan_count scan flops, $left_count left plain"
if {$left_count > 0 || $scan_count < $plain_count} {
  error "scan_replace left $left_count plain flops"
}

# Any other sequential cell would stay off the chains
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isCore] && [$master isSequential] && [$master getName] ni $scan_flops && ![string match *gcp* [$master getName]]} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
}
