# Slice utilisation and the Vt mix of both levels, from their databases

set failures 0
proc result {passed message} {
  global failures
  if {$passed} {
    puts "ok   $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

# Counts of one level
# Utilisation is taken as in the flow's report: cells, taps and macros over
# the core. Filler and decap cells are left out, because after routing they
# take whatever room is free.
proc level_counts {path design} {
  if {![file readable $path]} {
    error "$path cannot be read"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $design} {
    error "$path holds [$block getName], not $design"
  }
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set counts [dict create cells 0 LVT 0 RVT 0 SLVT 0 used_um2 0.0 \
    core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set counts used_um2 [expr {[dict get $counts used_um2] + $area}]
    if {[$master isBlock] || [string match TAPCELL* $name]} continue
    dict incr counts cells
    switch -glob $name {
      *_ASAP7_75t_L { dict incr counts LVT }
      *_ASAP7_75t_R { dict incr counts RVT }
      *_ASAP7_75t_SL { dict incr counts SLVT }
      default { error "$name in $design has no Vt of the kit" }
    }
  }
  return $counts
}

set levels [dict create]
foreach {design variable} {llc_slice SLICE_DB llc_top TOP_DB} {
  if {![info exists ::env($variable)]} {
    puts "FAIL $variable is not set"
    exit 1
  }
  if {[catch {level_counts $::env($variable) $design} counts]} {
    puts "FAIL $design: $counts"
    exit 1
  }
  dict set levels $design $counts
  puts [format "info %s: %d cells (LVT %d, RVT %d, SLVT %d), %.0f of %.0f um2 used, from %s" \
    $design [dict get $counts cells] [dict get $counts LVT] [dict get $counts RVT] \
    [dict get $counts SLVT] [dict get $counts used_um2] [dict get $counts core_um2] $::env($variable)]
}

# Slice utilisation
# The specification's 56% is met when the figure rounds to 56% or more; its
# own size derivation calls 55.9% 56%.
set slice [dict get $levels llc_slice]
set utilisation [expr {100.0 * [dict get $slice used_um2] / [dict get $slice core_um2]}]
result [expr {round($utilisation) >= 56}] [format "slice utilisation %.1f%%, specification 56%%" $utilisation]

# SLVT share, per level and over the cache with eight slices
set slices 8
set top [dict get $levels llc_top]
foreach {label slvt cells} [list \
    llc_slice [dict get $slice SLVT] [dict get $slice cells] \
    llc_top [dict get $top SLVT] [dict get $top cells] \
    "cache (top and $slices slices)" \
    [expr {$slices * [dict get $slice SLVT] + [dict get $top SLVT]}] \
    [expr {$slices * [dict get $slice cells] + [dict get $top cells]}]] {
  set share [expr {100.0 * $slvt / $cells}]
  result [expr {$share <= 32.0}] [format "%s SLVT %.1f%% of %d cells, at most 32%%" $label $share $cells]
}

if {$failures > 0} {
  puts "check_cells: $failures failures"
  exit 1
}
puts "check_cells: passes"
