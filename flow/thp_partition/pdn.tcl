source flow/load.tcl
read_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# cell rails and M5/M6 straps; the M6 straps are the partition's supply pins
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# straps halfway between the regular ones in the gaps between the coefficient pairs
# The rows there end at the macro halos, and the cell rails alone carried the current of the SRAM clock buffers
# to the straps (p-eco-4: 6.9 mV at the north end of the west gap, the partition's worst point).
set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set halo 2.0
set pitch 5.4
set offset 0.3
set pair_width [expr {0.12 + 0.072 + 0.12}]
set coefficients {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend coefficients [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
set coefficients [lsort -real -index 0 $coefficients]
foreach {west east} [lrange $coefficients 1 end-1] {
  set gap_left [expr {[lindex $west 1] + $halo - $core_left}]
  set gap_right [expr {[lindex $east 0] - $halo - $core_left}]
  set first [expr {$offset + $pitch / 2 + ceil(($gap_left - $offset - $pitch / 2) / $pitch) * $pitch}]
  set count [expr {int(floor(($gap_right - $pair_width - $first) / $pitch)) + 1}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $first -number_of_straps $count
}

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supplies run on M4 across the macro, tapped by closer M5 straps
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage 3_pdn
