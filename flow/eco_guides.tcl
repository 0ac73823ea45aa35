# Route guides of the nets that an ECO round routes again

source $::env(FLOW_DIR)/trunk_guides.tcl

# An incremental global route keeps every other net's route and routes only
# the changed nets. Where the block is full, those nets alone take the
# detours that relieve the crowd, and short nets come back hundreds of um
# long, which breaks the slew and setup that the round has just repaired.
# A changed signal net whose global route runs longer than the given factor
# times its comb, plus the given length, gets guides along its comb instead:
# a bar along the pins' median row, a column from each pin's row to the bar
# and each pin's own gcell, each widened by the given number of gcells on
# every side, on every routing layer from the second to the given top layer
# (the first layer only at the pins). The detailed router then picks the
# layers and tracks itself, near the pins. Nets with a port, clock nets and
# nets of one pin keep their guides. Returns the counts of nets read and
# rebuilt.
proc rebuild_eco_guides {nets top_layer factor extra_um halo} {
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
  set top_tech_layer [$tech findLayer $top_layer]
  if {$top_tech_layer eq "NULL" || [$top_tech_layer getRoutingLevel] < 2} {
    fail "eco guides: $top_layer is not a routing layer above the first"
  }
  set top [$top_tech_layer getRoutingLevel]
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

    # The comb's parts in gcells: x0 y0 x1 y1, and whether it holds a pin
    set parts {}
    foreach pin [lsort -unique $pins] {
      lassign $pin x y
      lappend parts [list $x $y $x $y 1]
      if {$y != $row} {
        lappend parts [list $x [expr {min($y, $row)}] $x [expr {max($y, $row)}] 0]
      }
    }
    lappend parts [list [lindex $columns 0] $row [lindex $columns end] $row 0]

    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach part $parts {
      lassign $part x0 y0 x1 y1 pin
      set box [gcell_rect $xs $ys $die [expr {max(0, $x0 - $halo)}] [expr {max(0, $y0 - $halo)}] \
        [expr {min($last_x, $x1 + $halo)}] [expr {min($last_y, $y1 + $halo)}]]
      for {set level [expr {$pin ? 1 : 2}]} {$level <= $top} {incr level} {
        set layer [$tech findRoutingLayer $level]
        if {$level > 1} {
          odb::dbGuide_create $net $layer $layer $box 0
        }
        if {$level < $top} {
          set guide [odb::dbGuide_create $net $layer [$tech findRoutingLayer [expr {$level + 1}]] $box 0]
          if {$level == 1} {
            $guide setIsConnectedToTerm 1
          }
        }
      }
    }
    incr rebuilt
    incr routed_total $routed
    incr comb_total $comb
    puts [format "eco guides: %s rebuilt, %.1f um of global route for a comb of %.1f um" [$net getName] \
      [expr {double($routed) / $dbu}] [expr {double($comb) / $dbu}]]
  }
  puts [format "eco guides: %d of %d changed signal nets rebuilt up to %s (gcell %.2f um, halo %d), %.1f um of global route for combs of %.1f um" \
    $rebuilt $read $top_layer [expr {double($tile) / $dbu}] $halo \
    [expr {double($routed_total) / $dbu}] [expr {double($comb_total) / $dbu}]]
  return [list $read $rebuilt]
}
