# CLOCK SOURCE
# The clock port that a clock pin traces back to through clock gates,
# buffers and inverters, and the number of inverters passed. A flop behind an
# odd number of inverters takes the falling edge.
proc clock_source {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    }
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return [list "" $inversions]
}

proc falling_edge {flop} {
  return [expr {[lindex [clock_source [[$flop findITerm CLK] getNet]] 1] % 2}]
}
