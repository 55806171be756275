# INPUTS
foreach name {PLATFORM_DIR CELL_LIBS CELL_LIBS_FF ODB_FILE SDC_FILE REPORT_FILE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
set spef_files {}
foreach corner {ss ff} {
  set name SPEF_[string toupper $corner]
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    dict set spef_files $corner $::env($name)
  }
}
if {[dict size $spef_files] == 1} {
  puts "ERROR: SPEF_SS and SPEF_FF must be given together"
  exit 1
}
foreach file [concat $::env(CELL_LIBS) $::env(CELL_LIBS_FF) $::env(ODB_FILE) $::env(SDC_FILE) [dict values $spef_files]] {
  if {![file readable $file]} {
    puts "ERROR: cannot read $file"
    exit 1
  }
}

# The limits are those of the requirements. A lower value may be set for a
# trial, never a higher one.
set delay_limit 941.0
set spread_limit 150.0
foreach {name limit} {GRAY_DELAY_LIMIT_PS delay_limit GRAY_SPREAD_LIMIT_PS spread_limit} {
  if {[info exists ::env($name)]} {
    if {![string is double -strict $::env($name)] || $::env($name) > [set $limit]} {
      puts "ERROR: $name=$::env($name) is no number at or below [set $limit]"
      exit 1
    }
    set $limit $::env($name)
  }
}

# LIBRARIES AND DESIGN
define_corners ss ff
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(CELL_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(CELL_LIBS_FF) {
  read_liberty -corner ff $lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set design [$block getName]
read_sdc $::env(SDC_FILE)

# PARASITICS
if {[dict size $spef_files] == 2} {
  dict for {corner file} $spef_files {
    read_spef -corner $corner $file
  }
  set parasitics "SPEF [join [dict values $spef_files] { and }]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "no SPEF, parasitics estimated from placement"
}

# CLOCKS
# The clock pins see the real tree once there is one. Before that every
# clock port drives its sinks directly and propagated clocks would put the
# slew of one unbuffered net into each clock-to-Q, so the clocks stay ideal.
set missing_trees {}
foreach clock [all_clocks] {
  set port [lindex [$clock sources] 0]
  set net [[$block findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    set cell [lindex [get_lib_cells [[[$iterm getInst] getMaster] getName]] 0]
    if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} {
      lappend missing_trees [get_name $clock]
      break
    }
  }
}
if {[llength $missing_trees] == 0} {
  set_propagated_clock [all_clocks]
  set clocking "propagated clocks"
} else {
  set clocking "ideal clocks (no clock tree on [join $missing_trees {, }])"
}

# One bit's delay from the launching clock pin to the D pin, read from the
# timing report so that both ends come from the same path. The crossing
# takes no hold check, so the early path is reported as an unconstrained one.
proc bit_delay {clock_pin data_pin corner side edge} {
  with_output_to_variable text [list report_checks -from $clock_pin -${edge}_to $data_pin -path_delay $side \
    -corner $corner -unconstrained -format full_clock_expanded -digits 2]
  set start ""
  set end ""
  foreach line [split $text "\n"] {
    if {![regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[v^]\s+(\S+)} $line -> time pin]} {
      continue
    }
    if {$pin eq [get_full_name $clock_pin] && $start eq ""} {
      set start $time
    } elseif {$pin eq [get_full_name $data_pin]} {
      set end $time
    }
  }
  if {$start eq "" || $end eq ""} {
    return ""
  }
  return [expr {$end - $start}]
}

# POINTER BUSES
# Each first synchronizer stage is found by name, and its launching flop as
# the one startpoint in its fan-in that another clock drives. Synthesis may
# keep the top Gray bit under the binary count's name.
set problems {}
set buses {}
foreach buffer {u_code_buffer u_obs_buffer} {
  foreach pointer {write read} {
    set stages [get_cells -quiet $buffer.u_${pointer}_pointer_sync.stage1*]
    if {[llength $stages] < 2} {
      lappend problems "$buffer $pointer pointer: [llength $stages] synchronizer flops found"
      continue
    }
    foreach stage $stages {
      regexp {\[(\d+)\]} [get_full_name $stage] -> bit
      set data_pin [$stage find_pin D]
      set capture_clocks [get_property [$stage find_pin CLK] clocks]
      if {$capture_clocks eq ""} {
        lappend problems "[get_full_name $stage]: no clock reaches the capture flop"
        continue
      }
      set launches {}
      foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
        set clocks [get_property $start clocks]
        if {$clocks ne "" && [get_name $clocks] ne [get_name $capture_clocks]} {
          lappend launches $start
        }
      }
      if {[llength $launches] != 1} {
        lappend problems "[get_full_name $stage]: [llength $launches] launching flops on another clock"
        continue
      }
      dict set buses "$buffer $pointer" $bit [list [lindex $launches 0] $data_pin]
    }
  }
}

# BIT DELAYS
# Each bit takes the later of its rising and falling data at SS and the
# earlier at FF.
set delays {}
dict for {bus bits} $buses {
  dict for {bit pins} $bits {
    lassign $pins clock_pin data_pin
    foreach {corner side} {ss max ff min} {
      set values {}
      foreach edge {rise fall} {
        lappend values [bit_delay $clock_pin $data_pin $corner $side $edge]
      }
      if {"" in $values} {
        lappend problems "$bus pointer bit $bit: no $side path at $corner"
        continue
      }
      dict set delays $bus $bit $corner [tcl::mathfunc::$side {*}$values]
    }
  }
}

# REPORT
set report [open $::env(REPORT_FILE) w]
puts $report "Gray pointer buses of $design from $::env(ODB_FILE) at SS (max) and FF (min), $parasitics, $clocking."
puts $report "The lane is hardened once, so these buses stand for every lane copy (u_lane0 to u_lane3 at the top)."
puts $report ""
puts $report [format "%-28s %-4s %-44s %9s %9s" bus bit launch "SS ps" "FF ps"]
dict for {bus bits} $delays {
  dict for {bit corners} $bits {
    set launch [get_full_name [[lindex [dict get $buses $bus $bit] 0] instance]]
    set row [format "%-28s %-4s %-44s" "$bus pointer" $bit $launch]
    foreach corner {ss ff} {
      if {[dict exists $corners $corner]} {
        append row [format " %9.1f" [dict get $corners $corner]]
      } else {
        append row [format " %9s" -]
      }
    }
    puts $report $row
  }
}
puts $report ""
puts $report [format "%-28s %13s %13s %13s %13s  %s" bus "SS max ps" "SS spread ps" "FF max ps" "FF spread ps" result]
dict for {bus bits} $delays {
  set row [format "%-28s" "$bus pointer"]
  set result PASS
  foreach corner {ss ff} {
    set values {}
    dict for {bit corners} $bits {
      if {[dict exists $corners $corner]} {
        lappend values [dict get $corners $corner]
      }
    }
    if {[llength $values] < 2} {
      append row [format " %13s %13s" - -]
      set result FAIL
      continue
    }
    set largest [tcl::mathfunc::max {*}$values]
    set spread [expr {$largest - [tcl::mathfunc::min {*}$values]}]
    append row [format " %13.1f %13.1f" $largest $spread]
    if {$largest > $delay_limit} {
      lappend problems [format "%s pointer: %.1f ps at %s exceeds %.0f ps" $bus $largest $corner $delay_limit]
      set result FAIL
    }
    if {$spread > $spread_limit} {
      lappend problems [format "%s pointer: spread %.1f ps at %s exceeds %.0f ps" $bus $spread $corner $spread_limit]
      set result FAIL
    }
  }
  puts $report "$row  $result"
}
puts $report ""
puts $report [format "Limits: delay %.0f ps and spread %.0f ps at both corners." $delay_limit $spread_limit]
foreach problem $problems {
  puts $report "FAIL: $problem"
}
puts $report [expr {[llength $problems] == 0 ? "Result: PASS" : "Result: FAIL"}]
close $report

puts [exec cat $::env(REPORT_FILE)]
if {[llength $problems] > 0} {
  exit 1
}
