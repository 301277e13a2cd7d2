# Scan chains stitched again by clock leaf once the tree is built

source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The chains stitched by location at placement hop between flops of
# different leaf nets at most steps. On the balanced slice tree 3,070 of
# its 4,862 such hops missed hold at the fast corner and none of its 1,204
# hops within one leaf did, and repair then took over 6,000 buffers. Each
# chain keeps its flops, its first and its last, and now walks its leaf
# groups in the placement order, every group whole.

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# The flop or gate that feeds a scan input, past repair buffers
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Chains as built
set next [dict create]
set heads {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  incr flop_count
  set source [scan_source [$inst findITerm SI]]
  if {$source ne "" && [is_scan_flop $source]} {
    if {[dict exists $next $source]} {
      error "[$source getName] feeds two scan inputs"
    }
    dict set next $source $inst
  } else {
    lappend heads $inst
  }
}
if {[llength $heads] != 2} {
  error "[llength $heads] chain heads, two expected"
}
set chains {}
foreach head $heads {
  set chain [list $head]
  set inst $head
  while {[dict exists $next $inst]} {
    set inst [dict get $next $inst]
    lappend chain $inst
  }
  lappend chains $chain
}
set chained [tcl::mathop::+ {*}[lmap chain $chains {llength $chain}]]
if {$chained != $flop_count} {
  error "$chained of $flop_count scan flops on the chains"
}

# Leaf groups in placement order
# A group goes where its first flop stood in the old order, which keeps
# each chain's path across the block. Inside a group the flops are taken
# nearest first.
proc leaf_order {chain} {
  set groups [dict create]
  set middle [lrange $chain 1 end-1]
  foreach inst $middle {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set order [list [lindex $chain 0]]
  set placed [dict create]
  foreach inst $middle {
    set leaf [[$inst findITerm CLK] getNet]
    if {[dict exists $placed $leaf]} continue
    dict set placed $leaf 1
    set members [dict get $groups $leaf]
    lassign [location [lindex $order end]] x y
    while {[llength $members]} {
      set best 0
      set best_distance ""
      set index 0
      foreach member $members {
        lassign [location $member] member_x member_y
        set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order $inst
      lassign [location $inst] x y
    }
  }
  lappend order [lindex $chain end]
  return $order
}

# Stitching
# Each scan input takes the previous flop's QN net directly, and repair
# buffers left driving nothing are removed.
proc leaf_hops {order} {
  set hops 0
  foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
    if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
      incr hops
    }
  }
  return $hops
}

set idle_nets {}
foreach chain $chains {
  set order [leaf_order $chain]
  puts "Chain of [llength $order] flops from [[lindex $order 0] getName]: [leaf_hops $chain] hops between leaves before, [leaf_hops $order] after"
  foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
    set output [$previous findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$previous getName]_scan"]
      $output connect $net
    }
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] eq $net} continue
    lappend idle_nets [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $net
  }
}

set removed 0
while {[llength $idle_nets]} {
  set net [lindex $idle_nets 0]
  set idle_nets [lrange $idle_nets 1 end]
  if {[$net isSpecial] || [llength [$net getBTerms]] > 0} continue
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads > 0} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {![is_buffer $inst]} continue
  set input_net [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend idle_nets $input_net
  incr removed
}
puts "Repair buffers removed from old scan nets: $removed"

write_db $::env(OUT)
