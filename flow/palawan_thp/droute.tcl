# the top's detailed route
# The first pass stopped after five iterations (-droute_end_iter 4), so that the top reached a routed database
# and a GDS to sign off, however dirty: on t-place-7 those iterations took 32 minutes at 14 threads and left
# 488 violations, falling by a half or more in each of the last three (runs/t-route-2.rst). The later
# iterations work only around what is left, at two to four minutes each, so the route now runs on until it is
# clean or has taken 25 iterations.
source flow/load.tcl
read_stage 8_groute

detailed_route -output_drc $build/9_droute.drc.rpt -save_guide_updates -verbose 1 -droute_end_iter 24
check_antennas -report_file $build/9_droute.antenna.rpt

write_stage 9_droute
