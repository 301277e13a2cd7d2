# Detailed route of the ECO stage, in a session of its own (see eco.tcl)

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/routing_layers.tcl
set report $::env(REPORT)

tee -file $report.route.log [list detailed_route \
  -output_drc $report.drc.rpt \
  -verbose 1]
check_antennas -report_file $report.antenna.rpt

# The database is written ahead of any extraction, which drops the router's
# patches
write_db $::env(OUT)
