# INPUTS
# One corner a session: with the slow and fast libraries loaded together,
# the fast corner's clock nets read up to 1.2 fF less load than alone, and
# hold at an SRAM read 3 ps worse than sign-off's (run T11, -3.5 against
# -0.5 ps, and -0.5 ps with the fast corner alone).
foreach name {CORNER DESIGN TOP_NETLIST LANE_NETLIST SDC_FILE REPORT_FILE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
if {$corner ni {ss ff}} {
  puts "ERROR: CORNER is $corner, not ss or ff"
  exit 1
}
set cell_libs $::env([expr {$corner eq "ss" ? "CELL_LIBS" : "CELL_LIBS_FF"}])
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}]
set spef_files {}
foreach name {TOP_SPEF LANE_SPEF} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    dict set spef_files $name $::env($name)
  }
}
if {[dict size $spef_files] == 1} {
  puts "ERROR: TOP_SPEF and LANE_SPEF must be given together"
  exit 1
}
foreach file [concat $cell_libs $macro_libs $::env(TOP_NETLIST) $::env(LANE_NETLIST) $::env(SDC_FILE) [dict values $spef_files]] {
  if {![file readable $file]} {
    puts "ERROR: cannot read $file"
    exit 1
  }
}

# LIBRARIES
# The SRAMs have a typical view only, which serves both corners.
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}

# NETLISTS
# The top netlist instantiates pmod_lane without defining it, so the lane
# netlist completes the design and every lane instance links to it.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(LANE_NETLIST)
if {![link_design $::env(DESIGN)]} {
  puts "ERROR: $::env(DESIGN) does not link"
  exit 1
}
set lanes [lsort [lmap cell [get_cells -filter "ref_name == pmod_lane"] {get_full_name $cell}]]
if {[llength $lanes] == 0} {
  puts "ERROR: no pmod_lane instance in $::env(DESIGN)"
  exit 1
}
foreach lane $lanes {
  if {[llength [get_cells $lane/*]] == 0} {
    puts "ERROR: $lane is empty"
    exit 1
  }
}

# PARASITICS
if {[dict size $spef_files] == 2} {
  read_spef [dict get $spef_files TOP_SPEF]
  foreach lane $lanes {
    read_spef -path $lane [dict get $spef_files LANE_SPEF]
  }

  # Every level must carry its wires: no more than a tenth of its drivers
  # may be left without parasitics.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set levels [concat top $lanes]
  set unannotated [dict create]
  foreach level $levels {
    dict set unannotated $level 0
  }
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> pin]} {
      continue
    }
    set level top
    foreach lane $lanes {
      if {[string match $lane/* $pin]} {
        set level $lane
      }
    }
    dict incr unannotated $level
  }
  foreach level $levels {
    set cells [llength [expr {$level eq "top" ? [get_cells *] : [get_cells $level/*]}]]
    set missing [dict get $unannotated $level]
    puts "parasitics: $level has $missing unannotated drivers and $cells cells"
    if {$missing > $cells / 10} {
      puts "ERROR: $level has $missing drivers without parasitics"
      exit 1
    }
  }
  set parasitics "SPEF of the top and of each lane"
} else {
  set parasitics "no SPEF, pin loads only"
}

# CONSTRAINTS
# SDC_FILE may list a mode's file and the flat additions. With parasitics the
# design has its trees, so port budgets count from the mean clock arrival.
set ::clock_tree_built [expr {[dict size $spef_files] > 0}]
# Budgets count from the top's own registers, as in the top's run.
set ::flat_lanes $lanes
foreach sdc $::env(SDC_FILE) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# SLACK
# One path per endpoint, and as many per group as there are endpoints, so
# that every failing endpoint is counted once.
set endpoints [llength [sta::endpoints]]
set rows {}
set failed 0
set failing {}
foreach side {max min} {
  set tns 0.0
  set count 0
  foreach end [find_timing_paths -path_delay $side -group_path_count $endpoints -endpoint_path_count 1 \
                 -sort_by_slack -slack_max 0] {
    if {[$end slack] < 0} {
      set tns [expr {$tns + [$end slack] * 1e12}]
      incr count
      if {$count <= 10} {
        lappend failing [list [string toupper $corner] [expr {$side eq "max" ? "setup" : "hold"}] \
          [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
      }
    }
  }

  # The timer frees the path ends of one search at the next, so each list
  # is read before another search runs.
  set worst [lmap end [find_timing_paths -path_delay $side] {expr {[$end slack] * 1e12}}]
  if {[llength $worst] == 0} {
    puts "ERROR: no $side path at $corner"
    exit 1
  }
  set slack [tcl::mathfunc::min {*}$worst]
  if {$slack < 0} {
    set failed 1
  }
  lappend rows [list [string toupper $corner] [expr {$side eq "max" ? "setup" : "hold"}] $slack $tns $count]
}

# REPORT
set report [open $::env(REPORT_FILE) w]
puts $report "Flat timing of $::env(DESIGN) at [string toupper $corner] from $::env(TOP_NETLIST) with $::env(LANE_NETLIST) in [join $lanes {, }], $parasitics, $::env(SDC_FILE), propagated clocks."
puts $report ""
puts $report [format "%-6s %-6s %12s %14s %10s" corner check "worst ps" "TNS ps" failing]
foreach row $rows {
  puts $report [format "%-6s %-6s %12.1f %14.1f %10d" {*}$row]
}
if {[llength $failing] > 0} {
  puts $report ""
  puts $report "Worst failing endpoints, up to ten a check"
  foreach row $failing {
    puts $report [format "%-6s %-6s %12.1f  %s" {*}$row]
  }
}
puts $report ""
puts $report [expr {$failed ? "Result: FAIL" : "Result: PASS"}]
close $report

puts [exec cat $::env(REPORT_FILE)]
if {$failed} {
  exit 1
}
