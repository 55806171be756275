source flow/common.tcl
read_db $out/2_2_pdn.odb
set block [ord::get_db_block]
set problems {}

proc stop_on_problems {} {
  global problems
  if {[llength $problems] > 0} {
    foreach problem $problems {
      puts "ERROR: $problem"
    }
    exit 1
  }
}

# CONSTRAINTS
# Every constraint must match an object. OpenSTA only warns about a pattern
# that matches nothing, so the warnings are collected and counted.
with_output_to_variable sdc_log {read_sdc $::env(SDC_FILE)}
puts $sdc_log
foreach line [split $sdc_log "\n"] {
  if {[regexp {STA-\d+.*(not found|no valid objects)} $line]} {
    lappend problems "constraint: $line"
  }
}

source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

with_output_to_variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
puts $setup_log

set findings {}
foreach line [split $setup_log "\n"] {
  set text [string trim $line]
  if {$text ne ""} {
    lappend findings $text
  }
}
if {[llength $findings] > 1 || ([llength $findings] == 1 && ![string match {Warning: There are * unconstrained endpoints.} [lindex $findings 0]])} {
  lappend problems "timing setup: [join $findings {; }]"
}

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "supply $net: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}

stop_on_problems

source flow/port_buffers.tcl

# GLOBAL PLACEMENT
# The target density sits a little above the floorplan utilization, which
# leaves room for repair buffers without spreading the bands apart.
set density [expr {$::env(UTILIZATION) + 0.08}]
global_placement -timing_driven -density $density

# REPAIR
estimate_parasitics -placement

# The functional SDC holds scan_en and test_mode at 0, and repair skips a
# constant net, which would leave thousands of SE pins on one wire. Both are
# freed while slew, capacitance and fanout are repaired, and held again for
# timing.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# SETUP REPAIR
# SLVT cells are let in here only, for the paths that need them. Their share
# of the instances is reported against the 25% cap.
unset_dont_use {*_ASAP7_75t_SL}
repair_timing -setup -skip_pin_swap
set_dont_use {*_ASAP7_75t_SL}

# DETAILED PLACEMENT
source flow/region_members.tcl
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  lappend problems "placement: $message"
}

# MACROS
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "macro: [$inst getName] not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "macro: [$inst getName] turned to [$inst getOrient]"
  }
}

# TIMING AT SS
estimate_parasitics -placement
set reports $out/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.rpt

set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]

# Utilization counts standard cells and SRAMs over the core less the
# hardened lanes, as the plan does. Taps are left out of it and of the count.
set area 0.0
set cells 0
set core [$block getCoreArea]
set free [expr {[$core dx] * double([$core dy])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master getName] eq "pmod_lane"} {
    set free [expr {$free - $cell_area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set area [expr {$area + $cell_area}]
    incr cells
  }
}
set utilization [expr {$area / $free}]
set slvt 0
foreach inst [$block getInsts] {
  if {[string match {*_ASAP7_75t_SL} [[$inst getMaster] getName]]} {
    incr slvt
  }
}

set summary [open $reports/3_place_summary.txt w]
puts $summary [format "wns_ps %.1f" $wns]
puts $summary [format "tns_ps %.1f" $tns]
puts $summary [format "hold_wns_ps %.1f" $hold]
puts $summary [format "cells %d" $cells]
puts $summary [format "utilization %.3f" $utilization]
puts $summary [format "slvt_share %.3f" [expr {double($slvt) / $cells}]]
puts $summary "problems [llength $problems]"
foreach problem $problems {
  puts $summary "  $problem"
}
close $summary
report_wns
report_tns
puts [format "utilization %.3f" $utilization]

# SCAN CHAINS
# Chains are stitched by location once the flops are legal, after the timing
# above. Timing on the new links waits for the clock tree stage, which starts
# a fresh session, since the timer of this one does not follow the removed
# tie cells.
source flow/scan_stitch.tcl
detailed_placement
if {[catch {check_placement -verbose} message]} {
  lappend problems "placement: $message"
}

write_db $out/3_place.odb
write_def $out/3_place.def
write_sdc $out/3_place.sdc

stop_on_problems
