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
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_case_analysis 0 [get_ports {scan_en test_mode}]

source flow/region_members.tcl
detailed_placement
optimize_mirroring
check_placement -verbose
