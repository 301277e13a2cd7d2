# Scheduler registers anchored at the middle for global placement

# Every slice's request pulse reaches its scheduler's length queues and
# round robin in the cycle it leaves the slice, so the scheduler must stand
# where the farthest slice is nearest, at the middle of the spine. Left to
# itself the placer put the response scheduler at x = 400 um, 470 um from
# slice 3's request pin. Its registers, all but the merge selects, are held
# in a box at the middle while the cells are spread, and the logic between
# them follows. The response scheduler takes the south half of the box and
# the fabric scheduler the north half.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set row_height [expr {round(0.27 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]
set column_pitch [expr {round(2.43 * $dbu)}]
set columns 10
set anchored 0
foreach {scheduler side} {response -1 fabric 1} {
  set registers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "u_${scheduler}_scheduler.*" $name] && ![string match "*.select*" $name]
        && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0} {
    error "no registers of the $scheduler scheduler"
  }
  set slot 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
    set column [expr {$slot % $columns}]
    set row [expr {$slot / $columns}]
    set x [expr {$middle_x + ($column - $columns / 2) * $column_pitch}]
    set x [expr {$x - $x % $site_width}]
    set y [expr {$middle_y + $side * (2 + 4 * $row) * $row_height}]
    set y [expr {$y - ($y - [$core yMin]) % $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr slot
    incr anchored
  }
}
puts "Scheduler registers anchored at the middle: $anchored"
