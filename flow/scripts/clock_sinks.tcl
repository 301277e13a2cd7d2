# Every clock pin on a driven net
# In probe r26 the tree builder left six clock gate copies that stood at one
# place with no net on their clock pins, and nothing stopped the flow until
# sign-off's function checks failed (runs r25). A clock pin (CLK of a
# register, latch or clock gate, clk of an SRAM) that has no net, or whose
# net has no driver, stops the stage that calls this procedure.
proc check_clock_sinks {} {
  set block [ord::get_db_block]
  set pins 0
  set missing {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {CLK clk}} continue
      if {[$iterm getIoType] ne "INPUT"} continue
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend missing "[$inst getName] (no net)"
        continue
      }
      set driven [expr {[llength [$net getBTerms]] > 0}]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driven 1
          break
        }
      }
      if {!$driven} {
        lappend missing "[$inst getName] (net [$net getName] has no driver)"
      }
    }
  }
  puts "Clock pins: $pins, without a driven net: [llength $missing]"
  foreach entry [lrange $missing 0 19] {
    puts "  unclocked: $entry"
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] clock pins have no driven net"
  }
}
