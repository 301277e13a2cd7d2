# Global route, with repair on its parasitics

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/routing_layers.tcl
source [file dirname [info script]]/lane_groups.tcl
set report $::env(REPORT)

# Reserve
# In a slice every horizontal wire between the lanes runs in the strip above
# the data SRAMs, since M2 and M4 are blocked over them. With the platform's
# 25% of each layer in reserve the router left 5,053 overflows at placement,
# most on nets that it took straight across the SRAMs; with 10%, 2,936.
if {$::env(DESIGN) eq "llc_slice"} {
  set_global_routing_layer_adjustment M2-M5 0.10
}
# The top's M6 carries no cell or slice pin, only the long buses and the
# port pins at the die edges, and with 25% in reserve it was full in the spine
# while M2 and M4 overflowed there. With 10% the first route overflowed 202
# times instead of 1,174.
if {$::env(DESIGN) eq "llc_top"} {
  set_global_routing_layer_adjustment M6 0.10
}

# The router's total overflow, from its final congestion table
proc overflow {log} {
  set total ""
  foreach line [split [read [open $log]] "\n"] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> count]} {
      set total $count
    }
  }
  if {$total eq ""} {
    error "no congestion table in $log"
  }
  return $total
}

# Clock wires
# The tree builder gives the clock nets near its roots a rule of double
# spacing. Where overflow remains, the router drops the rule on one net and
# starts its rounds again, which took 7 minutes a net for the slice's 206, so
# the rules are dropped beforehand.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Rounds against overflow
# At the top each round took about six minutes, and its first route had not
# ended after 55 minutes with 15 rounds, so the top gets five.
if {$::env(DESIGN) eq "llc_slice"} {
  set rounds 15
} else {
  set rounds 5
}
# Layers by resistance
# At the top the router left M2 at 69% of its capacity and M6 at 20%, so the
# spine's long buses ran on the layer of the highest resistance (0.046 ohm/um
# against 0.012 on M6), and the path from the request queue to u_slice_7
# spent 900 ps in 16 repeaters (runs r19). The top's route assigns the
# layers of its most critical nets by their resistance.
set route_options {}
if {$::env(DESIGN) eq "llc_top"} {
  lappend route_options -resistance_aware
}
tee -file $report.congestion.rpt -quiet \
  "global_route -congestion_iterations $rounds -allow_congestion -verbose $route_options"
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source [file dirname [info script]]/tree_constraints.tcl

# Repair
# Wires that the router takes round the SRAMs come out far longer than the
# placement's estimate (an AO21x1 drove 37 fF at a slew of 596 ps), so the
# design is repaired on the router's parasitics, and only the nets that the
# repair changed are routed again. Routing the slice again whole after its
# repair took 40 minutes and gave it new detours that no repair had seen: an
# AO21x1 then drove 34 fF at 563 ps, and setup fell to -295 ps (runs r18).
# Both ends of the incremental route need -allow_congestion, or the start
# stops on the first route's overflow (GRT-0232).
# On the router's estimate a few slice clock leaves in the crowded strip
# come out up to 120 ps late (a BUFx8 leaf with 78 ps of wire), and the hold
# repair runs for 35 minutes without moving its worst endpoint (runs r18).
# Its -max_iterations does not bound the hold loop, which took about 1,600
# iterations. What is left is judged on the extracted routing.
# At the top, repair keeps the spine's repeaters, as at placement. On the
# first routed top it removed 109 buffers after the slew repair, and a
# BUFx6f was left driving 138 fF along the refill bus to u_slice_4 at a slew
# of 2.1 ns (-722 ps).
set timing_options {}
set hold_options {}
if {$::env(DESIGN) eq "llc_top"} {
  lappend timing_options -skip_buffer_removal
} else {
  lappend hold_options -max_iterations 300
}
# The router's parasitics read slews low: the r24 slice had no pin over the
# 320 ps limit at global route and 633 once extracted after detailed
# routing, up to 413 ps on the data selects (fanout 25 to 56), and the
# ECO's repair of them changed cells inside the lane fences. So slew and
# capacitance are repaired with margins of 30% and 20%, on the first route's
# parasitics, and the block is routed again. Done inside the incremental
# route, the 634 buffers of that repair stopped it twice with an underflowed
# edge usage ([ERROR GRT-0229] ... usage=65535, r25).
# The top is left as it was until it has been measured there.
if {$::env(DESIGN) eq "llc_slice"} {
  repair_design -slew_margin 30 -cap_margin 20
  join_lane_groups
  detailed_placement
  global_connect
  tee -file $report.congestion_second.rpt -quiet \
    "global_route -congestion_iterations $rounds -allow_congestion -verbose $route_options"
  estimate_parasitics -global_routing
}
global_route -start_incremental -allow_congestion
repair_design
repair_timing -setup -repair_tns 20 -max_iterations 300 -verbose {*}$timing_options
repair_timing -hold -hold_margin 10 -verbose {*}$hold_options
join_lane_groups
detailed_placement
global_connect
check_placement -verbose
tee -file $report.congestion_repair.rpt -quiet "global_route -end_incremental -allow_congestion -verbose"

# Reports
estimate_parasitics -global_routing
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
puts $summary "overflow_first [overflow $report.congestion.rpt]"
if {$::env(DESIGN) eq "llc_slice"} {
  puts $summary "overflow_second [overflow $report.congestion_second.rpt]"
}
# An incremental route prints no congestion table
puts $summary "overflow not reported by the incremental route"
close $summary
puts [read [open $report.summary.txt]]

write_db $::env(OUT)
