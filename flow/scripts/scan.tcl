# Scan flops and test enables, before placement

source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Scan flops
# SDFH has the pins of DFFHQN plus SI and SE, and only QN, so the chains
# invert. odb can't swap masters whose pins differ, so each flop is made anew
# under its own name and joined to the same nets.
set flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  regsub {^DFFHQN} $master_name SDFH scan_master_name
  set scan_master [$db findMaster $scan_master_name]
  if {$scan_master eq "NULL"} {
    error "no scan flop $scan_master_name for $name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "Scan flops: [llength $flops]"

# Clock gates
# Synthesis ties the test enable of its own gates low, and shift must open
# every gate
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_enable [$inst findITerm SE]
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
}
puts "Clock gates on scan_en: $gates"

# Scan outputs of this level's own chains
# The RTL drives them with constants until the chains are stitched. Each
# output gets a net of its own. The constant's old net keeps the port's name,
# so it goes, with every cell that only drives it (a tie and a buffer in
# synthesis), or the netlist would drive the port twice.
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_net $input
  }
}

if {$::env(DESIGN) eq "llc_slice"} {
  set chains {0 1}
} else {
  set chains {16 17}
}
foreach chain $chains {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  $bterm disconnect
  remove_dead_net $net
  set name "scan_out_$chain"
  $bterm connect [odb::dbNet_create $block $name]
}

# Constants
# One tie cell for each load, so that they can be placed beside it
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# New cells join the supply nets
global_connect

write_db $::env(OUT)
