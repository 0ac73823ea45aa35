# Scan chains in placement order, split by clock domain

source $::env(FLOW_DIR)/scan_common.tcl
set db_block [ord::get_db_block]
set twins [lmap key [array names kit scan_twins,*] {set kit($key)}]

# Registers by clock
set domains {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] in $twins} {
    set source [clock_source $inst]
    if {$source eq ""} {
      fail "[$inst getName] has no clock from a port"
    }
    dict set domains [$inst getName] $source
  }
}

# Chain 0 takes the first clock of the list, the others share the rest
set scan_inputs [ports_matching scan_in*]
set scan_outputs [ports_matching scan_out*]
set chain_count [llength $scan_inputs]
if {$chain_count != [llength $scan_outputs] || $chain_count < 2} {
  fail "$chain_count scan inputs and [llength $scan_outputs] scan outputs"
}
set first_clock [lindex $block(scan_chain_clocks) 0]
set other_clocks [lrange $block(scan_chain_clocks) 1 end]
dict for {name source} $domains {
  if {$source ni $block(scan_chain_clocks)} {
    fail "$name runs on $source, which no chain takes"
  }
}

# Placement order: columns west to east, running up and down in turn
proc placement_order {names} {
  global db_block block
  set column_dbu [expr {round($block(scan_column_um) * [$db_block getDbUnitsPerMicron])}]
  set keyed {}
  foreach name $names {
    lassign [[$db_block findInst $name] getLocation] x y
    set column [expr {$x / $column_dbu}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $rank $name]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# A chain never ends on a synchroniser's first stage, because the scan output
# would then carry a possibly metastable value straight to a port.
proc safe_end {chain} {
  global domains db_block
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![samples_other_clock [$db_block findInst [lindex $chain $index]] $domains]} {
      set last [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $last]]
    }
  }
  fail "every register of a chain is a synchroniser's first stage"
}

set first_members [placement_order [dict keys [dict filter $domains value $first_clock]]]
set other_members [placement_order [dict keys [dict filter $domains script {name source} {expr {$source in $other_clocks}}]]]
set chains [list $first_members]
set per_chain [expr {int(ceil(double([llength $other_members]) / ($chain_count - 1)))}]
for {set chain 1} {$chain < $chain_count} {incr chain} {
  lappend chains [lrange $other_members [expr {($chain - 1) * $per_chain}] [expr {$chain * $per_chain - 1}]]
}

# Stitch
set report [open $build/reports/scan_chains.txt w]
puts $report "chain\tclock\tlength\tfirst\tlast"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set input [lindex $scan_inputs $chain]
  set output [lindex $scan_outputs $chain]
  if {![llength $members]} {
    fail "scan chain $chain has no registers"
  }
  set members [safe_end $members]

  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $db_block "[$input getName]_scan"]
    $input connect $previous
  }
  foreach name $members {
    set inst [$db_block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $db_block "${name}_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The last register reaches the port through a buffer beside it
  set port_net [$output getNet]
  if {$port_net eq "NULL" || [llength [$port_net getBTerms]] > 1} {
    $output disconnect
    set port_net [odb::dbNet_create $db_block "[$output getName]_scan"]
    $output connect $port_net
  }
  set buffer [odb::dbInst_create $db_block [[ord::get_db] findMaster [lindex $kit(hold_buffers) 0]] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[$db_block findInst [lindex $members end]] getLocation]
  $buffer setPlacementStatus PLACED

  set clock [expr {$chain == 0 ? $first_clock : [join $other_clocks]}]
  puts $report "$chain\t$clock\t[llength $members]\t[lindex $members 0]\t[lindex $members end]"
}
close $report
global_connect
puts "scan: [llength $chains] chains stitched, [dict size $domains] registers"
