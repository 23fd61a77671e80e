source flow/load.tcl
read_db $build/$env(FLOW_STAGE).odb

# cells are drawn only at a few pixels each, so the width sets the resolution
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 1200.0}] -display_option {Layers/* false} $build/$level.png
