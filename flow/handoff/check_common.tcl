# Hand-off check helpers

set ::env(FLOW_VTS) "LVT RVT SLVT"
source $::env(FLOW_DIR)/lib/asap7.tcl
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}
set passed 0
set failed 0

proc judge {ok name detail} {
  global check passed failed
  if {$ok} {
    incr passed
    puts "$check: PASS $name: $detail"
  } else {
    incr failed
    puts "$check: FAIL $name: $detail"
  }
}

proc examples {items} {
  if {![llength $items]} {
    return ""
  }
  set more [expr {[llength $items] > 5 ? ", ..." : ""}]
  return " ([join [lrange $items 0 4] {, }]$more)"
}

proc finish {} {
  global check passed failed
  puts "$check: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# Run a script at the global level and return the warnings and errors
# that it gives, in OpenROAD's form or in OpenSTA's
proc messages_of {script crashed_name} {
  upvar 1 $crashed_name crashed
  if {[info commands utl::teeStringBegin] ne ""} {
    utl::teeStringBegin
    set crashed [catch {uplevel #0 $script} result]
    set messages [utl::teeStringEnd]
  } else {
    sta::redirect_string_begin
    set crashed [catch {uplevel #0 $script} result]
    set messages [sta::redirect_string_end]
  }
  set problems [regexp -all -inline -line {^.*(?:\[(?:WARNING|ERROR) [A-Z]+-\d+\]|(?:Warning|Error):? \d+:).*$} $messages]
  if {$crashed} {
    lappend problems [string trim $result]
  }
  return $problems
}

# Read a hand-off view and fail on any warning or error that reading it
# gives. A view that cannot be read ends the check.
proc read_view {name script} {
  set problems [messages_of $script crashed]
  judge [expr {![llength $problems]}] "read $name" "[llength $problems] warnings or errors[examples $problems]"
  if {$crashed} {
    finish
  }
}
