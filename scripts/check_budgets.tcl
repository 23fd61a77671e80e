# one mode at one corner, run by scripts/check_budgets.sh in sta, with the environment of scripts/check_flat_timing.tcl

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set output $::env(CHECK_OUTPUT)
set check_name budget
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}

source [file join [file dirname [info script]] flat_design.tcl]

# port groups of thp_partition, inputs then outputs
# test_mode and scan_en are held by case analysis in every mode, and the scan ports are false paths in func and
# mbist, so the scan group is timed in shift only.
set groups {
  dist {dist_valid dist_kind dist_slot dist_parity dist_data} {dist_credit dist_host_credit}
  coll {coll_ready coll_ack coll_nack} {coll_valid coll_resp coll_parity coll_data}
  bist {bist_active bist_op bist_addr bist_background bist_invert} {}
  reset {core_rst_n part_index} {}
}
if {$mode eq "shift"} {
  lappend groups scan {scan_in scan_en test_mode} {scan_out}
}

# A path through a partition pin passes the leaf loads of its net on the far side, inside the partition for an
# input and in the top for an output. Their slack is that of the paths through the pin.
proc far_loads {pin direction} {
  set prefix [get_full_name [$pin instance]]/
  set loads {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_hierarchical] || ![$other is_load]} {
      continue
    }
    if {[string match $prefix* [get_full_name $other]] == ($direction eq "in")} {
      lappend loads $other
    }
  }
  $connected finish
  return $loads
}

proc figure {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

proc slack_of {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# worst path through a load: its ends, its slack and its arrival at the partition's first or last cell
proc worst_path {load side prefix direction} {
  set worst {}
  foreach path [find_timing_paths -through $load -path_delay $side -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    return {}
  }
  set boundary {}
  foreach point [get_property $worst points] {
    set inside [string match $prefix* [get_full_name [get_property $point pin]]]
    if {$inside && ($direction eq "out" || $boundary eq "")} {
      set boundary [get_property $point arrival]
    }
  }
  return [list [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
    [get_property $worst slack] $boundary]
}

# The partition's budgets count from the mean clock arrival at its flops, midway between early and late.
proc clock_arrival {pin side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set time [sta::time_sta_ui [[$paths next] arrival]]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  if {![regexp {^(u_part\d+)/} [get_full_name $pin] -> placement] ||
      ![regexp {^(DFF|SDF)} [get_name [[$pin instance] cell]]]} {
    continue
  }
  set early [clock_arrival $pin min]
  set late [clock_arrival $pin max]
  if {$early ne "" && $late ne ""} {
    dict lappend arrivals $placement [expr {($early + $late) / 2}]
  }
}
set mean_arrival [dict map {placement times} $arrivals {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]

# budgets of the partition's own constraints for this mode
set part_sdc [expr {[info exists ::env(CHECK_PART_SDC_DIR)] ? $::env(CHECK_PART_SDC_DIR) : "constraints"}]
set text ""
foreach file [list $part_sdc/thp_partition.$mode.sdc $part_sdc/thp_partition.tcl] {
  if {![file readable $file]} {
    puts "FAIL budget/$mode/$corner: $file cannot be read"
    exit 1
  }
  set channel [open $file]
  append text [read $channel] \n
  close $channel
}
set budget [dict create period [sta::time_sta_ui [[sta::find_clock core_clk] period]]]
foreach {key pattern} {
  input_max {set input_budget (\d+)} output_max {set output_budget (\d+)}
  input_min {set input_hold (\d+)} output_min {set output_hold (\d+)}
  setup_margin {set_clock_uncertainty -setup (\d+)} hold_margin {set_clock_uncertainty -hold (\d+)}
} {
  if {![regexp $pattern $text -> value]} {
    puts "FAIL budget/$mode/$corner: no '$pattern' in the partition's constraints"
    exit 1
  }
  dict set budget $key $value
}

# the share of a path's slack that the top leaves against the partition's budget
proc top_margin {check direction boundary slack mean} {
  dict with ::budget {
    switch $check,$direction {
      setup,in {return [expr {$mean + $input_max - $boundary}]}
      setup,out {return [expr {$boundary + $slack - ($period + $mean - $output_max - $setup_margin)}]}
      hold,in {return [expr {$boundary - ($mean + $input_min)}]}
      hold,out {return [expr {$mean - $output_min + $hold_margin - ($boundary - $slack)}]}
    }
  }
}

set placements [lsort -dictionary [lmap inst $partitions {get_full_name $inst}]]
set table [open $output/$mode.$corner.tsv w]
puts $table [join {mode corner group direction placement pins setup_ps hold_ps setup_pin hold_pin} \t]
set summary {}

foreach {group inputs outputs} $groups {
  foreach direction {in out} ports [list $inputs $outputs] {
    if {![llength $ports]} {
      continue
    }
    set item "budget/$mode/$corner/$group/$direction"
    set problems {}
    set unmatched {}
    set worst [dict create setup {} hold {}]
    set row_setup {}
    set row_hold {}

    foreach placement $placements {
      set pins [get_pins -quiet [lmap port $ports {string cat $placement / $port}]]
      if {![llength $pins]} {
        lappend unmatched $placement
        lappend row_setup -
        lappend row_hold -
        continue
      }

      # worst slack of the placement, and the load that has it
      set found [dict create setup {} hold {}]
      foreach pin $pins {
        foreach load [far_loads $pin $direction] {
          foreach {check property} {setup slack_max hold slack_min} {
            set slack [slack_of $load $property]
            if {$slack eq ""} {
              continue
            }
            set best [dict get $found $check]
            if {$best eq "" || $slack < [lindex $best 0]} {
              dict set found $check [list $slack [get_full_name $pin] $load]
            }
          }
        }
      }
      foreach check {setup hold} {
        set best [dict get $found $check]
        if {$best eq ""} {
          lappend problems "no $check path through $placement"
          continue
        }
        set overall [dict get $worst $check]
        if {$overall eq "" || [lindex $best 0] < [lindex $overall 0]} {
          dict set worst $check $best
        }
      }
      set setup [lindex [dict get $found setup] 0]
      set hold [lindex [dict get $found hold] 0]
      lappend row_setup [figure $setup]
      lappend row_hold [figure $hold]
      puts $table [join [list $mode $corner $group $direction $placement [llength $pins] [figure $setup] [figure $hold] \
        [lindex [dict get $found setup] 1] [lindex [dict get $found hold] 1]] \t]
    }
    lappend summary [format "%-6s %-4s setup %s" $group $direction [join [lmap value $row_setup {format %8s $value}]]]
    lappend summary [format "%-6s %-4s hold  %s" $group $direction [join [lmap value $row_hold {format %8s $value}]]]

    # verdict, with the ends of the worst path of each check
    if {[llength $unmatched]} {
      set problems [linsert $problems 0 "no pin of [join $unmatched {, }] matches $ports"]
    }
    if {[llength $problems]} {
      puts "FAIL $item: [join $problems {; }]"
      continue
    }
    set words {}
    set failed 0
    foreach {check side} {setup max hold min} {
      lassign [dict get $worst $check] slack pin load
      if {$slack < 0.0} {
        set failed 1
      }
      set placement [lindex [split $pin /] 0]
      lassign [worst_path $load $side $placement/ $direction] start end path_slack boundary
      set word [format "%s %.1f ps at %s, %s to %s" $check $slack $pin $start $end]
      if {$boundary ne "" && [dict exists $mean_arrival $placement]} {
        set top [top_margin $check $direction $boundary $path_slack [dict get $mean_arrival $placement]]
        append word [format " (top %+.1f ps, partition %+.1f ps against the budget)" $top [expr {$path_slack - $top}]]
      }
      lappend words $word
    }
    puts "[expr {$failed ? "FAIL" : "PASS"}] $item: [join $words {; }]"
  }
}
close $table

puts "worst slack (ps) through each group's pins, $mode at $corner"
puts [format "mean flop clock arrival: %s" [join [dict values [dict map {placement time} $mean_arrival {format "%s %.1f" $placement $time}]] {, }]]
puts [format "%-6s %-4s %-5s %s" group dir check [join [lmap placement $placements {format %8s $placement}]]]
puts [join $summary \n]
