source flow/common.tcl
read_db $out/4_cts.odb
set block [ord::get_db_block]

source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)

# GLOBAL ROUTE
# A quarter of each layer is held back for the detailed router's vias and
# pin access.
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) 0.25
set reports $out/reports
file mkdir $reports
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# CONSTRAINTS ON ROUTED WIRES
# The port budgets count from the register nearest the mean clock arrival,
# so the constraints are read only once the wires are estimated, as in the
# ECO stage. The loads that they set are timed after a second estimate.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# REPAIR ON ROUTED WIRES
global_route -start_incremental
source flow/timing_repair.tcl
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

write_db $out/5_1_grt.odb
write_sdc $out/5_1_grt.sdc
estimate_parasitics -global_routing
set stage 5_1_grt
source flow/stage_report.tcl
