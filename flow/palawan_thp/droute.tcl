# the top's detailed route, first pass
# Global routing leaves overflow along the north strip (runs/t-cts-5.rst), so the router stops after five
# iterations and its violations stand in its report, so that the top reaches a routed database and a GDS to
# sign off, however dirty.
source flow/load.tcl
read_stage 8_groute

detailed_route -output_drc $build/9_droute.drc.rpt -save_guide_updates -verbose 1 -droute_end_iter 5
check_antennas -report_file $build/9_droute.antenna.rpt

write_stage 9_droute
