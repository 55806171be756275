source flow/common.tcl
read_db $out/5_2_route.odb
set block [ord::get_db_block]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)

# Every instance's place, orientation and footprint before the changes. The
# threshold voltage flavours of a cell differ only in their implant layers,
# so a master counts without its flavour.
proc footprint {master_name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {}
}
proc instance_state {inst} {
  return [list [$inst getLocation] [$inst getOrient] [footprint [[$inst getMaster] getName]]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_state $inst]
}

# NET NAMES
# A SPEF reader takes NAME:N for pin N of instance NAME, so a net that
# shares its name with an instance, as each port buffer's net does, loses
# its inner nodes. Such nets are renamed before the extraction, whose
# parasitics this stage reads too.
set clashing {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend clashing $net
  }
}
foreach net $clashing {
  $net rename [$net getName]_net
}
puts "eco: [llength $clashing] nets renamed"

# SLEW ON EXTRACTED WIRES
# Whatever the routed wires still break is repaired from their own extracted
# parasitics, so a net that already meets its limits is left routed.
# Extraction drops the router's patches from the database it runs on, so it
# runs in a session of its own, which this one writes and starts.
proc read_extracted {name} {
  global out platform
  set db [file join $out $name.odb]
  set spef [file join $out $name.spef]
  set script_name [file join $out ${name}_extract.tcl]
  write_db $db
  set script [open $script_name w]
  puts $script "source flow/common.tcl"
  puts $script "read_db $db"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
  puts $script "write_spef $spef"
  close $script
  exec openroad -exit -no_init -no_splash -threads $::env(NUM_THREADS) $script_name >@ stdout 2>@ stderr
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
}
read_extracted 5_3_eco_named

# CONSTRAINTS ON EXTRACTED WIRES
# The port budgets count from the register nearest the mean clock arrival,
# so the constraints are read after the extracted wires. Read before them,
# they took a register about 20 ps off the mean, and a DFE input's hold
# read -8.2 ps here against -19.8 ps with the wires (run T29). The loads
# that they set are timed once the wires are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach scene [sta::scenes] {
  read_spef -corner $scene [file join $out 5_3_eco_named.spef]
}

# THRESHOLD SWAPS
# A swap of threshold voltage keeps every wire. So each setup miss on the
# extracted wires first takes faster flavours along its worst path, and each
# hold miss slower ones, cell by cell from the end of the path. A swap stands
# only while the other check's worst slack holds.
proc next_flavour {master_name order} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master_name -> base flavour]} {
    return ""
  }
  set index [lsearch -exact $order $flavour]
  if {$index < 0 || $index == [llength $order] - 1} {
    return ""
  }
  return ${base}_ASAP7_75t_[lindex $order [expr {$index + 1}]]
}

proc endpoint_slack {pin check} {
  set path_end [lindex [find_timing_paths -path_delay $check -to $pin] 0]
  return [expr {[$path_end slack] * 1e12}]
}

proc swap_thresholds {check margin} {
  set order [expr {$check eq "max" ? {R L SL} : {SL L R}}]
  set other [expr {$check eq "max" ? "min" : "max"}]

  # Paths first, since a swap ends the timer's paths. The clock network
  # stays as built.
  set misses {}
  foreach path_end [find_timing_paths -path_delay $check -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set cells {}
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set clock_cell 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set clock_cell 1
        }
      }
      if {!$clock_cell && ![[$inst getMaster] isBlock] && [lsearch -exact $cells [$inst getName]] < 0} {
        set cells [linsert $cells 0 [$inst getName]]
      }
    }
    set endpoint [[$path_end path] pin]
    lappend misses [get_full_name $endpoint] [$endpoint is_top_level_port] $cells
  }

  set swaps 0
  foreach {endpoint is_port cells} $misses {
    set pin [expr {$is_port ? [get_ports $endpoint] : [get_pins $endpoint]}]
    foreach name $cells {
      set inst [[ord::get_db_block] findInst $name]
      set old_master [[$inst getMaster] getName]
      set new_master [next_flavour $old_master $order]
      while {$new_master ne "" && [endpoint_slack $pin $check] < $margin} {
        set other_worst [sta::worst_slack_cmd $other]
        replace_cell $name $new_master
        if {[sta::worst_slack_cmd $other] < min($other_worst, 0.0)} {
          replace_cell $name $old_master
          break
        }
        incr swaps
        set old_master $new_master
        set new_master [next_flavour $new_master $order]
      }
    }
    puts [format "eco: %s %s slack %.1f ps" $endpoint $check [endpoint_slack $pin $check]]
  }
  puts "eco: $swaps threshold swaps for $check paths"
}

# SLEW
# A pin over its slew limit first takes a faster flavour of its driver,
# which keeps every wire. What that leaves is buffered, and buffers send the
# block through a second route. The test pins are free here and in every
# swap below, so that no swap breaks a scan link that the guards can't see.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name slack]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

proc swap_slew_drivers {} {
  set swaps 0
  for {set round 0} {$round < 3} {incr round} {
    set drivers {}
    foreach name [slew_violators] {
      set pin [get_pins [string map {[ \\[ ] \\]} $name]]
      set inst [sta::sta_to_db_inst [$pin instance]]
      set iterm [$inst findITerm [get_name [$pin port]]]
      if {![$iterm isOutputSignal]} {
        set inst [[[$iterm getNet] getFirstOutput] getInst]
      }
      if {![[$inst getMaster] isBlock] && [lsearch -exact $drivers [$inst getName]] < 0} {
        lappend drivers [$inst getName]
      }
    }
    if {[llength $drivers] == 0} {
      break
    }
    foreach name $drivers {
      set inst [[ord::get_db_block] findInst $name]
      set old_master [[$inst getMaster] getName]
      set new_master [next_flavour $old_master {R L SL}]
      if {$new_master eq ""} {
        continue
      }
      set hold_worst [sta::worst_slack_cmd min]
      replace_cell $name $new_master
      if {[sta::worst_slack_cmd min] < min($hold_worst, 0.0)} {
        replace_cell $name $old_master
        continue
      }
      incr swaps
    }
  }
  puts "eco: $swaps threshold swaps for slew, [llength [slew_violators]] pins over their limit"
}

unset_case_analysis [get_ports {scan_en test_mode}]
swap_slew_drivers
repair_design
swap_thresholds min $::env(ECO_HOLD_MARGIN_PS)
swap_thresholds max $::env(ECO_SETUP_MARGIN_PS)
set_case_analysis 0 [get_ports {scan_en test_mode}]

# TIMING ON EXTRACTED WIRES
# What the swaps leave is repaired as in the earlier stages, against the
# extracted wires and with small margins, since a new or resized cell
# reroutes the whole block and the new wires move slack by a few
# picoseconds.

# The resizer updates the global routes of every net that it touches, and
# on a database read from disk, which holds none, it crashes (signal 11 in
# GlobalRouter::addDirtyNet). So the block is routed globally in this session
# before any repair, and the extracted wires are read again over the estimates.
set setup_due [expr {[sta::worst_slack_cmd max] < $::env(ECO_SETUP_MARGIN_PS) * 1e-12}]
unset_case_analysis [get_ports {scan_en test_mode}]
set hold_due [expr {[sta::worst_slack_cmd min] < $::env(ECO_HOLD_MARGIN_PS) * 1e-12}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {$setup_due || $hold_due} {
  set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) 0.25
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
  foreach scene [sta::scenes] {
    read_spef -corner $scene [file join $out 5_3_eco_named.spef]
  }
}

unset_dont_use {*_ASAP7_75t_SL}
repair_timing -setup -skip_pin_swap -setup_margin $::env(ECO_SETUP_MARGIN_PS)
set_dont_use {*_ASAP7_75t_SL}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The legaliser runs only after a repair, since it also turns back the
# cells that placement mirrored, which moves their pins off their wires.
set repaired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 2] ne [footprint [[$inst getMaster] getName]]} {
    set repaired 1
  }
}
if {$repaired} {
  source flow/region_members.tcl
  detailed_placement
  optimize_mirroring
  check_placement -verbose
}

# CHANGED NETS
# The nets of every new, moved, turned or resized instance.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [instance_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}

# The signal nets that the detailed route left markers on count too.
set route_markers [file join $out reports 5_2_route_drc.rpt]
if {[file exists $route_markers]} {
  set marker_file [open $route_markers]
  foreach line [split [read $marker_file] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet ${name}_net]
      }
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed $name $net
        puts "eco: $name has a routing marker"
      }
    }
  }
  close $marker_file
}

puts "eco: [dict size $changed] nets changed"

# NETS FROM SIGN-OFF
# Sign-off's checker can fault a wire that the router's own last check
# passed (run L11: one M3 corner spacing). REROUTE_FILE names such nets of
# this level, one a line, with the run that found them in a comment. Their
# wires alone are taken off, and the router lays them again along their
# global route.
set reroute {}
set reroute_name [expr {[info exists ::env(REROUTE_FILE)] ? $::env(REROUTE_FILE) : ""}]
if {[file exists $reroute_name]} {
  set reroute_file [open $reroute_name]
  foreach line [split [read $reroute_file] "\n"] {
    set name [string trim [regsub {#.*} $line {}]]
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet ${name}_net]
    }
    if {$net eq "NULL" || [$net isSpecial]} {
      error "eco: $name of $reroute_name is not a signal net of $design"
    }
    lappend reroute $net
  }
  close $reroute_file
}
puts "eco: [llength $reroute] nets to reroute from sign-off"

# The router can't take a few nets into a routed block: its first pass runs
# over the whole block anyway, and on the top it then stopped on a pin
# without an access point (DRT-1231) on a net that had not changed. So once
# anything changed, every signal wire goes and the block is routed again,
# globally and in detail. Incremental global routing is not used: opened in
# a session of its own, its end took the wires off 22,709 of the lane's
# 36,728 nets even with nothing changed.
set reports $out/reports
file mkdir $reports
if {[dict size $changed] > 0} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) 0.25
  pin_access
  global_route -congestion_iterations 50 -congestion_report_file $reports/5_3_eco_congestion.rpt
  detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 20 -verbose 1
} elseif {[llength $reroute] > 0} {
  foreach net $reroute {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 20 -verbose 1
}

if {[dict size $changed] > 0 || [llength $reroute] > 0} {
  # SWAPS ON THE NEW WIRES
  # The new route moves slack by tens of picoseconds on long nets (run T11:
  # an APB decode path at -45.8 ps after it) and slew by up to 13% (0.351 ns
  # against 0.32 ns). Threshold swaps keep every wire, so they alone take
  # back what it moved.
  read_extracted 5_3_eco_routed
  unset_case_analysis [get_ports {scan_en test_mode}]
  swap_slew_drivers
  swap_thresholds max $::env(ECO_SETUP_MARGIN_PS)
  swap_thresholds min $::env(ECO_HOLD_MARGIN_PS)
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

write_db $out/5_3_eco.odb
