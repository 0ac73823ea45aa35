# Scan chains reordered after the tree, leaf by leaf
#
# Stitched at global placement, neighbouring chain registers often sit on
# different branches of the tree, up to 60 ps apart, and thousands of shift
# paths then need hold buffers. Each chain keeps its registers, its ports and
# its place order, but takes them leaf net by leaf net, so that most shift
# paths share their clock up to the leaf buffer.

source $::env(FLOW_DIR)/scan_common.tcl
set db_block [ord::get_db_block]
set twins [lmap key [array names kit scan_twins,*] {set kit($key)}]

# What drives a register's scan input: another register, or an input port,
# through any buffers that repair has put in between
proc scan_source {inst} {
  global twins
  set net [[$inst findITerm SI] getNet]
  for {set hop 0} {$hop < 16 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] getName] in $twins} {
      return [list register $cell]
    }
    set net "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

# Chains as the netlist has them, keyed by input port
proc traced_chains {} {
  global db_block twins
  set next {}
  set heads {}
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ni $twins} {
      continue
    }
    lassign [scan_source $inst] kind source
    if {$kind eq "port"} {
      dict set heads $source $inst
    } elseif {$kind eq "register"} {
      dict set next [$source getName] $inst
    } else {
      fail "[$inst getName] has no scan source"
    }
  }
  set chains {}
  dict for {port head} $heads {
    set members [list $head]
    set inst $head
    while {[dict exists $next [$inst getName]]} {
      set inst [dict get $next [$inst getName]]
      lappend members $inst
    }
    dict set chains $port $members
  }
  return $chains
}

# Snake order over columns, of points given as {key x y}
proc snake_order {points column_dbu} {
  set keyed {}
  foreach point $points {
    lassign $point key x y
    set column [expr {int($x / $column_dbu)}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $rank $key]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Clock domains, for the end-of-chain rule
set domains {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] in $twins} {
    dict set domains [$inst getName] [clock_source $inst]
  }
}

set column_dbu [expr {round($block(scan_column_um) * [$db_block getDbUnitsPerMicron])}]
set scan_inputs [ports_matching scan_in*]
set report [open $build/reports/scan_chains.txt w]
puts $report "chain\tclock\tlength\tfirst\tlast"
set moved 0
set old_nets {}
set chains [traced_chains]
for {set chain 0} {$chain < [llength $scan_inputs]} {incr chain} {
  set input [lindex $scan_inputs $chain]
  if {![dict exists $chains [$input getName]]} {
    fail "scan chain $chain has no registers"
  }
  set members [dict get $chains [$input getName]]
  set head_net [[[lindex $members 0] findITerm SI] getNet]
  set tail_buffer [$db_block findInst scan_out_buffer_$chain]
  if {$tail_buffer eq "NULL"} {
    fail "scan chain $chain has no output buffer"
  }

  # Leaves in place order, registers in place order within each leaf
  set by_leaf {}
  foreach inst $members {
    dict lappend by_leaf [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set leaf_points {}
  dict for {leaf insts} $by_leaf {
    set x 0
    set y 0
    foreach inst $insts {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    lappend leaf_points [list $leaf [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
  }
  set order {}
  foreach leaf [snake_order $leaf_points $column_dbu] {
    set points [lmap inst [dict get $by_leaf $leaf] {list $inst {*}[$inst getLocation]}]
    lappend order {*}[snake_order $points $column_dbu]
  }

  # A chain never ends on a synchroniser's first stage
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![samples_other_clock [lindex $order $index] $domains]} {
      set last [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $last]]
      break
    }
  }
  if {$index < 0} {
    fail "every register of chain $chain is a synchroniser's first stage"
  }

  # Rewire
  set previous $head_net
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous} {
      lappend old_nets [$si getNet]
      $si disconnect
      $si connect $previous
      incr moved
    }
    set previous [[$inst findITerm QN] getNet]
  }
  set tail_input [$tail_buffer findITerm A]
  if {[$tail_input getNet] ne $previous} {
    $tail_input disconnect
    $tail_input connect $previous
  }
  set chain_clock [dict get $domains [[lindex $order 0] getName]]
  puts $report "$chain\t$chain_clock\t[llength $order]\t[[lindex $order 0] getName]\t[[lindex $order end] getName]"
}
close $report

# Buffers that repair had put into a link and that now drive nothing
set removed 0
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  if {$loads || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] getName] in $twins} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend old_nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
puts "scan: chains reordered by clock leaf, $moved scan inputs moved, $removed idle buffers removed"
