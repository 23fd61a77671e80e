# sta -exit scripts/check_scan.tcl, run by scripts/check_scan.sh with CHECK_PART_NETLIST, CHECK_TOP_NETLIST (only for
# palawan_thp), CHECK_LEVEL and CHECK_CHAINS (the table written for the simulation) in the environment

set level $::env(CHECK_LEVEL)
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_nldm_2{1,2}*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# the next stops after a net: {kind object inverted} for a scan flop's SI, a partition's scan input or a scan output
proc next_stops {net} {
  set stops {}
  set waiting [list $net 0 0]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net inverted depth]
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output" && [string match scan_out* [get_name $port]]} {
        lappend stops [list port [get_name $port] $inverted]
        set ::port_net([get_name $port]) $net
      }
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      if {[get_property $pin is_hierarchical]} {
        if {[string match scan_in* [get_property $pin lib_pin_name]]} {
          lappend stops [list block $pin $inverted]
        }
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set follow -1
      if {[string match SDFH* $master] && [get_property $pin lib_pin_name] eq "SI"} {
        lappend stops [list flop $cell $inverted]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set follow $inverted
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set follow [expr {!$inverted}]
      }
      if {$follow >= 0 && $depth < 64} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        lappend waiting [get_nets -of_objects $output] $follow [expr {$depth + 1}]
      }
    }
  }
  return $stops
}

# {length inverted end} of the chain from a scan input net; a partition's chains come from the table
proc trace {net} {
  set length 0
  set inverted 0
  set seen [dict create]
  while {1} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      error "[llength $stops] next stops after $length flops"
    }
    lassign [lindex $stops 0] kind object through
    set inverted [expr {$inverted ^ $through}]
    switch $kind {
      port {
        set drivers [get_pins -quiet -of_objects $::port_net($object) -filter "direction == output"]
        return [list $length $inverted $object [lmap pin $drivers {get_full_name $pin}]]
      }
      flop {
        set name [get_full_name $object]
        if {[dict exists $seen $name]} {
          error "the chain loops at $name"
        }
        dict set seen $name 1
        incr length
        set inverted [expr {!$inverted}]
        set net [get_nets -of_objects [get_pins $name/QN]]
      }
      block {
        regexp {scan_in\[(\d+)\]} [get_property $object lib_pin_name] -> chain
        if {![dict exists $::part_chains $chain]} {
          error "[get_full_name $object] leads to a partition chain that was not traced"
        }
        lassign [dict get $::part_chains $chain] part_length part_inverted
        incr length $part_length
        set inverted [expr {$inverted ^ $part_inverted}]
        set instance [get_name [get_cells -of_objects $object]]
        set net [get_nets -of_objects [get_pins "$instance/scan_out\[$chain\]"]]
      }
    }
  }
}

# every chain of a level, as {index length inverted}; the others fail here
proc trace_level {name count} {
  set found [dict create]
  for {set chain 0} {$chain < $count} {incr chain} {
    set net [get_nets -quiet "scan_in\[$chain\]"]
    if {[llength $net] == 0} {
      puts "FAIL scan/$name/chain$chain: scan_in\[$chain\] is not connected"
      continue
    }
    if {[catch {trace $net} traced]} {
      puts "FAIL scan/$name/chain$chain: $traced"
      continue
    }
    lassign $traced length inverted end drivers
    if {$end ne "scan_out\[$chain\]" || $length == 0} {
      puts "FAIL scan/$name/chain$chain: $length flops ending at $end"
      continue
    }

    # a second driver on the port is reported here and still simulated, where it shows as unknown bits
    if {[llength $drivers] > 1} {
      puts "FAIL scan/$name/chain$chain: $end has [llength $drivers] drivers: $drivers"
    }
    dict set found $chain [list $length $inverted]
  }
  return $found
}

# partition first, since the top's chains pass through it
set part_chains [dict create]
read_verilog $::env(CHECK_PART_NETLIST)
link_design thp_partition
set part_chains [trace_level thp_partition 6]
set chains $part_chains
if {$level eq "palawan_thp"} {
  read_verilog $::env(CHECK_TOP_NETLIST)
  link_design palawan_thp
  set chains [trace_level palawan_thp 52]
}

set table [open $::env(CHECK_CHAINS) w]
dict for {chain traced} $chains {
  lassign $traced length inverted
  puts $table [format "@%x %05x" $chain [expr {$inverted << 16 | $length}]]
}
close $table
puts "traced [dict size $chains] chains"
