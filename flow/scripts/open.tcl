# Session set-up shared by the stages

set_thread_count $::env(NUM_CORES)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM

# Libraries
# Sign-off corners are SS (slow) and FF (fast), both loaded unless TIMING_CORNER
# names one. TT (typical) is loaded only by name, for the slice's typical view.
# The SRAM and slice views are read once for each corner.
if {$::env(DESIGN) eq "llc_slice"} {
  set macro_views [dict create \
    slow [list $library_dir/fakeram_256x128.lib $library_dir/fakeram7_64x28.lib] \
    fast [list $library_dir/fakeram_256x128.lib $library_dir/fakeram7_64x28.lib] \
    typical [list $library_dir/fakeram_256x128.lib $library_dir/fakeram7_64x28.lib]]
} else {
  set macro_views [dict create \
    slow [list $::env(SLICE_VIEWS)/llc_slice_slow.lib] \
    fast [list $::env(SLICE_VIEWS)/llc_slice_fast.lib] \
    typical [list $::env(SLICE_VIEWS)/llc_slice_typical.lib]]
}
# The FF libraries of some RVT cells are of a later release with other arc
# groups (STA-1111), and each SRAM library is read for both corners (STA-1140)
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
if {[info exists ::env(TIMING_CORNER)]} {
  set corners $::env(TIMING_CORNER)
} else {
  set corners {slow fast}
}
define_corners {*}$corners
foreach {corner process} {slow SS fast FF typical TT} {
  if {$corner ni $corners} continue
  foreach vt {L R SL} {
    foreach file [lsort [glob $library_dir/asap7sc7p5t_*_${vt}VT_${process}_nldm_*]] {
      read_liberty -corner $corner $file
    }
  }
  foreach file [dict get $macro_views $corner] {
    read_liberty -corner $corner $file
  }
}

# Design and constraints
read_db $::env(IN)
read_sdc $::env(SDC)

# The functional mode holds scan_en low at sign-off. The flow leaves it free,
# so that repair buffers its net (held constant, it keeps the slew of one
# driver on thousands of SE pins, and that slew spreads to the SRAM enables)
# and the scan paths get hold repair. Only paths from the port are dropped.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# A slice's timing view can't see scan_en, so it keeps setup arcs on its scan
# pins, and the top's flow would time the slices' chains at the functional
# period. Their setup belongs to the shift mode; hold is still repaired.
if {$::env(DESIGN) eq "llc_top"} {
  set_false_path -setup -to [get_pins -of_objects [get_cells u_slice_*] -filter "direction == input && name =~ scan_in*"]
  set_false_path -setup -from [get_pins -of_objects [get_cells u_slice_*] -filter "direction == output && name =~ scan_out*"]
}

# Cells that the resizer may not use
# The x1p and xp cells crowd the pins, DFFHQx4 has no scan twin, and clock
# gates come only from synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG* SDFL*}

# Wire estimates
# Clock wires are estimated on M5 (19 ohm/um), not at the platform's
# 51 ohm/um, which would overstate the tree's insertion delay
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
