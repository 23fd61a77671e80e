# openroad -exit -no_init tests/cases/floorplan_faults.tcl, with CHECK_DB (a placed partition) and FAULT_DB in
# the environment: writes a copy with four faults that scripts/check_floorplan.tcl must find
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# a coefficient SRAM turned upside down
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}

# an output link pin moved from the spine edge to the north edge
set pin [lindex [[$block findBTerm coll_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set depth [$box getDY]
set top [[$block getDieArea] yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 [expr {$top - $depth}] $x1 $top

# channel blockages dropped
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# chain 0 cut after its input
set net [[$block findBTerm {scan_in[0]}] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    set inst [$iterm getInst]
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal]} {
        $out disconnect
      }
    }
  }
}

write_db $::env(FAULT_DB)
