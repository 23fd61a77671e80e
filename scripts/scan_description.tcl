set level $env(FLOW_LEVEL)
set handoff $env(HANDOFF_DIR)
read_db $env(HANDOFF_DB)

# netlist names, without the database's escapes
proc plain {name} {
  return [string map {\\ {}} $name]
}

# the flow's chain list: chain PORT CLOCK FLOPS FIRST LAST, and port SCAN_PORT INSTANCE/PIN at the top
set listed {}
set passed {}
set list [open $env(HANDOFF_CHAINS)]
foreach line [split [read $list] \n] {
  switch [lindex $line 0] {
    chain { dict set listed [lindex $line 1] [lrange $line 2 end] }
    port { dict set passed [lindex $line 1] [lindex $line 2] }
  }
}
close $list

# a partition's chains as its own description gives them: {clock flops first last latches inverted}
set part_chains {}
if {[info exists env(HANDOFF_PART_TABLE)]} {
  set table [open $env(HANDOFF_PART_TABLE)]
  foreach line [lrange [split [string trim [read $table]] \n] 1 end] {
    set fields [split $line \t]
    dict set part_chains [lindex $fields 0] [lrange $fields 3 end]
  }
  close $table
}

# the next stops after a net, {kind object inverted}: a scan flop's SI, a lockup latch, a partition's scan input
# or a scan output; buffers and inverters between them are followed
proc next_stops {net} {
  set stops {}
  set waiting [list $net 0 0]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net inverted depth]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set follow -1
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend stops [list block $iterm $inverted]
        }
      } elseif {[string match SDFH* $master] && $pin eq "SI"} {
        lappend stops [list flop $inst $inverted]
      } elseif {[regexp {^D[HL]Lx} $master] && $pin eq "D"} {
        lappend stops [list latch $inst $inverted]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set follow $inverted
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set follow [expr {!$inverted}]
      }
      if {$follow >= 0 && $depth < 64} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend waiting [$output getNet] $follow [expr {$depth + 1}]
          }
        }
      }
    }
  }
  return $stops
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives nothing"
}

# a chain from its scan input, as {flops latches inverted end}; each flop is {name inverted}, where inverted says
# whether the flop holds the scan input's bit inverted, and a partition's chain is one entry {INSTANCE/PIN inverted}
proc trace {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set flops {}
  set latches {}
  set inverted 0
  set seen {}
  while {1} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      error "$port: [llength $stops] next stops after [llength $flops] flops"
    }
    lassign [lindex $stops 0] kind object through
    set inverted [expr {$inverted ^ $through}]
    switch $kind {
      port {
        return [list $flops $latches $inverted $object]
      }
      flop - latch {
        if {[dict exists $seen $object]} {
          error "$port: the chain loops at [$object getName]"
        }
        dict set seen $object 1
        if {$kind eq "flop"} {
          lappend flops [list [plain [$object getName]] $inverted]
          set inverted [expr {!$inverted}]
        } else {
          lappend latches [plain [$object getName]]
        }
        set net [output_net $object]
      }
      block {
        set inst [$object getInst]
        regexp {scan_in\[(\d+)\]} [[$object getMTerm] getName] -> chain
        if {![dict exists $::part_chains $chain]} {
          error "$port: [$inst getName] chain $chain has no description"
        }
        lappend flops [list "[$inst getName]/scan_in\[$chain\]" $inverted]
        set inverted [expr {$inverted ^ [lindex [dict get $::part_chains $chain] end]}]
        set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      }
    }
  }
}

# every chain of the level, held to the flow's list
set count [expr {$level eq "palawan_thp" ? 52 : 6}]
set rows {}
set orders {}
set faults {}
for {set chain 0} {$chain < $count} {incr chain} {
  lassign [trace "scan_in\[$chain\]"] flops latches inverted end
  if {$end ne "scan_out\[$chain\]"} {
    lappend faults "chain $chain ends at $end"
  }
  set first [lindex $flops 0 0]
  set last [lindex $flops end 0]
  if {[dict exists $listed $chain]} {
    lassign [dict get $listed $chain] clock length listed_first listed_last
    if {$length != [llength $flops] || [plain $listed_first] ne $first || [plain $listed_last] ne $last} {
      lappend faults "chain $chain: traced [llength $flops] flops from $first to $last,\
        listed $length from [plain $listed_first] to [plain $listed_last]"
    }
  } elseif {[llength $flops] == 1 && [string match */scan_in* $first]} {

    # a partition's chain stands for all its flops
    set through $first
    if {![dict exists $passed "scan_in\[$chain\]"] || [dict get $passed "scan_in\[$chain\]"] ne $through} {
      lappend faults "chain $chain: traced into $through, which the flow's list does not give"
    }
    regexp {^(.*)/scan_in\[(\d+)\]$} $through -> inst part_chain
    lassign [dict get $part_chains $part_chain] clock length part_first part_last part_latches
    set first $inst/$part_first
    set last $inst/$part_last
    set latches [expr {$part_latches eq "none" ? {} : [lmap latch [split $part_latches ,] {string cat $inst/ $latch}]}]
  } else {
    lappend faults "chain $chain is not in the flow's list"
    continue
  }
  lappend rows [list $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $clock $length $first $last \
    [expr {[llength $latches] ? [join $latches ,] : "none"}] $inverted]
  dict set orders $chain $flops
}
if {[llength $faults]} {
  error "scan chains differ from the flow's list: [join $faults {; }]"
}

# machine-readable table, which the top's description reads for the partition's chains
set table [open $handoff/scan_chains.tsv w]
puts $table [join {chain scan_in scan_out clock flops first last latches inverted} \t]
foreach row $rows {
  puts $table [join $row \t]
}
close $table

# the description's tables
proc table_row {file cells} {
  puts $file "   * - [lindex $cells 0]"
  foreach cell [lrange $cells 1 end] {
    puts $file "     - $cell"
  }
}

set rst [open $handoff/scan_chains.rst w]
puts $rst ".. generated by scripts/scan_description.tcl from [file normalize $env(HANDOFF_DB)]"
puts $rst ".. and [file normalize $env(HANDOFF_CHAINS)]\n"
set title "Scan chains of $level"
puts $rst "$title\n[string repeat = [string length $title]]\n"
puts $rst "Each chain is listed with its ports, shift clock, length and end flops. A bit shifted in at ``scan_in`` is"
puts $rst "held by the flop in position k inverted when the Holds column reads inverted, and the last column says whether"
puts $rst "``scan_out`` gives the chain's bits inverted with respect to ``scan_in``. Names are those of the final netlist.\n"
puts $rst ".. list-table::\n   :header-rows: 1\n"
table_row $rst {Chain Input Output Clock Flops {First flop} {Last flop} {Lockup latches} {Output inverted}}
foreach row $rows {
  lassign $row chain input output clock length first last latches inverted
  table_row $rst [list $chain ``$input`` ``$output`` ``$clock`` $length ``$first`` ``$last`` $latches \
    [expr {$inverted ? "yes" : "no"}]]
}
puts $rst ""
dict for {chain flops} $orders {
  set title "Chain $chain"
  puts $rst "$title\n[string repeat - [string length $title]]\n"
  if {[llength $flops] == 1 && [string match */scan_in* [lindex $flops 0 0]]} {
    regexp {^(.*)/scan_in\[(\d+)\]$} [lindex $flops 0 0] -> inst part_chain
    puts $rst "The flops and their order are those of chain $part_chain in the description of ``thp_partition``,"
    puts $rst "under ``$inst``. A bit reaches the partition's ``scan_in\[$part_chain\]``\
      [expr {[lindex $flops 0 1] ? "inverted" : "unchanged"}].\n"
    continue
  }
  puts $rst ".. csv-table::\n   :header: Position, Flop, Holds\n   :widths: 10, 70, 20\n"
  set position 0
  foreach flop $flops {
    lassign $flop name inverted
    puts $rst "   [incr position], ``$name``, [expr {$inverted ? "inverted" : "as shifted in"}]"
  }
  puts $rst ""
}
close $rst
puts "described [llength $rows] chains of $level"
