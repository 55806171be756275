source flow/common.tcl
read_db $out/5_3_eco.odb
set block [ord::get_db_block]

# FILL
# Each threshold voltage has its own implant, so every flavour's fillers are
# offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# OUTPUTS
# The database and DEF are written before extraction, which drops the
# router's patches.
set fill_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill_cells [[$inst getMaster] getName]
  }
}
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [lsort -unique $fill_cells] $out/6_final.v

# TIMING WITH EXTRACTED WIRES
# One set of extraction rules serves both corners. The constraints follow
# the wires, as in the ECO stage, and the wires are read again for the
# loads that they set.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $out/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach scene [sta::scenes] {
  read_spef -corner $scene $out/6_final.spef
}
write_sdc $out/6_final.sdc
set stage 6_final
source flow/stage_report.tcl

# CLOCK ARRIVALS
# The mean arrival of each clock at its registers, at SS. The top aligns its
# own registers with each lane's by this core_clk figure.
source flow/clock_arrival.tcl
set clock_report [open $reports/6_final_clock.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  # At the top a lane clock reaches no register of the top's own.
  if {[catch {mean_clock_arrival $name} mean]} {
    puts $clock_report "${name}_mean_ps none"
    continue
  }
  puts $clock_report [format "%s_mean_ps %.1f" $name $mean]
}
close $clock_report
