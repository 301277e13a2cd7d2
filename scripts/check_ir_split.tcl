#!/usr/bin/env tclsh
# Static IR drop of the two levels against the specification's split

package require json

if {[llength $argv] != 2} {
  puts stderr "usage: check_ir_split.tcl TOP_REPORT SLICE_REPORT"
  exit 2
}
lassign $argv top_report slice_report

# The specification gives 2.5% a rail, 2.0% to the top grid and 0.5% to a
# slice. Each level's figure is its worst rail, so the sum bounds every rail.
set limits [dict create llc_top 2.0 llc_slice 0.5]
set total_limit 2.5

proc drop_of {path design} {
  if {![file readable $path]} {
    error "$path cannot be read"
  }
  set channel [open $path]
  set report [json::json2dict [read $channel]]
  close $channel
  if {![dict exists $report name] || [dict get $report name] ne $design} {
    error "$path is not a report of $design"
  }
  if {![dict exists $report figures ir_drop_pct]} {
    error "$path has no ir_drop_pct"
  }
  set drop [dict get $report figures ir_drop_pct]
  if {![string is double -strict $drop]} {
    error "$path gives ir_drop_pct as '$drop'"
  }
  return $drop
}

set failures 0
set total 0.0
foreach {design path} [list llc_top $top_report llc_slice $slice_report] {
  if {[catch {drop_of $path $design} drop]} {
    puts "FAIL $design: $drop"
    incr failures
    continue
  }
  set limit [dict get $limits $design]
  set verdict [expr {$drop <= $limit ? "ok  " : "FAIL"}]
  if {$drop > $limit} {
    incr failures
  }
  puts [format "%s %s static drop %.3f%%, at most %.1f%% (%s)" $verdict $design $drop $limit $path]
  set total [expr {$total + $drop}]
}

if {$failures == 0} {
  if {$total > $total_limit} {
    puts [format "FAIL sum %.3f%%, at most %.1f%%" $total $total_limit]
    incr failures
  } else {
    puts [format "ok   sum %.3f%%, at most %.1f%%" $total $total_limit]
  }
}

if {$failures > 0} {
  puts "check_ir_split: $failures failures"
  exit 1
}
puts "check_ir_split: passes"
