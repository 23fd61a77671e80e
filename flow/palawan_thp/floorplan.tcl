source flow/load.tcl
read_stage 1_synth

set block [ord::get_db_block]
set row_height 0.27
set margin [expr {4 * $row_height}]

# two rows of four partitions around a horizontal spine
# x positions step on 0.432 um, a multiple of both the site and the M5 pitch, so that every copy's pins sit on
# the top's tracks
# The spine is wider than the vertical channels: every horizontal wire between the west strip, the partitions'
# input edges and the centre of the die runs in it, with the repeaters of the wires that cross the rows. In
# one-iteration global routes of the repaired top, 12 um instead of 10 um cut the overflow from 123,320 to
# 85,836 gcell edges, and from 14,863 to 4,516 with the repeaters moved off the partitions
# (flow/palawan_thp/legalize.tcl). The gap stays within the 12 um that channels may take, and the west and east
# strips grow by 2 um so that the die stays twice as wide as tall.
set west_strip 37.0
set north_strip 20.0
set channel 10.0
set spine 11.8
set halo 1.0
set x_grid 0.432

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "thp_partition"} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lmap pair [lsort -dictionary -index 0 $partitions] {lindex $pair 1}]
if {[llength $partitions] != 8} {
  error "expected eight thp_partition instances, found [llength $partitions]"
}
set master [[lindex $partitions 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

set left [expr {ceil($west_strip / $x_grid) * $x_grid}]
set pitch_x [expr {ceil(($width + $channel) / $x_grid) * $x_grid}]
set bottom [expr {ceil($north_strip / $row_height) * $row_height}]
set pitch_y [expr {ceil(($height + $spine) / $row_height) * $row_height}]
set die_width [expr {2 * $left + 3 * $pitch_x + $width}]
set die_width [expr {ceil($die_width / $x_grid) * $x_grid}]
set die_height [expr {2 * $bottom + $pitch_y + $height}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
puts [format "partition %.2f x %.2f um, die %.2f x %.2f um" $width $height $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$env(FLOW_TOP_LAYER) -clock M4-$env(FLOW_TOP_LAYER)

# north row R0 and south row MX, so that every input edge faces the spine
foreach inst $partitions index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set x [expr {$left + $column * $pitch_x}]
  if {$index < 4} {
    place_inst -name [$inst getName] -location [list $x [expr {$bottom + $pitch_y}]] -orientation R0 -status FIRM
  } else {
    place_inst -name [$inst getName] -location [list $x $bottom] -orientation MX -status FIRM
  }
}

cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# ports
# tone input on the west edge, output and peak reports on the east edge, the rest on the south edge
set west {}
set east {}
set south {}
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {[string match tone_in_* $port]} {
    lappend west $port
  } elseif {[string match tone_out_* $port] || [string match peak_* $port]} {
    lappend east $port
  } else {
    lappend south $port
  }
}
# On the east edge the handshake and peak pins sit in the middle, by the spine, with the output vector on either
# side, so that tone_out_ready and the peak report register stay close to the flops that they feed.
set east_data [lsearch -all -inline $east {tone_out_data*}]
set east_control [lsearch -all -inline -not $east {tone_out_data*}]
set half [expr {[llength $east_data] / 2}]
set east [concat [lrange $east_data 0 [expr {$half - 1}]] $east_control [lrange $east_data $half end]]
place_edge_pins left M4 $west 0.1 0.9
place_edge_pins right M4 $east 0.1 0.9
# core_clk sits under the channel at the centre of the spine, where its trunk rises to the hub, and the other
# south pins share the rest of the edge on either side. From the pin's sorted place, 46 um to the west in
# t-route-4, the trunk to the partition pins took 270 ps at SS instead of 251 ps (placement estimates).
set south [lsearch -all -inline -not -exact $south core_clk]
set middle [expr {($left + $pitch_x + $width + $left + 2 * $pitch_x) / 2 / $die_width}]
set half [expr {[llength $south] / 2}]
place_edge_pins bottom M5 [lrange $south 0 [expr {$half - 1}]] 0.05 [expr {$middle - 0.005}]
place_edge_pins bottom M5 core_clk [expr {$middle - 0.005}] [expr {$middle + 0.005}]
place_edge_pins bottom M5 [lrange $south $half end] [expr {$middle + 0.005}] 0.95

repair_ties

write_stage 2_floorplan
