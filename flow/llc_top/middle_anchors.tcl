# Middle registers of the request queue and the refill anchored beside the
# middle for global placement

# The request queue's head and the refill's slice registers are the one top
# register stage between a port and the slices, so each must stand near the
# middle of the spine. Left free, the placer put each bank beside its own
# port, and the path from u_request_queue.slice_data to u_slice_7 crossed
# 900 um of spine in one cycle (958 ps against the top's 707 ps share, runs
# r19). Moved to the middle after placement, with the merges' registers,
# 1,136 registers stood within 60 um of it while the request queue's entries
# stayed at the port, and the top overflowed 21,170 times at global route
# (runs r14). As placement groups in regions of their own, the banks were
# packed against the region edge nearest their inputs, 6 um wide, and the
# placed top overflowed 19,578 times (runs r20). Here each bank is held in
# place while the cells are spread, as the schedulers are, on a grid that
# fills 160 um of spine beside the middle: the request queue west of it,
# since its inputs come from the west edge, and the refill east of it, since
# its inputs come from the refill's east register. Its entries, its muxes
# and the bus repeaters follow the anchors; the anchors are released after
# global placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set spine_bottom [$core yMin]
set spine_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "llc_slice"} continue
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2 < ([$core yMin] + [$core yMax]) / 2} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set row_height [expr {round(0.27 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]
set first_row [expr {($spine_bottom - [$core yMin] + $row_height - 1) / $row_height + 4}]
set last_row [expr {($spine_top - [$core yMin]) / $row_height - 5}]
set near [expr {20 * $dbu}]
set span [expr {160 * $dbu}]
set column_pitch [expr {round(4.05 * $dbu)}]
set columns [expr {$span / $column_pitch}]
set middle_banks [dict create \
  request {-1 {^u_request_queue\.(slice_|head_slice|credit)}} \
  refill {1 {^u_refill\.slice_}}]
dict for {bank entry} $middle_banks {
  lassign $entry side pattern
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] < 200} {
    error "middle register bank $bank has [llength $registers] registers"
  }
  set rows [expr {([llength $registers] + $columns - 1) / $columns}]
  set row_step [expr {($last_row - $first_row) / max(1, $rows - 1)}]
  set west [expr {$side < 0 ? $middle - $near - $span : $middle + $near}]
  set slot 0
  foreach pair [lsort -dictionary -index 0 [lmap inst $registers {list [$inst getName] $inst}]] {
    set inst [lindex $pair 1]
    set column [expr {$slot % $columns}]
    set row [expr {$first_row + ($slot / $columns) * $row_step}]
    set x [expr {$west + $column * $column_pitch + $column_pitch / 2}]
    set x [expr {$x - ($x - [$core xMin]) % $site_width}]
    $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
    $inst setPlacementStatus FIRM
    incr slot
  }
  puts [format "Middle registers of the %s bank anchored in x %.1f-%.1f um, %d rows: %d" $bank \
    [expr {double($west) / $dbu}] [expr {double($west + $span) / $dbu}] $rows [llength $registers]]
}

# East register of the refill beside its pins
# Its wires cost the placer the same anywhere between the fabric pins and
# the refill's middle bank, and it put 188 of its 265 registers at x = 547
# to 686 um beside that bank, where the first global route overflowed most
# (about 600 of 1,174, at x = 580 to 700 um). Its gate stood with them, so
# fb_rsp_valid crossed 330 um of spine to the enable (-160.8 ps at SS). Each
# register is held at the height of the pin that feeds it, in four columns
# 20 to 32 um from the east edge, and is released with the other anchors.
set east_registers {}
foreach inst [$block getInsts] {
  if {[string match u_refill.east_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend east_registers $inst
  }
}
if {[llength $east_registers] < 256} {
  error "refill east register has [llength $east_registers] registers"
}
set east_column [expr {[$core xMax] - 20 * $dbu}]
set east_middle [expr {[$core yMin] + ($first_row + $last_row) / 2 * $row_height}]
set slot 0
foreach pair [lsort -dictionary -index 0 [lmap inst $east_registers {list [$inst getName] $inst}]] {
  set inst [lindex $pair 1]
  set y $east_middle
  set data [$inst findITerm D]
  if {$data ne "NULL" && [$data getNet] ne "NULL"} {
    foreach bterm [[$data getNet] getBTerms] {
      set box [$bterm getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set row [expr {max($first_row, min($last_row, ($y - [$core yMin]) / $row_height))}]
  set x [expr {$east_column - ($slot % 4) * $column_pitch}]
  set x [expr {$x - ($x - [$core xMin]) % $site_width}]
  $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
  $inst setPlacementStatus FIRM
  incr slot
}
puts "Refill east registers anchored beside the east pins: $slot"
