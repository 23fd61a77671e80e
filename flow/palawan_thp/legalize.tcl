# buffers off the partitions
# The partitions cover 77% of the die and block every horizontal layer below M7. A buffer that repair puts on a
# straight wire over a partition is moved by detailed placement to the nearest free site, which is most often in
# a vertical channel tens of microns to the side, and the wires to it then cross the partition horizontally,
# where global routing has no capacity at all (12,259 of 14,307 overflowed gcells in a one-iteration route of
# the repaired top). Such a cell is moved up or down instead, at the same x, into the strip or spine beside the
# partition's nearer horizontal edge, before detailed placement legalizes it.
proc snap_off_partitions {} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu 1.0]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst isFixed]} {
      continue
    }
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x + $width <= $x0 || $x >= $x1 || $y + $height <= $y0 || $y >= $y1} {
        continue
      }
      set centre [expr {$y + $height / 2}]
      if {$centre - $y0 < $y1 - $centre} {
        set y [expr {$y0 - $height}]
      } else {
        set y $y1
      }
      $inst setLocation $x $y
      incr moved
      break
    }
  }
  puts "cells moved off the partitions: $moved"
}
