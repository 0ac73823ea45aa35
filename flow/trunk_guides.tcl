# Route guides of the clock trunk, built as a comb on two layers

proc gcell_of {starts coordinate} {
  set index 0
  foreach start $starts {
    if {$start > $coordinate} {
      break
    }
    incr index
  }
  return [expr {max(0, $index - 1)}]
}

proc gcell_rect {xs ys die x0 y0 x1 y1} {
  set right [expr {$x1 + 1 < [llength $xs] ? [lindex $xs [expr {$x1 + 1}]] : [$die xMax]}]
  set top [expr {$y1 + 1 < [llength $ys] ? [lindex $ys [expr {$y1 + 1}]] : [$die yMax]}]
  set rect [odb::Rect]
  $rect init [lindex $xs $x0] [lindex $ys $y0] $right $top
  return $rect
}

# A pin's place: its first preferred access point, where the router and
# its estimate take the pin, else the centre of its shapes. A pin that
# straddles a gcell line can have its access point in the gcell that does
# not hold its centre.
proc pin_point {iterm} {
  set inst [$iterm getInst]
  foreach access_point [$iterm getPrefAccessPoints] {
    lassign [$access_point getPoint] x y
    set master [$inst getMaster]
    lassign [$inst getLocation] origin_x origin_y
    switch [$inst getOrient] {
      R0 { return [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]] }
      MX { return [list [expr {$origin_x + $x}] [expr {$origin_y + [$master getHeight] - $y}]] }
      MY { return [list [expr {$origin_x + [$master getWidth] - $x}] [expr {$origin_y + $y}]] }
      R180 { return [list [expr {$origin_x + [$master getWidth] - $x}] [expr {$origin_y + [$master getHeight] - $y}]] }
    }
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Wire length of a net's guides in gcells
proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ne [[$guide getViaLayer] getName]} {
      continue
    }
    set box [$guide getBox]
    incr length [expr {max([$box dx], [$box dy])}]
  }
  return $length
}

# Each pin gets a via stack from M1 to the top layer of the comb. A bar on
# the horizontal layer runs along the pins' median row, and each pin's column
# reaches it on the vertical layer. A net is rebuilt only where its global
# route runs longer than the comb by more than the given factor.
proc rebuild_trunk_guides {nets horizontal vertical factor} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  set tile [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set bar_layer [$tech findLayer $horizontal]
  set column_layer [$tech findLayer $vertical]
  set top [expr {max([$bar_layer getRoutingLevel], [$column_layer getRoutingLevel])}]
  set via_layers [lsort -command {apply {{a b} {expr {[$a getRoutingLevel] - [$b getRoutingLevel]}}}} \
    [list $bar_layer $column_layer]]
  set rebuilt 0

  foreach net $nets {
    set pins {}
    foreach iterm [$net getITerms] {
      lassign [pin_point $iterm] x y
      lappend pins [list [gcell_of $xs $x] [gcell_of $ys $y]]
    }
    set columns [lsort -integer -unique [lmap pin $pins {lindex $pin 0}]]
    set rows [lsort -integer [lmap pin $pins {lindex $pin 1}]]
    set row [lindex $rows [expr {([llength $rows] - 1) / 2}]]
    # Both lengths count each wire guide's gcells, ends included
    set comb [expr {[lindex $columns end] - [lindex $columns 0] + 1}]
    foreach pin [lsort -unique $pins] {
      if {[lindex $pin 1] != $row} {
        incr comb [expr {abs([lindex $pin 1] - $row) + 1}]
      }
    }
    set comb [expr {$comb * $tile}]
    set routed [guide_length $net]
    if {$routed <= $factor * $comb} {
      continue
    }

    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach pin [lsort -unique $pins] {
      lassign $pin x y
      for {set level 1} {$level < $top} {incr level} {
        set guide [odb::dbGuide_create $net [$tech findRoutingLayer $level] [$tech findRoutingLayer [expr {$level + 1}]] \
          [gcell_rect $xs $ys $die $x $y $x $y] 0]
        if {$level == 1} {
          $guide setIsConnectedToTerm 1
        }
      }
      if {$y != $row} {
        odb::dbGuide_create $net $column_layer $column_layer \
          [gcell_rect $xs $ys $die $x [expr {min($y, $row)}] $x [expr {max($y, $row)}]] 0
        odb::dbGuide_create $net {*}$via_layers [gcell_rect $xs $ys $die $x $row $x $row] 0
      }
    }
    if {[llength $columns] > 1} {
      odb::dbGuide_create $net $bar_layer $bar_layer \
        [gcell_rect $xs $ys $die [lindex $columns 0] $row [lindex $columns end] $row] 0
    }
    puts [format "trunk guides: %s rebuilt, %.1f um of global route for a comb of %.1f um" [$net getName] \
      [expr {double($routed) / [$block getDbUnitsPerMicron]}] [expr {double($comb) / [$block getDbUnitsPerMicron]}]]
    incr rebuilt
  }
  return $rebuilt
}
