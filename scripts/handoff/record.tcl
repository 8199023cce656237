# Read-back record

set record [open $::env(HANDOFF_RECORD) w]
set faults 0

proc note {text} {
  puts $::record $text
  puts "handoff: $::level $::session: $text"
}

# Run a read command and count what it prints
# Every warning or error on a hand-off file fails the read-back, and so does
# a Tcl error, which is how OpenSTA and OpenROAD stop at a line they cannot
# parse. A caller may name warnings that it expects, each a pattern with its
# reason; those are noted and counted apart.
proc checked {what command {expected {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  set found [regexp -all -line -inline {^(?:Warning|Error|\[WARNING|\[ERROR).*$} $text]
  set lines {}
  set known [dict create]
  foreach line $found {
    set reason ""
    foreach {pattern why} $expected {
      if {[regexp -- $pattern $line]} {
        set reason $why
        break
      }
    }
    if {$reason eq ""} {
      lappend lines $line
    } else {
      dict incr known $reason
    }
  }
  dict for {reason count} $known {
    note "$what: $count expected warnings: $reason"
  }
  if {$failed} {
    lappend lines "Error: $message"
  }
  foreach line [lrange $lines 0 9] {
    note "  $line"
  }
  if {[llength $lines]} {
    incr ::faults [llength $lines]
    note "$what: FAIL, [llength $lines] warnings or errors"
  } else {
    note "$what: read"
  }
  return [expr {!$failed}]
}

proc finish {} {
  note "verdict [expr {$::faults ? "FAIL" : "PASS"}]"
  close $::record
  exit [expr {$::faults ? 1 : 0}]
}
