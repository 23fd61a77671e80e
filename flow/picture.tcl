source flow/load.tcl
read_db $build/$env(FLOW_STAGE).odb

# cells show only at a few pixels each; on a larger die the placement density map stands in for them
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set resolution [expr {$width / 1000.0}]
set options [list -display_option {Layers/* false}]
if {$resolution > 0.3} {
  lappend options -display_option {{Heat Maps/Placement density} true}
}
save_image -resolution $resolution {*}$options $build/$level.png
