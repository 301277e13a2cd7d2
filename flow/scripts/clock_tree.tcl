# Clock tree

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/routing_layers.tcl
set block [ord::get_db_block]

# SRAM clock gates
# Each gate drives one SRAM's clock pin of 25 fF, into which the ICGx1 of
# synthesis took 190 ps and a slew of 360 ps. The gates are sized up and
# placed beside the pin, just outside the SRAM's keep-out.
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set keep_out [expr {round(1.5 * $dbu)}]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  set gate [[[$pin getNet] getFirstOutput] getInst]
  $gate swapMaster $gate_master
  lassign [$pin getAvgXY] found x y
  set box [$inst getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $keep_out - [$gate_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $keep_out}]
  }
  $gate setLocation $x $y
}

# SRAM clock pins
# The tree builder takes a macro's clock pin as a sink with an insertion
# delay of its own and builds a macro tree for it. The SRAMs are taken off
# their gates' nets while the tree is built, so that the tree sees only the
# gates, and are put back after.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin [$pin getNet]
  $pin disconnect
}
puts "SRAM clock pins off the tree: [expr {[llength $sram_clocks] / 2}]"

clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets

foreach {pin net} $sram_clocks {
  $pin connect $net
}

# Tree buffers join the supply nets and the rows
global_connect
estimate_parasitics -placement
detailed_placement
check_placement -verbose

write_db $::env(OUT)
