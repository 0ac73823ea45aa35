# The ECO stage's judgement of its databases (flow/eco.tcl). Each session of
# the stage writes, in eco_roundN.figures, one Tcl list: the name of the
# database that it read, its worst setup slack and its worst hold slack with
# the port margin (in seconds) and its counts of slew and capacitance misses,
# all on the extraction of that database.

# The figures in $file, which must name database $input; a line that cannot
# be read stops the stage
proc read_eco_figures {file input} {
  if {![file exists $file]} {
    fail "eco: $file is missing"
  }
  set handle [open $file]
  set figures [string trim [read $handle]]
  close $handle
  # Slacks are finite numbers (Tcl would take Inf and NaN as doubles)
  set number {^[-+]?([0-9]+\.?[0-9]*|\.[0-9]+)([eE][-+]?[0-9]+)?$}
  if {[catch {llength $figures} count] || $count != 5 || [lindex $figures 0] ne $input
      || ![regexp $number [lindex $figures 1]] || ![regexp $number [lindex $figures 2]]
      || ![string is integer -strict [lindex $figures 3]] || ![string is integer -strict [lindex $figures 4]]} {
    fail "eco: [file tail $file] reads '$figures', not the figures of $input"
  }
  return $figures
}

# The best of the databases judged, from a list of figures in the order of
# the rounds: first one with no setup or hold miss, then the fewest slew and
# capacitance misses, then the best setup slack, then the later one
proc best_eco_database {judged} {
  if {![llength $judged]} {
    fail "eco: no database was judged"
  }
  set ranked {}
  set order 0
  foreach figures $judged {
    lassign $figures name setup hold slew cap
    set timing_miss [expr {$setup < 0 || $hold < 0}]
    lappend ranked [list $timing_miss [expr {$slew + $cap}] [expr {-$setup}] [incr order -1] $name]
  }
  # lsort is stable (merge sort), so sorting by the least significant key
  # first and by the most significant last ranks by all four
  set best [lindex [lsort -index 0 -integer [lsort -index 1 -integer \
    [lsort -index 2 -real [lsort -index 3 -integer $ranked]]]] 0]
  return [lindex $best 4]
}
