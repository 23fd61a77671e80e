# pins over their slew or capacitance limit at each corner, as the sign-off command counts them
proc report_electrical {title file} {
  foreach corner $::corners {
    set report $::build/9_eco.$corner.violators
    report_check_types -max_slew -max_capacitance -violators -scenes $corner > $report
    set handle [open $report]
    set count [regexp -all {VIOLATED} [read $handle]]
    close $handle
    set line "$title $corner: $count pins over their slew or capacitance limit"
    puts $line
    puts $file $line
  }
}
