# Filler cells in every free site, and the final database

source [file dirname [info script]]/open.tcl

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires. Each Vt has fillers of its own, and the placer wants the one
# that matches its neighbours (DPL-0050 with the LVT fillers alone).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Supply pins of dont_touch cells
# global_connect skips a cell marked dont_touch (ODB-0383), and the top's
# clock balance and alignment buffers are, so 38 of them reached the
# release run's sign-off with their supply pins on no net (runs r29).
set block [ord::get_db_block]
set supplies [list VDD [$block findNet VDD] VSS [$block findNet VSS]]
set joined 0
foreach inst [$block getInsts] {
  foreach {pin net} $supplies {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} continue
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $kept
    incr joined
  }
}
puts "Supply pins joined past dont_touch: $joined"

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
