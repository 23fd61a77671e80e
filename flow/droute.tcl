source flow/load.tcl
read_stage 8_groute

detailed_route -output_drc $build/9_droute.drc.rpt -save_guide_updates -verbose 1
check_antennas -report_file $build/9_droute.antenna.rpt

write_stage 9_droute
