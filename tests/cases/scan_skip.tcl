# Bad input for the scan shift check: a flop taken off a slice chain, its
# successor's SI joined to its own SI net, written as a netlist

read_db $::env(IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm QN] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      set skipped $inst
      set successor [$iterm getInst]
      break
    }
  }
  if {[info exists skipped]} break
}

set scan_input [$successor findITerm SI]
$scan_input disconnect
$scan_input connect [[$skipped findITerm SI] getNet]
puts "scan_skip: [$skipped getName] left off its chain"
write_verilog $::env(OUT)
