# Filler cells in every free site, and the final database

source [file dirname [info script]]/open.tcl

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
