# The partitions block M1 to M6 over 77% of the die, so the routability mode reads most tiles as overflowed,
# inflates nearly every cell and spreads each unit over every strip and channel. At a target density equal to the
# top's own 60% the placer does the same. The top is therefore placed timing-driven only, at a density that lets
# each unit stay together.
set top_density 0.80
rename global_placement global_placement_flow
proc global_placement {args} {
  set args [lsearch -all -inline -not -exact $args -routability_driven]
  set index [lsearch -exact $args -density]
  if {$index >= 0} {
    lset args [expr {$index + 1}] $::top_density
  }
  global_placement_flow {*}$args
}

source flow/place.tcl
