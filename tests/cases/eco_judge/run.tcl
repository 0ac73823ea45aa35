# The ECO stage's judgement of its databases: the choice among judged
# databases on two lists of figures, a good figures file, then a figures
# file that cannot be read, which must stop the stage

proc fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}
source $::env(FLOW_DIR)/eco_judge.tcl
set here [file dirname [info script]]

# Run AE's rounds as its log read them: the third round's result meets
# setup and hold and has the fewest slew misses
set judged {
  {routed -3.5e-12 -16.5e-12 491 0}
  {eco_round1 -281.7e-12 9.2e-12 39 0}
  {eco_round2 -6.6e-12 9.3e-12 3 0}
  {eco_round3 12.6e-12 10.0e-12 3 0}
}
puts "best of the first list: [best_eco_database $judged]"
# A last round whose routes broke setup gives way to an earlier result that
# meets setup and hold, though that has more slew misses; of two equal
# results the later one is kept
set judged {
  {routed -3.5e-12 -16.5e-12 491 0}
  {eco_round1 2.0e-12 9.2e-12 5 0}
  {eco_round2 4.0e-12 1.0e-12 5 0}
  {eco_round3 -12.0e-12 10.0e-12 3 0}
  {eco_round4 4.0e-12 3.0e-12 5 0}
  {eco_round5 -1.0e-12 10.0e-12 0 0}
}
puts "best of the second list: [best_eco_database $judged]"
puts "good file: [read_eco_figures [file join $here good.figures] eco_round2]"
read_eco_figures [file join $here bad.figures] eco_round2
puts "the bad figures were read"
