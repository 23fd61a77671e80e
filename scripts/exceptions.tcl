# one level in one mode, run by scripts/exceptions.sh in sta, with CHECK_LEVEL, CHECK_MODE, CHECK_NETLIST, CHECK_SDC
# and CHECK_OUTPUT in the environment; at the top CHECK_PART_NETLIST times the partitions flat, and PARTITION_VIEWS
# reads their Liberty view instead

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set output $::env(CHECK_OUTPUT)
set sdc $::env(CHECK_SDC)
set root [pwd]
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}

proc fail {text} {
  puts "FAIL exceptions/$::level/$::mode: $text"
  exit 1
}

# paths from the project's root, also where the timer has resolved the build folder's link
proc relative {path} {
  foreach {prefix short} [list [file dirname [file normalize $::root/build/flow]]/ build/ $::root/ ""] {
    if {[string first $prefix $path] == 0} {
      return $short[string range $path [string length $prefix] end]
    }
  }
  return $path
}

foreach file [list $::env(CHECK_NETLIST) $sdc] {
  if {![file isfile $file]} {
    fail "missing file $file"
  }
}

# slow corner libraries
# The ICG cells carry their enabled-clock fall arc under the condition ENA + !ENA*SE. Once test_mode holds SE at 1
# that condition is true, and the timer then disables the unconditional arc that holds the rising edge, so no
# register behind a gate would be clocked in shift. The condition is removed from a copy of each sequential library.
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2{1,2}*] {
  if {![string match *_SEQ_* [file tail $lib]]} {
    read_liberty $lib
    continue
  }
  set file [open $lib]
  set text [read $file]
  close $file
  set gates [regexp -all {cell \(ICG} $text]
  set patched [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$gates == 0 || $patched != $gates} {
    fail "[file tail $lib] has $gates clock gates, $patched enabled-clock arcs changed"
  }
  set copy $output/[file rootname [file tail $lib]].icg.lib
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  read_liberty $copy
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# netlist
set partition ""
if {$level eq "palawan_thp"} {
  set partition ", partitions as black boxes"
  if {[info exists ::env(CHECK_PART_NETLIST)] && $::env(CHECK_PART_NETLIST) ne ""} {
    if {![file isfile $::env(CHECK_PART_NETLIST)]} {
      fail "missing file $::env(CHECK_PART_NETLIST)"
    }
    read_verilog $::env(CHECK_PART_NETLIST)
    set partition ", partitions flat from [relative $::env(CHECK_PART_NETLIST)]"
  } elseif {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) ne ""} {
    read_liberty $::env(PARTITION_VIEWS)/thp_partition_slow.lib
    set partition ", partitions by [relative $::env(PARTITION_VIEWS)]/thp_partition_slow.lib"
  }
}
read_verilog $::env(CHECK_NETLIST)
if {[catch {link_design $level} message]} {
  fail "cannot link $level from $::env(CHECK_NETLIST): $message"
}

# exception commands
# Each call is numbered in the order of reading. The plan decides what a call does: all applies every call as
# written, alone N applies only call N, as a bound, and bound N applies every call with call N as a bound.
namespace eval exceptions {
  variable plan all
  variable index 0
  variable statements {}
  variable warnings {}
  variable bound [sta::time_sta_ui 1e-5]
  variable valued {-from -to -through -rise_from -fall_from -rise_through -fall_through -rise_to -fall_to -comment}
  variable objects {-from -to -through -rise_from -fall_from -rise_through -fall_through -rise_to -fall_to}
}

# The bound is 10 us, so a path that it governs has a setup or hold slack of several microseconds, far from any
# real path, and keeps the priority of the statement that it replaces.
proc exceptions::apply {command arguments as_bound} {
  variable bound
  variable valued
  if {!$as_bound} {
    return [eval [list original_$command] $arguments]
  }
  set options {}
  set sides {}
  for {set position 0} {$position < [llength $arguments]} {incr position} {
    set word [lindex $arguments $position]
    if {$word in $valued} {
      lappend options $word [lindex $arguments [incr position]]
    } elseif {$word in {-setup -hold}} {
      lappend sides $word
      if {$command eq "set_multicycle_path"} {
        lappend options $word
      }
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend options $word
    }
  }
  switch $command {
    set_false_path {
      if {"-hold" ni $sides || "-setup" in $sides} {
        eval original_set_max_delay $options [list $bound]
      }
      if {"-setup" ni $sides || "-hold" in $sides} {
        eval original_set_min_delay $options [list -$bound]
      }
    }
    set_max_delay {
      eval original_set_max_delay $options [list $bound]
    }
    set_min_delay {
      eval original_set_min_delay $options [list -$bound]
    }
    set_multicycle_path {
      eval original_set_multicycle_path $options 10000
    }
  }
}

proc exceptions::take {command arguments frame} {
  variable plan
  variable index
  variable statements
  variable objects
  incr index

  set text [dict get $frame cmd]
  if {[dict get $frame type] eq "source"} {
    set location "[relative [dict get $frame file]]:[dict get $frame line]"
  } else {
    set location "[relative [info script]]:[expr {$::sta::include_line - [regexp -all \n [string trim $text]]}]"
  }
  set text [regsub -all {\s+} [string map {"\\\n" " "} $text] " "]
  for {set position 0} {$position < [llength $arguments] - 1} {incr position} {
    set word [lindex $arguments $position]
    if {$word ni $objects} {
      continue
    }
    set value [lindex $arguments [incr position]]
    if {[llength $value] == 0} {
      fail "$location: $word of '$text' matches nothing"
    }
    foreach item $value {
      if {![sta::is_object $item] && [llength [concat [get_clocks -quiet $item] [get_ports -quiet $item] \
          [get_pins -quiet $item] [get_cells -quiet $item]]] == 0} {
        fail "$location: $word $item of '$text' matches nothing"
      }
    }
  }
  if {[llength $statements] < $index} {
    lappend statements [list $location $command $text]
  } elseif {[lindex $statements $index-1] ne [list $location $command $text]} {
    fail "$location: call $index differs from the first reading"
  }

  # the timer reads each caller's command as a list to find the SDC line, so no brace is followed by a bracket here
  lassign $plan kind target
  set chosen [expr {$index == $target}]
  if {$kind eq "all"} {
    apply $command $arguments 0
  } elseif {$kind eq "bound" || $chosen} {
    apply $command $arguments $chosen
  }
}

foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename ::$command ::exceptions::original_$command
  proc ::$command {args} "::exceptions::take $command \$args \[info frame -1\]"
}

# every warning while the SDC is read, such as a pattern that matches nothing, is an error of the SDC
proc exceptions::warned {call operation} {
  variable warnings
  lappend warnings "[relative [::sta::sdc_filename]]:[::sta::sdc_file_line]: [lindex $call 2]"
}
trace add execution ::sta::sta_warn enter ::exceptions::warned

# one reading of the SDC under a plan
proc read_constraints {plan} {
  set ::exceptions::plan $plan
  set ::exceptions::index 0
  set ::exceptions::warnings {}
  sta::clear_sta
  if {[catch {read_sdc $::sdc} message]} {
    fail "[relative $::sdc] cannot be read: $message"
  }
  if {[llength $::exceptions::warnings]} {
    fail "[relative $::sdc] does not read cleanly: [join $::exceptions::warnings {; }]"
  }
  set first [llength $::exceptions::statements]
  if {$::exceptions::index != $first} {
    fail "[relative $::sdc] made $::exceptions::index exception calls, $first in the first reading"
  }
}

# endpoints of every path end whose slack lies between the limits, on both checks
set path_limit 10000000
proc endpoints {low high} {
  set found {}
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count $::path_limit -endpoint_path_count 1 \
      -slack_min $low -slack_max $high]
    if {[llength $ends] >= $::path_limit} {
      fail "more than $::path_limit path ends"
    }
    foreach end $ends {
      dict set found [get_full_name [get_property $end endpoint]] 1
    }
  }
  return $found
}

# the SDC as written
read_constraints all
set infinity [sta::time_sta_ui 1e10]
set timed [endpoints -$infinity $infinity]
set total [dict size $timed]
set statements $::exceptions::statements
puts "method: an endpoint is counted for a statement when at least one of its setup or hold paths is governed by\
  it. A set_max_delay, set_min_delay or set_multicycle_path is timed with every other statement in place and its\
  own value replaced by a bound of 10 us, which keeps its priority. A set_false_path overrides every other kind, so\
  it is timed alone as that bound. Path ends with a slack of at least 1 us in either direction are counted, each\
  endpoint once. Timed endpoints have a constrained path with the SDC as written. Corner SS, ideal clocks."

# one reading for each statement, and a second one alone for a bound that other statements can override
proc covered {plan} {
  read_constraints $plan
  return [dict merge [endpoints $::bound_slack $::infinity] [endpoints -$::infinity -$::bound_slack]]
}

set bound_slack [sta::time_sta_ui 1e-6]
set excepted {}
set report [open $output/$level.$mode.tsv w]
set names [open $output/$level.$mode.endpoints w]
set index 0
foreach statement $statements {
  incr index
  lassign $statement location command text
  if {$command eq "set_false_path"} {
    set governed [covered [list alone $index]]
    set alone ""
  } else {
    set governed [covered [list bound $index]]
    set alone ", [dict size [covered [list alone $index]]] when read alone"
  }
  set excepted [dict merge $excepted $governed]
  set count [dict size $governed]
  puts "EXCEPTION $level $mode $location $text: $count of $total timed endpoints$alone"
  puts $report [join [list $level $mode $location $text $count $total] "\t"]
  foreach name [lsort [dict keys $governed]] {
    puts $names "$location $name"
  }
}
close $report
close $names

set untimed 0
foreach name [dict keys $excepted] {
  if {![dict exists $timed $name]} {
    incr untimed
  }
}
puts "TOTAL $level $mode on [relative $::env(CHECK_NETLIST)]$partition: [llength $statements] exceptions,\
  [dict size $excepted] excepted endpoints ($untimed of them with no timed path left) of $total timed endpoints"
