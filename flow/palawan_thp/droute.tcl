# the top's detailed route, first pass
# The top's router starts from about 42,000 violations and clears them slowly: 20,533 after the first
# repair iteration and 19,818 after the second, 20 to 25 minutes each at 8 threads (runs/t-groute-9.rst). The
# first pass stops after four iterations, and the violations left stand in its report, so that the top
# reaches a routed database and a GDS to sign off, however dirty.
source flow/load.tcl
read_stage 8_groute

detailed_route -output_drc $build/9_droute.drc.rpt -save_guide_updates -verbose 1 -droute_end_iter 4
check_antennas -report_file $build/9_droute.antenna.rpt

write_stage 9_droute
