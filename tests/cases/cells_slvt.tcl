# Bad input for check_cells: the placed slice with every RVT cell swapped to its SLVT twin

read_db $::env(IN)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_R $name] || [string match TAPCELL* $name]} continue
  regsub {_R$} $name _SL twin
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "cells_slvt: $swapped cells swapped to SLVT"
write_db $::env(OUT)
