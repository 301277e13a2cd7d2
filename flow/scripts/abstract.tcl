# Abstract views of the slice, from the placed or the routed database

# LEF
if {$::env(VIEW) eq "lef"} {
  set_thread_count $::env(NUM_CORES)
  read_db $::env(IN)
  write_abstract_lef -bloat_occupied_layers $::env(OUT)
  exit
}

# Netlist, without fillers and taps
if {$::env(VIEW) eq "verilog"} {
  set_thread_count $::env(NUM_CORES)
  read_db $::env(IN)
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(OUT)
  exit
}

# Liberty view of one corner
# Each corner has a session of its own, because with both loaded the fast
# view got the slow clock-to-output, which hides hold misses at the top. The
# constraints are read without port drivers, which the timing model would
# count into every arc.
set abstract_view 1
set ::env(TIMING_CORNER) $::env(VIEW)
source [file dirname [info script]]/open.tcl

# A routed slice is extracted, its parasitics kept for the top's flat
# timing, and timed with its tree propagated. A slice with a tree but no
# routes gets estimated parasitics on the propagated tree. A placed slice
# is timed with an ideal clock.
if {[info exists ::env(SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(SPEF)
  read_spef $::env(SPEF)
  source [file dirname [info script]]/tree_constraints.tcl
} elseif {[llength [get_cells -quiet clkbuf_*]] > 0} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  source [file dirname [info script]]/tree_constraints.tcl
} else {
  estimate_parasitics -placement
}

# The views model the sign-off functional mode, which holds scan_en low, so
# the scan inputs have no arcs at the top in that mode
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]

# The model must not count the clock's source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name llc_slice_$::env(VIEW) -cell_name llc_slice $::env(OUT)
