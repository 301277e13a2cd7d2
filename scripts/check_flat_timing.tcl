#!/usr/bin/env tclsh
# Flat timing of the top with its eight slices: every mode and corner, and
# every slice port in all eight instances

if {[llength $argv] != 1} {
  puts stderr "usage: check_flat_timing.tcl FOLDER"
  exit 2
}
set folder [lindex $argv 0]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Ports with no timed path in any mode, and why
set untimed_reasons [dict create \
  slice_id "tied to constants in the top" \
  scan_en "held by case analysis in both modes"]

proc read_lines {path} {
  if {![file readable $path]} {
    error "$path cannot be read"
  }
  set channel [open $path]
  set lines [lsearch -all -inline -not -regexp [split [read -nonewline $channel] "\n"] {^#|^\s*$}]
  close $channel
  return $lines
}

set ports [dict create]
foreach mode {func shift} {
  foreach corner {slow fast} {
    set session ${mode}_$corner
    if {[catch {read_lines $folder/$session.summary} lines]} {
      fail $lines
      continue
    }
    set summary [dict create]
    foreach line $lines {
      if {[llength $line] != 2} {
        fail "$session.summary: cannot parse '$line'"
        continue
      }
      dict set summary {*}$line
    }
    set keys {clocks setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps unannotated_drivers}
    set missing [lmap key $keys {expr {[dict exists $summary $key] ? [continue] : $key}}]
    if {[llength $missing] > 0} {
      fail "$session.summary lacks $missing"
      continue
    }
    if {[dict get $summary clocks] ne "propagated"} {
      fail "$session: clocks are [dict get $summary clocks], not propagated through a tree"
    }
    if {[dict get $summary unannotated_drivers] != 0} {
      fail "$session: [dict get $summary unannotated_drivers] drivers without parasitics"
    }
    foreach check {setup hold} {
      set wns [dict get $summary ${check}_wns_ps]
      set tns [dict get $summary ${check}_tns_ps]
      if {![string is double -strict $wns] || $wns eq "INF"} {
        fail "$session: no $check path timed ($wns)"
      } elseif {$wns < 0} {
        fail "$session: $check WNS $wns ps, TNS $tns ps"
      } else {
        puts "ok   $session: $check WNS $wns ps, TNS $tns ps"
      }
    }

    # Slice ports: worst over sessions, with the instance
    if {[catch {read_lines $folder/$session.ports.tsv} lines]} {
      fail $lines
      continue
    }
    foreach line $lines {
      set fields [split $line "\t"]
      if {[llength $fields] != 6} {
        fail "$session.ports.tsv: cannot parse '$line'"
        continue
      }
      lassign $fields port direction setup setup_instance hold hold_instance
      dict set ports $port direction $direction
      foreach check {setup hold} slack [list $setup $hold] instance [list $setup_instance $hold_instance] {
        if {$slack eq "INF"} continue
        if {![string is double -strict $slack]} {
          fail "$session.ports.tsv: cannot parse '$line'"
          continue
        }
        if {![dict exists $ports $port $check] || $slack < [lindex [dict get $ports $port $check] 0]} {
          dict set ports $port $check [list $slack $instance $session]
        }
      }
    }
  }
}

# Slice ports
if {[dict size $ports] == 0} {
  fail "no slice port was read"
}
set negative 0
dict for {port figures} $ports {
  if {![dict exists $figures setup] && ![dict exists $figures hold]} {
    if {[dict exists $untimed_reasons $port]} {
      puts "info $port untimed: [dict get $untimed_reasons $port]"
    } else {
      fail "slice port $port has no timed path in any mode"
    }
    continue
  }
  foreach check {setup hold} {
    if {![dict exists $figures $check]} continue
    lassign [dict get $figures $check] slack instance session
    if {$slack < 0} {
      fail "slice port $port: $check slack $slack ps at $instance ($session)"
      incr negative
    }
  }
}
if {$negative == 0 && [dict size $ports] > 0} {
  puts "ok   every timed slice port has non-negative slack in all eight instances"
}

if {$failures > 0} {
  puts "check_flat_timing: $failures failures"
  exit 1
}
puts "check_flat_timing: passes"
