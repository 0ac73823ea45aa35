# The ECO stage's slew report reader on a good and a bad report: a line that
# is neither a heading nor a pin must stop the stage

proc fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}
source $::env(FLOW_DIR)/eco_route.tcl
set here [file dirname [info script]]
puts "good report: [join [read_slew_report [file join $here good.rpt]] {, }]"
puts "bad report: [join [read_slew_report [file join $here unparsed.rpt]] {, }]"
puts "the bad report was read"
