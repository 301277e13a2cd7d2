#!/usr/bin/env tclsh
# Slice port budgets from the first flat timing, printed as the two budget
# dictionaries of the slice's functional constraints

if {[llength $argv] != 3} {
  puts stderr "usage: rebudget.tcl SLICE_SDC FLAT_PORTS.tsv SLICE_PORTS.tsv"
  exit 2
}
lassign $argv sdc flat_ports slice_ports

# Budgets of the constraint file, read back from an interpreter in which
# every timing command does nothing
set channel [open $sdc]
set text [read $channel]
close $channel
set interpreter [interp create]
$interpreter eval {
  proc unknown {args} {return ""}
  proc source {args} {}
}
$interpreter eval $text
set budgets [dict create \
  input [$interpreter eval {set input_budgets}] \
  output [$interpreter eval {set output_budgets}] \
  period [$interpreter eval {set clock_period}]]
interp delete $interpreter

proc budget_for {budgets direction port} {
  dict for {pattern value} [dict get $budgets $direction] {
    if {[string match $pattern $port]} {
      return $value
    }
  }
  error "no $direction budget matches $port"
}

proc read_tsv {path columns} {
  if {![file readable $path]} {
    error "$path cannot be read"
  }
  set channel [open $path]
  set rows [dict create]
  foreach line [split [read -nonewline $channel] "\n"] {
    if {[regexp {^#|^\s*$} $line]} continue
    set fields [split $line "\t"]
    if {[llength $fields] < $columns} {
      error "$path: cannot parse '$line'"
    }
    dict set rows [lindex $fields 0] $fields
  }
  close $channel
  return $rows
}

set flat [read_tsv $flat_ports 6]
set alone [read_tsv $slice_ports 3]

# New budget
# The top's share that the worst instance used is the old budget plus the
# slice's own slack less the flat slack, since the slice's side of a path is
# the same netlist in every instance. That share becomes the budget, but
# never by more than the slice's own slack allows, so that the slice keeps a
# non-negative slack under the new budget wherever it had one. Scan and
# unclocked ports keep their budgets.
set lines {}
dict for {port row} $flat {
  lassign $row name direction setup instance
  set old [budget_for $budgets $direction $port]
  if {$setup eq "INF" || ![dict exists $alone $port] || [lindex [dict get $alone $port] 2] eq "INF"} {
    set new $old
    set reason "no timed path"
  } else {
    set own [lindex [dict get $alone $port] 2]
    set used [expr {$old + $own - $setup}]
    set new [expr {min($used, $old + max($own, 0.0))}]
    set new [expr {floor($new)}]
    set reason [format "flat %.1f at %s, alone %.1f, top share used %.1f" $setup $instance $own $used]
  }
  lappend lines [list $direction $port $old $new $reason]
}

foreach direction {input output} {
  puts "set ${direction}_budgets \[dict create \\"
  foreach line [lsort -index 1 $lines] {
    lassign $line line_direction port old new reason
    if {$line_direction ne $direction} continue
    puts [format "  %-15s %6.1f \\" "$port*" $new]
  }
  puts "\]"
  puts ""
}
# Sign-off's port entries: the "*" entry takes the smallest budget of each
# direction, and every port with a larger one gets an entry of its own
set smallest [dict create]
foreach line $lines {
  lassign $line direction port old new reason
  if {![dict exists $smallest $direction] || $new < [dict get $smallest $direction]} {
    dict set smallest $direction $new
  }
}
puts "\[\[timing.port\]\]"
puts "name = \"*\""
puts "modes = \[\"func\"\]"
puts [format "input_ns = \[0.0, %.4f\]" [expr {[dict get $smallest input] / 1000.0}]]
puts [format "output_ns = \[0.0, %.4f\]" [expr {[dict get $smallest output] / 1000.0}]]
puts "driver = \"BUFx4_ASAP7_75t_L\""
puts "load_ff = 4"
foreach line [lsort -index 1 $lines] {
  lassign $line direction port old new reason
  if {$new == [dict get $smallest $direction]} continue
  puts ""
  puts "\[\[timing.port\]\]"
  puts "name = \"$port*\""
  puts "modes = \[\"func\"\]"
  puts [format "%s_ns = \[0.0, %.4f\]" $direction [expr {$new / 1000.0}]]
}
puts ""
puts "# port old new reason"
foreach line [lsort -index 1 $lines] {
  lassign $line direction port old new reason
  puts [format "# %-14s %6.1f %6.1f %s" $port $old $new $reason]
}
