# Timing and cell figures of the ECO stage, shared by eco.tcl and eco_after.tcl

# The count of fanout violations crashes the session (signal 11) unless a
# fanout report has been made first
proc figures {stage} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::report.electrical_$stage.rpt
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "setup_wns_%s_ps_%s %.1f" $corner $stage [sta::worst_slack -max -scene $corner]]
    lappend lines [format "setup_tns_%s_ps_%s %.1f" $corner $stage [sta::total_negative_slack -max -scene $corner]]
    lappend lines [format "hold_wns_%s_ps_%s %.1f" $corner $stage [sta::worst_slack -min -scene $corner]]
  }
  lappend lines "setup_endpoints_failing_$stage [sta::endpoint_violation_count max]"
  lappend lines "hold_endpoints_failing_$stage [sta::endpoint_violation_count min]"
  lappend lines "max_slew_violations_$stage [sta::max_slew_violation_count]"
  lappend lines "max_capacitance_violations_$stage [sta::max_capacitance_violation_count]"
  lappend lines "max_fanout_violations_$stage [sta::max_fanout_violation_count]"
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  lappend lines [format "slvt_cells_%s %d of %d (%.1f%%)" $stage $slvt $cells [expr {100.0 * $slvt / $cells}]]
  puts [join $lines "\n"]
  return $lines
}
