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

# LAST-LEVEL BUFFERS
# The tree builder left the two buffers that drive the leaves west of the
# SRAM band 55 um east of them (run T12: leaves 50 to 90 um from their
# driver, 106 ps from it to the leaf outputs, and the top registers 93 ps
# apart). Each buffer that drives leaf buffers moves to their centroid, and
# the legaliser finds it a site there.
set moved 0
foreach net [$block getNets] {
  if {![string match clknet_*_core_clk [$net getName]] || [string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach inst $loads {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) > 20 * $dbu} {
    $driver setLocation $x $y
    incr moved
  }
}
source flow/region_members.tcl
detailed_placement
puts "cts: $moved last-level tree buffers moved to their leaves"
estimate_parasitics -placement

source flow/clock_arrival.tcl
set_propagated_clock [all_clocks]

# The arrival of a rising core_clk edge at the driver of a tree net in
# seconds, counted as 0 at the port.
proc net_arrival {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0.0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return [expr {[pin_clock_arrival $pin] * 1e-12}]
}

# A clock buffer driven from a net, placed near a point given in DBU. It
# drives a new net of the same name.
proc clock_buffer {name master driver x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driver
  [$buffer findITerm Y] connect $net
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 270)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# LANE FIGURES
# Each lane's registers see core_clk a mean of core_clk_mean_ps after its
# pin, from the lane's final report.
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

# CORE CLOCK ROOT
# One buffer at the core_clk pin drives each lane through a buffer of its
# own at the lane's pin, and the register tree through a delay chain. The
# lanes' own trees are longer than the top's, so the chain holds the top
# registers back until they see the same edge as the lane registers.
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set tree_inputs [$port_net getITerms]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set root_x [$pin_box xMin]
set root_net [clock_buffer core_clock_root BUFx12_ASAP7_75t_L $port_net $root_x 0]

set lane_pins {}
foreach iterm $macro_pins {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "pmod_lane"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set lane_net [clock_buffer [$inst getName]_core_clock BUFx12_ASAP7_75t_L $root_net $x \
    [expr {[[$inst getBBox] yMin] - 1000}]]
  $iterm connect $lane_net
  lappend lane_pins [get_pins [$inst getName]/core_clk]
}

# Each lane register follows its lane's pin, and the lane buffers stand at
# different distances from the root (run T12: pins at 129.8 to 167.5 ps). A
# lane whose pin is more than 8 ps ahead of the latest gets delay buffers
# ahead of its own buffer, beside it, as long as each brings it nearer.
estimate_parasitics -placement
set latest_pin [tcl::mathfunc::max {*}[lmap pin $lane_pins {pin_clock_arrival $pin}]]
foreach pin $lane_pins {
  set lane_buffer [[[[ord::get_db_block] findITerm [get_full_name $pin]] getNet] getFirstOutput]
  set lane_buffer [$lane_buffer getInst]
  lassign [$lane_buffer getLocation] x y
  set stages 0
  while {$latest_pin - [pin_clock_arrival $pin] > 8.0 && $stages < 6} {
    set before [expr {abs($latest_pin - [pin_clock_arrival $pin])}]
    set input [$lane_buffer findITerm A]
    set driver_net [$input getNet]
    set delay_net [clock_buffer [$lane_buffer getName]_delay_[expr {$stages + 1}] BUFx2_ASAP7_75t_L $driver_net $x $y]
    $input disconnect
    $input connect $delay_net
    estimate_parasitics -placement
    if {abs($latest_pin - [pin_clock_arrival $pin]) >= $before} {
      set delay_buffer [$delay_net getFirstOutput]
      $input disconnect
      $input connect $driver_net
      odb::dbInst_destroy [$delay_buffer getInst]
      odb::dbNet_destroy $delay_net
      estimate_parasitics -placement
      break
    }
    incr stages
  }
  puts [format "cts: %s pin at %.1f ps after %d delay buffers, latest lane pin %.1f ps" [get_full_name $pin] \
    [pin_clock_arrival $pin] $stages $latest_pin]
}

proc lane_mean {} {
  global lane_pins lane_insertion
  set total 0.0
  foreach pin $lane_pins {
    set total [expr {$total + [pin_clock_arrival $pin] * 1e-12 + $lane_insertion}]
  }
  return [expr {$total / [llength $lane_pins]}]
}

# The chain stands beside the tree's root buffer, so that the long wire from
# the pin is driven by the root buffer alone.
lassign [[lindex $tree_inputs 0] getAvgXY] found chain_x chain_y
set chain_end $root_net
set chain_stages 0
while 1 {
  foreach iterm $tree_inputs {
    $iterm disconnect
    $iterm connect $chain_end
  }
  estimate_parasitics -placement
  set register_mean [expr {[mean_clock_arrival core_clk] * 1e-12}]
  set gap [expr {[lane_mean] - $register_mean}]
  puts [format "cts: %d chain stages, top registers %.1f ps, lane registers %.1f ps" $chain_stages \
    [expr {$register_mean * 1e12}] [expr {[lane_mean] * 1e12}]]
  if {$gap < 8e-12 || $chain_stages >= 12} {
    break
  }
  incr chain_stages
  set chain_end [clock_buffer core_clock_delay_$chain_stages BUFx4_ASAP7_75t_L $chain_end $chain_x $chain_y]
}

# SRAM CLOCK PINS
# Each SRAM is hung on the tree net that arrives 80 ps ahead of the top
# registers, through a buffer of its own beside the pin that keeps the
# macro's pin load off the register tree. The wire to that buffer and the
# 25 fF pin take 70 to 100 ps, so the pins see the clock with the registers
# rather than 60 ps ahead (run T11: 360 to 400 ps, registers 379 ps), and
# hold repair covers the SRAMs' 50 ps input hold. Two buffers from a net
# higher up came no nearer: from clknet_0 the far SRAMs read 110 to 155 ps
# after the net, and the taps moved the register mean 10 ps later.
# Only core_clk registers count: on the floorplan of run T6 the register
# nearest u_capture0 was a pclk flop of the APB slave, and the SRAM was
# clocked from the pclk tree.
set sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock] && [$iterm getNet] ne "NULL"} {
    lappend sinks $iterm
  }
}

set sram_target [expr {$register_mean - 60e-12 - 20e-12}]
foreach iterm $macro_pins {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "pmod_lane"} {
    continue
  }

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
    set error [expr {abs([net_arrival $net] - $sram_target)}]
    if {$error < $best_error} {
      set best_error $error
      set chosen $net
    }
    set net [parent_net $net]
  }
  if {$best_error > 50e-12} {
    error [format "cts: no tree net within 50 ps of %.1f ps for %s" [expr {$sram_target * 1e12}] [$inst getName]]
  }
  set box [$inst getBBox]
  set side_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] + 500 : [$box xMin] - 2500}]
  set sram_net [clock_buffer [regsub -all {\.} [$inst getName] _]_clock BUFx4_ASAP7_75t_L $chosen $side_x $y]
  $iterm connect $sram_net
  puts [format "cts: %s from %s, target %.1f ps, off by %.1f ps" [$inst getName] [$chosen getName] \
    [expr {$sram_target * 1e12}] [expr {$best_error * 1e12}]]
}
estimate_parasitics -placement
repair_clock_nets

# STRAY SINKS
# Sink clustering can leave a register far from the buffer of its leaf (run
# T10: two register file flops 44 um from theirs, 85 ps of clock slew at TT
# against sign-off's 60 ps). Such a register takes the leaf whose buffer is
# nearest to it.
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
set register_sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm CLK]
  if {![[$inst getMaster] isBlock] && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend register_sinks $iterm
  }
}
set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_core_clk [$net getName]]} {
    lappend leaves $net
  }
}
set strays 0
foreach sink $register_sinks {
  set driver [leaf_driver [$sink getNet]]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$sink getAvgXY] found x y
  lassign [$driver getAvgXY] found driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= 25000} {
    continue
  }
  set nearest NULL
  set best_distance 1e18
  foreach leaf $leaves {
    lassign [[leaf_driver $leaf] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $leaf
    }
  }
  $sink disconnect
  $sink connect $nearest
  incr strays
}
puts "cts: $strays registers moved to a nearer leaf"

# PORT REGISTERS
# Sign-off holds every core_clk register on a port path within 5% of the
# period of their mean arrival: the DFE input registers and the registers at
# the ends of the scan chains. The tree leaves them 85 ps apart (run T10: two
# DFE input registers on a leaf of the fan-out registers, 54 ps late). Each
# one more than 20 ps from the mean takes the leaf within 20 um of it whose
# registers arrive nearest the mean.
proc port_reached {net direction} {
  set visited 0
  while {$net ne "NULL" && $visited < 8} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set next NULL
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} {
        continue
      }
      if {$direction eq "in" && [$iterm isOutputSignal]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
      if {$direction eq "out" && [$iterm isInputSignal]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
    incr visited
  }
  return 0
}
estimate_parasitics -placement
set port_flops {}
foreach sink $register_sinks {
  set inst [$sink getInst]
  set on_port 0
  foreach {pin direction} {D in SI in QN out} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [port_reached [$iterm getNet] $direction]} {
      set on_port 1
    }
  }
  if {$on_port} {
    lappend port_flops $sink
  }
}
if {[llength $port_flops] == 0} {
  error "cts: no core_clk register on a port path"
}
proc sink_arrival {sink} {
  return [pin_clock_arrival [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]]
}
set total 0.0
foreach sink $port_flops {
  set total [expr {$total + [sink_arrival $sink]}]
}
set port_mean [expr {$total / [llength $port_flops]}]

# The arrival at each leaf, read at one of its registers
set leaf_arrivals [dict create]
foreach sink $register_sinks {
  set net [$sink getNet]
  if {[string match clknet_leaf_*_core_clk [$net getName]] && ![dict exists $leaf_arrivals [$net getName]]} {
    dict set leaf_arrivals [$net getName] [sink_arrival $sink]
  }
}
set moved 0
foreach sink $port_flops {
  set arrival [sink_arrival $sink]
  if {abs($arrival - $port_mean) <= 20.0} {
    continue
  }
  lassign [$sink getAvgXY] found x y
  set chosen NULL
  set best_error [expr {abs($arrival - $port_mean)}]
  foreach leaf $leaves {
    if {![dict exists $leaf_arrivals [$leaf getName]]} {
      continue
    }
    lassign [[leaf_driver $leaf] getAvgXY] found leaf_x leaf_y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > 20000} {
      continue
    }
    set error [expr {abs([dict get $leaf_arrivals [$leaf getName]] - $port_mean)}]
    if {$error < $best_error} {
      set best_error $error
      set chosen $leaf
    }
  }
  if {$chosen ne "NULL"} {
    $sink disconnect
    $sink connect $chosen
    incr moved
  }
}

estimate_parasitics -placement
set spread {}
foreach sink $port_flops {
  lappend spread [sink_arrival $sink]
}
foreach sink $port_flops {
  set arrival [sink_arrival $sink]
  if {abs($arrival - $port_mean) > 20.0} {
    puts [format "cts: port register %s on %s at %.1f ps" [[$sink getInst] getName] [[$sink getNet] getName] $arrival]
  }
}
puts [format "cts: %d port registers, mean %.1f ps, %d moved to a nearby leaf, now %.1f to %.1f ps" \
  [llength $port_flops] $port_mean $moved [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]

# ARRIVALS
estimate_parasitics -placement
puts [format "cts: top registers %.1f ps, lane registers %.1f ps" [mean_clock_arrival core_clk] [expr {[lane_mean] * 1e12}]]
foreach iterm $macro_pins {
  set name [[$iterm getInst] getName]
  puts [format "cts: %s clock pin at %.1f ps" $name [pin_clock_arrival [get_pins $name/[[$iterm getMTerm] getName]]]]
}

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
