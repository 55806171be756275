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
# one buffer in the strip above the lane. The buffer is SLVT, because the
# slice code outputs have no margin in their 299 ps (run T19: -1.5 ps with
# BUFx12 LVT), while the observation inputs on the same clock keep 129 ps.
set clock_buffer [$db findMaster BUFx12f_ASAP7_75t_SL]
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

# CLOCK REGIONS
# The top's logic stands in the gaps of the SRAM band: the table-port column
# under each lane and the spaces west of each lane's first SRAM. Every gap
# wider than 4 um is a clock region with a tap buffer of its own, and a
# register outside the band joins the region nearest to it in x. The tree
# above the taps is built here from the floorplan and balanced tap by tap,
# so that the tree builder works only inside one gap and a new placement
# moves no register far from the others.
set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "pmod_lane"} {
    lappend srams $inst
  }
}
set srams [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]
set band_top [tcl::mathfunc::max {*}[lmap sram $srams {[$sram getBBox] yMax}]]
set edges [list [$core xMin]]
foreach sram $srams {
  lappend edges [[$sram getBBox] xMin] [[$sram getBBox] xMax]
}
lappend edges [$core xMax]
set regions {}
foreach {x0 x1} $edges {
  if {$x1 - $x0 > 4 * $dbu} {
    lappend regions [list $x0 $x1]
  }
}

proc region_of {x} {
  global regions
  set best 0
  set best_distance 1e18
  set index 0
  foreach region $regions {
    lassign $region x0 x1
    set distance [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
    incr index
  }
  return $best
}

# The phase detector's capture flops and its calibration toggle form one
# more region. Clustered with the gap's other registers, the flops of the
# 144 taps came out 2.3 ps apart in run T22 and 7.2 ps in run T23, and the
# spread enters the line's resolution twice.
set line_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match {u_phase_detector.g_line*.u_tap.u_inverter} [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      dict set line_flops [[$iterm getInst] getName] 1
    }
  }
}
dict set line_flops u_phase_detector.core_toggle_reg 1
if {[dict size $line_flops] != 145} {
  error "cts: [dict size $line_flops] phase line flops found, 145 expected"
}
set line_region [llength $regions]

set region_sinks [dict create]
foreach iterm [$core_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  if {[dict exists $line_flops [[$iterm getInst] getName]]} {
    dict lappend region_sinks $line_region $iterm
  } else {
    dict lappend region_sinks [region_of $x] $iterm
  }
}
if {[llength [dict get $region_sinks $line_region]] != 145} {
  error "cts: [llength [dict get $region_sinks $line_region]] phase line flops on core_clk, 145 expected"
}

# Each tap stands at the centre of its gap, at the mean height of its
# registers within the band. The line's tap stands at the centre of its flops.
set taps {}
set tap_nets {}
foreach index [lsort -integer [dict keys $region_sinks]] {
  set sinks [dict get $region_sinks $index]
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y [expr {min($y, $band_top)}]
  }
  if {$index == $line_region} {
    set x0 [expr {$sum_x / [llength $sinks]}]
    set x1 $x0
  } else {
    lassign [lindex $regions $index] x0 x1
  }
  set tap [odb::dbInst_create $block $clock_buffer core_clock_tap_$index]
  set tap_net [odb::dbNet_create $block core_clock_tap_$index]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $core_net
  [$tap findITerm Y] connect $tap_net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
  }
  $tap setLocation [expr {($x0 + $x1) / 2}] [expr {$sum_y / [llength $sinks]}]
  $tap setPlacementStatus PLACED
  lappend taps $tap
  lappend tap_nets [$tap_net getName]
  puts [format "cts: region %d, x %.1f to %.1f um, %d registers" $index [expr {$x0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [llength $sinks]]
}

# CLOCK TREES
# Below each tap, and for pclk, the tree builder clusters the registers.
set pclk_net [[$block findBTerm pclk] getNet]
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -clk_nets [concat $tap_nets [$pclk_net getName]]
source flow/region_members.tcl
detailed_placement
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
# own at the lane's pin, and the branches to the taps through a delay chain.
# The lanes' own trees are longer than the top's, so the chain holds the top
# registers back until they see the same edge as the lane registers.
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set root_x [$pin_box xMin]
set root_net [clock_buffer core_clock_root BUFx12_ASAP7_75t_L $port_net $root_x 0]

# LANE TREE
# The lanes' core_clk pins stand at one pitch along the channel under the
# lanes, with the core_clk pin under their centre. An H-tree in that channel
# feeds them: one BUFx12 over the centre, one over the middle of each pair of
# lanes and one beside each lane pin, so every lane sees the same wire and
# cells. A single net from the root to all four pins spanned 190 um and
# read 50 to 70 ps later when routed than estimated (run T15).
set lane_iterms {}
foreach iterm $macro_pins {
  if {[[[$iterm getInst] getMaster] getName] eq "pmod_lane"} {
    lappend lane_iterms $iterm
  }
}
set lane_iterms [lsort -command {apply {{a b} {
  expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
}}} $lane_iterms]
set channel_y [expr {[[[[lindex $lane_iterms 0] getInst] getBBox] yMin] - 1000}]
set pin_xs [lmap iterm $lane_iterms {lindex [$iterm getAvgXY] 1}]
set centre_x [expr {([lindex $pin_xs 0] + [lindex $pin_xs end]) / 2}]
set centre_net [clock_buffer core_clock_lanes BUFx12_ASAP7_75t_L $root_net $centre_x $channel_y]
set lane_pins {}
set pair_nets {}
foreach {west east} $lane_iterms {
  set pair_x [expr {([lindex [$west getAvgXY] 1] + [lindex [$east getAvgXY] 1]) / 2}]
  set pair_net [clock_buffer core_clock_lanes_[[$west getInst] getName] BUFx12_ASAP7_75t_L $centre_net $pair_x $channel_y]
  foreach iterm [list $west $east] {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    $iterm connect [clock_buffer [$inst getName]_core_clock BUFx12_ASAP7_75t_L $pair_net $x $channel_y]
    lappend lane_pins [get_pins [$inst getName]/core_clk]
  }
}

# The chain stands beside the root buffer, ahead of every branch. Its first
# stage goes in now, so that the root buffer's load is final before the lane
# pins are balanced.
set chain_x $root_x
set chain_y 0
set chain_stages 1
set chain_end [clock_buffer core_clock_delay_1 BUFx4_ASAP7_75t_L $root_net $chain_x $chain_y]

# BRANCHES
# Each tap is driven by a branch buffer of its own beside the root buffer,
# over a wire straight to its gap. The regions' trees differ in depth and
# the branches in length, so a region whose registers arrive more than 8 ps
# ahead of the latest region gets delay buffers ahead of its tap, beside it,
# as long as each brings it nearer. Placed beside the root, the delay
# buffers of all regions drew their current from one spot at the south
# edge, whose static VSS drop read 2.5054% against 2.5% in run T27 (2.41%
# with the buffers beside the taps, run T29).
set region_pins [dict create]
foreach tap $taps {
  set index [lindex [split [$tap getName] _] end]
  dict set region_pins $index [lmap iterm [dict get $region_sinks $index] {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
  set input [$tap findITerm A]
  $input disconnect
  $input connect [clock_buffer [$tap getName]_branch BUFx12_ASAP7_75t_L $chain_end $root_x 0]
}

# Each lane register follows its lane's pin. A lane whose pin is still more
# than 8 ps ahead of the latest gets delay buffers ahead of its own buffer,
# beside it, as long as each brings it nearer.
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

proc region_mean {index} {
  global region_pins
  set pins [dict get $region_pins $index]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_clock_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

estimate_parasitics -placement
set latest_region [tcl::mathfunc::max {*}[lmap index [dict keys $region_pins] {region_mean $index}]]
foreach index [dict keys $region_pins] {
  set tap [$block findInst core_clock_tap_$index]
  lassign [$tap getLocation] tap_x tap_y
  set stages 0
  while {$latest_region - [region_mean $index] > 8.0 && $stages < 8} {
    set before [expr {abs($latest_region - [region_mean $index])}]
    set input [$tap findITerm A]
    set driver_net [$input getNet]
    set delay_net [clock_buffer [$tap getName]_delay_[expr {$stages + 1}] BUFx2_ASAP7_75t_L $driver_net $tap_x $tap_y]
    $input disconnect
    $input connect $delay_net
    estimate_parasitics -placement
    if {abs($latest_region - [region_mean $index]) >= $before} {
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
  puts [format "cts: region %d registers at %.1f ps after %d delay buffers, latest region %.1f ps" $index \
    [region_mean $index] $stages $latest_region]
}

set tree_inputs {}
foreach iterm [$chain_end getITerms] {
  if {[$iterm isInputSignal] && [string match core_clock_tap_* [[$iterm getInst] getName]]} {
    lappend tree_inputs $iterm
  }
}

proc lane_mean {} {
  global lane_pins lane_insertion
  set total 0.0
  foreach pin $lane_pins {
    set total [expr {$total + [pin_clock_arrival $pin] * 1e-12 + $lane_insertion}]
  }
  return [expr {$total / [llength $lane_pins]}]
}

# The chain grows until the top registers pass the lane registers' mean,
# and then keeps the length that lands nearer to it.
set previous_gap ""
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
  if {$gap <= 0 || $chain_stages >= 24} {
    break
  }
  set previous_gap $gap
  incr chain_stages
  set chain_end [clock_buffer core_clock_delay_$chain_stages BUFx4_ASAP7_75t_L $chain_end $chain_x $chain_y]
}
if {$previous_gap ne "" && $previous_gap < -$gap} {
  set last_stage [[$chain_end getFirstOutput] getInst]
  set driver_net [[$last_stage findITerm A] getNet]
  foreach iterm $tree_inputs {
    $iterm disconnect
    $iterm connect $driver_net
  }
  odb::dbInst_destroy $last_stage
  odb::dbNet_destroy $chain_end
  set chain_end $driver_net
  incr chain_stages -1
  estimate_parasitics -placement
  set register_mean [expr {[mean_clock_arrival core_clk] * 1e-12}]
  puts [format "cts: %d chain stages kept, top registers %.1f ps, lane registers %.1f ps" $chain_stages \
    [expr {$register_mean * 1e12}] [expr {[lane_mean] * 1e12}]]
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
  if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock] && [$iterm getNet] ne "NULL"
      && ![dict exists $line_flops [[$iterm getInst] getName]]} {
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
# nearest to it. A tap's leaves are named clknet_leaf_N_... or, below a
# level of the tap's own tree, clknet_L_N__leaf_..., and both are offered.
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
  if {![[$inst getMaster] isBlock] && $iterm ne "NULL" && [$iterm getNet] ne "NULL"
      && ![dict exists $line_flops [$inst getName]]} {
    lappend register_sinks $iterm
  }
}
set leaves {}
foreach net [$block getNets] {
  if {[string match *core_clock_tap_${line_region}_* "[$net getName]_"]} {
    continue
  }
  if {[string match clknet_*leaf_core_clock_tap_* [$net getName]] || [string match clknet_leaf_*_core_clock_tap_* [$net getName]]} {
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
# the ends of the scan chains.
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
puts [format "cts: %d port registers, mean %.1f ps, %.1f to %.1f ps" \
  [llength $port_flops] $port_mean [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]

# ARRIVALS
estimate_parasitics -placement
foreach index [dict keys $region_pins] {
  set values [lmap pin [dict get $region_pins $index] {pin_clock_arrival $pin}]
  puts [format "cts: region %d registers %.1f to %.1f ps" $index [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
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
