# Clock latency balancing

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/routing_layers.tcl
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
set balance_buffer BUFx4_ASAP7_75t_L
set buffer_step 24.0
set inserted 0
foreach pass {1 2 3} {
  estimate_parasitics -placement
  set target [median_arrival $ungated]
  set before $inserted
  foreach gate $gates {
    set lag [expr {$target - [median_arrival [clock_sinks [[$gate findITerm GCLK] getNet]]]}]
    set count [expr {$pass == 1 ? int(floor($lag / $buffer_step)) : ($lag > $buffer_step / 2 ? 1 : 0)}]
    lassign [$gate getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins [$gate getName]/CLK] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_balance_$inserted -net_name clock_balance_$inserted
      incr inserted
    }
  }
  puts [format "Balancing pass %d: target %.1f ps, %d buffers" $pass $target [expr {$inserted - $before}]]
}

# Balance buffers join the supply nets and the rows
global_connect
detailed_placement
check_placement -verbose

write_db $::env(OUT)
