# the abstract and the three timing views of a level, read as the level above reads them
set level $env(FLOW_LEVEL)
set handoff $env(HANDOFF_DIR)
set platform $env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
if {[info exists env(HANDOFF_PARTITION)]} {
  read_lef $env(HANDOFF_PARTITION)/thp_partition.lef
}
read_lef $handoff/$level.lef

set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "$handoff/$level.lef holds no macro $level"
}
set pins {}
foreach mterm [$master getMTerms] {
  dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
}
foreach supply {POWER GROUND} {
  if {![llength [lsearch -all [lmap mterm [$master getMTerms] {$mterm getSigType}] $supply]]} {
    error "$level.lef has no $supply pin"
  }
}
puts [format "abstract: %s, %.3f x %.3f um, %d pins" $level [ord::dbu_to_microns [$master getWidth]] \
  [ord::dbu_to_microns [$master getHeight]] [dict size $pins]]

# each Liberty view has exactly the abstract's pins, in the same directions
foreach corner {slow typical fast} {
  read_liberty $handoff/${level}_$corner.lib
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {![llength $cell]} {
    error "${level}_$corner.lib holds no cell $level"
  }
  set differences {}
  set seen {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus] || [$pin is_bundle]} {
      continue
    }
    set name [get_name $pin]
    dict set seen $name 1
    if {![dict exists $pins $name]} {
      lappend differences "$name is not in the abstract"
    } elseif {$name ni {VDD VSS} && [get_property $pin direction] ne [dict get $pins $name]} {
      lappend differences "$name is [get_property $pin direction], [dict get $pins $name] in the abstract"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $seen $name]} {
      lappend differences "$name is missing"
    }
  }
  if {[llength $differences]} {
    error "${level}_$corner.lib against the abstract: [join [lrange $differences 0 9] {, }]"
  }
  puts "timing view $corner: [dict size $seen] pins as in the abstract"
}
