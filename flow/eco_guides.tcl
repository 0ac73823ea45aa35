# Route guides of the nets that an ECO round routes again

source $::env(FLOW_DIR)/trunk_guides.tcl

# An incremental global route keeps every other net's route and routes only
# the changed nets. Where the block is full, those nets alone take the
# detours that relieve the crowd, and short nets come back hundreds of um
# long, which breaks the slew and setup that the round has just repaired.
# A changed signal net whose global route runs longer than the given factor
# times its comb, plus the given length, gets the comb's guides instead: a
# via stack at each pin up to the comb's top layer, a bar on the horizontal
# layer along the pins' median row and a column on the vertical layer from
# each pin's row to the bar, each widened by the given number of gcells on
# every side. The detailed router then finds its tracks near the pins. Nets
# with a port, clock nets and nets of one pin keep their guides. Returns the
# counts of nets read and rebuilt.
proc rebuild_eco_guides {nets horizontal vertical factor extra_um halo} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set tile [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set extra [expr {round($extra_um * $dbu)}]
  set last_x [expr {[llength $xs] - 1}]
  set last_y [expr {[llength $ys] - 1}]
  # A guide over gcells x0..x1 and y0..y1, widened by the halo
  set rect [list apply {{xs ys die halo last_x last_y x0 y0 x1 y1} {
    gcell_rect $xs $ys $die [expr {max(0, $x0 - $halo)}] [expr {max(0, $y0 - $halo)}] \
      [expr {min($last_x, $x1 + $halo)}] [expr {min($last_y, $y1 + $halo)}]
  }} $xs $ys $die $halo $last_x $last_y]
  set bar_layer [$tech findLayer $horizontal]
  set column_layer [$tech findLayer $vertical]
  if {$bar_layer eq "NULL" || $column_layer eq "NULL"} {
    fail "eco guides: no layer $horizontal or $vertical"
  }
  if {[$bar_layer getDirection] ne "HORIZONTAL" || [$column_layer getDirection] ne "VERTICAL"} {
    fail "eco guides: $horizontal must run horizontally and $vertical vertically"
  }
  set top [expr {max([$bar_layer getRoutingLevel], [$column_layer getRoutingLevel])}]
  set via_layers [lsort -command {apply {{a b} {expr {[$a getRoutingLevel] - [$b getRoutingLevel]}}}} \
    [list $bar_layer $column_layer]]
  set read 0
  set rebuilt 0
  set routed_total 0
  set comb_total 0

  foreach net $nets {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [llength [$net getITerms]] < 2
        || ![llength [$net getGuides]]} {
      continue
    }
    incr read
    set pins {}
    foreach iterm [$net getITerms] {
      lassign [pin_point $iterm] x y
      lappend pins [list [gcell_of $xs $x] [gcell_of $ys $y]]
    }
    set columns [lsort -integer -unique [lmap pin $pins {lindex $pin 0}]]
    set rows [lsort -integer [lmap pin $pins {lindex $pin 1}]]
    set row [lindex $rows [expr {([llength $rows] - 1) / 2}]]
    set comb [expr {[lindex $columns end] - [lindex $columns 0] + 1}]
    foreach pin [lsort -unique $pins] {
      if {[lindex $pin 1] != $row} {
        incr comb [expr {abs([lindex $pin 1] - $row) + 1}]
      }
    }
    set comb [expr {$comb * $tile}]
    set routed [guide_length $net]
    if {$routed <= $factor * $comb + $extra} {
      continue
    }

    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach pin [lsort -unique $pins] {
      lassign $pin x y
      for {set level 1} {$level < $top} {incr level} {
        set guide [odb::dbGuide_create $net [$tech findRoutingLayer $level] [$tech findRoutingLayer [expr {$level + 1}]] \
          [{*}$rect $x $y $x $y] 0]
        if {$level == 1} {
          $guide setIsConnectedToTerm 1
        }
      }
      if {$y != $row} {
        odb::dbGuide_create $net $column_layer $column_layer \
          [{*}$rect $x [expr {min($y, $row)}] $x [expr {max($y, $row)}]] 0
        odb::dbGuide_create $net {*}$via_layers [{*}$rect $x $row $x $row] 0
      }
    }
    if {[llength $columns] > 1} {
      odb::dbGuide_create $net $bar_layer $bar_layer \
        [{*}$rect [lindex $columns 0] $row [lindex $columns end] $row] 0
    }
    incr rebuilt
    incr routed_total $routed
    incr comb_total $comb
    puts [format "eco guides: %s rebuilt, %.1f um of global route for a comb of %.1f um" [$net getName] \
      [expr {double($routed) / $dbu}] [expr {double($comb) / $dbu}]]
  }
  puts [format "eco guides: %d of %d changed signal nets rebuilt on %s and %s (gcell %.2f um, halo %d), %.1f um of global route for combs of %.1f um" \
    $rebuilt $read $horizontal $vertical [expr {double($tile) / $dbu}] $halo \
    [expr {double($routed_total) / $dbu}] [expr {double($comb_total) / $dbu}]]
  return [list $read $rebuilt]
}
