# Detailed route, M1 only inside the cells

source [file dirname [info script]]/open.tcl
set report $::env(REPORT)

# The router takes its layers from set_routing_layers: M2-M5 in a slice,
# M2-M7 at the top. Its own layer options stop it with DRT-0509.
source [file dirname [info script]]/routing_layers.tcl

# Rounds
# The router's count falls fast for about 15 rounds and then stalls at the
# slice's channel mouths. In runs r23 its rounds took 10 to 19 minutes from
# the eighteenth on, the count went from 301 after 17 rounds to 183 after 23,
# and the twenty-fourth round took 18 minutes to remove one violation; in
# runs r24 the count fell by under 10% a round from the seventh on. A route to
# the router's own end (64 rounds) therefore takes most of a working day,
# and the route is stopped after 17 rounds (its rounds count from 0). What
# is left stays for sign-off's routing, DRC and LVS checks to judge. The
# count after each round is kept in the summary, and the router's list of
# violations is written after every round as well (-drc_report_iter_step),
# since its own list comes only at the end, so that the violations that
# stall a route can be read by place and layer while it runs.
set last_round 16
tee -file $report.route.log [list detailed_route \
  -output_drc $report.drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter $last_round \
  -verbose 1]

# The kit's technology LEF has no antenna rules and the kit no diode cell,
# so the check finds nothing and nothing is repaired
check_antennas -report_file $report.antenna.rpt
write_db $::env(OUT)

# Violations left by the router are recorded, and sign-off's routing check
# judges them
set rounds {}
set log [open $report.route.log]
foreach line [split [read $log] "\n"] {
  if {[regexp {Number of violations = (\d+)} $line -> count]} {
    lappend rounds $count
  }
}
close $log
if {[llength $rounds] == 0} {
  error "no round counted in $report.route.log"
}
set violations [lindex $rounds end]
set summary [open $report.summary.txt w]
puts $summary "router_violations $violations"
puts $summary "router_rounds [llength $rounds]"
puts $summary "router_violations_by_round [join $rounds ,]"
close $summary
puts "Router violations: $violations"

