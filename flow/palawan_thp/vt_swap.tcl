# threshold-voltage swap on the routed top
# Cells on the paths from the partitions' coll_valid and coll_resp into the collector take the SLVT cell of the
# same footprint, whose pins and outline are those of the LVT and RVT cells, so no wire changes. Every such path
# within 80 ps of a miss is swapped, the gap by which the flow's analysis read them better than the sign-off's
# while it dropped the parasitics of the ECO rounds' nets (t-signoff-3). Registers other than the hold-offs',
# clock cells and the partitions keep their cells, and the partition is timed with the views of its final layout
# (PARTITION_VIEWS).
source flow/load.tcl
source flow/clocked.tcl
read_clocked_stage 10_final
# The swap can be timed on the sign-off's extraction of the same layout (VT_SPEF_DIR, with SS.spef and FF.spef),
# whose names take the divider |. With the flow's own SPEF the reader takes the slashes in the names of the nets
# that the ECO rounds made as hierarchy, finds no such nets and drops their parasitics (STA-1650), which read
# the hold-offs' paths about 90 ps better than the sign-off (t-signoff-5).
if {[info exists env(VT_SPEF_DIR)] && $env(VT_SPEF_DIR) ne ""} {
  foreach corner $corners {
    sta::set_path_divider |
    read_spef -corner $corner $env(VT_SPEF_DIR)/[dict get {slow SS fast FF} $corner].spef
    sta::set_path_divider /
  }
} else {
  foreach corner $corners {
    read_spef -corner $corner $build/10_final.[join $corners _].spef
  }
}
read_clocked_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set margin_ps 80
set holdoff_margin_ps 40
set link_pins [get_pins -quiet {u_part*/coll_valid u_part*/coll_resp}]

proc swap_candidate {inst} {
  if {[$inst isBlock]} {
    return ""
  }
  set master [[$inst getMaster] getName]
  set registers [expr {[string match *g_holdoff.u_holdoff/* [$inst getName]] ? "" : "SDF|DFF|"}]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base vt] || [regexp "^(${registers}ICG|TAP|FILL|DECAP)" $base]} {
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

# The fourth ECO round put the hold-offs' gates beside the column controls and left their registers at the reset
# copies, so a register's QN drives a wire of up to 40 um into the gates that form the offered valids, and the
# path from there into the conveyor missed by 88.2 ps (t-signoff-5). Every path through the offered valids'
# drivers within 40 ps of a miss is swapped as well, the hold-offs' own registers included.
set holdoff_pins {}
foreach net [get_nets -quiet {u_coll/g_column*offer_valid*}] {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      lappend holdoff_pins $pin
    }
  }
}
if {[llength $holdoff_pins] != 6} {
  error "vt swap: [llength $holdoff_pins] drivers of the offered valids, expected 6"
}

report_worst before
set swapped 0
foreach sdc {constraints/palawan_thp.func.sdc constraints/palawan_thp.mbist.sdc} {
  read_clocked_sdc $sdc
  for {set round 0} {$round < 3} {incr round} {
    set changed 0

    # the cells of both sets of paths first, since a new search or a swap frees the paths found before
    set insts [dict create]
    foreach through [list $link_pins $holdoff_pins] margin [list $margin_ps $holdoff_margin_ps] {
      foreach path [find_timing_paths -path_delay max -through $through -slack_max $margin -group_path_count 2000 \
        -endpoint_path_count 1] {
        foreach point [get_property $path points] {
          set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
          if {$inst ne "NULL"} {
            dict set insts [$inst getName] $inst
          }
        }
      }
    }
    foreach inst [dict values $insts] {
      set twin [swap_candidate $inst]
      if {$twin ne "" && $twin ne "NULL"} {
        puts "vt swap: [$inst getName] [[$inst getMaster] getName] to [$twin getName]"
        $inst swapMaster $twin
        incr changed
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
  set path [lindex [find_timing_paths -path_delay max -through $holdoff_pins -scene $corner] 0]
  puts "vt swap: worst offered-valid setup at $corner [get_property $path slack] ps"
  set path [lindex [find_timing_paths -path_delay min -through $holdoff_pins -scene $corner] 0]
  puts "vt swap: worst offered-valid hold at $corner [get_property $path slack] ps"
}

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
write_stage 10_vt
