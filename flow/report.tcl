# Stage reports: timing at the slow corner, area, Vt mix

if {![info exists stage]} {
  set stage place
}

set reports $build/reports
set db_block [ord::get_db_block]

# Timing
# Setup figures are the worst over both corners, which the slow one sets.
report_checks -path_delay max -scenes slow -format end -group_path_count 1 > $reports/${stage}_setup.txt
report_worst_slack -max >> $reports/${stage}_setup.txt
report_tns -max >> $reports/${stage}_setup.txt
report_worst_slack -min >> $reports/${stage}_setup.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_worst_paths.txt

# Area and utilisation
set core [$db_block getCoreArea]
set core_um2 [expr {[$core dx] * [$core dy] / pow([$db_block getDbUnitsPerMicron], 2)}]
set counts [dict create]
set areas [dict create]
set macro_um2 0.0
set cell_um2 0.0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / pow([$db_block getDbUnitsPerMicron], 2)}]
  if {[$master isBlock]} {
    set macro_um2 [expr {$macro_um2 + $area}]
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    set flavour physical
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
    set flavour [dict get {L LVT SL SLVT R RVT} $suffix]
    set cell_um2 [expr {$cell_um2 + $area}]
  } else {
    set flavour other
  }
  dict incr counts $flavour
  if {![dict exists $areas $flavour]} {
    dict set areas $flavour 0.0
  }
  dict set areas $flavour [expr {[dict get $areas $flavour] + $area}]
}
foreach flavour {LVT SLVT RVT} {
  dict incr counts $flavour 0
  if {![dict exists $areas $flavour]} {
    dict set areas $flavour 0.0
  }
}
set logic_cells [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts RVT]}]
set handle [open $reports/${stage}_area.txt w]
puts $handle [format "core_area_um2 %.1f" $core_um2]
puts $handle [format "macro_area_um2 %.1f" $macro_um2]
puts $handle [format "cell_area_um2 %.1f" $cell_um2]
puts $handle [format "utilisation %.3f" [expr {($cell_um2 + $macro_um2) / $core_um2}]]
puts $handle "\nflavour\tcells\tshare\tarea_um2"
foreach flavour [lsort [dict keys $counts]] {
  set share [expr {$flavour in {LVT SLVT RVT} ? double([dict get $counts $flavour]) / $logic_cells : 0}]
  puts $handle [format "%s\t%d\t%.3f\t%.1f" $flavour [dict get $counts $flavour] $share [dict get $areas $flavour]]
}
close $handle

# Vt rule
dict for {flavour limit} $kit(vt_rule,max_share) {
  set share [expr {double([dict get $counts $flavour]) / $logic_cells}]
  if {$share > $limit} {
    fail [format "%s is %.1f%% of the cells, the kit allows %.0f%%" $flavour [expr {100 * $share}] [expr {100 * $limit}]]
  }
}
