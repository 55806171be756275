# CLOCK ARRIVALS
# The late arrival of a rising clock edge at a pin in ps, or "" where no
# clock arrives. With both corners loaded the late arrival is the SS one.
proc pin_clock_arrival {pin} {
  # The arrival search runs only when slack is asked for.
  sta::worst_slack_cmd max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# The mean arrival of a clock at its registers in ps. SRAMs and lanes have
# timing checks too, so they count as registers to the timer and are left out.
proc mean_clock_arrival {clock_name} {
  set block [ord::get_db_block]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      continue
    }
    set value [pin_clock_arrival $pin]
    if {$value eq ""} {
      continue
    }
    set total [expr {$total + $value}]
    incr count
  }
  if {$count == 0} {
    error "no register of $clock_name has a clock arrival"
  }
  return [expr {$total / $count}]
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
