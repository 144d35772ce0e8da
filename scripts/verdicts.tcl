# ==============================================================================
# verdicts.tcl   Item verdicts of the database checks
# ==============================================================================

set verdicts {}

proc judge {item passed figure} {
  global verdicts
  dict set verdicts $item [list [expr {$passed ? "PASS" : "FAIL"}] $figure]
}

proc inform {item figure} {
  global verdicts
  dict set verdicts $item [list INFO $figure]
}

proc unjudged {item reason} {
  global verdicts
  dict set verdicts $item [list UNKNOWN "could not be evaluated: $reason"]
}

proc shown {names {count 4}} {
  set text [join [lrange $names 0 [expr {$count - 1}]] {, }]
  if {[llength $names] > $count} { append text " and [expr {[llength $names] - $count}] more" }
  return $text
}
