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
set tag_flops {}
foreach port [concat [lmap bit {0 1 2 3 4 5} {string cat "align_tag\[" $bit "\]"}] align_toggle] {
  set flop [driving_flop [[$block findBTerm $port] getNet]]
  if {$flop eq "NULL"} {
    error "cts: $port is not driven by a flop"
  }
  lappend tag_flops $flop
}

# CLOCK TREES
# Both trees start at their pins, core_clk at the south edge and lane_clk at
# the north edge, so the lane clock tree stays two or three buffers deep.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets

# LANE CLOCK DELAY BUFFERS
# Delay buffers ahead of a lane_clk branch only take time from the code
# word's output budget (run L10: nine buffers, 30 ps more on the slice
# outputs), so any that the tree builder adds are taken out again. core_clk
# keeps its own.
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

# CODE WORD LEAF
# The slice samples all 24 bits on one edge, so their launch skew must stay
# within 25 ps. The leaf that already clocks most of them takes the rest,
# and the read tag flops too, so that the top's phase detector sees the
# edge that the slice sees.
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
foreach flop [concat $code_flops $tag_flops] {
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
