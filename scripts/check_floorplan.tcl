# Floorplan and scan targets of a level, exit status 1 on any miss

read_db $::env(IN)
set block [ord::get_db_block]
set design $::env(DESIGN)
set dbu [$block getDbUnitsPerMicron]
set failures 0
set skipped 0

# STAGE names what the database has been through: synth, scan (insertion,
# before global placement) or placed. An item that the stage can't hold yet
# is printed as skipped, with the reason.
set stages {synth scan placed}
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
} else {
  set stage placed
}
if {$stage ni $stages} {
  puts "FAIL unknown STAGE $stage, not one of $stages"
  exit 1
}

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc skip {message reason} {
  global skipped
  puts "skip $message: $reason"
  incr skipped
}

proc held {item needed reason} {
  global stage stages
  if {[lsearch $stages $stage] >= [lsearch $stages $needed]} {
    return 1
  }
  skip $item $reason
  return 0
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc instances_of {master_name pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc the_instance {master_name pattern} {
  set found [instances_of $master_name $pattern]
  if {[llength $found] != 1} {
    fail "one $master_name named $pattern, found [llength $found]"
    return ""
  }
  return [lindex $found 0]
}

proc layer_level {name} {
  global block
  return [[[[$block getDataBase] getTech] findLayer $name] getRoutingLevel]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Level settings
if {$design eq "llc_slice"} {
  set signal_top M5
  set supply_top M5
  set chains {0 1}
  set keep_out 1.08
} else {
  set signal_top M7
  set supply_top M9
  set chains {16 17}
  set keep_out 0.54
}

# Die aspect: the slice is about twice as wide as high
if {$design eq "llc_slice" && [held "die aspect" scan "the floorplan makes the die"]} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {$aspect >= 1.8 && $aspect <= 2.2} {
    pass [format "die aspect %.3f within 1.8-2.2" $aspect]
  } else {
    fail [format "die aspect %.3f outside 1.8-2.2" $aspect]
  }
}

# Utilisation: cells, taps and macros over the core
if {[held utilisation placed "the repair buffers come with placement"]} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilisation [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
  if {$design eq "llc_slice"} {
    if {$utilisation >= 52.0 && $utilisation <= 60.0} {
      pass [format "utilisation %.1f%% within 52-60%%" $utilisation]
    } else {
      fail [format "utilisation %.1f%% outside 52-60%%" $utilisation]
    }
  } else {
    puts [format "info utilisation %.1f%%" $utilisation]
  }
}

# Macro places and orientations
set macros {}
set macros_placed [held "macro places" scan "the floorplan places the macros"]
if {$macros_placed} {
  set failures_before $failures
  if {$design eq "llc_slice"} {
    set data_order {}
    foreach group {0 1} {
      foreach lane {0 1 2 3} {
        set inst [the_instance fakeram_256x128 "*u_data_g${group}_l${lane}*"]
        if {$inst eq ""} continue
        lappend macros $inst
        set expected [expr {$group == 0 ? "MY" : "R0"}]
        if {[$inst getOrient] ne $expected} {
          fail "[$inst getName] is [$inst getOrient], planned $expected"
        }
        # place_macro puts the M4 pins on track, up to a row off the edge
        if {[[$inst getBBox] yMin] - [$core yMin] > round(0.27 * $dbu)} {
          fail "[$inst getName] is not on the core's south edge"
        }
        lappend data_order [list [[$inst getBBox] xMin] $group $lane $inst]
      }
    }
    set data_order [lsort -integer -index 0 $data_order]
    set sequence {}
    foreach entry $data_order {
      lappend sequence "g[lindex $entry 1]l[lindex $entry 2]"
    }
    if {$sequence ne {g0l0 g1l0 g0l2 g1l2 g0l1 g1l1 g0l3 g1l3}} {
      fail "data macros from west to east are $sequence"
    }
    foreach lane {0 2 1 3} {
      set west [lsearch -inline -index 2 [lsearch -all -inline -index 1 $data_order 0] $lane]
      set east [lsearch -inline -index 2 [lsearch -all -inline -index 1 $data_order 1] $lane]
      if {$west eq "" || $east eq ""} continue
      set channel [um [expr {[[[lindex $east 3] getBBox] xMin] - [[[lindex $west 3] getBBox] xMax]}]]
      # 19 um since the middle gap grew to 20 um for the MRU and pseudo-LRU
      # tables' fence (design review R6-6), which left 19.2 um a channel
      if {$channel < 19.0 || $channel > 32.0} {
        fail [format "lane %d channel %.2f um, outside 19 to 32 um" $lane $channel]
      }
    }
    set data_top [[[lindex $data_order 0 3] getBBox] yMax]
    set tag_boxes {}
    for {set way 0} {$way < 8} {incr way} {
      set inst [the_instance fakeram7_64x28 "*u_tag_w${way}*"]
      if {$inst eq ""} continue
      lappend macros $inst
      set expected [expr {$way < 4 ? "MY" : "R0"}]
      if {[$inst getOrient] ne $expected} {
        fail "[$inst getName] is [$inst getOrient], planned $expected"
      }
      if {[[$inst getBBox] yMin] < $data_top} {
        fail "[$inst getName] is not above the data macros"
      }
      lappend tag_boxes [$inst getBBox]
    }
    set tag_west [tcl::mathfunc::min {*}[lmap box $tag_boxes {$box xMin}]]
    set tag_east [tcl::mathfunc::max {*}[lmap box $tag_boxes {$box xMax}]]
    set offset [um [expr {($tag_west + $tag_east) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
    if {abs($offset) > 10.0} {
      fail [format "tag stacks are %.1f um off the middle" $offset]
    }
    if {$failures == $failures_before} {
      pass "SRAM places and orientations as planned"
    }
  } else {
    set slice_boxes {}
    for {set index 0} {$index < 8} {incr index} {
      set inst [the_instance llc_slice "*u_slice_$index"]
      if {$inst eq ""} continue
      lappend macros $inst
      set box [$inst getBBox]
      lappend slice_boxes $box
      if {$index < 4} {
        if {[$inst getOrient] ne "R0" || [$box yMin] != [$core yMin]} {
          fail "[$inst getName] is not in row 0 as R0"
        }
      } else {
        if {[$inst getOrient] ne "MX" || [$box yMax] != [$core yMax]} {
          fail "[$inst getName] is not in row 1 as MX"
        }
      }
    }
    if {[llength $slice_boxes] == 8} {
      for {set index 0} {$index < 8} {incr index} {
        if {$index % 4 == 3} continue
        set channel [um [expr {[[lindex $slice_boxes [expr {$index + 1}]] xMin] - [[lindex $slice_boxes $index] xMax]}]]
        if {$channel > 8.0 || $channel < 0.0} {
          fail [format "channel after slice %d is %.3f um, at most 8 um" $index $channel]
        }
      }
      set spine_bottom [[lindex $slice_boxes 0] yMax]
      set spine_top [[lindex $slice_boxes 4] yMin]
      puts [format "info spine %.2f um" [um [expr {$spine_top - $spine_bottom}]]]
    }
    if {$failures == $failures_before} {
      pass "slice places, orientations and channels as planned"
    }
  }
}

# Macros apart from each other and inside the core
if {$macros_placed} {
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "[$macro getName] is outside the core"
    }
    foreach other $macros {
      if {$other eq $macro} continue
      set zone [$other getBBox]
      if {[$box xMax] > [$zone xMin] && [$box xMin] < [$zone xMax] &&
          [$box yMax] > [$zone yMin] && [$box yMin] < [$zone yMax]} {
        fail "[$macro getName] overlaps [$other getName]"
      }
    }
  }
}

# Keep-outs: no cell within reach of a macro
set item [expr {$design eq "llc_slice" ? "macro keep-outs" : "macro keep-outs and the spine"}]
if {[held $item placed "global placement places the cells"]} {
  set keep [expr {round($keep_out * $dbu)}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
      set zone [$macro getBBox]
      if {[$box xMax] > [$zone xMin] - $keep && [$box xMin] < [$zone xMax] + $keep &&
          [$box yMax] > [$zone yMin] - $keep && [$box yMin] < [$zone yMax] + $keep} {
        if {[incr intruders] <= 5} {
          fail "[$inst getName] within $keep_out um of [$macro getName]"
        }
      }
    }
  }
  if {$design ne "llc_slice" && [info exists spine_bottom]} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
        if {[incr intruders] <= 10} {
          fail "[$inst getName] is outside the spine"
        }
      }
    }
  }
  if {$intruders == 0} {
    pass "macro keep-outs clear"
  } else {
    fail "$intruders cells in keep-outs"
  }
}

# Pins
if {[held pins scan "the floorplan places the pins"]} {
  set pin_faults [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set shapes 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr shapes
        set layer [[$box getTechLayer] getName]
        if {$supply} {
          if {$layer ne $supply_top} {
            dict lappend pin_faults "supply pins on $layer, not $supply_top" $name
          }
          continue
        }
        if {$design eq "llc_slice"} {
          if {$layer ne "M5" || [$box yMax] != [$die yMax]} {
            dict lappend pin_faults "pins not on the spine edge on M5" $name
          }
        } else {
          set west [expr {[$box xMin] == [$die xMin]}]
          set east [expr {[$box xMax] == [$die xMax]}]
          set in_spine [expr {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top}]
          if {$layer ni {M4 M6} || !$in_spine} {
            dict lappend pin_faults "pins not on M4 or M6 within the spine" $name
          } elseif {[string match fb_* $name] && !$east} {
            dict lappend pin_faults "fabric pins not on the east edge" $name
          } elseif {[regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> chain] && $chain < 16} {
            # A slice's chains leave on the edge of its half of the die
            set east_half [expr {($chain / 2) % 4 >= 2}]
            if {($east_half && !$east) || (!$east_half && !$west)} {
              dict lappend pin_faults "slice scan pins not on the edge of their slice's half" $name
            }
          } elseif {![string match fb_* $name] && !$west} {
            dict lappend pin_faults "cluster and other pins not on the west edge" $name
          }
        }
      }
    }
    if {$shapes == 0} {
      dict lappend pin_faults "ports without a pin shape" $name
    }
  }
  dict for {fault names} $pin_faults {
    fail "[llength $names] $fault, such as [lindex $names 0]"
  }
  if {[dict size $pin_faults] == 0} {
    pass "pins on their edges and layers"
  }
}

# Routing layers: the flow's setting and every wire drawn so far
set level_limit [layer_level $signal_top]
if {[held "signal routing layers" placed "the flow sets them from global placement on"]} {
  if {[$block getMaxRoutingLayer] != $level_limit} {
    fail "flow routes signals up to level [$block getMaxRoutingLayer], not $signal_top"
  } else {
    pass "flow routes signals up to $signal_top"
  }
}
if {[held wires scan "the power grid comes after the floorplan"]} {
  set supply_limit [layer_level $supply_top]
  set wire_faults 0
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set limit [expr {$supply ? $supply_limit : $level_limit}]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        if {[[$wire getTechLayer] getRoutingLevel] > $limit} {
          incr wire_faults
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} {
          incr wire_faults
        }
      }
    }
  }
  if {$wire_faults == 0} {
    pass "no wire above $signal_top (signals) or $supply_top (supplies)"
  } else {
    fail "$wire_faults wires above their layer limit"
  }
}

# Scan
# Scan nets may pass the resizer's buffers (over 40 in a row across the top),
# so each net is traced back to the net that a flop or a port drives. The top
# ANDs scan_en into both ends of every slice chain, so the trace also passes
# an AND whose other inputs all come from scan_en through buffers alone.
set scan_enable [[$block findBTerm scan_en] getNet]
proc source_net {net {through_gates 1}} {
  global scan_enable
  for {set depth 0} {$depth < 500 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set master_name [[$driver getMaster] getName]
    if {[string match {BUF*} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } elseif {$through_gates && [regexp {^AND[23]x[0-9]+_ASAP7_75t_(R|L|SL)$} $master_name]} {
      set data_inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [source_net [$iterm getNet] 0] ne $scan_enable} {
          lappend data_inputs [$iterm getNet]
        }
      }
      if {[llength $data_inputs] != 1} {
        return $net
      }
      set net [lindex $data_inputs 0]
    } else {
      return $net
    }
  }
  return "NULL"
}

proc from_scan_enable {net} {
  global scan_enable
  return [expr {[source_net $net] eq $scan_enable}]
}
set scan_flops {}
set plain_flops 0
set loose_enables 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    lappend scan_flops $inst
    if {![from_scan_enable [[$inst findITerm SE] getNet]]} {
      incr loose_enables
    }
  } elseif {[string match DFF* $master_name] || [string match SDFL* $master_name]} {
    incr plain_flops
  }
  if {[string match ICG* $master_name] && ![from_scan_enable [[$inst findITerm SE] getNet]]} {
    incr loose_enables
  }
}
if {[held "scan flops and enables" scan "scan insertion makes the scan flops and joins their enables"]} {
  if {$plain_flops > 0} {
    fail "$plain_flops flops are not scan flops"
  }
  if {$loose_enables > 0} {
    fail "$loose_enables scan flops or clock gates have SE off scan_en"
  } else {
    pass "every scan flop and clock gate has SE on scan_en"
  }
}

# Walk each chain from its input port: the scan flop whose SI traces back to
# the current net comes next, and its QN net is the next link
if {[held "chains $chains" placed "the chains are stitched after global placement"]} {
  set scan_inputs [dict create]
  foreach inst $scan_flops {
    set net [source_net [[$inst findITerm SI] getNet]]
    if {$net eq "NULL"} continue
    dict lappend scan_inputs [$net getId] $inst
  }
  set on_chain [dict create]
  foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    set length 0
    while {[dict exists $scan_inputs [$net getId]]} {
      set next [dict get $scan_inputs [$net getId]]
      if {[llength $next] != 1} {
        fail "chain $chain forks at net [$net getName]"
        break
      }
      set inst [lindex $next 0]
      if {[dict exists $on_chain [$inst getName]]} {
        fail "chain $chain loops at [$inst getName]"
        break
      }
      dict set on_chain [$inst getName] $chain
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    if {$net ne [source_net [$scan_out getNet]]} {
      fail "chain $chain does not end on scan_out\[$chain\]"
    }
    puts "info chain $chain has $length flops"
  }
  if {[dict size $on_chain] != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - [dict size $on_chain]}] of [llength $scan_flops] scan flops are on no chain"
  } else {
    pass "all [llength $scan_flops] scan flops on chains $chains"
  }
}

# The slices' own chains go to the top's ports through the scan_en ANDs alone
if {$design ne "llc_slice"} {
  set link_faults 0
  for {set index 0} {$index < 8} {incr index} {
    set slice [lindex [instances_of llc_slice "*u_slice_$index"] 0]
    foreach bit {0 1} {
      set port [expr {2 * $index + $bit}]
      if {[source_net [[$slice findITerm "scan_in\[$bit\]"] getNet]] ne [[$block findBTerm "scan_in\[$port\]"] getNet] ||
          [source_net [[$block findBTerm "scan_out\[$port\]"] getNet]] ne [[$slice findITerm "scan_out\[$bit\]"] getNet]} {
        fail "slice $index chain $bit is not on scan port $port"
        incr link_faults
      }
    }
  }
  if {$link_faults == 0} {
    pass "slice chains on scan ports 0 to 15"
  }
}

# Supplies
# Every supply pin of a cell or macro is on the net of its kind
if {[held "supply pins" scan "the power grid stage joins the cells to the supply nets"]} {
  set loose_supplies {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose_supplies] == 0} {
    pass "every supply pin on its supply net"
  } else {
    fail "[llength $loose_supplies] supply pins off their net, such as [lindex $loose_supplies 0]"
  }
}

if {$failures > 0} {
  if {$skipped > 0} {
    puts "check_floorplan: $failures failures in $design, $skipped items skipped"
  } else {
    puts "check_floorplan: $failures failures in $design"
  }
  exit 1
}
if {$skipped > 0} {
  puts "check_floorplan: $design passes the items held at stage $stage, $skipped items skipped"
} else {
  puts "check_floorplan: $design passes"
}
