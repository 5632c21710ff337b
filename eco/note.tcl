# The report of an ECO stage: note TEXT prints TEXT after the stage's prefix (note_prefix, set before
# this file is sourced) and writes it to ECO_REPORT
set report [open $::env(ECO_REPORT) w]
proc note {text} {
  puts "$::note_prefix: $text"
  puts $::report $text
  flush $::report
}
