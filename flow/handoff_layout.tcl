source flow/load.tcl
set handoff $env(HANDOFF_DIR)

# read_stage also sets the kit's via resistances, which the extraction takes from the technology
read_stage $env(HANDOFF_STAGE)

# cells without signal pins: taps, fill and decaps
set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $physical [$master getName]] >= 0} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
puts "physical-only masters: [lsort $physical]"

write_def $handoff/final.def
write_verilog -remove_cells $physical $handoff/final.v
write_verilog -include_pwr_gnd $handoff/final.physical.v
write_abstract_lef -bloat_occupied_layers $handoff/$level.lef

# the kit's rules hold one extraction corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/final.spef
