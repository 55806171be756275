# CLOCKS
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name lane_clk -period 941 [get_ports lane_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST PINS
# A flow that closes shift mode too unsets both pins after reading this file, so that scan paths get hold repair.
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode lets the reset synchronizers drive the synchronous resets.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] pmod_lane.shared.sdc]
source /opt/signoff/sdc.tcl

# SLICE INTERFACE
# The slice retimer samples against its own lane clock pin, so the slice budgets count from the lane_clk port edge and
# take no reference pin from the tree.
set_input_delay -clock lane_clk -max 612 [get_ports slice_obs*]
set_input_delay -clock lane_clk -min 0 [get_ports slice_obs*]
set_output_delay -clock lane_clk -max 612 [get_ports slice_code*]
set_output_delay -clock lane_clk -min 0 [get_ports slice_code*]

# PARTITION PORTS
# Both levels register the core_clk ports between them, so each path across the boundary is one flop to flop hop.
# The top side takes 60% of the period (565 ps) because it carries the table port and DFE fan-out wires.
set core_reference [at_mean_arrival core_clk]
set partition_inputs [get_ports {smp_* lut_lin_data* lut_am_data* bin_run bin_clear bin_addr* cfg_* sts_clear}]
set partition_outputs [get_ports {lut_lin_addr* lut_am_addr* bin_data* sts_running sts_overflow sts_underflow sts_deskew_busy}]
set_input_delay {*}$core_reference -max 565 $partition_inputs
set_input_delay {*}$core_reference -min 0 $partition_inputs
set_output_delay {*}$core_reference -max 565 $partition_outputs
set_output_delay {*}$core_reference -min 0 $partition_outputs

# SCAN PORTS
# A quarter of the period, as in shift mode.
constrain_scan_ports core_clk {0 1 2 3} 236
constrain_scan_ports lane_clk {4} 236
