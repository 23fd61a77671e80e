# stages after the clock tree

# The port budgets count from the mean clock arrival, which needs the tree's parasitics, so the SDC is read
# again once they are estimated or extracted.
proc read_clocked_sdc {{sdc ""}} {
  set ::clock_tree_built 1
  read_sdc [expr {$sdc eq "" ? $::env(FLOW_SDC) : $sdc}]
}

proc read_clocked_stage {name} {
  set ::clock_tree_built 1
  read_stage $name
}

# placement estimates before routing, extraction after it
proc stage_parasitics {name} {
  if {[regexp {^(\d+)_} $name -> number] && $number >= 9} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    set spef $::build/$name.[join $::corners _].spef
    write_spef $spef
    foreach corner $::corners {
      read_spef -corner $corner $spef
    }
  } else {
    estimate_parasitics -placement
  }
  read_clocked_sdc
}

proc report_slack {title file} {
  foreach corner $::corners {
    set line [format "%s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $title $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    puts $line
    puts $file $line
  }
}

# hold with the test and memory-test selects free, so that shift and BIST paths get hold buffers too
proc repair_hold {margin} {
  set selects [mode_selects]
  if {[llength $selects]} {
    unset_case_analysis $selects
  }
  repair_timing -hold -hold_margin $margin -allow_setup_violations
  read_clocked_sdc
}
