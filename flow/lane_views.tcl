source flow/common.tcl
read_db $out/6_final.odb

# CONSTRAINTS
# The views take the final constraints without the driving cell on the two
# clock ports: write_timing_model would add that cell's delay to every arc,
# and the top drives these pins from its own clock tree.
set final [open $out/6_final.sdc]
file mkdir $out/views
set views_sdc [open $out/views/pmod_lane_$::env(VIEW).sdc w]
foreach line [split [read $final] "\n"] {
  if {![regexp {^set_driving_cell .*\[get_ports \{?(core_clk|lane_clk)\}?\]} $line]} {
    puts $views_sdc $line
  }
}
close $final
close $views_sdc
read_sdc $out/views/pmod_lane_$::env(VIEW).sdc
set_propagated_clock [all_clocks]
read_spef $out/6_final.spef

# VIEWS
# The slow session also writes the abstract, which is the same at every corner.
if {$::env(VIEW) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/views/pmod_lane.lef
}
write_timing_model -library_name pmod_lane_$::env(VIEW) -cell_name pmod_lane $out/views/pmod_lane_$::env(VIEW).lib
