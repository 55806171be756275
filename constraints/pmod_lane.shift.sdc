# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name lane_clk -period 10000 [get_ports lane_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST PINS
# Shift mode holds every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode forces the synchronized resets inactive, so a moving reset pin cannot clear the chains.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] pmod_lane.shared.sdc]
source /opt/signoff/sdc.tcl

# SLICE INTERFACE
set lane_reference [at_mean_arrival lane_clk]
set_input_delay {*}$lane_reference -max 2500 [get_ports slice_obs*]
set_input_delay {*}$lane_reference -min 0 [get_ports slice_obs*]
set_output_delay {*}$lane_reference -max 2500 [get_ports slice_code*]
set_output_delay {*}$lane_reference -min 0 [get_ports slice_code*]

# PARTITION PORTS
set core_reference [at_mean_arrival core_clk]
set partition_inputs [get_ports {smp_* lut_lin_data* lut_am_data* bin_run bin_clear bin_addr* cfg_* sts_clear}]
set partition_outputs [get_ports {lut_lin_addr* lut_am_addr* bin_data* sts_running sts_overflow sts_underflow sts_deskew_busy}]
set_input_delay {*}$core_reference -max 2500 $partition_inputs
set_input_delay {*}$core_reference -min 0 $partition_inputs
set_output_delay {*}$core_reference -max 2500 $partition_outputs
set_output_delay {*}$core_reference -min 0 $partition_outputs

# SCAN PORTS
constrain_scan_ports core_clk {0 1 2 3} 2500
constrain_scan_ports lane_clk {4} 2500
