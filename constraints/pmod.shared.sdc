# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros ship a typical Liberty view only, so their cell delays carry twice the usual derate at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# APB BRIDGE CROSSINGS
# The pclk side holds address, write data and strobe stable behind a four-phase request, and the core side answers
# with held read data behind its acknowledge. Bound both directions to one core period so that each held bus settles
# before its synchronized request or acknowledge is seen, and leave hold to the synchronizers.
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
# Core side of the same handshake, toward the APB slave.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]

# PHASE DETECTOR
# A lane clock reaches core_clk only at the phase detector: each lane's align_toggle through the line multiplexer and
# the 144-inverter line into the tap capture flops, and its Gray align_tag into the tag capture flops. The last tap
# lies about 2.4 ns from a lane flop at SS by design, and the tap delays are measured against the core_clk period at
# run time, so this bound only holds the line together. Hold is left to the capture flops. The flops are found by
# their place in the line, since a one-flop sync_bit takes the name of its output.
set lane_clocks [get_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3}]
set tap_flops [get_cells -filter "ref_name =~ *DF*" {u_phase_detector.u_tap_sync.*}]
set tag_flops [get_cells -filter "ref_name =~ *DF*" {u_phase_detector.u_tag_sync.*}]
set first_tap [get_pins -of_objects [get_nets -of_objects [get_pins {u_phase_detector.g_line\[0\].u_tap.u_inverter/Y}]] \
  -filter "direction == input"]
set tap0_flop [get_cells -filter "ref_name =~ *DF*" -of_objects $first_tap]
set_max_delay 3100 -ignore_clock_latency -from $lane_clocks -to $tap_flops
set_false_path -hold -from $lane_clocks -to [get_clocks core_clk]
# The calibration toggle and the selector's enables reach the same line from core_clk. A snapshot is taken four cycles
# after the line is enabled, and the decoder reads the toggle's edge as a position, so these paths have no cycle to
# meet. The bench checks the period in taps and every lane's position. Their hold checks stay: the shortest, to tap 0,
# passes a clock-to-Q and three gates.
set core_toggle [get_cells u_phase_detector.core_toggle_reg]
set line_sources [get_cells {u_phase_detector.core_toggle_reg u_phase_detector.source_enable*}]
set_max_delay 3100 -ignore_clock_latency -from $line_sources -to $tap_flops
# Tap 0 and the tag capture flops are the two cuts that the decoder must keep less than half a period less three taps
# apart. Both start with the same lane clock-to-output arc, about 300 ps from the lane clock pin, so 700 ps each keeps
# the cuts within 400 ps.
set_max_delay 700 -ignore_clock_latency -from $lane_clocks -to [concat $tap0_flop $tag_flops]
# The calibration toggle's path ahead of the line, its clock-to-Q and the multiplexer, is part of the decoder's period
# offset, about nine taps. Its flop is placed at the line's input, and the bound keeps the path from growing.
set_max_delay 200 -ignore_clock_latency -from $core_toggle -to $tap0_flop

# RESET PINS
# Every raw reset pin is asynchronous and feeds only the first flop of a reset synchronizer, at the top or inside a
# lane. Bound the wire to one core period and leave hold to the synchronizers.
set reset_pins [get_ports {core_rst_n presetn lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3}]
set_max_delay 941 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
# Each pin also gets an input delay of 0 on its own clock. It only gives the timer a launching clock, so that the
# first synchronizer flop is not left unconstrained. The maximum delay above still sets the setup bound.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
foreach lane {0 1 2 3} {
    set_input_delay 0 -clock lane_clk$lane [get_ports lane_rst_n$lane]
}

# SCAN PORT BUDGETS
# Both modes give every scan port a budget against its chain clock, so that a chain end is never left unconstrained
# once the chains are stitched.
proc constrain_scan_ports {clock chains budget} {
    set reference [at_block_arrival $clock]
    foreach chain $chains {
        set_input_delay {*}$reference -max $budget [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$reference -max $budget [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$chain\]"]
    }
}

# BLOCK REFERENCE
# Port budgets count from the mean clock arrival at the top's own registers, the arrival that integration sees at
# this block. Flat timing names the lane instances in flat_lanes before it reads a mode's file, and their registers
# stay out of the mean, so that both runs count from the register nearest the same mean. SRAMs are left out as
# at_mean_arrival leaves them out at the top.
proc at_block_arrival {clock} {
    if {![info exists ::flat_lanes]} {
        return [at_mean_arrival $clock]
    }
    lassign [::clock_arrival::measure $clock] name pins means
    set kept {}
    set times {}
    dict for {pin corners} $pins {
        set label [sta::get_full_name $pin]
        set inside 0
        foreach lane $::flat_lanes {
            if {[string match $lane/* $label]} {
                set inside 1
            }
        }
        if {$inside || [string match fakeram* [[[$pin instance] cell] name]]} {
            continue
        }
        dict set kept $pin $corners
        dict for {corner time} $corners {
            dict lappend times $corner $time
        }
    }
    if {![dict size $kept]} {
        return [list -clock $name]
    }
    set means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
    set ranked {}
    dict for {pin corners} $kept {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} {
            continue
        }
        set off 0
        dict for {corner time} [dict get $rising $name] {
            set off [expr {max($off, abs($time - [dict get $means $corner]))}]
        }
        lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
    set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    puts "block reference: $name at [sta::get_full_name $pin]"
    return [list -clock $name -reference_pin $pin]
}
