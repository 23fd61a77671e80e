# openroad -exit -no_init scripts/check_slvt.tcl, with CHECK_INPUTS (databases or netlists) in the environment

set limit_pct 25.0
set passed 0
set failed 0

proc result {ok text} {
  incr ::[expr {$ok ? "passed" : "failed"}]
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
}

# masters of the standard cells, tap, filler and decap cells left out
proc masters_of {file} {
  set masters {}
  if {[string match *.odb $file]} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    foreach inst [[[$db getChip] getBlock] getInsts] {
      lappend masters [[$inst getMaster] getName]
    }
  } else {
    set stream [open $file]
    foreach {- master} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(} [read $stream]] {
      lappend masters $master
    }
    close $stream
  }
  return [lsearch -all -inline -not -regexp $masters {^(TAPCELL|FILLER|DECAP)}]
}

set inputs [expr {[info exists ::env(CHECK_INPUTS)] ? $::env(CHECK_INPUTS) : ""}]
if {[llength $inputs] == 0} {
  result 0 "slvt: CHECK_INPUTS names no database or netlist"
}
foreach file $inputs {
  if {[catch {masters_of $file} masters]} {
    result 0 "slvt $file: cannot be read ($masters)"
    continue
  }
  set cells [llength [lsearch -all -regexp $masters {_ASAP7_75t_(L|R|SL)$}]]
  set slvt [llength [lsearch -all -regexp $masters {_ASAP7_75t_SL$}]]
  if {$cells == 0} {
    result 0 "slvt $file: no standard cell found"
    continue
  }
  set share [expr {100.0 * $slvt / $cells}]
  result [expr {$share <= $limit_pct}] [format "slvt %s: %d of %d cells, %.1f%% (at most %.0f%%)" $file $slvt $cells $share $limit_pct]
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
