# LANE CROSSINGS
# Flat timing sees inside the lanes, where core_clk meets each lane clock. These crossings keep the one-period bound
# and the synchronizers' hold of the lane's own constraints. The file is read after a mode's file, by flat timing
# only, because at the top a lane is a timing model and these exceptions would match no path.
foreach lane {0 1 2 3} {
    set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
    set_max_delay 941 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
}
