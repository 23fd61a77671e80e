set platform $::env(PLATFORM_DIR)
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)

suppress_message STA 1212

# libraries by corner
set vt_tags {L R SL}
set corner_libs [dict create slow {} typical {} fast {}]
foreach {corner process} {slow SS typical TT fast FF} {
  foreach tag $vt_tags {
    set vt ${tag}VT
    foreach group {AO OA SIMPLE} {
      dict lappend corner_libs $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
    dict lappend corner_libs $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    dict lappend corner_libs $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }

  # the SRAMs have a typical view only, derated in the SDC
  foreach macro {fakeram_256x128 fakeram_256x64} {
    dict lappend corner_libs $corner $platform/lib/NLDM/$macro.lib
  }
  if {[info exists ::env(PARTITION_VIEWS)]} {
    dict lappend corner_libs $corner $::env(PARTITION_VIEWS)/thp_partition_$corner.lib
  }
}

set corners [split [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow fast"}]]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

proc read_stage {name {sdc ""}} {
  if {$name eq "1_synth"} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach tag $::vt_tags {
      read_lef $::platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $::platform/lef/fakeram_256x128.lef
    read_lef $::platform/lef/fakeram_256x64.lef
    if {[info exists ::env(PARTITION_VIEWS)]} {
      read_lef $::env(PARTITION_VIEWS)/thp_partition.lef
    }
    read_verilog $::build/1_synth.v
    link_design $::level
  } else {
    read_db $::build/$name.odb
  }
  read_sdc [expr {$sdc eq "" ? $::env(FLOW_SDC) : $sdc}]
  set_dont_use $::env(FLOW_DONT_USE)
  if {$name ne "1_synth"} {
    set_routing_layers -signal M2-$::env(FLOW_TOP_LAYER) -clock M4-$::env(FLOW_TOP_LAYER)
  }

  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  if {$::level eq "palawan_thp"} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
  }
}

proc write_stage {name} {
  write_db $::build/$name.odb
}

# cells, taps and macros over the core
proc utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

# pins spread evenly along one die edge in the given order, each on a track of its layer
proc place_edge_pins {edge layer pins {from 0.0} {to 1.0}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$edge in {bottom top}} {
    lassign [$grid getGridPatternX 0] origin count step
    set low [$die xMin]
    set length [$die dx]
  } else {
    lassign [$grid getGridPatternY 0] origin count step
    set low [$die yMin]
    set length [$die dy]
  }
  set start [expr {$low + $from * $length}]
  set spacing [expr {($to - $from) * $length / ([llength $pins] + 1)}]
  set width [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
  set depth 0.4
  set index 0
  foreach pin $pins {
    incr index
    set along [expr {$origin + round(($start + $index * $spacing - $origin) / double($step)) * $step}]
    set along [ord::dbu_to_microns $along]
    switch $edge {
      bottom { set location [list $along [expr {$depth / 2}]]; set size [list $width $depth] }
      top { set location [list $along [expr {[ord::dbu_to_microns [$die yMax]] - $depth / 2}]]; set size [list $width $depth] }
      left { set location [list [expr {$depth / 2}] $along]; set size [list $depth $width] }
      right { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $depth / 2}] $along]; set size [list $depth $width] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
  }
}

# The functional SDC holds the test and memory-test selects constant, and repair_design skips a constant net,
# so the selects are freed while it runs: the BIST select of the SRAM wrappers was left unbuffered otherwise,
# with 2.2 ns edges at 106 pins.
proc mode_selects {} {
  return [concat [get_ports -quiet {test_mode scan_en bist_active}] [get_pins -quiet {bist_active_q*/QN}]]
}

# the caller reads its SDC again afterwards
proc repair_design_all_modes {} {
  set selects [mode_selects]
  if {[llength $selects]} {
    unset_case_analysis $selects
  }
  repair_design
}

proc repair_ties {} {
  foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 1.0 $library/$cell/$port
  }
}
