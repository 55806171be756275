# DESIGN REPAIR
# Slew, capacitance and fanout are repaired with the test pins free, since
# repair skips a net that case analysis holds constant. Routed wires read
# slews up to 3% above the global route estimate, so a 10% margin is kept.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# SETUP REPAIR
# SLVT cells are let in here only, for the paths that need them.
unset_dont_use {*_ASAP7_75t_SL}
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN_PS)
set_dont_use {*_ASAP7_75t_SL}

# HOLD REPAIR
# Hold is repaired at both corners with the test pins free, so that the scan
# links, which join neighbouring flops without logic, get their delay cells
# too. The margin covers the few picoseconds by which a lane's hold reads
# worse in flat timing than alone.
#
# A chain's first flop takes its scan input from the port buffer with no
# logic between, and the routed wires read that path about 6 ps faster than
# global route did (run L6). So each scan input gets a second, earlier
# minimum input delay, which gives it the larger margin. The constraint
# can't be taken back, so it stands in this stage's own reports too, and
# the next stage reads the constraints afresh.
unset_case_analysis [get_ports {scan_en test_mode}]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock chains
  set reference [at_mean_arrival $clock]
  foreach chain [split $chains ,] {
    set port [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$reference -min -add_delay [expr {$::env(HOLD_MARGIN_PS) - $::env(SCAN_HOLD_MARGIN_PS)}] $port
  }
}
#
# INPUT_HOLD_MARGINS adds margins of a level's own, each a clock, a port
# pattern and the margin in ps, set the same way.
foreach entry $::env(INPUT_HOLD_MARGINS) {
  lassign [split $entry :] clock pattern extra
  set_input_delay {*}[at_mean_arrival $clock] -min -add_delay [expr {-$extra}] [get_ports $pattern]
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_case_analysis 0 [get_ports {scan_en test_mode}]

source flow/region_members.tcl
detailed_placement
optimize_mirroring
check_placement -verbose
