#!/usr/bin/env tclsh
# Clock insertion delay and skew across both levels, from the flat timing
# sessions' clock arrivals and register pairs

if {[llength $argv] != 1} {
  puts stderr "usage: check_clock_skew.tcl FOLDER"
  exit 2
}
set folder [lindex $argv 0]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Bounds
# The slice's budgets count from the mean clock arrival at the slice's
# registers, and the top's port delays from the mean at the top's. A
# difference between the two means moves every boundary path by that much
# without either level seeing it, so it is held to the 30 ps of setup
# uncertainty that the budgets carry.
set level_bound 30.0
# A launching and a capturing register on opposite sides of the boundary may
# each lie off their level's mean by up to the same 30 ps, so a pair may
# differ by 60 ps and no more.
set pair_bound 60.0

proc read_rows {path columns} {
  if {![file readable $path]} {
    error "$path cannot be read"
  }
  set channel [open $path]
  set rows {}
  foreach line [split [read -nonewline $channel] "\n"] {
    if {[regexp {^#|^\s*$} $line]} continue
    set fields [split $line "\t"]
    if {[llength $fields] != $columns} {
      close $channel
      error "$path: cannot parse '$line'"
    }
    lappend rows $fields
  }
  close $channel
  if {[llength $rows] == 0} {
    error "$path has no rows"
  }
  return $rows
}

foreach corner {slow fast} {
  set session func_$corner
  if {[catch {
    set arrivals [read_rows $folder/$session.clock.tsv 4]
    set pairs [read_rows $folder/$session.pairs.tsv 5]
  } message]} {
    fail $message
    continue
  }
  set channel [open $folder/$session.summary]
  set summary [read $channel]
  close $channel
  if {![regexp -line {^clocks propagated$} $summary]} {
    fail "$session: clocks are not propagated, so there is no tree to measure"
    continue
  }

  # Insertion delay of each level, as the mean of early and late arrival
  set levels [dict create]
  foreach row $arrivals {
    lassign $row level pin early late
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      fail "$session.clock.tsv: cannot parse '[join $row]'"
      continue
    }
    dict lappend levels $level [expr {($early + $late) / 2.0}]
  }
  if {![dict exists $levels top] || [dict size $levels] != 9} {
    fail "$session: arrivals for [lsort [dict keys $levels]], not the top and eight slices"
    continue
  }
  set all {}
  dict for {level values} $levels {
    set total 0.0
    foreach value $values {
      set total [expr {$total + $value}]
    }
    set mean [expr {$total / [llength $values]}]
    dict set means $level $mean
    lappend all {*}$values
    puts [format "info %s %-9s %6d registers, insertion %.1f to %.1f ps, mean %.1f, spread %.1f" \
      $session $level [llength $values] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values] $mean \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  puts [format "info %s spread over both levels %.1f ps" $session \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]

  # Slice means against the top's
  dict for {level mean} $means {
    if {$level eq "top"} continue
    set offset [expr {$mean - [dict get $means top]}]
    if {abs($offset) > $level_bound} {
      fail [format "%s: %s mean arrival %.1f ps from the top's, at most %.0f" $session $level $offset $level_bound]
    }
  }

  # Register pairs across the boundary
  set worst {}
  foreach row $pairs {
    lassign $row check launch capture skew slack
    if {![string is double -strict $skew]} {
      fail "$session.pairs.tsv: cannot parse '[join $row]'"
      continue
    }
    if {$worst eq "" || abs($skew) > abs([lindex $worst 3])} {
      set worst $row
    }
  }
  if {$worst ne ""} {
    lassign $worst check launch capture skew slack
    set text [format "%s: worst pair across the boundary %s to %s, %.1f ps (%s slack %.1f), at most %.0f" \
      $session $launch $capture $skew $check $slack $pair_bound]
    if {abs($skew) > $pair_bound} {
      fail $text
    } else {
      puts "ok   $text"
    }
  }
}

if {$failures > 0} {
  puts "check_clock_skew: $failures failures"
  exit 1
}
puts "check_clock_skew: passes"
