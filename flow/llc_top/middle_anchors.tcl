# Middle registers of the request queue and the refill anchored in a band
# of the spine for global placement

# The request queue's head and the refill's slice registers are the one top
# register stage between a port and the slices. Left free, the placer put
# each bank beside its own port (958 ps over 900 um to u_slice_7, runs r19).
# Moved to the middle after placement, 1,136 registers crowded the spine and
# the top overflowed 21,170 times (runs r14), and as placement groups the
# banks were packed 6 um wide against their region's edge (runs r20). So
# each bank is held on a grid while the cells are spread, as the schedulers
# are, and released after global placement.
#
# Anchored at x = 297 to 457 um in name order (runs r20), a west column of
# the head stood about 650 um from cl_req_data[255] of u_slice_3, which at
# the r19 rate of 1.06 ps/um takes all of the slice pin's 707 ps share. The
# band is found from the pins instead, so that every register lies within
# reach of its port side and of the farthest slice pin of its bank. At the
# r19 rate, 530 um to a slice pin leaves 145 ps of the 707 ps share for the
# head's clock-to-output and its fanout to eight slices, 520 um from a
# cluster pin takes the 563 ps that the 380 ps input delay leaves less the
# head's setup, and 720 um from the refill's east register, which stands at
# the fabric pins, takes a period less the uncertainty and 145 ps of
# register time. Within the band the registers are ordered by where their
# slice pins lie along the slice edge, so that each bit's register stands
# on its way to its pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set spine_bottom [$core yMin]
set spine_top [$core yMax]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "llc_slice"} continue
  lappend slices $inst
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
set column_pitch [expr {round(4.05 * $dbu)}]
set reach_slice [expr {530 * $dbu}]
set reach_offset [expr {($spine_top - $spine_bottom) / 2}]

# Slice pins behind a register's inverters and buffers
proc slice_pins {inst} {
  set pins {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isBlock]} {
          lappend pins $iterm
        } elseif {[regexp {^(INV|BUF)} [$master getName]]} {
          lappend next [[$load getFirstOutput] getNet]
        }
      }
    }
    set nets $next
  }
  return $pins
}

# Bank: register pattern, port pattern, reach from the port side in um
set middle_banks [dict create \
  request {{^u_request_queue\.(slice_|head_slice|credit)} {^cl_req_} 520} \
  refill {{^u_refill\.slice_} {^fb_rsp_} 720}]
set bands [dict create]
dict for {bank entry} $middle_banks {
  lassign $entry pattern port_pattern reach_port
  set reach_port [expr {$reach_port * $dbu}]
  set registers {}
  set pin_xs {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set offsets {}
    foreach iterm [slice_pins $inst] {
      lassign [$iterm getAvgXY] found x y
      lappend pin_xs $x
      lappend offsets [expr {$x - [[[$iterm getInst] getBBox] xMin]}]
    }
    lappend registers [list $inst $offsets]
  }
  if {[llength $registers] < 200 || [llength $pin_xs] == 0} {
    error "middle register bank $bank has [llength $registers] registers and [llength $pin_xs] slice pins"
  }
  set port_xs {}
  foreach bterm [$block getBTerms] {
    if {[regexp $port_pattern [$bterm getName]]} {
      lappend port_xs [[lindex [$bterm getBPins] 0] getBBox]
    }
  }
  if {[llength $port_xs] == 0} {
    error "no ports $port_pattern for the $bank bank"
  }
  set port_x [expr {([[lindex $port_xs 0] xMin] + [[lindex $port_xs 0] xMax]) / 2}]

    # Band within reach of the farthest slice pins and the port side
  set west [expr {[tcl::mathfunc::max {*}$pin_xs] - $reach_slice + $reach_offset}]
  set east [expr {[tcl::mathfunc::min {*}$pin_xs] + $reach_slice - $reach_offset}]
  if {$port_x < $middle} {
    set east [expr {min($east, $port_x + $reach_port - $reach_offset)}]
  } else {
    set west [expr {max($west, $port_x - $reach_port + $reach_offset)}]
  }
  if {$east - $west < 4 * $column_pitch} {
    error [format "band of the %s bank is x %.1f-%.1f um, too narrow for its registers" $bank \
      [expr {double($west) / $dbu}] [expr {double($east) / $dbu}]]
  }
  dict set bands $bank [list $west $east $registers]
}

# Banks that share columns split the spine's rows, the request queue
# taking the south half
set shared [expr {[lindex [dict get $bands request] 1] > [lindex [dict get $bands refill] 0] &&
  [lindex [dict get $bands refill] 1] > [lindex [dict get $bands request] 0]}]
set half_row [expr {($first_row + $last_row) / 2}]
set anchored [dict create]
dict for {bank band} $bands {
  lassign $band west east registers
  set bank_first $first_row
  set bank_last $last_row
  if {$shared} {
    if {$bank eq "request"} {
      set bank_last [expr {$half_row - 1}]
    } else {
      set bank_first [expr {$half_row + 1}]
    }
  }
  set columns [expr {($east - $west) / $column_pitch}]
  set rows [expr {([llength $registers] + $columns - 1) / $columns}]
  set row_step [expr {max(1, ($bank_last - $bank_first) / max(1, $rows - 1))}]
  if {$bank_first + ($rows - 1) * $row_step > $bank_last} {
    error "middle register bank $bank needs $rows rows of $columns columns"
  }

  # Registers in the order of their pins along the slice edge, those
  # without slice pins in the middle
  set order {}
  foreach entry $registers {
    lassign $entry inst offsets
    if {[llength $offsets]} {
      set offset [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$offsets]] / [llength $offsets]}]
    } else {
      set offset -1
    }
    lappend order [list $inst $offset [$inst getName]]
  }
  set known [lmap entry $order {expr {[lindex $entry 1] >= 0 ? [lindex $entry 1] : [continue]}}]
  set centre [expr {([tcl::mathfunc::min {*}$known] + [tcl::mathfunc::max {*}$known]) / 2}]
  set order [lmap entry $order {lreplace $entry 1 1 [expr {[lindex $entry 1] >= 0 ? [lindex $entry 1] : $centre}]}]
  set order [lsort -real -index 1 [lsort -dictionary -index 2 $order]]

  set slot 0
  foreach entry $order {
    set inst [lindex $entry 0]
    set column [expr {$slot / $rows}]
    set row [expr {$bank_first + ($slot % $rows) * $row_step}]
    set x [expr {$west + $column * $column_pitch + $column_pitch / 2}]
    set x [expr {$x - ($x - [$core xMin]) % $site_width}]
    $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
    $inst setPlacementStatus FIRM
    dict set anchored $inst $x
    incr slot
  }
  puts [format "Middle registers of the %s bank anchored in x %.1f-%.1f um, %d columns of %d rows: %d" $bank \
    [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] $columns $rows [llength $registers]]
}

# Request queue entries
# Each entry register feeds one head register through the queue's read
# multiplexer. Left free with the head in its band, a tenth of the entries
# stayed beside the cluster port, and the read pointer's select crossed
# 450 um of spine and back in one cycle (-317.8 ps after repair, runs r21).
# The entries are held in a band west of the head's, in the order of the
# head registers that they feed, one register every second row.

# Head register behind an entry's read multiplexer
proc fed_head {inst anchored} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[dict exists $seen $load]} continue
        dict set seen $load 1
        if {[dict exists $anchored $load]} {
          return [dict get $anchored $load]
        }
        if {[[$load getMaster] isSequential] || [[$load getMaster] isBlock]} continue
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

lassign [dict get $bands request] head_west
set entries {}
foreach inst [$block getInsts] {
  if {[regexp {^u_request_queue\.entry\\?\[} [$inst getName]] && [[$inst getMaster] isSequential]} {
    set target [fed_head $inst $anchored]
    if {$target eq ""} {
      set target $head_west
    }
    lappend entries [list $inst $target [$inst getName]]
  }
}
if {[llength $entries] < 200} {
  error "request queue has [llength $entries] entry registers"
}
set rows [expr {($last_row - $first_row) / 2 + 1}]
set columns [expr {([llength $entries] + $rows - 1) / $rows}]
set east [expr {$head_west - $column_pitch}]
set west [expr {$east - $columns * $column_pitch}]
set slot 0
foreach entry [lsort -real -index 1 [lsort -dictionary -index 2 $entries]] {
  set inst [lindex $entry 0]
  set x [expr {$west + ($slot / $rows) * $column_pitch + $column_pitch / 2}]
  set x [expr {$x - ($x - [$core xMin]) % $site_width}]
  $inst setLocation $x [expr {[$core yMin] + ($first_row + ($slot % $rows) * 2) * $row_height}]
  $inst setPlacementStatus FIRM
  incr slot
}
puts [format "Request queue entries anchored in x %.1f-%.1f um, %d columns of %d rows: %d" \
  [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] $columns $rows [llength $entries]]
