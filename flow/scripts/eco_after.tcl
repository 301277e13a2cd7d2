# Extraction and reports of the ECO stage's routed database, in a session of
# its own (see eco.tcl). The figures go to REPORT.after.txt.

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/routing_layers.tcl
set report $::env(REPORT)
source [file dirname [info script]]/eco_figures.tcl

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report.spef
foreach corner {slow fast} {
  read_spef -corner $corner $report.spef
}
source [file dirname [info script]]/tree_constraints.tcl

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $report.hold.rpt

set channel [open $report.after.txt w]
puts $channel [join [figures after] "\n"]
close $channel
