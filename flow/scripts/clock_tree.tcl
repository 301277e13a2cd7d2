# Clock tree

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/routing_layers.tcl
source [file dirname [info script]]/lane_groups.tcl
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

# Gated subtrees by region
# A few synthesis gates each clock a line register of about 525 bits spread
# over the four lane channels, which the data SRAMs wall apart. M4, the
# horizontal clock layer, is blocked over the SRAMs, so their subtrees
# crossed from channel to channel round the SRAMs, and once routed their
# capture clocks came over 100 ps late (hold -110 ps at the line registers'
# scan inputs, runs r18). The request queue's gates each clock about 250
# registers along the whole strip, and one leaf took sinks on both sides of a
# tag stack, over which only M5 passes. Its wire went round the stack, and
# the queue's registers were clocked up to 142 ps after the mean (runs r19).
# Each gate is therefore copied once for each region that it reaches, beside
# that region's registers, so that every subtree stays in its region. The
# regions are the columns between data SRAMs (the four lane channels and the
# gap between the middle pairs), the strip above each SRAM pair, and the tag
# channel between the stacks.
if {$::env(DESIGN) eq "llc_slice"} {
  set data_srams {}
  set tag_srams {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      fakeram_256x128 { lappend data_srams [$inst getBBox] }
      fakeram7_64x28 { lappend tag_srams [$inst getBBox] }
    }
  }
  set data_top [[lindex $data_srams 0] yMax]
  set tag_bottom [tcl::mathfunc::min {*}[lmap box $tag_srams {$box yMin}]]
  set tag_middle [expr {([tcl::mathfunc::min {*}[lmap box $tag_srams {$box xMin}]] +
    [tcl::mathfunc::max {*}[lmap box $tag_srams {$box xMax}]]) / 2}]
  set tag_west [tcl::mathfunc::max {*}[lmap box $tag_srams {expr {[$box xMax] < $tag_middle ? [$box xMax] : 0}}]]
  set tag_east [tcl::mathfunc::min {*}[lmap box $tag_srams {expr {[$box xMin] > $tag_middle ? [$box xMin] : 1e12}}]]
  proc region_of {inst} {
    global data_srams data_top tag_bottom tag_west tag_east
    lassign [$inst getLocation] x y
    if {$y >= $tag_bottom && $x > $tag_west && $x < $tag_east} {
      return tag
    }
    set west 0
    foreach box $data_srams {
      if {[$box xMax] <= $x} {
        incr west
      }
    }
    if {$y >= $data_top} {
      return strip_[expr {$west / 2}]
    }
    return column_$west
  }
  set copies 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    set groups [dict create]
    foreach iterm [$gated getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      dict lappend groups [region_of [$iterm getInst]] $iterm
    }
    if {[dict size $groups] < 2} continue

    # The largest group stays on the gate
    set order [lsort -command {apply {{a b} {expr {[llength [lindex $b 1]] - [llength [lindex $a 1]]}}}} \
      [lmap key [dict keys $groups] {list $key [dict get $groups $key]}]]
    foreach entry $order {
      lassign $entry region iterms
      if {$entry eq [lindex $order 0]} {
        set copy $gate
        set net $gated
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$region"]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_$region"]
        [$copy findITerm GCLK] connect $net
        incr copies
      }
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        if {$net ne $gated} {
          $iterm disconnect
          $iterm connect $net
        }
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
      $copy setPlacementStatus PLACED
    }
  }
  puts "Clock gates copied for their regions: $copies"

  # Ungated registers by region
  # Sink clustering put registers on both sides of a tag stack under one
  # leaf, whose wire went round the stack: the leaf came 110 ps late at SS
  # on the router's parasitics and gave the slice's worst setup and hold
  # paths (u_response_queue.fill_answer_release_entry). Each region's
  # ungated registers get a root buffer of their own, so that no subtree
  # crosses a macro.
  set root [[$block findBTerm clk] getNet]
  set region_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set groups [dict create]
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || ![string match *DF* [$master getName]]} continue
    dict lappend groups [region_of [$iterm getInst]] $iterm
  }
  set region_roots 0
  dict for {region iterms} $groups {
    if {[llength $iterms] < 2} continue
    set buffer [odb::dbInst_create $block $region_master region_clock_$region]
    [$buffer findITerm A] connect $root
    # The net needs a name of its own: a net named as its driver stops
    # Yosys on the written netlist (runs r23)
    set net [odb::dbNet_create $block region_clock_${region}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    incr region_roots
    puts "Region $region: [llength $iterms] ungated registers"
  }
  puts "Region root buffers: $region_roots"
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
join_lane_groups
detailed_placement
check_placement -verbose

write_db $::env(OUT)
