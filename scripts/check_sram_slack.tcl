# openroad -exit -no_init scripts/check_sram_slack.tcl, with CHECK_DB, CHECK_SDC (the level's func SDC) and, once
# routed, CHECK_SPEF (slow corner) in the environment

set limit_ps 25.0
set passed 0
set failed 0

proc result {ok text} {
  incr ::[expr {$ok ? "passed" : "failed"}]
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# slow corner
suppress_message STA 1212
if {[catch {
  set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2{1,2}*] {
    read_liberty $lib
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_db $::env(CHECK_DB)
  set routed [expr {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""}]
  set ::clock_tree_built $routed
  read_sdc $::env(CHECK_SDC)
  source $platform/setRC.tcl
  if {$routed} {
    read_spef $::env(CHECK_SPEF)
    set_propagated_clock [all_clocks]
    set parasitics "extracted, propagated clock"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate, ideal clock"
  }
} message]} {
  result 0 "sram_slack: cannot load the design ($message)"
  finish
}

set macros [get_cells -hierarchical -filter "ref_name =~ fakeram_*"]
if {[llength $macros] == 0} {
  result 0 "sram_slack: no fakeram macro in $::env(CHECK_DB)"
}

# worst setup path into the data, address and control pins, and out of the read data
# each search frees the paths of the one before, so a path is read before the next search
foreach macro $macros {
  set name [get_full_name $macro]
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  set inputs [lsearch -all -inline -not -exact [lmap pin $inputs {get_full_name $pin}] $name/clk]
  foreach side {in out} {
    if {$side eq "in"} {
      set paths [find_timing_paths -path_delay max -to $inputs]
    } else {
      set paths [find_timing_paths -path_delay max -from $macro]
    }
    if {[llength $paths] == 0} {
      result 0 "sram_slack $name/$side: no constrained path"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set pin [get_full_name [get_property $path [expr {$side eq "in" ? "endpoint" : "startpoint"}]]]
    set other [get_full_name [get_property $path [expr {$side eq "in" ? "startpoint" : "endpoint"}]]]
    result [expr {$slack >= $limit_ps}] [format "sram_slack %s/%s: %.1f ps, %s to %s (at least %.0f, %s)" \
      $name $side $slack [expr {$side eq "in" ? $other : $pin}] [expr {$side eq "in" ? $pin : $other}] $limit_ps $parasitics]
  }
}

finish
