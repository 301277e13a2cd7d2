# Register bands of the top's clock tree

source [file dirname [info script]]/../scripts/open.tcl
set block [ord::get_db_block]

# The tree builder's leaves took registers up to 476 um from their branch
# point (a leaf at x = 156 um fed from x = 632 um), so the top's registers
# spread over 235 ps of clock arrival at SS after the tree. The spine's
# ungated registers are split into eight bands across the die, each with a
# root buffer of its own at its registers' centre, so that no subtree
# leaves its band. The clock balance stage treats these roots as it does
# the slice's region roots.
set band_width [expr {[[$block getDieArea] dx] / 8}]
set root [[$block findBTerm clk] getNet]
set band_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set bands [dict create]
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]] || ![string match *DF* [$master getName]]} continue
  set band [expr {[lindex [[$iterm getInst] getLocation] 0] / $band_width}]
  dict lappend bands $band $iterm
}

dict for {band iterms} $bands {
  if {[llength $iterms] < 2} continue
  set buffer [odb::dbInst_create $block $band_master region_clock_band_$band]
  [$buffer findITerm A] connect $root
  set net [odb::dbNet_create $block region_clock_band_${band}_net]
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
  puts "Band $band: [llength $iterms] ungated registers"
}

write_db $::env(OUT)
