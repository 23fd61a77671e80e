# threshold-voltage swap on the routed top
# Cells on the paths from the partitions' coll_valid and coll_resp into the collector take the SLVT cell of the
# same footprint, whose pins and outline are those of the LVT and RVT cells, so no wire changes. The response
# hold-off's gate in the spine now drives the offered valid's wire to the north strip, and the flow's extraction
# reads that net at 5.7 fF where the sign-off's reads 14.7 fF (t-signoff-3): the flow times the path from
# u_part0/coll_resp to C0's clock gates at +36.4 ps, the sign-off at -43.9 ps. Every such path within 80 ps of
# a miss is therefore swapped. Registers, clock cells and the partitions keep their cells, and the partition is
# timed with the views of its final layout (PARTITION_VIEWS).
source flow/load.tcl
source flow/clocked.tcl
read_clocked_stage 10_final
foreach corner $corners {
  read_spef -corner $corner $build/10_final.[join $corners _].spef
}
read_clocked_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set margin_ps 80
set link_pins [get_pins -quiet {u_part*/coll_valid u_part*/coll_resp}]

proc swap_candidate {inst} {
  if {[$inst isBlock]} {
    return ""
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base vt] || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $base]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return ""
    }
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

proc report_worst {title} {
  foreach corner $::corners {
    puts [format "vt swap %s %s: setup wns %.1f tns %.1f, hold wns %.1f" $title $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min]]
  }
}

report_worst before
set swapped 0
foreach sdc {constraints/palawan_thp.func.sdc constraints/palawan_thp.mbist.sdc} {
  read_clocked_sdc $sdc
  for {set round 0} {$round < 3} {incr round} {
    set changed 0
    foreach path [find_timing_paths -path_delay max -through $link_pins -slack_max $margin_ps -group_path_count 2000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL"} {
          continue
        }
        set twin [swap_candidate $inst]
        if {$twin ne "" && $twin ne "NULL"} {
          puts "vt swap: [$inst getName] [[$inst getMaster] getName] to [$twin getName]"
          $inst swapMaster $twin
          incr changed
        }
      }
    }
    incr swapped $changed
    if {!$changed} {
      break
    }
  }
}
read_clocked_sdc
report_worst after
puts "vt swap: $swapped cells"
foreach corner $corners {
  set path [lindex [find_timing_paths -path_delay max -through $link_pins -scene $corner] 0]
  puts "vt swap: worst link setup at $corner [get_property $path slack] ps"
  set path [lindex [find_timing_paths -path_delay min -through $link_pins -scene $corner] 0]
  puts "vt swap: worst link hold at $corner [get_property $path slack] ps"
}

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
write_stage 10_vt
