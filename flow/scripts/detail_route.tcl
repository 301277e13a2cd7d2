# Detailed route, M1 only inside the cells

source [file dirname [info script]]/open.tcl
set report $::env(REPORT)

# The router takes its layers from set_routing_layers: M2-M5 in a slice,
# M2-M7 at the top. Its own layer options stop it with DRT-0509.
source [file dirname [info script]]/routing_layers.tcl

# Rounds
# On the first routed slice the rounds took 25 minutes each and the count of
# violations went from 26,403 to 8,839 and 8,259, most of them where global
# route had overflowed, so the router stops after round 3 (runs r13). With
# the tag stacks against the spine edge the global route overflowed far
# less, but round 0 still left 24,416 violations in 20 minutes, most of them
# on M2 (runs r18), so the slice keeps four rounds. At the top the first
# round took 38 minutes and left 16,692 violations, and the second had not
# ended after 35, so the top stopped after its first round. Its sign-off then
# ran out of memory in the routing and drc checks, and 3,713 of the 16,692
# violations were the router's own rechecks, so the top now has two rounds
# (runs r18). Sign-off's routing check judges what is left.
if {$::env(DESIGN) eq "llc_slice"} {
  set last_round 3
} else {
  set last_round 1
}
detailed_route \
  -output_drc $report.drc.rpt \
  -droute_end_iter $last_round \
  -verbose 1

# The kit's technology LEF has no antenna rules and the kit no diode cell,
# so the check finds nothing and nothing is repaired
check_antennas -report_file $report.antenna.rpt

# Violations left by the router are recorded, and sign-off's routing check
# judges them
set violations [drt::detailed_route_num_drvs]
set summary [open $report.summary.txt w]
puts $summary "router_violations $violations"
close $summary
puts "Router violations: $violations"

write_db $::env(OUT)
