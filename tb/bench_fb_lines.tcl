#!/usr/bin/env tclsh
# Testbench runs of the top at other fill and eviction buffer sizes

package require json

# The RTL can be taken from another folder (-rtl DIR), for the bad inputs
set root .
if {[lindex $argv 0] eq "-rtl"} {
  set root [lindex $argv 1]
  set argv [lrange $argv 2 end]
}
if {[llength $argv] < 2} {
  puts stderr "usage: bench_fb_lines.tcl \[-rtl DIR\] OUT LINES..."
  exit 2
}
set out [lindex $argv 0]
set sizes [lrange $argv 1 end]

# Sources, runs and clock of the top's design description
set channel [open designs/llc_top.json]
set design [json::json2dict [read $channel]]
close $channel
set rtl_files [dict get $design files]
set bench_files [dict get $design bench files]
set bench_top [dict get $design bench top]
set plusargs [dict get $design bench plusargs]
set period_ns [dict get [lindex [dict get $design clocks] 0] period_ns]
set models [concat [lsort [glob sim/*.sv]] scripts/sim/asap7_sequential.v]

# The top instantiates its slices with the default FB_LINES, and Verilator sets
# the parameters of its top module only. Each size is therefore built from a
# copy of the slice's top file with that default.
set slice_file rtl/slice/llc_slice.sv
set channel [open [file join $root $slice_file]]
set slice_text [read $channel]
close $channel

file mkdir $out
set results [open $out/results.txt w]
puts $results [format "%-9s %-18s %-7s %8s  %s" FB_LINES run result seconds message]
set failed 0

proc report {lines run result seconds message} {
  global results
  set row [format "%-9s %-18s %-7s %8.1f  %s" $lines $run $result $seconds $message]
  puts $results $row
  flush $results
  puts $row
}

foreach lines $sizes {
  set dir [file join $out fb$lines]
  file delete -force $dir
  file mkdir $dir

  # Slice with its default changed
  set text $slice_text
  set count [regsub {(\mparameter int FB_LINES = )[0-9]+} $text "\\1$lines" text]
  if {$count != 1} {
    report $lines build FAIL 0 "no default of FB_LINES found in $slice_file"
    incr failed
    continue
  }
  set copy [file join $dir llc_slice.sv]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  set files {}
  foreach file $rtl_files {
    lappend files [expr {$file eq $slice_file ? $copy : [file join $root $file]}]
  }

  # Build
  set start [clock milliseconds]
  set command [list verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module $bench_top -Mdir [file join $dir obj] \
    {*}$models {*}$files {*}$bench_files]
  set status [catch {exec {*}$command > [file join $dir build.log] 2>@1}]
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  set binary [file join $dir obj V$bench_top]
  if {$status || ![file executable $binary]} {
    report $lines build FAIL $seconds "Verilator failed, see [file join $dir build.log]"
    incr failed
    continue
  }
  report $lines build PASS $seconds ""

  # Runs
  foreach arguments $plusargs {
    set name [string map {"+" "" " " ","} $arguments]
    set log [file join $dir run.$name.log]
    set start [clock milliseconds]
    set status [catch {exec timeout 600 $binary +verilator+seed+1 {*}$arguments +fb_lines=$lines \
      +period_ns=$period_ns > $log 2>@1}]
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    set channel [open $log]
    set output {}
    foreach line [split [read $channel] "\n"] {
      # Verilator's own lines after $finish
      if {$line ne "" && ![string match "- *" $line]} {
        lappend output $line
      }
    }
    close $channel
    set message ""
    foreach line $output {
      if {[regexp {BENCH FAIL|%Error|Assertion failed|\$error} $line]} {
        set message [string trim $line]
        break
      }
    }
    if {$message eq "" && $status} {
      set message "exit status [lindex $::errorCode end], last line: [lindex $output end]"
    }
    if {$message eq "" && [lindex $output end] ne "BENCH PASS"} {
      set message "no BENCH PASS at the end, last line: [lindex $output end]"
    }
    if {$message eq ""} {
      report $lines $name PASS $seconds ""
    } else {
      report $lines $name FAIL $seconds $message
      incr failed
    }
  }
}

close $results
if {$failed > 0} {
  puts "bench-fb-lines: $failed of the runs or builds failed, listed in $out/results.txt"
  exit 1
}
puts "bench-fb-lines: every run passes at FB_LINES = [join $sizes {, }]"
