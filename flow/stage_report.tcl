# STAGE REPORT
# Timing with the stage's parasitics, and a summary line for the run table.
set reports $out/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 \
  > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
report_clock_skew -setup -digits 1 > $reports/${stage}_skew.rpt
report_clock_min_period >> $reports/${stage}_skew.rpt

set summary [open $reports/${stage}_summary.txt w]
foreach scene [sta::scenes] {
  puts $summary [format "%s wns_ps %.1f" $scene [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
  puts $summary [format "%s hold_wns_ps %.1f" $scene [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
puts $summary [format "tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  if {[string match {*_ASAP7_75t_SL} [$master getName]]} {
    incr slvt
  }
}
puts $summary "cells $cells"
puts $summary [format "slvt_share %.3f" [expr {double($slvt) / $cells}]]
close $summary
puts [exec cat $reports/${stage}_summary.txt]
