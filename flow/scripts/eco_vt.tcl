# Threshold voltage pass of the ECO stage on the routed database, in a
# session of its own (see eco.tcl). Only threshold voltages are swapped: the
# kit's flavours of a cell share its layout, so every wire stays as routed.
# The figures go to REPORT.vt.txt.

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/routing_layers.tcl
set report $::env(REPORT)
set block [ord::get_db_block]
source [file dirname [info script]]/eco_figures.tcl

# The wires are set aside while the resizer works, as in eco.tcl, and every
# net is timed on the extracted parasitics of the routed database
set routed_wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_detach $wire
    dict set routed_wires [$net getName] $wire
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $report.spef
}
source [file dirname [info script]]/tree_constraints.tcl
set lines [figures vt_before]

proc layout_name {master} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp \
  -repair_tns 100 -max_iterations 1000 -verbose

# Only a flavour may have changed
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "the threshold voltage pass added $name"
  }
  set before [dict get $masters $name]
  set after [[$inst getMaster] getName]
  if {$before eq $after} continue
  if {[layout_name $before] ne [layout_name $after]} {
    error "the threshold voltage pass changed $name from $before to $after"
  }
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "the threshold voltage pass removed cells"
}
dict for {name wire} $routed_wires {
  odb::dbWire_attach $wire [$block findNet $name]
}
lappend lines {*}[figures vt] "vt_pass_cells_swapped $swapped"
write_db $::env(OUT)
set channel [open $report.vt.txt w]
puts $channel [join $lines "\n"]
close $channel
