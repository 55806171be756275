source flow/common.tcl
read_db $out/3_place.odb
set block [ord::get_db_block]
read_sdc $::env(SDC_FILE)

source $platform/setRC.tcl
# The platform's clock wire estimate (51 ohm/um) is a low layer's. The trees
# are routed on M4 to M6, and M5 is their typical layer.
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

# CODE WORD FLOPS
# Each slice_code bit is driven by one port bank flop through an inverter
# (the scan flops have only QN) and its port buffer.
proc driving_flop {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return $driver
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

set code_flops {}
for {set bit 0} {$bit < 24} {incr bit} {
  set flop [driving_flop [[$block findBTerm "slice_code\[$bit\]"] getNet]]
  if {$flop eq "NULL"} {
    error "cts: slice_code\[$bit\] is not driven by a flop"
  }
  lappend code_flops $flop
}

# CLOCK TREES
# Both trees start at their pins, core_clk at the south edge and lane_clk at
# the north edge, so the lane clock tree stays two or three buffers deep.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets

# LANE CLOCK DELAY BUFFERS
# The tree builder balances the six falling-edge flops behind their clock
# inverter against the rest of lane_clk, and did so with delay buffers ahead
# of every other branch (run L10: nine buffers, 30 ps more on the slice
# outputs). The falling-edge flops only take half-period paths and crossings,
# which carry that skew, while the code word's budget can't, so the buffers
# are taken out again. core_clk keeps its own.
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_*_lane_clk [$inst getName]]} {
    lappend delay_buffers $inst
  }
}
foreach inst $delay_buffers {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
puts "cts: [llength $delay_buffers] lane_clk delay buffers removed"

# FALLING-EDGE FLOPS
# The align tag flops take lane_clk through an inverter, which the tree
# builder treats as the root of a tree of its own. In run L11 it hung the
# inverter on a leaf and put two buffer levels below it, so those flops saw
# their edge 77 ps after the other lane_clk registers and set the lane's
# port skew. The buffers are taken out, and the inverter is given the tree
# net and the size that bring the flops nearest the registers' mean arrival.
source flow/clock_source.tcl
source flow/clock_arrival.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set falling_pins {}
set rising_pins {}
foreach pin [all_registers -clock [get_clocks lane_clk] -clock_pins] {
  if {[falling_edge [sta::sta_to_db_inst [$pin instance]]]} {
    lappend falling_pins $pin
  } else {
    lappend rising_pins $pin
  }
}
if {[llength $falling_pins] == 0} {
  error "cts: no falling-edge lane_clk flop"
}

set net [[[sta::sta_to_db_inst [[lindex $falling_pins 0] instance]] findITerm CLK] getNet]
set inverter NULL
while {$inverter eq "NULL"} {
  set driver [[$net getFirstOutput] getInst]
  if {[string match INV* [[$driver getMaster] getName]]} {
    set inverter $driver
  } else {
    set net [[$driver findITerm A] getNet]
  }
}

set inverter_net [[$inverter findITerm Y] getNet]
set pending [list $inverter_net]
set tree_buffers {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $inverter || ![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend tree_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {$net ne $inverter_net} {
      $iterm disconnect
      $iterm connect $inverter_net
    }
  }
}
foreach inst $tree_buffers {
  set output_net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

proc falling_offset {} {
  global falling_pins rising_pins
  set half [expr {[[get_clocks lane_clk] period] / 2.0 * 1e12}]
  set falling 0.0
  foreach pin $falling_pins {
    set falling [expr {$falling + [pin_clock_arrival $pin] - $half}]
  }
  set rising 0.0
  foreach pin $rising_pins {
    set rising [expr {$rising + [pin_clock_arrival $pin]}]
  }
  return [expr {$falling / [llength $falling_pins] - $rising / [llength $rising_pins]}]
}

set candidates {}
set net [[$inverter findITerm A] getNet]
while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
  lappend candidates $net
  set net [parent_net $net]
}
set best_error 1e18
foreach net $candidates {
  [$inverter findITerm A] disconnect
  [$inverter findITerm A] connect $net
  foreach size {1 2 3 4} {
    $inverter swapMaster [[ord::get_db] findMaster INVx${size}_ASAP7_75t_L]
    estimate_parasitics -placement
    set offset [falling_offset]
    if {abs($offset) < $best_error} {
      set best_error [expr {abs($offset)}]
      set best [list $net $size $offset]
    }
  }
}
lassign $best net size offset
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $net
$inverter swapMaster [[ord::get_db] findMaster INVx${size}_ASAP7_75t_L]
estimate_parasitics -placement
puts [format "cts: %d falling-edge flops on %s, %d buffers removed, inverter INVx%d from %s, %.1f ps from the mean" \
  [llength $falling_pins] [$inverter getName] [llength $tree_buffers] $size [$net getName] [falling_offset]]

# CODE WORD LEAF
# The slice samples all 24 bits on one edge, so their launch skew must stay
# within 25 ps. The leaf that already clocks most of them takes the rest.
set leaves [dict create]
foreach flop $code_flops {
  dict lappend leaves [[$flop findITerm CLK] getNet] $flop
}
set leaf ""
set most 0
dict for {net flops} $leaves {
  if {[llength $flops] > $most} {
    set leaf $net
    set most [llength $flops]
  }
}
foreach flop $code_flops {
  set clock_pin [$flop findITerm CLK]
  if {[$clock_pin getNet] ne $leaf} {
    $clock_pin disconnect
    $clock_pin connect $leaf
  }
}
puts "cts: code word on leaf [$leaf getName], [dict size $leaves] leaves before"

source flow/scan_reorder.tcl

# LEGALIZE
estimate_parasitics -placement
source flow/region_members.tcl
detailed_placement

# CONSTRAINTS WITH THE TREE
# Port budgets count from the registers' mean clock arrival, which the SDC
# reads once the tree exists.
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
