# Filler cells in every free site, and the final database

source [file dirname [info script]]/open.tcl

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires. Each Vt has fillers of its own, and the placer wants the one
# that matches its neighbours (DPL-0050 with the LVT fillers alone).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
