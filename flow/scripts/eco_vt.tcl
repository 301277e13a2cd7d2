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
  read_spef -corner $corner $::env(SPEF)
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

# A margin of 5 ps: sign-off counts the port delays from a register that
# it picks by the mean clock arrival, which on the r27e slice came 3 ps from
# this stage's, and the stage's +0.1 ps read -2.6 ps there on the inputs of
# cl_req_data (runs r28)
repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp \
  -repair_tns 100 -max_iterations 1000 -verbose

# Hold kept
# A faster flavour on a path that also ends near its hold bound at FF, such
# as a port's hold buffers, takes the hold margin away. A swapped cell on
# the worst hold path of an endpoint that misses hold at FF gets its old
# flavour back.
set reverted 0
foreach pass {1 2 3} {
  set names {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max 0 \
      -group_path_count 500 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set name [get_full_name [$pin instance]]
      if {$name ne ""} {
        lappend names $name
      }
    }
  }
  set changed 0
  foreach name [lsort -unique $names] {
    set inst [sta::sta_to_db_inst [sta::find_instance $name]]
    set before [dict get $masters [$inst getName]]
    if {$before ne [[$inst getMaster] getName]} {
      $inst swapMaster [[ord::get_db] findMaster $before]
      incr changed
    }
  }
  incr reverted $changed
  puts "Hold pass $pass: [llength [lsort -unique $names]] cells on missing hold paths, $changed swaps undone"
  if {$changed == 0} break
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
}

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
lappend lines {*}[figures vt] "vt_pass_cells_swapped $swapped" "vt_pass_swaps_undone_for_hold $reverted"
write_db $::env(OUT)
set channel [open $report.vt.txt w]
puts $channel [join $lines "\n"]
close $channel
