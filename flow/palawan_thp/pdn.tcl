source flow/load.tcl
read_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# cell rails in the strips and channels, and the M7 to M9 mesh; the M9 straps are the supply pins
# The deck wants 45 nm between V6 cuts where pdngen puts 34, and spaces V8 wider than pdngen too.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0

# VDD straps at the inner edges of the west and east strips
# The M7 pairs repeat every 10.8 um, and a strap that would fall in a partition's halo is left out, so up to 11 um
# of the strips' rows next to the partitions hang on the M1 and M2 rails alone. In t-route-4 the worst drop,
# 18.4 mV (2.63%), lay on such a row end in the west strip under a group of clock buffers, and a VDD strap there
# and at the east strip's edge took it to 7.9 mV (1.13%) in a trial on that layout. Each strap is centred 0.8 um
# outside its partitions' halo, or further out where it would meet a strap of the pairs. Offsets count from the
# core's edge to the strap's centre.
set block [ord::get_db_block]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set outlines [lmap inst [$block getInsts] {expr {[$inst isBlock] ? [$inst getBBox] : [continue]}}]
set west [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $outlines {$box xMin}]]]
set east [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $outlines {$box xMax}]]]
foreach edge [list $west $east] side {-1 1} {
  set centre [expr {$edge + $side * 1.8}]
  while {1} {
    set phase [expr {fmod($centre - $core_x - 2.0, 10.8)}]
    if {min($phase, 10.8 - $phase) >= 0.8 && min(abs($phase - 0.8), 10.8 - abs($phase - 0.8)) >= 0.8} {
      break
    }
    set centre [expr {$centre + $side * 0.8}]
  }
  add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset [expr {$centre - $core_x}] -number_of_straps 1 \
    -nets VDD
}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 5.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# The M2 to M7 stacks are two cuts wide. Across the whole strap, each stack's M3 and M4 pads, one at every rail,
# closed the tracks under the strap, and where three straps meet at the west strip's inner edge the router left
# 29 to 64 shorts to VDD and VSS on M3 (t-route-9, t-eco-9) and three LVS shorts.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions bring their supply out as M6 straps, joined by M7 straps across each partition
define_pdn_grid -name partition -macro -cells thp_partition -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

pdngen

# M6 over the partitions
# The top reads the partitions' abstract without its M6 obstruction, since the global router would block M7 with
# it. M6 is blocked here instead, after the grid has reached the partitions' M6 supply pins, so that the top's
# signals cross the partitions on M7 only.
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "thp_partition"} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage 3_pdn
