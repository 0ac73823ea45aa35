# The route stage's marker reader on a good and a bad violation report: a
# line that is not part of a marker must stop the stage

proc fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}
source $::env(FLOW_DIR)/eco_route.tcl
set here [file dirname [info script]]
foreach marker [read_route_markers [file join $here good.rpt]] {
  puts "good report: $marker"
}
read_route_markers [file join $here unparsed.rpt]
puts "the bad report was read"
