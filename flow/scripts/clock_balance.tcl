# Clock latency balancing

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/routing_layers.tcl
source [file dirname [info script]]/lane_groups.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file dirname [info script]]/tree_constraints.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Latency balancing
# The tree builder puts the clock gates on a tree of their own and balances
# it in steps of a whole buffer, so the registers behind different gates
# arrived from 295 to 378 ps at the slow corner, and those without a gate at
# 350 ps (median). A chain of buffers ahead of each gate's clock pin brings its
# registers to the median of the ungated registers. A gate whose registers
# already arrive later is left alone, and so are the SRAMs' gates: an early
# SRAM clock helps the read paths, which are the longer ones, and the 50 ps
# of hold at the SRAM inputs.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      # The tree's dummy loads drive nothing
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$output getNet]]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc median_arrival {iterms} {
  set arrivals {}
  foreach iterm $iterms {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

set gates {}
set ungated {}
foreach iterm [clock_sinks [[$block findBTerm clk] getNet]] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [clock_sinks [[$inst findITerm GCLK] getNet]]
    if {![[[[lindex $gated 0] getInst] getMaster] isBlock]} {
      lappend gates $inst
    }
  } else {
    lappend ungated $iterm
  }
}
# SRAM clock gates
# The tree builder's own balancing hung some SRAM gates behind chains of up
# to 12 buffers, so the SRAM clocks arrived from 217 to 633 ps at the slow
# corner against 330 to 404 ps at the registers. Each SRAM gate is hung on
# the register tree instead, on the input net of the ungated leaf buffer
# nearest to it, and buffers left driving nothing are removed.
set leaves {}
foreach iterm $ungated {
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  if {[string match BUF* [[$driver getMaster] getName]] && $driver ni $leaves} {
    lappend leaves $driver
  }
}
set idle_nets {}
foreach iterm [clock_sinks [[$block findBTerm clk] getNet]] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [clock_sinks [[$gate findITerm GCLK] getNet]]
  if {![string match fakeram* [[[[lindex $gated 0] getInst] getMaster] getName]]} continue
  lassign [$gate getLocation] x y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set clock_pin [$gate findITerm CLK]
  lappend idle_nets [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect [[$nearest findITerm A] getNet]
}
set removed 0
while {[llength $idle_nets]} {
  set net [lindex $idle_nets 0]
  set idle_nets [lrange $idle_nets 1 end]
  if {[llength [$net getITerms]] != 1} continue
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  set input_net [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend idle_nets $input_net
  incr removed
}
puts "SRAM clock gates on the register tree, $removed buffers removed"

set region_roots {}
foreach inst [$block getInsts] {
  if {[string match region_clock_* [$inst getName]]} {
    lappend region_roots $inst
  }
}
set balance_buffer BUFx4_ASAP7_75t_L
set buffer_step 24.0
set inserted 0

# Gates of the request queue's entries
# The entries are written straight from the request pins, whose budgets
# leave about 175 ps at SS from the port reference to the register, with a
# minimum input delay of 0 at FF. Brought to the median, the entries'
# clocks spread from 62 ps before the port reference at SS to 29 ps after it
# at FF (probe P1 of runs r32), so each pin's net took two hold buffers and
# still missed setup at some of its six entries. Their gates are left as the
# tree builder clocked them, ahead of the median, which also gives the head's
# reads from the entries more time.
proc entry_gate {gate} {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    return 0
  }
  foreach iterm [clock_sinks [[$gate findITerm GCLK] getNet]] {
    if {![string match u_request_queue.entry_* [[$iterm getInst] getName]]} {
      return 0
    }
  }
  return 1
}
set entry_gates [lmap gate $gates {expr {[entry_gate $gate] ? $gate : [continue]}}]
puts "Request queue entry gates left unbalanced: [llength $entry_gates]"

foreach pass {1 2 3} {
  estimate_parasitics -placement
  set target [median_arrival $ungated]
  set before $inserted
  foreach gate [concat $gates $region_roots] {
    if {$gate in $entry_gates} continue
    set output [expr {[string match ICG* [[$gate getMaster] getName]] ? "GCLK" : "Y"}]
    set input [expr {$output eq "GCLK" ? "CLK" : "A"}]
    set lag [expr {$target - [median_arrival [clock_sinks [[$gate findITerm $output] getNet]]]}]
    set count [expr {$pass == 1 ? int(floor($lag / $buffer_step)) : ($lag > $buffer_step / 2 ? 1 : 0)}]
    lassign [$gate getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins [$gate getName]/$input] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_balance_$inserted -net_name clock_balance_$inserted
      incr inserted
    }
  }
  puts [format "Balancing pass %d: target %.1f ps, %d buffers" $pass $target [expr {$inserted - $before}]]
}

# Tag SRAM clocks
# A tag read runs through the compare into the enables of the synthesis
# clock gates, whose clock pins stand ahead of their own subtrees. Hung
# beside a leaf, the tag SRAMs were clocked at 393 ps (median, SS) against
# 282 ps at those gates' clock pins, and the tag-to-enable paths missed by
# 85 ps after the tree (runs r18). Each tag SRAM gate is moved up the
# register tree until its SRAM clock is due no later than the gates' median.
# The tag SRAMs' inputs come from the request register over short paths, and
# their hold gains what their setup loses.
estimate_parasitics -placement
set gate_arrivals {}
foreach gate $gates {
  lappend gate_arrivals [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
}
set gate_arrivals [lsort -real $gate_arrivals]
# The tag reads run through the compare into the tables, the issue decision
# and the data macros' pins as well as into the gates' enables, and those
# paths led at global route (runs r31, r32), so the SRAM clocks come 40 ps
# ahead of the gates' median (201 to 223 ps at SS on probe Y of runs r32).
set gate_lead 40.0
set gate_target [expr {[lindex $gate_arrivals [expr {[llength $gate_arrivals] / 2}]] - $gate_lead}]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x28"} continue
  set gate [[[$inst findITerm clk] getNet] getFirstOutput]
  set gate [$gate getInst]
  set clock_pin [$gate findITerm CLK]
  set gate_delay [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] -
    [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]}]
  set net [$clock_pin getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    if {$arrival + $gate_delay <= $gate_target} break
    set net [[$driver findITerm A] getNet]
  }
  if {$net ne [$clock_pin getNet]} {
    $clock_pin disconnect
    $clock_pin connect $net
    incr moved
  }
}
estimate_parasitics -placement
set tag_arrivals {}
foreach pin [get_pins -hierarchical u_tag_w*/clk] {
  lappend tag_arrivals [get_property $pin arrival_max_rise]
}
puts [format "Tag SRAM gates moved up the register tree: %d, target %.1f ps, SRAM clocks %s ps" \
  $moved $gate_target [lmap arrival [lsort -real $tag_arrivals] {format %.0f $arrival}]]

# Data macro pin registers
# The data macros' enable, row and write registers take their next values
# from the tag compare and the head's read, through the issue decision: at
# global route those were the slice's worst paths (-267.2 ps into
# data_enable from a tag macro, -197.4 ps into data_row from the head's
# field select, rel32 of runs r32). Their outputs drive only the data
# macros' pins and clock gates, with 250 to 330 ps of setup to spare there
# and -13 to 16 ps of hold. A chain of BUFx4 ahead of their clock pins
# brings them to 100 ps after the balance target at SS, which moves about as
# much time from the macro pins to their inputs, and gives the macro pins as
# much more hold.
if {$::env(DESIGN) eq "llc_slice"} {
  set skew_lead 100.0
  set skew_pins [dict create]
  set skew_places [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach prefix {u_data_pipe.data_enable u_data_pipe.data_row u_data_pipe.data_write} {
      if {[string range $name 0 [expr {[string length $prefix] - 1}]] eq $prefix} {
        set clock_pin [$inst findITerm CLK]
        set net_name [[$clock_pin getNet] getName]
        dict lappend skew_pins $net_name [get_pins $name/CLK]
        dict set skew_places $net_name [$inst getLocation]
      }
    }
  }
  set skew_target [expr {$target + $skew_lead}]
  set skew_buffers 0
  foreach pass {1 2} {
    estimate_parasitics -placement
    dict for {net pins} $skew_pins {
      set arrival [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
      set count [expr {max(0, int(round(($skew_target - $arrival) / $buffer_step)))}]
      set first [dict get $skew_places $net]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $balance_buffer -load_pins $pins \
          -location [list [expr {double([lindex $first 0]) / $dbu}] [expr {double([lindex $first 1]) / $dbu}]] \
          -buffer_name clock_skew_$skew_buffers -net_name clock_skew_$skew_buffers
        incr skew_buffers
      }
    }
  }
  estimate_parasitics -placement
  set skew_arrivals {}
  dict for {net pins} $skew_pins {
    foreach pin $pins {
      lappend skew_arrivals [get_property $pin arrival_max_rise]
    }
  }
  puts [format "Data macro pin registers: %d on %d clock nets, %d skew buffers, target %.0f ps, clocked at %.0f to %.0f ps" \
    [llength $skew_arrivals] [dict size $skew_pins] $skew_buffers $skew_target \
    [tcl::mathfunc::min {*}$skew_arrivals] [tcl::mathfunc::max {*}$skew_arrivals]]
}

# Top registers and slice clock pins
# The top's own registers are brought together first, then each slice's
# registers to the top registers that exchange data with it
if {$::env(DESIGN) eq "llc_top"} {
  set alignment_parasitics -placement
  set alignment_prefix clock_align
  source [file dirname [info script]]/../llc_top/clock_alignment.tcl
}

# Balance buffers join the supply nets and the rows
global_connect
join_lane_groups
detailed_placement
check_placement -verbose

write_db $::env(OUT)
