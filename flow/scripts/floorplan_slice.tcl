# Slice floorplan

source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]

# Macros by master and instance name
proc find_macros {master_name instance_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $instance_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc find_macro {master_name instance_pattern} {
  set found [find_macros $master_name $instance_pattern]
  if {[llength $found] != 1} {
    error "expected one $master_name matching $instance_pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set tag_macros [find_macros fakeram7_64x28 *u_tag_w*]
set data_macros [find_macros fakeram_256x128 *u_data_g*]
if {[llength $tag_macros] != 8 || [llength $data_macros] != 8} {
  error "expected 8 tag and 8 data macros, found [llength $tag_macros] and [llength $data_macros]"
}

# Planned utilisation
# Standard cells are counted as after the scan swap, with 12% more for the
# placement repair, the clock tree and the SRAM hold buffers.
set cell_growth 1.12
set dbu [$block getDbUnitsPerMicron]
set scan_flop_growth [expr {(1.35 - 1.08) * 0.27}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} {
      set cell_area [expr {$cell_area + $scan_flop_growth}]
    }
  }
}

# Aspect
# Every horizontal wire of a slice runs in the strip above the data SRAMs,
# since M2 and M4 are blocked over them. At a width of twice the height the
# strip was 36.7 um high, and the first detailed route left most of its
# violations where the lanes' channels open into it (runs r13). At 1.85 the
# router still left about 5,100 violations after four rounds, at the mouths
# of lane channels 1 and 2, which the tag stacks overhung (runs r19). A
# taller core at 1.70 relieved the mouths but left the slice far from twice
# as wide as high (runs r20). The die is now 1.80 times as wide as high, and
# the mouths are relieved by the tag stacks' place instead (below).

# Die
# The outline is the one derived at RTL freeze for the 56% utilisation target
# (4,700 um2 of cells after the flow and 11,938 um2 of macros), and the top's
# floorplan, grid and bumps are built around it. The request queue's six
# beats and the fill buffer's write entry then raise the planned utilisation
# to about 59.6%. Pins stand on the north edge in an 8-row margin above the
# core, which keeps them clear of the M5 supply straps, and a one-row margin
# on the other edges keeps the boundary rails inside the die.
set row_height 0.27
set site_width 0.054
set pin_margin [expr {8 * $row_height}]
set edge_margin $row_height
set core_width [expr {4272 * $site_width}]
set core_height [expr {465 * $row_height}]
set die_width [expr {$core_width + 2 * $edge_margin}]
set die_height [expr {$core_height + $edge_margin + $pin_margin}]
set utilisation [expr {($cell_area * $cell_growth + $macro_area) / ($core_width * $core_height)}]
puts [format "Cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, aspect %.3f, planned utilisation %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {100.0 * $utilisation}]]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_margin $edge_margin \
    [expr {$edge_margin + $core_width}] [expr {$edge_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Data SRAMs
# One row along the south edge of four mirrored pairs. In each pair lane k of
# group 0 (pins east, MY) faces lane k of group 1 (pins west, R0) across a
# channel that holds the lane's datapath. Pairs stand back to back, and the
# two middle pairs stand 20 um apart, under the tag stacks. The gap between
# them holds the MRU and pseudo-LRU tables in a fence right under the tag
# channel (global_place.tcl). At 12 um that fence reached 65 um down the
# gap; at 20 um it is 48 um deep, and the first global route had no
# overflow (runs r31). Both orientations keep the address and control pins
# at the north end, next to the tag SRAMs and the issue logic.
set data_master [[lindex $data_macros 0] getMaster]
set data_width [expr {double([$data_master getWidth]) / $dbu}]
set middle_gap 20.0
set channel_width [expr {floor(($core_width - 8 * $data_width - $middle_gap) / 4 / $site_width) * $site_width}]
set row_width [expr {8 * $data_width + 4 * $channel_width + $middle_gap}]
set row_x [expr {$edge_margin + floor(($core_width - $row_width) / 2 / $site_width) * $site_width}]
set lane_order {0 2 1 3}
foreach lane $lane_order position {0 1 2 3} {
  set pair_x [expr {$row_x + $position * (2 * $data_width + $channel_width)}]
  if {$position >= 2} {
    set pair_x [expr {$pair_x + $middle_gap}]
  }
  place_macro -macro_name [[find_macro fakeram_256x128 *u_data_g0_l${lane}*] getName] \
    -location [list $pair_x $edge_margin] -orientation MY
  place_macro -macro_name [[find_macro fakeram_256x128 *u_data_g1_l${lane}*] getName] \
    -location [list [expr {$pair_x + $data_width + $channel_width}] $edge_margin] -orientation R0
}
set row_middle [expr {$row_x + 2 * (2 * $data_width + $channel_width) + $middle_gap / 2}]
puts [format "Data channels %.2f um, middle gap %.2f um" $channel_width $middle_gap]

# Tag SRAMs
# Two stacks of four, pins facing a channel for the compare and predictor
# logic. Ways 0-3 (pins east) stand west of it, ways 4-7 (pins west) east of
# it. The stacks stand on the two middle data SRAMs and overhang the gap
# between them by 2 um each, so that the tag block, 16 um of channel between
# them, is narrower than those SRAMs and the gap between them. No stack
# overhangs a lane channel's mouth, and the strip above the stacks is free
# across the whole width. Against the spine edge,
# the stacks overhung the mouths of lane channels 1 and 2 by 8 um (runs r19).
set tag_master [[lindex $tag_macros 0] getMaster]
set tag_width [expr {double([$tag_master getWidth]) / $dbu}]
set tag_height [expr {double([$tag_master getHeight]) / $dbu}]
set data_height [expr {double([$data_master getHeight]) / $dbu}]
set tag_channel 16.0
set stack_bottom [expr {$edge_margin + $data_height}]
for {set way 0} {$way < 8} {incr way} {
  set level [expr {$way % 4}]
  set y [expr {$stack_bottom + $level * $tag_height}]
  if {$way < 4} {
    set x [expr {$row_middle - $tag_channel / 2 - $tag_width}]
    set orientation MY
  } else {
    set x [expr {$row_middle + $tag_channel / 2}]
    set orientation R0
  }
  place_macro -macro_name [[find_macro fakeram7_64x28 *u_tag_w${way}*] getName] \
    -location [list $x $y] -orientation $orientation
}

# Pins
# Every pin is on M5 at the north edge. The data buses are split by the half
# of a beat that they carry: bits 127:0 serve the channels of lanes 0 and 2 and
# stand west of the middle, bits 255:128 serve lanes 1 and 3 and stand east of
# it, the four buses interleaved bit by bit. Data pins are four tracks apart,
# so each half spans the two channels that it serves and the top has room to
# buffer every pin from the spine. Control pins take the middle, above the tag
# SRAMs, two tracks apart. The grants and the reset fan out to whole output
# registers and to every reset flop, so they stand at the centre.
set track_pitch 0.048
set track_offset 0.012
set pin_length 0.192
set data_pitch [expr {4 * $track_pitch}]
set control_pitch [expr {2 * $track_pitch}]
set data_buses {cl_req_data fb_rsp_data cl_rsp_data fb_req_data}
set central_pins {rst_n cl_rsp_gnt clk fb_req_gnt}

set west_pins {}
set east_pins {}
for {set bit 0} {$bit < 128} {incr bit} {
  foreach bus $data_buses {
    lappend west_pins "$bus\[$bit\]"
    lappend east_pins "$bus\[[expr {$bit + 128}]\]"
  }
}
set control_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {$name in $west_pins || $name in $east_pins || $name in $central_pins} continue
  lappend control_pins $name
}
set control_pins [lsort -dictionary $control_pins]
set half [expr {[llength $control_pins] / 2}]
set control_pins [concat [lrange $control_pins 0 [expr {$half - 1}]] $central_pins \
  [lrange $control_pins $half end]]

set row_pitches {}
foreach name $west_pins {
  lappend row_pitches $data_pitch
}
foreach name $control_pins {
  lappend row_pitches $control_pitch
}
foreach name $east_pins {
  lappend row_pitches $data_pitch
}
set row_pins [concat $west_pins $control_pins $east_pins]
set row_span [expr {[tcl::mathop::+ {*}[lrange $row_pitches 1 end]]}]
set x [expr {round(($die_width - $row_span) / 2 / $track_pitch) * $track_pitch + $track_offset}]
set pin_y [expr {$die_height - $pin_length / 2}]
foreach name $row_pins pitch $row_pitches {
  place_pin -pin_name $name -layer M5 -location [list $x $pin_y] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
puts [format "Pins %d over %.1f um" [llength $row_pins] $row_span]

write_db $::env(OUT)
