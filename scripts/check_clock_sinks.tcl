# Clock sink check: every clock pin of the database IN on a driven net
# (flow/scripts/clock_sinks.tcl, which the ECO stage of each level also runs)

read_db $::env(IN)
source [file dirname [info script]]/../flow/scripts/clock_sinks.tcl
check_clock_sinks
puts "PASS clock sinks"
