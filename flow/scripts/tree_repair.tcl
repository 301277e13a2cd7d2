# Setup and hold repair on the clock tree

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/routing_layers.tcl
source [file dirname [info script]]/lane_groups.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file dirname [info script]]/tree_constraints.tcl

# Hold is repaired at both corners with 10 ps to spare, because hold inside
# a block reads a few ps worse in flat timing. Every SRAM input needs 50 ps,
# and the scan chains most of the rest: with the SRAM gates on the register
# tree the slice took 6,144 hold buffers and stopped at the resizer's
# default limit (RSZ-0060), so the limit is raised.
repair_design
repair_timing -setup -verbose
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 -verbose

join_lane_groups
detailed_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
set report $::env(REPORT)
report_clock_skew -setup -digits 1 > $report.clock.rpt
report_clock_skew -hold -digits 1 >> $report.clock.rpt
report_clock_latency -digits 1 >> $report.clock.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

set summary [open $report.summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "setup_wns_%s_ps %.1f" $corner [sta::worst_slack -max -scene $corner]]
  puts $summary [format "setup_tns_%s_ps %.1f" $corner [sta::total_negative_slack -max -scene $corner]]
  puts $summary [format "hold_wns_%s_ps %.1f" $corner [sta::worst_slack -min -scene $corner]]
}
puts $summary "cells [llength [get_cells *]]"
close $summary
puts [read [open $report.summary.txt]]

write_db $::env(OUT)
