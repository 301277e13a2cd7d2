# Parasitics of a placed level estimated from its placement, written as SPEF
# for flat timing before the routed extraction exists

source flow/scripts/open.tcl
source flow/scripts/routing_layers.tcl

# Clock nets are estimated only when propagated
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $::env(OUT)
