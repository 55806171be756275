source flow/common.tcl
read_db $out/3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
read_sdc $::env(SDC_FILE)

source $platform/setRC.tcl
# The platform's clock wire estimate (51 ohm/um) is a low layer's. The trees
# are routed on M4 to M7, and M5 is their typical layer.
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# LANE CLOCK BUFFERS
# Each lane clock runs from its north pin straight down into its lane through
# one buffer in the strip above the lane.
set clock_buffer [$db findMaster BUFx12_ASAP7_75t_L]
foreach lane {0 1 2 3} {
  set port [$block findBTerm lane_clk$lane]
  set port_net [$port getNet]
  set lane_pin [[$block findInst u_lane$lane] findITerm lane_clk]
  $lane_pin disconnect
  set buffer [odb::dbInst_create $block $clock_buffer lane_clock_buffer_$lane]
  set buffered [odb::dbNet_create $block lane_clock_$lane]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  $lane_pin connect $buffered
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {[$pin_box xMin] - 1000}] [expr {[$core yMax] - 270}]
  $buffer setPlacementStatus PLACED
  $buffered setSigType CLOCK
}

# MACRO CLOCK PINS
# The tree builder would put SRAMs and lanes on a tree of their own, with its
# own insertion. Their clock pins leave core_clk before the tree is built and
# are hung on the register tree afterwards, each at the depth that its own
# latency calls for.
set core_net [[$block findBTerm core_clk] getNet]
set macro_pins {}
foreach iterm [$core_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "cts: [llength $macro_pins] macro clock pins held off the tree"

# CLOCK TREES
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets
estimate_parasitics -placement

# TREE ARRIVALS
# The arrival of a rising core_clk edge at the driver of a tree net, at SS,
# counted as 0 at the port.
proc net_arrival {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0.0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set arrivals [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  return [dict get $arrivals [list core_clk ss rise]]
}

# The net one level up the tree, or NULL at the port.
proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      return [[$inst findITerm $input] getNet]
    }
  }
  return NULL
}

set_propagated_clock [all_clocks]
set register_mean [expr {[mean_clock_arrival core_clk ss] * 1e-12}]
puts [format "cts: top registers' mean core_clk arrival %.1f ps" [expr {$register_mean * 1e12}]]

# Each SRAM takes its clock about 60 ps ahead of its table port flops, so
# that skew meets most of its 50 ps input hold. Each lane takes it ahead by
# its own insertion delay, read from the lane's final report, so that lane
# registers and top registers see the same edge.
set lane_report [open $::env(LANE_CLOCK_REPORT)]
set lane_insertion ""
foreach line [split [read $lane_report] "\n"] {
  if {[regexp {^core_clk_mean_ps ([0-9.]+)} $line -> value]} {
    set lane_insertion [expr {$value * 1e-12}]
  }
}
close $lane_report
if {$lane_insertion eq ""} {
  error "cts: no core_clk_mean_ps in $::env(LANE_CLOCK_REPORT)"
}

set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock] && [$iterm getNet] ne "NULL"} {
    lappend sinks $iterm
  }
}

foreach iterm $macro_pins {
  set inst [$iterm getInst]
  set ahead [expr {[[$inst getMaster] getName] eq "pmod_lane" ? $lane_insertion : 60e-12}]
  set target [expr {$register_mean - $ahead}]

  # The nearest register leaf, then up the tree to the net whose arrival is
  # nearest the target
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best_distance 1e18
  foreach sink $sinks {
    lassign [$sink getAvgXY] found sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $sink
    }
  }
  set net [$nearest getNet]
  set chosen $net
  set best_error 1e18
  while {$net ne "NULL"} {
    set error [expr {abs([net_arrival $net] - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set chosen $net
    }
    set net [parent_net $net]
  }
  $iterm connect $chosen
  puts [format "cts: %s on %s, target %.1f ps, off by %.1f ps" [$inst getName] [$chosen getName] \
    [expr {$target * 1e12}] [expr {$best_error * 1e12}]]
}
estimate_parasitics -placement
repair_clock_nets

# LEGALIZE
estimate_parasitics -placement
source flow/region_members.tcl
detailed_placement

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_db $out/4_1_tree.odb
source flow/timing_repair.tcl

write_db $out/4_cts.odb
write_sdc $out/4_cts.sdc
estimate_parasitics -placement
set stage 4_cts
source flow/stage_report.tcl
