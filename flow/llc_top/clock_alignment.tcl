# Clock alignment of the top's registers and the slices' clock pins

# The caller sets alignment_parasitics (-placement or -global_routing) and
# alignment_prefix, the name of the buffers that it inserts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_buffer BUFx4_ASAP7_75t_L
set nominal_step 24.0
set chained 0

# Register clock latencies in ps at each corner
# Midway between early and late, as the port delays and sign-off take them
proc register_latencies {} {
  lassign [::clock_arrival::measure clk] name pins means
  set found {}
  dict for {pin corners} $pins {
    dict set found [sta::sta_to_db_pin $pin] [dict map {corner time} $corners {expr {$time * 1e12}}]
  }
  return $found
}

proc pin_latency {iterm} {
  sta::worst_slack -max
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict map {corner time} [dict get $times clk] {expr {$time * 1e12}}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

proc corner_means {latencies iterms} {
  set found {}
  foreach corner {slow fast} {
    dict set found $corner [mean [lmap iterm $iterms {dict get $latencies $iterm $corner}]]
  }
  return $found
}

# Delay buffers ahead of a clock pin
proc insert_chain {iterm count} {
  global delay_buffer chained alignment_prefix dbu
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
  } else {
    lassign [[$iterm getInst] getLocation] x y
  }
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $delay_buffer -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${alignment_prefix}_$chained -net_name ${alignment_prefix}_net_$chained
    incr chained
  }
}

# Delay buffer ahead of a pin removed, if this step put it there
proc remove_chain_buffer {iterm} {
  set net [$iterm getNet]
  set driver [[$net getFirstOutput] getInst]
  if {![regexp {^(clock_align|route_align)_\d+} [$driver getName]] ||
      [llength [$net getITerms]] != 2} {
    return 0
  }
  set input_net [[$driver findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  $iterm connect $input_net
  return 1
}

# Clock tree below a net
# A node is a buffer or a clock gate. The subtree gives its registers'
# latencies at the slow corner and whether a slice clock pin hangs below.
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [$inst findITerm A]
  }
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return ""
}

proc subtree {net} {
  global latencies subtrees
  if {[dict exists $subtrees $net]} {
    return [dict get $subtrees $net]
  }
  set values {}
  set slice 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set slice 1
    } elseif {[dict exists $latencies $iterm]} {
      lappend values [dict get $latencies $iterm slow]
    } elseif {[clock_input $inst] eq $iterm && [$inst getFirstOutput] ne "NULL"} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lassign [subtree $output] below below_slice
        lappend values {*}$below
        set slice [expr {$slice || $below_slice}]
      }
    }
  }
  dict set subtrees $net [list $values $slice]
  return [list $values $slice]
}

# Chains for early subtrees
# A subtree whose every register is early, and which clocks no slice, gets
# one chain at its input, and a leaf is judged by its mean. Other subtrees
# are searched further down.
proc place_chains {net target step} {
  set placed {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[clock_input $inst] ne $iterm || [$inst getFirstOutput] eq "NULL"} continue
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL"} continue
    lassign [subtree $output] values slice
    if {[llength $values] == 0} continue
    set leaf 1
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && [clock_input [$load getInst]] eq $load} {
        set leaf 0
      }
    }
    set judged [expr {$leaf ? [mean $values] : [tcl::mathfunc::max {*}$values]}]
    if {!$slice && $judged < $target - $step / 2} {
      set count [expr {int(round(($target - [mean $values]) / $step))}]
      if {$count > 0} {
        insert_chain $iterm $count
        lappend placed [list $output $count [mean $values]]
      }
    } else {
      lappend placed {*}[place_chains $output $target $step]
    }
  }
  return $placed
}

# Top registers
# The port delays count from the mean clock latency of the top's
# registers. On the router's parasitics the request queue's registers were
# clocked about 100 ps before the rest (the head at 1,045 ps against a mean
# of 1,169 ps, runs r20), and every path from the cluster port into the head
# lost that much. Early subtrees get chains of delay buffers until they meet
# the mean, which rises as they do. The buffer's delay is measured after
# each pass and sizes the next.
set clock_root [[$block findBTerm clk] getNet]
set step $nominal_step
foreach pass {1 2 3} {
  estimate_parasitics $alignment_parasitics
  set latencies [register_latencies]
  set target [mean [lmap {iterm corners} $latencies {dict get $corners slow}]]
  set subtrees [dict create]
  set before $chained
  set placed [place_chains $clock_root $target $step]
  puts [format "Register clock pass %d: mean %.1f ps, step %.1f ps, %d buffers in %d chains" \
    $pass $target $step [expr {$chained - $before}] [llength $placed]]
  if {[llength $placed] == 0} break
  estimate_parasitics $alignment_parasitics
  set latencies [register_latencies]
  set subtrees [dict create]
  set steps {}
  foreach entry $placed {
    lassign $entry net count old
    lassign [subtree $net] values
    lappend steps [expr {([mean $values] - $old) / $count}]
  }
  set step [mean $steps]
}
set latencies [register_latencies]
set groups [dict create]
dict for {iterm corners} $latencies {
  set name [[$iterm getInst] getName]
  dict lappend groups all $iterm
  if {[regexp {^u_request_queue\.(slice_|head_slice|credit)} $name]} {
    dict lappend groups head $iterm
  } elseif {[regexp {^u_refill\.slice_} $name]} {
    dict lappend groups refill $iterm
  }
}
dict for {group iterms} $groups {
  set slow [lmap iterm $iterms {dict get $latencies $iterm slow}]
  puts [format "Register clocks %s: %d, SS mean %.1f ps (%.1f to %.1f), FF mean %.1f ps" $group \
    [llength $iterms] [mean $slow] [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
    [dict get [corner_means $latencies $iterms] fast]]
}

# Slice clock pins
# Each slice clock pin gets a chain beside it, so that the slice's registers
# meet the top registers that exchange data with it at the slow corner. The
# slice's figure is the mean latency of its registers on its own routed tree
# and parasitics, since its view gives only the range of the clock tree
# path (204 to 398 ps at SS for the r19 slice), whose middle lies 25 ps
# before that mean. Aimed at the middle of the range and sized at an assumed
# 24 ps a buffer, where each BUFx4 added 26 to 27 ps, the slices of r20 came
# 28 to 51 ps after the top's registers. Each chain is now sized from the
# measured delay of its own buffers and corrected until it lies within half
# a buffer of the target.
if {![info exists slice_means]} {
  set command [list env DESIGN=llc_slice IN=$::env(SLICE_VIEWS)/final.odb \
    SDC=constraints/llc_slice_func.sdc \
    SLICE_SPEF_DIR=$::env(SLICE_VIEWS) NUM_CORES=1 \
    openroad -no_init -no_splash -exit [file dirname [info script]]/slice_clock.tcl]
  set slice_means {}
  foreach line [split [exec {*}$command 2>@1] "\n"] {
    if {[regexp {^slice_register_mean (\w+) ([-0-9.]+)$} $line -> corner value]} {
      dict set slice_means $corner $value
    }
  }
  if {[dict size $slice_means] != 2} {
    error "no register mean of the slice from its routed tree"
  }
}
puts [format "Slice registers on their routed tree: SS mean %.1f ps, FF mean %.1f ps" \
  [dict get $slice_means slow] [dict get $slice_means fast]]

# Top registers that exchange data with a slice
set slices {}
set slice_inputs {}
set slice_outputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend slices $inst
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [string match scan_* $name] ||
        [[$iterm getNet] getSigType] ne "SIGNAL" || $name eq "clk"} continue
    set pin [get_pins "[$inst getName]/$name"]
    if {[$iterm isInputSignal]} {
      lappend slice_inputs $pin
    } elseif {[$iterm isOutputSignal]} {
      lappend slice_outputs $pin
    }
  }
}
set exchanging {}
foreach cell [concat [get_fanin -to $slice_inputs -flat -startpoints_only -only_cells] \
    [get_fanout -from $slice_outputs -flat -endpoints_only -only_cells]] {
  dict set exchanging [sta::sta_to_db_inst $cell] 1
}
set partners {}
dict for {iterm corners} $latencies {
  if {[dict exists $exchanging [$iterm getInst]]} {
    lappend partners $iterm
  }
}
if {[llength $partners] == 0} {
  error "no top register exchanges data with a slice"
}
set targets [corner_means $latencies $partners]
puts [format "Top registers that exchange data with the slices: %d, SS mean %.1f ps, FF mean %.1f ps" \
  [llength $partners] [dict get $targets slow] [dict get $targets fast]]

set counts [dict create]
set previous [dict create]
foreach pass {1 2 3} {
  estimate_parasitics $alignment_parasitics
  set changed 0
  foreach slice $slices {
    set iterm [$slice findITerm clk]
    set arrival [pin_latency $iterm]
    set residual [expr {[dict get $targets slow] - [dict get $arrival slow] - [dict get $slice_means slow]}]
    set slice_step $step
    if {[dict exists $previous $slice]} {
      lassign [dict get $previous $slice] old count
      if {$count != 0} {
        set slice_step [expr {([dict get $arrival slow] - $old) / $count}]
      }
    }
    set count [expr {int(round($residual / max($slice_step, 1.0)))}]
    if {$count > 0} {
      insert_chain $iterm $count
    } elseif {$count < 0} {
      set removed 0
      while {$removed < -$count && [remove_chain_buffer $iterm]} {
        incr removed
      }
      set count [expr {-$removed}]
      # A buffer destroyed in the database leaves the estimate stale (EST-0104)
      if {$removed > 0} {
        estimate_parasitics $alignment_parasitics
      }
    }
    dict set previous $slice [list [dict get $arrival slow] $count]
    dict incr counts $slice $count
    if {$count != 0} {
      set changed 1
    }
    puts [format "Slice clock pass %d %s: pin %.1f ps, residual %.1f ps at %.1f ps a buffer, %+d buffers" \
      $pass [$slice getName] [dict get $arrival slow] $residual $slice_step $count]
  }
  if {!$changed} break
}
estimate_parasitics $alignment_parasitics
foreach slice $slices {
  set arrival [pin_latency [$slice findITerm clk]]
  set offsets {}
  foreach corner {slow fast} {
    lappend offsets [expr {[dict get $arrival $corner] + [dict get $slice_means $corner] - [dict get $targets $corner]}]
  }
  puts [format "Slice clock %s: %d buffers, pin SS %.1f ps FF %.1f ps, registers against the top's: SS %+.1f ps, FF %+.1f ps" \
    [$slice getName] [dict get $counts $slice] [dict get $arrival slow] [dict get $arrival fast] {*}$offsets]
}

# Balanced tree kept from repair
# The input delays count from one register's clock. The critical Vt swap of
# the tree repair's repair_timing swapped 23 of the tree's buffers to SLVT:
# those ahead of that register, whose clock it times as part of the input
# paths, and those ahead of the head's clock gate. The head's registers then
# clocked 80 ps earlier, and at global route, where the constraints are read
# again, the reference was a register of the ungated tree (probe tb1, runs
# r25). The balanced tree's buffers are therefore kept from every later
# repair. The clock gates stay free, since hold repair buffers their enables.
set nets [list [[$block findBTerm clk] getNet]]
set kept 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} $master]} continue
    if {![string match ICG* $master]} {
      $inst setDoNotTouch 1
      incr kept
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
}
puts "Clock tree buffers kept from repair: $kept"
