source flow/common.tcl
read_db $out/3_place.odb

# CONSTRAINTS
# The views take the placed stage's constraints without the driving cell on
# the two clock ports: write_timing_model would add that cell's delay to
# every arc, and the top drives these pins from its own clock tree.
set placed [open $out/3_place.sdc]
file mkdir $out/views
set views_sdc [open $out/views/pmod_lane_views.sdc w]
foreach line [split [read $placed] "\n"] {
  if {![regexp {^set_driving_cell .*\[get_ports \{(core_clk|lane_clk)\}\]} $line]} {
    puts $views_sdc $line
  }
}
close $placed
close $views_sdc
read_sdc $out/views/pmod_lane_views.sdc

# Before the lane has a clock tree each clock is one unbuffered net, whose
# wire would put nanoseconds of insertion into the model. Its clock wires
# count as ideal until then.
source $platform/setRC.tcl
set_wire_rc -clock -resistance 0 -capacitance 0
estimate_parasitics -placement

# VIEWS
write_abstract_lef -bloat_occupied_layers $out/views/pmod_lane.lef
write_timing_model -library_name pmod_lane_$::env(CORNER) -cell_name pmod_lane $out/views/pmod_lane_$::env(CORNER).lib
