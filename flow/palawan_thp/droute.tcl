# the top's detailed route, first pass
# Global routing leaves a few hundred gcell edges of overflow (runs/t-place-5.rst), so the router stops after
# 15 iterations and what violations are left stand in its report, so that the top reaches a routed database and
# a GDS to sign off. The partition's full route reached no violation in ten (runs/p-route-2.rst).
source flow/load.tcl
read_stage 8_groute

detailed_route -output_drc $build/9_droute.drc.rpt -save_guide_updates -verbose 1 -droute_end_iter 15
check_antennas -report_file $build/9_droute.antenna.rpt

write_stage 9_droute
