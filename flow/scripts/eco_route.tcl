# Detailed route of the ECO stage, in a session of its own (see eco.tcl)

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/routing_layers.tcl
set report $::env(REPORT)

# Rounds
# Stopped after eight rounds, as the routing stage's own route is stopped
# after 17 (detail_route.tcl). The rounds that follow work only round the
# violations that the routing stage left at the channel mouths.
set last_round 7
tee -file $report.route.log [list detailed_route \
  -output_drc $report.drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter $last_round \
  -verbose 1]
check_antennas -report_file $report.antenna.rpt

# The database is written ahead of any extraction, which drops the router's
# patches
write_db $::env(OUT)
