# Top floorplan

source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slices by master and instance name, in index order
set slices {}
for {set index 0} {$index < 8} {incr index} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "llc_slice" && [string match "*u_slice_$index" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one llc_slice for u_slice_$index, found [llength $found]"
  }
  lappend slices [lindex $found 0]
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# Die
# Plain channels between slices are at most 8 um, the specification's limit,
# and the slice pitch is a whole number of M5 tracks so that the slices' pins
# stay on track. The spine is sized by the nets that run along it. With the
# merges taken column by column, at most 1,512 nets cross any point of the
# placed spine, against about 42 tracks of M2, M4 and M6 per um of height
# once the rails, the straps and the router's 25% reserve are taken out. A
# 45 um spine left 76 overflows at global route and a 55 um one none, so the
# spine is 50 um, with M6 over the slices in reserve. This made a die of
# 992 um by 297 um on the first slice, and makes about 955 um by 307 um on
# the slice of runs r18.
set row_height 0.27
set site_width 0.054
set track_pitch 0.048
set slice_pitch [expr {floor(($slice_width + 8.0) / $track_pitch) * $track_pitch}]
set core_width [expr {ceil((3 * $slice_pitch + $slice_width) / $site_width) * $site_width}]
set core_height [expr {ceil((2 * $slice_height + 50.0) / $row_height) * $row_height}]
set spine_height [expr {$core_height - 2 * $slice_height}]

# A margin of a row at the south and north edges, and of 0.432 um (8 sites,
# 9 tracks) at the west and east edges, keeps the rails and straps off the
# die's edge, so that only the M9 straps become supply pins
set margin_x 0.432
set margin_y $row_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
puts [format "Die %.3f x %.3f um, spine %.3f um, channels %.3f um" \
  $die_width $die_height $spine_height [expr {$slice_pitch - $slice_width}]]

# Slices
# Slices 0-3 stand in row 0 below the spine, slices 4-7 mirrored (MX) in
# row 1 above it, so every slice's pin edge faces the spine
set spine_bottom [expr {$margin_y + $slice_height}]
set spine_top [expr {$margin_y + $core_height - $slice_height}]
foreach slice $slices index {0 1 2 3 4 5 6 7} {
  set x [expr {$margin_x + ($index % 4) * $slice_pitch}]
  if {$index < 4} {
    place_macro -macro_name [$slice getName] -location [list $x $margin_y] -orientation R0
  } else {
    place_macro -macro_name [$slice getName] -location [list $x $spine_top] -orientation MX
  }
}

# Pins
# Cluster pins on the west edge, fabric pins on the east edge, centred on the
# spine. Pins take M4 and M6 in turn, two tracks apart on each, whichever
# layer's next track is lower, so both layers fill the same height. Clock,
# reset and the top's own scan pins join the cluster side. A slice's scan
# pins go to the edge nearer the slice, because the functional mode times
# its scan output to the pin at the cluster port's budget. Each data bus bit
# is placed next to its partner of the other direction.
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set layer_tracks {M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}

# Data bits interleaved, with the control pins in the middle
proc side_pins {data_buses control} {
  set data {}
  for {set bit 0} {$bit < 256} {incr bit} {
    foreach bus $data_buses {
      lappend data "$bus\[$bit\]"
    }
  }
  set half [expr {[llength $data] / 2}]
  return [concat [lrange $data 0 [expr {$half - 1}]] [lsort -dictionary $control] \
    [lrange $data $half end]]
}

proc place_side {names x} {
  global layer_tracks spine_middle
  set slots {}
  dict for {layer track} $layer_tracks {
    lassign $track offset pitch width
    set count [llength $names]
    for {set slot 0} {$slot < $count} {incr slot} {
      lappend slots [list [expr {$slot * 2 * $pitch}] $layer $offset $pitch $width]
    }
  }
  set slots [lrange [lsort -real -index 0 $slots] 0 [expr {[llength $names] - 1}]]
  set span [lindex $slots end 0]
  set bottom [expr {$spine_middle - $span / 2}]
  foreach name $names slot $slots {
    lassign $slot height layer offset pitch width
    set y [expr {round(($bottom + $height - $offset) / $pitch) * $pitch + $offset}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list 0.192 $width] -force_to_die_boundary
  }
  return $span
}

set data_buses {cl_req_data cl_rsp_data fb_req_data fb_rsp_data}
set west_control {}
set east_control {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(.*)\[\d+\]$} $name -> bus] && $bus in $data_buses} continue
  set east_scan 0
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain] && $chain < 16} {
    set east_scan [expr {($chain / 2) % 4 >= 2}]
  }
  if {[string match fb_* $name] || $east_scan} {
    lappend east_control $name
  } else {
    lappend west_control $name
  }
}
set west_pins [side_pins {cl_req_data cl_rsp_data} $west_control]
set east_pins [side_pins {fb_req_data fb_rsp_data} $east_control]
set west_span [place_side $west_pins 0.096]
set east_span [place_side $east_pins [expr {$die_width - 0.096}]]
puts [format "West pins %d over %.1f um, east pins %d over %.1f um" \
  [llength $west_pins] $west_span [llength $east_pins] $east_span]

write_db $::env(OUT)
