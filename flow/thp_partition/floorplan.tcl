source flow/load.tcl
read_stage 1_synth

set block [ord::get_db_block]
set row_height 0.27
set site_width 0.054
set utilization 0.53

# area of the netlist
# flops are counted as the scan flops that replace them after the power grid
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# square core on the row grid, which is also the site grid
set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
set side [expr {ceil($side / $row_height) * $row_height}]
set margin [expr {4 * $row_height}]
set die [expr {$side + 2 * $margin}]
puts [format "cells %.1f um2, macros %.1f um2, core side %.2f um, die %.2f um" $cell_area $macro_area $side $die]

initialize_floorplan -die_area [list 0 0 $die $die] \
  -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$env(FLOW_TOP_LAYER) -clock M4-$env(FLOW_TOP_LAYER)

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $side}]
set core_top [expr {$margin + $side}]

# macros in facing pairs
# the west macro is mirrored so that both pin edges face the channel between them
set channel 10.0
set halo 2.0
set pin_pitch 0.048

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc place_pair {west east x y} {
  set width [ord::dbu_to_microns [[$west getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$west getMaster] getHeight]]
  set x [snap $x $::site_width]
  set y [snap $y $::pin_pitch]
  set channel_x [snap [expr {$x + $width}] $::site_width]
  set east_x [expr {ceil(($channel_x + $::channel) / $::site_width) * $::site_width}]
  place_inst -name [$west getName] -location [list $x $y] -orientation MY -status FIRM
  place_inst -name [$east getName] -location [list $east_x $y] -orientation R0 -status FIRM

  # no standard cells between the pin edges, down to the end of the halo
  set bottom [expr {$y - $::halo}]
  set blockage [odb::dbBlockage_create $::block [ord::microns_to_dbu $channel_x] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $east_x] [ord::microns_to_dbu [expr {$y + $height}]]]
  return [expr {$east_x + $width - $x}]
}

set coefficients [macros_of fakeram_256x128]
set loads [macros_of fakeram_256x64]
if {[llength $coefficients] != 6 || [llength $loads] != 2} {
  error "expected six fakeram_256x128 and two fakeram_256x64, found [llength $coefficients] and [llength $loads]"
}

# three coefficient pairs along the north edge, the outer ones flush with the core
set coefficient_height [ord::dbu_to_microns [[[lindex $coefficients 0] getMaster] getHeight]]
set coefficient_width [ord::dbu_to_microns [[[lindex $coefficients 0] getMaster] getWidth]]
set pair_width [expr {2 * $coefficient_width + $channel}]
set pair_gap [expr {($side - 3 * $pair_width) / 2}]
set y [expr {$core_top - $coefficient_height}]
foreach {west east} $coefficients index {0 1 2} {
  place_pair $west $east [expr {$core_left + $index * ($pair_width + $pair_gap)}] $y
}

# load pair flush with the east edge, centred in the south half
set load_width [ord::dbu_to_microns [[[lindex $loads 0] getMaster] getWidth]]
set load_height [ord::dbu_to_microns [[[lindex $loads 0] getMaster] getHeight]]
set load_pair_width [expr {2 * $load_width + $channel}]
place_pair {*}$loads [expr {$core_right - $load_pair_width - $site_width}] \
  [expr {$core_bottom + $side / 4 - $load_height / 2}]

cut_rows -halo_width_x $halo -halo_width_y $halo

# rows would run on through the channels, so split them at each channel blockage
foreach blockage [$block getBlockages] {
  set channel_box [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$channel_box yMin] || [$box yMin] >= [$channel_box yMax] ||
        [$box xMax] <= [$channel_box xMin] || [$box xMin] >= [$channel_box xMax]} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set west_sites [expr {([$channel_box xMin] - [$box xMin]) / $step}]
    set east_start [expr {[$box xMin] + (([$channel_box xMax] - [$box xMin] + $step - 1) / $step) * $step}]
    set east_sites [expr {([$box xMax] - $east_start) / $step}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start [$box yMin] $orient HORIZONTAL $east_sites $step
    }
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# ports, all on the south edge, which faces the spine in both rows
# The output link takes the west half, its data bits in increasing order from west to east so that the top's
# conveyor registers line up with them, and its control pins beside core_clk at the middle.
set link_data {}
set link_control {}
set east {}
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {[string match coll_data* $port]} {
    lappend link_data $port
  } elseif {[string match coll_* $port]} {
    lappend link_control $port
  } elseif {$port ne "core_clk"} {
    lappend east $port
  }
}
place_edge_pins bottom M5 [concat $link_data $link_control] 0.0 0.5
place_edge_pins bottom M5 core_clk
place_edge_pins bottom M5 $east 0.5 1.0

repair_ties

write_stage 2_floorplan
