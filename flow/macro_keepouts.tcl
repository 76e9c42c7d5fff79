# LEGALITY
set problems [macro_problems]
if {[llength $problems]} {
  stop "illegal macro placement:\n[join $problems \n]"
}

# HALOS
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set blockage [odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
}

# NARROW GAPS
# A strip between two halos that is narrower than narrow_gap gets a soft blockage, so
# that only buffers go there and the channel mouths stay free for wires.
set insts [macro_insts]
set halo [expr {round($macro_halo * $dbu)}]
set limit [expr {round($narrow_gap * $dbu)}]
for {set i 0} {$i < [llength $insts]} {incr i} {
  for {set j 0} {$j < [llength $insts]} {incr j} {
    if {$i == $j} continue
    set a [[lindex $insts $i] getBBox]
    set b [[lindex $insts $j] getBBox]
    set low_y [expr {max([$a yMin], [$b yMin])}]
    set high_y [expr {min([$a yMax], [$b yMax])}]
    set gap [expr {[$b xMin] - [$a xMax] - 2 * $halo}]
    if {$high_y > $low_y && $gap > 0 && $gap < $limit} {
      set strip [odb::dbBlockage_create $block [expr {[$a xMax] + $halo}] $low_y [expr {[$b xMin] - $halo}] $high_y]
      $strip setSoft
    }
    set low_x [expr {max([$a xMin], [$b xMin])}]
    set high_x [expr {min([$a xMax], [$b xMax])}]
    set gap [expr {[$b yMin] - [$a yMax] - 2 * $halo}]
    if {$high_x > $low_x && $gap > 0 && $gap < $limit} {
      set strip [odb::dbBlockage_create $block $low_x [expr {[$a yMax] + $halo}] $high_x [expr {[$b yMin] - $halo}]]
      $strip setSoft
    }
  }
}

# ROWS
# Rows stop at the macros' sides but keep clear of their pin and back edges. Rows across
# a narrow gap then reach both supplies' TopMetal1 stripes, and shorter stubs are dropped.
cut_rows -halo_width_x 0 -halo_width_y $macro_halo -row_min_width 80

set report [open $report_dir/macros.rpt w]
foreach inst [macro_insts] {
  set box [$inst getBBox]
  puts $report [format "%-28s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $report [format "%-28s %-4s %9.2f %9.2f %9.2f %9.2f" blockage [expr {[$blockage isSoft] ? "soft" : "hard"}] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $report
puts [read [open $report_dir/macros.rpt]]
