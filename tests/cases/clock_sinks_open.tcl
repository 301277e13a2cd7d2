# Bad input for the clock sink check: the placed slice with the clock pin of
# one register taken off its net, as the tree builder left six clock gate
# copies in probe r26

read_db $::env(IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match "*line_register*" [$inst getName]]} continue
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  $pin disconnect
  puts "clock_sinks_open: [$inst getName] CLK disconnected"
  break
}
write_db $::env(OUT)
