# SCAN FLOPS
# SDFHx1 has the pins of DFFHQNx1 plus SE and SI, so every flop is rebuilt
# under its own name. Until the chains are stitched SI is tied low, each tie
# cell serving 16 flops in netlist order, which keeps them neighbours. With
# 64 a tie, the SI nets broke the 320 ps slew limit.
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set scan_enable [$block findNet scan_en]
set flops_per_tie 16

set flop_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "DFFHQNx1_ASAP7_75t_L"} {
    continue
  }
  if {$flop_count % $flops_per_tie == 0} {
    set tie_name scan_tie_low_[expr {$flop_count / $flops_per_tie}]
    set tie_net [odb::dbNet_create $block $tie_name]
    set tie [odb::dbInst_create $block $tie_master $tie_name]
    [$tie findITerm L] connect $tie_net
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tie_net
  incr flop_count
}
puts "scan flops: $flop_count, SI ties: [expr {($flop_count + $flops_per_tie - 1) / $flops_per_tie}]"
