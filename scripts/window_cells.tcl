# Cells of a window of a database by kind, for window_picture.py
# Environment: IN (database), WINDOW (x0 y0 x1 y1 in um), OUT (text file)

read_db $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(WINDOW) x0 y0 x1 y1
set out [open $::env(OUT) w]
puts $out "window $x0 $y0 $x1 $y1"

proc kind {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} { return sram }
  if {[string match TAPCELL* $master]} { return tap }
  if {[string match ICG* $master] || [regexp {^(clkbuf|clkload|region_clock|delaybuf|clock_)} $name]} { return clock }
  if {[$inst getGroup] ne "NULL"} { return fenced }
  if {[regexp {^(load_slew|hold|wire|place|rebuffer|split)} $name]} { return repair }
  return logic
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set bx0 [expr {double([$box xMin]) / $dbu}]
  set by0 [expr {double([$box yMin]) / $dbu}]
  set bx1 [expr {double([$box xMax]) / $dbu}]
  set by1 [expr {double([$box yMax]) / $dbu}]
  if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} continue
  puts $out "[kind $inst] $bx0 $by0 $bx1 $by1"
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out "fence [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]"
  }
}
close $out
