# V1 corner spacing, shared by the final stage and the top's ECO route
# The router holds V1 cuts 18 nm apart, and the PDK asks 23 nm corner to corner between cuts with an M2 end-cap
# (V1.S.2). A via dropped on a CLK finger of an ICGx8DC beside the cell's own V1 breaks it, so each such via is
# covered by a V1 blockage of its own size and its net is routed again. The blockages are removed afterwards.
# Note that the router reads the tapered pin stubs of the tree's trunk nets with the non-default spacing, so a
# few of those stubs and the wires beside them can move as well.

# V1 cuts of a via or cell in its own coordinates
proc v1_boxes {boxes} {
  set cuts {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "V1"} {
      lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $cuts
}

# routed V1 cuts closer than limit (dbu) corner to corner to another V1 cut, routed or in a cell
proc v1_corner_pairs {block limit} {
  set bin [expr {40 * $limit}]
  set cuts [dict create]

  # cells
  set master_cuts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $master_cuts $name]} {
      set boxes [$master getObstructions]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          lappend boxes {*}[$mpin getGeometry]
        }
      }
      dict set master_cuts $name [expr {[$master isCore] ? [v1_boxes $boxes] : {}}]
    }
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach box [dict get $master_cuts $name] {
      lassign $box x0 y0 x1 y1
      switch $orient {
        R0 { set cut [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
        MX { set cut [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
        MY { set cut [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
        R180 { set cut [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
        default { error "v1 corners: [$inst getName] has orientation $orient" }
      }
      lappend cut "" [$inst getName]
      dict lappend cuts "[expr {[lindex $cut 0] / $bin}] [expr {[lindex $cut 1] / $bin}]" $cut
    }
  }

  # signal wires
  set via_cuts [dict create]
  set routed {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        continue
      }
      if {![dict exists $via_cuts [$via getName]]} {
        dict set via_cuts [$via getName] [v1_boxes [$via getBoxes]]
      }
      lassign [$decoder getPoint] x y
      foreach box [dict get $via_cuts [$via getName]] {
        lassign $box x0 y0 x1 y1
        set cut [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] [$net getName] ""]
        lappend routed $cut
        dict lappend cuts "[expr {($x + $x0) / $bin}] [expr {($y + $y0) / $bin}]" $cut
      }
    }
  }
  $decoder -delete

  # pairs with no overlap in x or y, so that only their corners face
  set pairs {}
  foreach cut $routed {
    lassign $cut x0 y0 x1 y1
    set column [expr {$x0 / $bin}]
    set row [expr {$y0 / $bin}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$column + $dx}] [expr {$row + $dy}]"
        if {![dict exists $cuts $key]} {
          continue
        }
        foreach other [dict get $cuts $key] {
          lassign $other u0 v0 u1 v1 other_net
          set gap_x [expr {max($u0 - $x1, $x0 - $u1)}]
          set gap_y [expr {max($v0 - $y1, $y0 - $v1)}]
          if {$gap_x <= 0 || $gap_y <= 0 || $gap_x * $gap_x + $gap_y * $gap_y >= $limit * $limit} {
            continue
          }
          if {$other_net ne "" && [list $u0 $v0] < [list $x0 $y0]} {
            continue
          }
          lappend pairs [list $cut $other [expr {sqrt($gap_x * $gap_x + $gap_y * $gap_y)}]]
        }
      }
    }
  }
  return $pairs
}

# Routes again the nets of routed V1 cuts under 23 nm, until none is left, and returns the number of routes.
# The router also works on any violation left from the routed stage, which the top can have, so its iterations
# are capped (iterations) and what it leaves is reported in report, not fatal.
# On a routed top the router can stop with DRT-1231 on a pin whose net it was not asked to touch (t-eco-9, the
# scan enable of a conveyor item register). The wires of that cell's nets are then destroyed as well and the
# route starts again, up to three times.
proc route_v1_corners {block report iterations} {
  set v1 [[[ord::get_db] getTech] findLayer V1]
  set v1_limit [expr {23 * [$block getDbUnitsPerMicron] / 1000}]
  set blockages {}
  for {set pass 0} {1} {incr pass} {
    set pairs [v1_corner_pairs $block $v1_limit]
    puts "v1 corners: [llength $pairs] vias under 23 nm after $pass routes"
    if {![llength $pairs]} {
      break
    }
    if {$pass == 3} {
      error "v1 corners: vias still under 23 nm after three routes"
    }
    set nets [dict create]
    foreach pair $pairs {
      lassign $pair cut other distance
      lassign $cut x0 y0 x1 y1 name
      puts [format "v1 corners: %s at (%.3f, %.3f), %.1f nm from %s" $name \
        [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]] \
        [expr {1000 * [ord::dbu_to_microns 1] * $distance}] \
        [expr {[lindex $other 5] eq "" ? [lindex $other 4] : [lindex $other 5]}]]
      lappend blockages [odb::dbObstruction_create $block $v1 $x0 $y0 $x1 $y1]
      dict set nets $name 1
    }
    foreach name [dict keys $nets] {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    for {set attempt 1} {1} {incr attempt} {
      utl::teeStringBegin
      set failed [catch {detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1} message]
      set output [utl::teeStringEnd]
      if {!$failed} {
        break
      }
      if {$attempt == 3 || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $output -> inst_name term]} {
        error $message
      }
      foreach iterm [[$block findInst $inst_name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          puts "v1 corners: [$net getName] of $inst_name routed again"
        }
      }
    }
    foreach name [dict keys $nets] {
      if {[[$block findNet $name] getWire] eq "NULL"} {
        error "v1 corners: $name has no wires after the route"
      }
    }
    set file [open $report]
    puts "v1 corners: [regexp -all -line {^\s*violation type:} [read $file]] router violations left"
    close $file
  }
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  return $pass
}
