source flow/common.tcl
read_db $out/5_2_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)

# Every instance's place and master before the changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# PORT BUFFERS
# Every input port that switches must meet a buffer before any logic. The
# test pins are held by case analysis in every mode, so they are left out,
# and the clock ports, whose trees start at their own root buffers.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set port [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $port in {scan_en test_mode} || [string match *clk* $port]} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name port_buffer_[regsub -all {\W} [$bterm getName] _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    set buffered [odb::dbNet_create $block $name]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$box xMin], [$core xMin])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 270)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: port buffer on [$bterm getName]"
  }
}

# SLEW
# Routed wires read slews a few percent above the placement estimate that
# the repair works from here, so it keeps a 20% margin.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]

source flow/region_members.tcl
detailed_placement
check_placement -verbose

# CHANGED NETS
# The router keeps the wires of untouched nets. Every net of a new, moved or
# resized instance loses its wires and is routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed] nets to route again"
global_route -end_incremental

# The router takes its first pass over the whole block even for a few nets
# (about 25 minutes on a lane), so it runs only when something changed.
set reports $out/reports
file mkdir $reports
if {[dict size $changed] > 0} {
  detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 20 -verbose 1
}
write_db $out/5_3_eco.odb
