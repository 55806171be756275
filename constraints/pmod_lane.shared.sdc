# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# CORE TO LANE CROSSINGS
# Only Gray pointers, held flags and toggles, data held behind them and the quasi-static slice delay cross to
# lane_clk. One lane period bounds each of them, so that a pointer bus never skews by a whole cycle and held data
# settles before its synchronized qualifier is seen. Hold is left to the synchronizers.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]

# LANE TO CORE CROSSINGS
# The same kinds of signal return to core_clk, with the same one-period bound and no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]

# RESET PINS
# Both raw reset pins are asynchronous and feed only the first flop of their reset synchronizer. Bound the wire to one
# period, as for the crossings, and leave hold to the synchronizer.
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n}]
# Each pin also gets an input delay of 0 on its own clock. It only gives the timer a launching clock, so that the
# first synchronizer flop is not left unconstrained. The maximum delay above still sets the setup bound.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock lane_clk [get_ports lane_rst_n]

# READ TAG
# align_tag and align_toggle leave from the port bank's leaf toward the top's phase detector, which samples them on
# core_clk. The lane keeps 260 ps of the 700 ps that the top allows from the lane clock pin, for the route across
# the lane to its south edge. The output delay of 0 only names a capturing clock, and the ports keep their hold check.
set_output_delay 0 -clock lane_clk [get_ports {align_tag* align_toggle}]
set_max_delay 260 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_ports {align_tag* align_toggle}]

# SCAN PORT BUDGETS
# Both modes give every scan port a budget against its chain clock, so that a chain end is never left unconstrained
# once the chains are stitched.
proc constrain_scan_ports {clock chains budget} {
    set reference [at_mean_arrival $clock]
    foreach chain $chains {
        set_input_delay {*}$reference -max $budget [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$reference -max $budget [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$chain\]"]
    }
}
