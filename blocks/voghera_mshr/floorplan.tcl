# voghera_mshr macros and pins

set db_block [ord::get_db_block]
set core [$db_block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Macros by group, found by master and by instance name (brackets unescaped)
proc find_macro_group {pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    fail "macro group $pattern has [llength $found] instances, expected $count"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set groups {}
set claimed {}
foreach {group pattern count rows} $block(macro_groups) {
  set members {}
  foreach inst [find_macro_group $pattern $count] {
    if {[$inst getName] in $claimed} {
      fail "[$inst getName] matches more than one macro group"
    }
    lappend claimed [$inst getName]
    lappend members $inst
  }
  dict set groups $group $members
}
set macro_count 0
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    incr macro_count
  }
}
if {$macro_count != [llength $claimed]} {
  fail "$macro_count fakeregfile_64x64 macros in the netlist, [llength $claimed] in the groups"
}

# Row geometry
set macro_width 8.36
set macro_height $block(macro_height_um)
set grid $block(macro_grid_um)
set channel $block(channel_um)
set south_y $core_bottom
set north_y [expr {$core_bottom + floor(($core_top - $macro_height - $core_bottom) / $grid) * $grid}]

proc snap_up {value grid origin} {
  return [expr {$origin + ceil(($value - $origin) / $grid - 1e-9) * $grid}]
}

# A pair stands back to back: R0 on the left faces west, MY on the right faces east.
proc place_pair {left right x y} {
  global macro_width block core_left
  place_macro -macro_name [$left getName] -location [list $x $y] -orientation R0
  set x_right [snap_up [expr {$x + $macro_width}] $block(site_um) $core_left]
  place_macro -macro_name [$right getName] -location [list $x_right $y] -orientation MY
  return [expr {$x_right + $macro_width}]
}

# West half, west to east: sub-entries, then the fill banks (bank 0 north, bank 1 south)
set subentry [dict get $groups subentry]
set bank0 [dict get $groups fill_bank0]
set bank1 [dict get $groups fill_bank1]
set x0 [snap_up [expr {$core_left + $channel}] $block(site_um) $core_left]

set x [place_pair [lindex $subentry 0] [lindex $subentry 1] $x0 $north_y]
set x [place_pair [lindex $bank0 0] [lindex $bank0 1] [snap_up [expr {$x + $channel}] $block(site_um) $core_left] $north_y]
set x [place_pair [lindex $bank0 2] [lindex $bank0 3] [snap_up [expr {$x + $channel}] $block(site_um) $core_left] $north_y]
set north_west_end $x

set x [place_pair [lindex $subentry 2] [lindex $subentry 3] $x0 $south_y]
set x [place_pair [lindex $bank1 0] [lindex $bank1 1] [snap_up [expr {$x + $channel}] $block(site_um) $core_left] $south_y]
set x [place_pair [lindex $bank1 2] [lindex $bank1 3] [snap_up [expr {$x + $channel}] $block(site_um) $core_left] $south_y]

# Byte valids face west, into the channel beside fill bank 1
set byte_valid [lindex [dict get $groups byte_valid] 0]
set x [snap_up [expr {$x + $channel}] $block(site_um) $core_left]
place_macro -macro_name [$byte_valid getName] -location [list $x $south_y] -orientation R0
set south_west_end [expr {$x + $macro_width}]

# East edge: the victim buffer, one pair in each row, a channel from the edge
set victim [dict get $groups victim]
set pair_width [expr {[snap_up $macro_width $block(site_um) 0] + $macro_width}]
set x_east [expr {$core_left + floor(($core_right - $channel - $pair_width - $core_left) / $block(site_um)) * $block(site_um)}]
place_pair [lindex $victim 0] [lindex $victim 1] $x_east $north_y
place_pair [lindex $victim 2] [lindex $victim 3] $x_east $south_y
set gap_left [expr {max($north_west_end, $south_west_end)}]
set gap_right $x_east
if {$gap_right - $gap_left < 2 * $channel} {
  fail "centre gap is only [expr {$gap_right - $gap_left}] um wide"
}

# Keep-outs: a placement blockage over each macro and its halo
set halo $block(macro_halo_um)
foreach name $claimed {
  set inst [$db_block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($core_left, [ord::dbu_to_microns [$box xMin]] - $halo)}] \
    [expr {max($core_bottom, [ord::dbu_to_microns [$box yMin]] - $halo)}] \
    [expr {min($core_right, [ord::dbu_to_microns [$box xMax]] + $halo)}] \
    [expr {min($core_top, [ord::dbu_to_microns [$box yMax]] + $halo)}]]
}

# Pins
suppress_message PPL 70
# Each group is spread evenly along its edge in bus order, taking the edge's
# two layers in turn, each pin on a track of its layer.
set die [$db_block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set track(M4) {0.012 0.048 0.024}
set track(M5) {0.012 0.048 0.024}
set track(M6) {0.016 0.064 0.032}
set track(M7) {0.016 0.064 0.032}

proc bus_order {ports} {
  set keyed {}
  foreach port $ports {
    set name [get_full_name $port]
    set bit 0
    regexp {\[([0-9]+)\]$} $name -> bit
    regsub {\[[0-9]+\]$} $name {} base
    lappend keyed [list $base $bit $name]
  }
  return [lmap entry [lsort -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc spread_pins {names side layers low high} {
  global track die_right
  set step [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign $track($layer) offset pitch width
    set along [expr {$low + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $side {
      west  { set location [list 0 $along]; set size [list 0.2 $width] }
      east  { set location [list $die_right $along]; set size [list 0.2 $width] }
      south { set location [list $along 0]; set size [list $width 0.2] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

# L2 over the whole west edge, fabric over the whole east edge, clocks,
# resets, APB and scan on the south edge inside the centre gap
set block(south_pin_range_um) [list [expr {$gap_left + $channel}] [expr {$gap_right - $channel}]]
foreach {side patterns layers} $block(pin_sides) {
  set names [bus_order [get_ports $patterns]]
  if {$side eq "south"} {
    spread_pins $names $side $layers {*}$block(south_pin_range_um)
  } else {
    spread_pins $names $side $layers $core_bottom $core_top
  }
}
