source flow/common.tcl
read_db $out/5_1_grt.odb
set block [ord::get_db_block]

# DETAILED ROUTE
# ASAP7 has no antenna rules, so no repair round follows.
set reports $out/reports
file mkdir $reports
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
# A level that still has violations after 20 passes is stopped there, so its
# markers can be read and the cause fixed, rather than searched for hours.
detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 20 -verbose 1
write_db $out/5_2_route.odb
