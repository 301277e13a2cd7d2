# Top power grid

source [file dirname [info script]]/open.tcl

# Supply nets, the slices' pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Spine rails join the M6 straps through M5 straps, a pair every 5.4 um as
# in the slice. M7 straps of 0.544 um and the M8 and M9 mesh of 1.6 um straps
# every 10 um carry the current along the die. The M9 pitch divides the 50 um
# bump grid, so every 16 um pad covers at least one strap of its rail.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
set strap_width 0.288
set strap_spacing 0.096
set strap_pitch 5.4
set strap_offset 0.513
add_pdn_stripe -grid top -layer M6 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Cut pitches
# pdngen's default V6 and V8 arrays break the deck's cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
# Their M5 supply pins take the top's M6 straps that cross them. Sign-off
# feeds each slice's current at the middle of every M5 supply pin, which
# lay 2.3 to 3.1 um of 0.12 um M5 and a two-cut V5 away from the nearest M6
# strap. The middle row of crossings carried about half of u_slice_3's
# 55 mA, and the slices read 12.0 to 16.6 mV on VSS against 3 to 7 mV at the
# spine's cells (runs r20). Each slice therefore gets a wide M6 pair along
# the middle of its supply pins, one strap either side, with a V5 array at
# every pin. The middle is taken from the slice's LEF for each orientation.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster llc_slice]
set pin_low {}
set pin_high {}
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M5"} continue
      lappend pin_low [$box yMin]
      lappend pin_high [$box yMax]
    }
  }
}
set pin_middle [expr {double([tcl::mathfunc::max {*}$pin_low] + [tcl::mathfunc::min {*}$pin_high]) / 2 / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set feed_width 1.248
set feed_spacing 0.192
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]

# A feed strap must clear the other net's M6 straps of the core grid, whose
# ground strap comes first in each pair. Each strap of the pair runs away
# from the pins' middle for up to its full width, and the order that leaves
# the wider pair is taken for each orientation.
proc feed_room {net from direction} {
  global core_bottom strap_width strap_spacing strap_pitch strap_offset feed_width
  set first [expr {$core_bottom + $strap_offset + ($net eq "VSS" ? $strap_width + $strap_spacing : 0)}]
  set reach [expr {$strap_width / 2 + $strap_spacing}]
  if {$direction < 0} {
    set centre [expr {$first + floor(($from - $first + $strap_width / 2) / $strap_pitch) * $strap_pitch}]
    return [expr {min($feed_width, $from - $centre - $reach)}]
  }
  set centre [expr {$first + ceil(($from - $first - $strap_width / 2) / $strap_pitch) * $strap_pitch}]
  return [expr {min($feed_width, $centre - $reach - $from)}]
}

foreach orient {R0 MX} {
  set middle $pin_middle
  if {$orient eq "MX"} {
    set middle [expr {$slice_height - $pin_middle}]
  }
  set slice_bottom ""
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $slice_master && [$inst getOrient] eq $orient} {
      set slice_bottom [expr {double([[$inst getBBox] yMin]) / $dbu}]
    }
  }
  if {$slice_bottom eq ""} {
    error "no slice in orientation $orient"
  }
  # Where the pins' middle falls on a strap pair of the core grid, the feed
  # pair moves along the pins to the nearest place that clears it (the 1.80
  # outline put the mirrored row's middle on a core VDD strap)
  set shifts {0.0}
  for {set step 1} {$step <= 50} {incr step} {
    lappend shifts [expr {$step * 0.054}] [expr {-$step * 0.054}]
  }
  set best {}
  foreach shift $shifts {
    set feed [expr {$slice_bottom + $middle + $shift}]
    set below [expr {$feed - $feed_spacing / 2}]
    set above [expr {$feed + $feed_spacing / 2}]
    foreach {lower upper} {VSS VDD VDD VSS} {
      set lower_width [feed_room $lower $below -1]
      set upper_width [feed_room $upper $above 1]
      if {$best eq "" || min($lower_width, $upper_width) > [lindex $best 0]} {
        set best [list [expr {min($lower_width, $upper_width)}] $lower $lower_width $upper $upper_width $shift]
      }
    }
    if {[lindex $best 0] >= $strap_width} break
  }
  lassign $best narrowest lower lower_width upper upper_width shift
  set feed [expr {$slice_bottom + $middle + $shift}]
  if {$narrowest < $strap_width} {
    error [format "no feed strap pair within 2.7 um of y = %.3f um clears the core's M6 straps" \
      [expr {$slice_bottom + $middle}]]
  }
  set middle [expr {$middle + $shift}]
  define_pdn_grid -name slices_$orient -voltage_domains CORE -macro -cells llc_slice -orient $orient \
    -grid_over_boundary
  # One strap of each net a slice, its offset taken to the strap's centre
  # from the slice's lower edge. M6 takes only widths of 0.032 um plus whole
  # 0.128 um steps up to 0.544 um.
  foreach net [list $lower $upper] width [list $lower_width $upper_width] side {-1 1} {
    if {$width < $feed_width} {
      set width [expr {0.032 + floor(($width - 0.032) / 0.128) * 0.128}]
    }
    add_pdn_stripe -grid slices_$orient -layer M6 -nets $net -width $width \
      -pitch [expr {2 * $slice_height}] -offset [expr {$middle + $side * ($feed_spacing + $width) / 2}]
  }
  add_pdn_connect -grid slices_$orient -layers {M5 M6}
  add_pdn_connect -grid slices_$orient -layers {M6 M7} -cut_pitch {0.34 0.08}
  puts [format "Slice feed straps in %s at y = %.3f um (%+.3f um from the pins' middle): %s below, %s above" \
    $orient $feed $shift $lower $upper]
}

pdngen

write_db $::env(OUT)
