# CLOCK DOMAINS
# Each scan flop belongs to the clock port that its clock pin traces back to.
# Chains never mix domains, so they need no lockup latches.
source flow/clock_source.tcl

# Setup repair may have resized a scan flop or changed its threshold voltage,
# so every SDFH master counts.
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [lindex [clock_source [[$inst findITerm CLK] getNet]] 0]
  if {$port eq ""} {
    error "scan: [$inst getName] has no clock port"
  }
  dict lappend domain_flops $port $inst
}

# CHAIN ORDER
# SCAN_CHAINS names each domain's chains, for example "core_clk:0,1,2,3".
# A domain's flops are ordered along 5.4 um strips from the south edge,
# alternating east and west, and cut into equal runs, so each chain covers a
# band of the level and every scan input sits next to its neighbours.
set strip 5400
set chain_file [open $out/scan_chains.tsv w]
puts $chain_file "chain\tclock\tposition\tinstance"
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock chains
  set chains [split $chains ,]
  if {![dict exists $domain_flops $clock]} {
    error "scan: no flops on $clock"
  }
  set keyed {}
  foreach inst [dict get $domain_flops $clock] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  # Falling-edge flops lead the domain's chains. Behind a rising-edge flop,
  # one would take the bit shifted in on the same cycle and drop a position.
  set falling {}
  set rising {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    if {[falling_edge [lindex $item 2]]} {
      lappend falling [lindex $item 2]
    } else {
      lappend rising [lindex $item 2]
    }
  }
  set ordered [concat $falling $rising]
  set total [llength $ordered]
  set count [llength $chains]
  puts "scan: $clock $total flops in $count chains, [llength $falling] on the falling edge"

  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set flops [lrange $ordered $first $last]

    # A chain never ends on the first stage of a synchronizer, whose output
    # would then reach a port as well as its second stage.
    set last_flop [expr {[llength $flops] - 1}]
    while {$last_flop >= 0 && [string match *stage1* [[lindex $flops $last_flop] getName]]} {
      incr last_flop -1
    }
    if {$last_flop < 0} {
      error "scan: chain $chain holds only synchronizer stages"
    }
    set tail [lindex $flops $last_flop]
    set flops [lreplace $flops $last_flop $last_flop]
    lappend flops $tail

    # Scan input port buffer, placed at the pin
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_term connect $in_net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_in_buffer_$chain]
    set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $buffered
    set pin_box [[lindex [$in_term getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set pin_y [expr {max([$pin_box yMin], [$core yMin])}]
    set pin_y [expr {min($pin_y, [$core yMax] - 270)}]
    $buffer setLocation [$pin_box xMin] $pin_y
    $buffer setPlacementStatus PLACED

    # Links from scan input through every flop
    set previous_net $buffered
    set position 0
    foreach flop $flops {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous_net
      set qn [$flop findITerm QN]
      set previous_net [$qn getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_link_${chain}_$position"]
        $qn connect $previous_net
      }
      puts $chain_file "$chain\t$clock\t$position\t[$flop getName]"
      incr position
    }

    # The RTL drives each scan output from a tie cell through a port buffer.
    # That buffer now takes the last flop of the chain.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set out_driver NULL
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set out_driver [$iterm getInst]
      }
    }
    if {$out_driver eq "NULL" || ![string match BUF* [[$out_driver getMaster] getName]]} {
      error "scan: scan_out\[$chain\] has no port buffer"
    }
    set out_input [$out_driver findITerm A]
    $out_input disconnect
    $out_input connect $previous_net
  }
}
close $chain_file

# TIE CELLS
# Tie cells and nets that now drive nothing are removed.
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm L] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
