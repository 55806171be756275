# CHAINS BY CLOCK LEAF
# Placement stitched each chain along strips before the tree existed, so
# neighbours in a chain often sit on different leaves and their skew made hold
# repair add buffers to scan links (about 2,700 in run L6). Each chain keeps its
# flops, scan input and scan output, and is stitched again leaf by leaf. Leaves
# follow each other by the mean position of their flops in the placed order,
# and flops keep that order within a leaf.
source flow/clock_source.tcl

set chains [dict create]
set chain_clocks [dict create]
set chain_file [open $out/scan_chains.tsv r]
gets $chain_file
while {[gets $chain_file line] >= 0} {
  lassign [split $line \t] chain clock position name
  set flop [$block findInst $name]
  if {$flop eq "NULL"} {
    error "scan reorder: $name of chain $chain is not in the database"
  }
  dict set chain_clocks $chain $clock
  dict lappend chains $chain $flop
}
close $chain_file

# Buffers on the present scan links, the only ones the new links can leave
# without a load. CTS dummy loads and others stay as they are.
set link_buffers [dict create]
dict for {chain flops} $chains {
  foreach flop $flops {
    set net [[$flop findITerm SI] getNet]
    while {$net ne "NULL"} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      dict set link_buffers [$driver getName] 1
      set net [[$driver findITerm A] getNet]
    }
  }
}

set links_before 0
set links_after 0
set tree_file [open $out/scan_chains_tree.tsv w]
puts $tree_file "chain\tclock\tposition\tinstance"
dict for {chain flops} $chains {
  # Leaf groups
  set leaves [dict create]
  set previous_leaf ""
  set position 0
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$leaf ne $previous_leaf} {
      incr links_before
    }
    set previous_leaf $leaf
    dict lappend leaves $leaf [list $position $flop]
    incr position
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
  }
  # Falling-edge flops keep the head of the chain.
  set falling {}
  set rising {}
  foreach group [lsort -real -index 0 $keyed] {
    foreach member [lindex $group 1] {
      if {[falling_edge [lindex $member 1]]} {
        lappend falling [lindex $member 1]
      } else {
        lappend rising [lindex $member 1]
      }
    }
  }
  set ordered [concat $falling $rising]

  # A chain never ends on the first stage of a synchronizer.
  set last [expr {[llength $ordered] - 1}]
  while {$last >= 0 && [string match *stage1* [[lindex $ordered $last] getName]]} {
    incr last -1
  }
  set tail [lindex $ordered $last]
  set ordered [lreplace $ordered $last $last]
  lappend ordered $tail

  # Links again
  set head_net [[[lindex $flops 0] findITerm SI] getNet]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set out_input NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_input [[$iterm getInst] findITerm A]
    }
  }
  if {$out_input eq "NULL"} {
    error "scan reorder: scan_out\[$chain\] has no port buffer"
  }
  set previous_net $head_net
  set previous_leaf ""
  set position 0
  foreach flop $ordered {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous_net
    set previous_net [[$flop findITerm QN] getNet]
    set leaf [[$flop findITerm CLK] getNet]
    if {$leaf ne $previous_leaf} {
      incr links_after
    }
    set previous_leaf $leaf
    puts $tree_file "$chain\t[dict get $chain_clocks $chain]\t$position\t[$flop getName]"
    incr position
  }
  $out_input disconnect
  $out_input connect $previous_net
}
close $tree_file
puts "scan reorder: [dict size $chains] chains, $links_before leaf changes along them before, $links_after after"

# Link buffers left without a load go through the resizer, whose own tables
# would otherwise keep them.
set unloaded 0
while {1} {
  set dead {}
  foreach name [dict keys $link_buffers] {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend dead [$inst getName]
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach name $dead {
    dict unset link_buffers $name
  }

  # remove_buffers takes every buffer of the design when it matches none of
  # the names given, so they go in as separate words and the count is checked.
  set before [llength [$block getInsts]]
  remove_buffers {*}$dead
  if {[llength [$block getInsts]] != $before - [llength $dead]} {
    error "scan reorder: removing [llength $dead] buffers changed the design by [expr {$before - [llength [$block getInsts]]}] cells"
  }
  incr unloaded [llength $dead]
}
puts "scan reorder: $unloaded buffers without a load removed"
