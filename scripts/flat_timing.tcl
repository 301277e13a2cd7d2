# Flat timing of the top with its eight slices, one mode and one corner a session

foreach name {MODE CORNER TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF OUT} {
  if {![info exists ::env($name)]} {
    puts "flat_timing: FAIL $name is not set"
    exit 1
  }
}
foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF} {
  if {![file readable $::env($name)]} {
    puts "flat_timing: FAIL $::env($name) cannot be read"
    exit 1
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)/${mode}_$corner
set propagated [expr {!([info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS))}]
file mkdir $::env(OUT)

# Libraries of the corner
# The SRAM views are typical only and serve both corners
suppress_msg 1111 1140 1212
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  foreach file [lsort [glob $library_dir/asap7sc7p5t_*_${vt}VT_${process}_nldm_*]] {
    read_liberty $file
  }
}
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeram7_64x28.lib

# Netlists and parasitics
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design llc_top
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == llc_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 8} {
  puts "flat_timing: FAIL the top holds [llength $slices] slices, not 8"
  exit 1
}
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# Constraints
# The top's constraints of the mode, with clocks propagated once the trees
# are built. The slice's constraints give its SRAMs twice the derate, because
# their views are typical only, and the top's constraints can't see them.
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc constraints/llc_top_$mode.sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
}
# OpenSTA passes no clock edge through an ASAP7 clock gate whose SE is held
# at 1, which would leave every gated register of the shift mode unclocked.
# The gates' SE pins are held at 0 there instead. The gate's delay is the same
# and only a gating check on its enable is added.
if {$mode eq "shift"} {
  set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] \
    -filter "lib_pin_name == SE"]
}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# Summary
proc ps {seconds} {
  if {abs($seconds) > 1e-3} {
    return INF
  }
  return [format %.1f [expr {$seconds * 1e12}]]
}
# The summary is written under another name and renamed last, so that a
# session that stops leaves none
set summary [open $out.summary.part w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "clocks [expr {$propagated ? "propagated" : "ideal"}]"
foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF} {
  puts $summary "[string tolower $name] $::env($name)"
}
puts $summary "setup_wns_ps [ps [sta::worst_slack_cmd max]]"
puts $summary "setup_tns_ps [ps [sta::total_negative_slack_cmd max]]"
puts $summary "hold_wns_ps [ps [sta::worst_slack_cmd min]]"
puts $summary "hold_tns_ps [ps [sta::total_negative_slack_cmd min]]"
# Drivers without parasitics, leaving out those that drive nothing (the tree's
# dummy loads, unread inputs), which extraction has no wire for
report_parasitic_annotation -report_unannotated > $out.annotation.rpt
set channel [open $out.annotation.rpt]
set lines [split [read -nonewline $channel] "\n"]
close $channel
if {![regexp {^Found \d+ unannotated drivers} [lindex $lines 0]]} {
  puts "flat_timing: FAIL cannot read $out.annotation.rpt"
  exit 1
}
set unannotated 0
foreach line [lrange $lines 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  if {[set pin [get_pins -quiet $name]] ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    puts "flat_timing: FAIL $out.annotation.rpt names $name, which is no pin or port"
    exit 1
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}
puts $summary "unannotated_drivers $unannotated"

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out.hold.rpt

# Slice ports
# A slice pin is hierarchical, so its slack is taken on the leaf pins inside:
# the loads of an input, the driver of an output
set ports [open $out.ports.tsv w]
puts $ports "# port direction setup_ps setup_instance hold_ps hold_instance"
set worst [dict create]
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set direction [get_property $pin direction]
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] ""]
    set inner [get_nets -quiet $slice/[get_property $pin lib_pin_name]]
    if {$inner eq ""} {
      puts "flat_timing: FAIL no net inside $slice for [get_full_name $pin]"
      exit 1
    }
    set leaves {}
    foreach leaf [get_pins -quiet -of_objects $inner] {
      if {[get_property $leaf is_hierarchical]} continue
      set leaf_direction [get_property $leaf direction]
      if {($direction eq "input" && $leaf_direction eq "input") ||
          ($direction eq "output" && $leaf_direction eq "output")} {
        lappend leaves $leaf
      }
    }
    foreach leaf $leaves {
      foreach {check property} {setup slack_max hold slack_min} {
        set slack [get_property $leaf $property]
        if {![dict exists $worst $port $check] || $slack < [lindex [dict get $worst $port $check] 0]} {
          dict set worst $port $check [list $slack $slice]
        }
      }
    }
    dict set worst $port direction $direction
  }
}
foreach port [lsort [dict keys $worst]] {
  set figures [dict get $worst $port]
  set line [list $port [dict get $figures direction]]
  foreach check {setup hold} {
    if {[dict exists $figures $check]} {
      lassign [dict get $figures $check] slack slice
      if {$slack > 1e6} {
        lappend line INF -
      } else {
        lappend line [format %.1f $slack] $slice
      }
    } else {
      lappend line INF -
    }
  }
  puts $ports [join $line "\t"]
}
close $ports

# Clock arrival at every register
# The latency of the rising edge, early and late, from the clock tags of the
# paths at each register's clock pin, by the helper that the constraints
# source
set arrivals [open $out.clock.tsv w]
puts $arrivals "# level register_clock_pin rise_arrival_min_ps rise_arrival_max_ps"
set mean_arrival [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  set level [expr {[regexp {^(u_slice_\d+)/} $name -> slice] ? $slice : "top"}]
  set vertex [lindex [$pin vertices] 0]
  set line [list $level $name]
  foreach side {min max} {
    set times [dict values [dict filter [::clock_arrival::edges $vertex rise $side] key {clk * rise}]]
    if {[llength $times] == 0} {
      puts "flat_timing: FAIL no clock reaches $name"
      exit 1
    }
    lappend line [format %.1f [expr {[tcl::mathfunc::$side {*}$times] * 1e12}]]
  }
  puts $arrivals [join $line "\t"]
  dict set mean_arrival [file dirname $name] [expr {([lindex $line 2] + [lindex $line 3]) / 2}]
}
close $arrivals

# Register pairs across the boundary
# The worst setup and hold path to each endpoint through the pins of each
# slice gives a launching and a capturing register, each found by its clock
# pin's instance. Paths from or to a port of the top have no pair. The
# endpoint pin is read rather than the endpoint's clock pin, because reading
# that property crashed sta. The clock is the same in both modes, so only the
# functional session looks.
if {$mode eq "func"} {
  set pairs [open $out.pairs.tsv w]
  puts $pairs "# check launch capture skew_ps slack_ps"
  foreach slice $slices {
    foreach {check side} {setup max hold min} {
      foreach path_end [find_timing_paths -through [get_pins $slice/*] -path_delay $side \
          -group_path_count 1000000 -endpoint_path_count 1] {
        set launch [file dirname [get_full_name [get_property $path_end startpoint]]]
        set capture [file dirname [get_full_name [get_property $path_end endpoint]]]
        if {![dict exists $mean_arrival $launch] || ![dict exists $mean_arrival $capture]} continue
        set skew [expr {[dict get $mean_arrival $capture] - [dict get $mean_arrival $launch]}]
        puts $pairs [join [list $check $launch $capture [format %.1f $skew] \
          [format %.1f [get_property $path_end slack]]] "\t"]
      }
    }
  }
  close $pairs
}

close $summary
file rename -force $out.summary.part $out.summary
puts [read [open $out.summary]]
