# Mean clock latency of the slice's registers on its routed tree, for the
# top's clock balance

source [file dirname [info script]]/../scripts/open.tcl
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SLICE_SPEF_DIR)/llc_slice_$corner.spef
}
foreach corner {slow fast} {
  puts [format "slice_register_mean %s %.2f" $corner [mean_clock_arrival clk $corner]]
}
