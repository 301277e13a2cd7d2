# Supply bumps of the top as sign-off's feed points

# Each rail has a bump every 50 um in both directions, VSS offset from VDD by
# 25 um each way, and every bump's 16 um pad lies on the die. A bump feeds
# the M9 straps of its net under its pad, at the pad's centre height.
read_db $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set pitch 50.0
set pad 16.0

set lines [list \
  "# Supply bumps of llc_top as feed points on the M9 straps." \
  "# Written by flow/llc_top/bumps.tcl (make top-bumps) from the top's power grid; do not edit." \
  "" \
  "\[power\]"]
foreach {net_name offset} {VDD 25.0 VSS 50.0} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
      }
    }
  }
  if {[llength $straps] == 0} {
    error "no M9 straps on $net_name"
  }
  set points {}
  set bumps 0
  for {set y $offset} {$y + $pad / 2 <= $die_height} {set y [expr {$y + $pitch}]} {
    for {set x $offset} {$x + $pad / 2 <= $die_width} {set x [expr {$x + $pitch}]} {
      set fed 0
      foreach strap [lsort -unique $straps] {
        lassign $strap low high
        if {$high > $x - $pad / 2 && $low < $x + $pad / 2} {
          lappend points [format {["M9", %.3f, %.3f]} [expr {($low + $high) / 2}] $y]
          set fed 1
        }
      }
      if {!$fed} {
        error "bump of $net_name at ($x, $y) has no M9 strap under its pad"
      }
      incr bumps
    }
  }
  lappend lines "sources.$net_name = \[" "  [join $points ",\n  "]," "\]"
  puts "$net_name: $bumps bumps, [llength $points] feed points"
}
set file [open $::env(OUT) w]
puts $file [join $lines "\n"]
close $file
