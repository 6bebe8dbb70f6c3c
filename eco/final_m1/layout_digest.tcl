# ----------------------------------------------------------------------
# layout_digest.tcl
# Digest of a layout's cell placement and base layers
# ----------------------------------------------------------------------

package require sha256

# Every cell, fill and spares included, with its master, location,
# orientation and status, and the die and core boxes. Equal digests mean
# the same base layers, since those follow from the cells alone.
proc layout_digest {block} {
  set lines {}
  foreach inst [$block getInsts] {
    lappend lines [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  set lines [lsort -index 0 $lines]
  set die  [$block getDieArea]
  set core [$block getCoreArea]
  lappend lines [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  lappend lines [list core [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  return [list [sha2::sha256 -hex [join $lines "\n"]] [llength [$block getInsts]]]
}
