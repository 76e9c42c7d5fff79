source flow/settings.tcl

set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "3_place"}]
read_checkpoint $checkpoint
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set problems {}
set notes {}

proc fail {message} {
  lappend ::problems $message
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc clip {box limit} {
  lassign $box x0 y0 x1 y1
  lassign $limit lx0 ly0 lx1 ly1
  return [list [expr {max($x0, $lx0)}] [expr {max($y0, $ly0)}] [expr {min($x1, $lx1)}] [expr {min($y1, $ly1)}]]
}

# OUTLINE
set core_box [corners $core]
set width [um [$core dx]]
set height [um [$core dy]]
set aspect [expr {$width / $height}]
if {abs($aspect / $core_aspect - 1.0) > 0.01} {
  fail [format "core is %.1f x %.1f um, aspect %.3f instead of %.3f" $width $height $aspect $core_aspect]
}
foreach {name found frozen} [list "core width" $width $::core_width "core height" $height $::core_height \
    "die width" [um [$die dx]] $::die_width "die height" [um [$die dy]] $::die_height] {
  if {abs($found - $frozen) > 0.005} {
    fail [format "%s %.2f um differs from the %.2f um fixed at RTL freeze" $name $found $frozen]
  }
}
foreach {name margin} [list west [expr {[$core xMin] - [$die xMin]}] south [expr {[$core yMin] - [$die yMin]}] \
    east [expr {[$die xMax] - [$core xMax]}] north [expr {[$die yMax] - [$core yMax]}]] {
  if {[um $margin] < $core_margin || [um $margin] > $core_margin + 4.0} {
    fail [format "%s margin from core to die is %.2f um, not %.1f um" $name [um $margin] $core_margin]
  }
}
lappend notes [format "core %.2f x %.2f um, die %.2f x %.2f um" $width $height [um [$die dx]] [um [$die dy]]]

# UTILIZATION
# The outline was sized at RTL freeze for the synthesized cells with scan flops plus the
# macros. The placed design adds the port, tie and repair buffers on top.
set core_area [expr {$width * $height}]
set recorded {}
foreach name {flow_scan_cell_area flow_macro_area} {
  set property [odb::dbDoubleProperty_find $block $name]
  if {$property eq "NULL"} {
    fail "the floorplan did not record $name"
  } else {
    lappend recorded [$property getValue]
  }
}
set cell_area 0.0
set macro_area 0.0
set scan 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^sg13g2_sdf} [$master getName]]} {
    incr scan
  } elseif {[regexp {^sg13g2_df} [$master getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $recorded] == 2} {
  lassign $recorded recorded_cells recorded_macros
  set outline [expr {($recorded_cells + $recorded_macros) / $core_area}]
  if {abs($recorded_macros - $macro_area) > 1.0} {
    fail [format "macro area %.0f um2 differs from the %.0f um2 the outline was sized for" $macro_area $recorded_macros]
  }
  lappend notes [format "utilization of this netlist %.2f%% against %.0f%% at sizing (cells with scan flops %.0f um2, macros %.0f um2)" \
    [expr {100 * $outline}] [expr {100 * $sizing_utilization}] $recorded_cells $recorded_macros]
}
set placed [expr {($cell_area + $macro_area) / $core_area}]
lappend notes [format "placed utilization %.2f%% (cells %.0f um2)" [expr {100 * $placed}] $cell_area]
if {$placed > $sizing_utilization + 0.10} {
  fail [format "placed utilization %.2f%% is more than 10 points over the outline's" [expr {100 * $placed}]]
}

# SCAN
if {!$scan} {
  fail "no scan flops"
}
if {[llength $plain]} {
  fail "[llength $plain] flops are not scan flops, [lindex $plain 0] first"
}
lappend notes "$scan scan flops"

# MACROS
set macros [macro_insts]
if {[llength $macros] != 10} {
  fail "[llength $macros] macros instead of 10"
}
foreach problem [macro_problems] {
  fail $problem
}

# The pin edge is the long edge that carries every signal pin in the LEF.
proc pin_edge {master} {
  set low 0
  set high 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] == 0} { incr low } elseif {[$box yMax] == [$master getHeight]} { incr high }
      }
    }
  }
  return [expr {$low && !$high ? "bottom" : ($high && !$low ? "top" : "mixed")}]
}

set reach [expr {round((2 * $macro_halo + 20.0) * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [corners [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set edge [pin_edge [$inst getMaster]]
  if {$edge eq "mixed"} {
    fail "$name has signal pins on both long edges"
    continue
  }
  set flipped [expr {[$inst getOrient] eq "MX"}]
  set facing [expr {($edge eq "bottom") != $flipped ? "south" : "north"}]
  set front [expr {$facing eq "south" ? [list $x0 [expr {$y0 - $reach}] $x1 $y0] : [list $x0 $y1 $x1 [expr {$y1 + $reach}]]}]
  if {![covers $core_box $front]} {
    fail "$name faces its pins $facing, out of the core"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $front [corners [$other getBBox]]]} {
      fail "$name faces its pins $facing into [$other getName]"
    }
  }
  lappend notes [format "%-22s %-3s pins %s  at %.2f %.2f" $name [$inst getOrient] $facing [um $x0] [um $y0]]
}

# HALOS
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [corners [$blockage getBBox]]
  } else {
    lappend hard [corners [$blockage getBBox]]
  }
}
foreach inst $macros {
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  set ring [clip [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]] $core_box]
  set found 0
  foreach box $hard {
    if {[covers $box $ring]} { set found 1 }
  }
  if {!$found} {
    fail "[$inst getName] has no $macro_halo um placement blockage"
  }
  set halo_box($inst) $ring
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [corners [$inst getBBox]]
  foreach macro $macros {
    if {[overlaps $box $halo_box($macro)]} {
      if {!$intruders} { fail "[$inst getName] lies in the halo of [$macro getName]" }
      incr intruders
    }
  }
}
if {$intruders > 1} {
  fail "$intruders cells in all lie in macro halos"
}

# Narrow strips between two facing halos must carry a soft blockage.
set limit [expr {round($narrow_gap * $dbu)}]
foreach a $macros {
  foreach b $macros {
    if {$a eq $b} continue
    lassign [corners [$a getBBox]] ax0 ay0 ax1 ay1
    lassign [corners [$b getBBox]] bx0 by0 bx1 by1
    set strips {}
    set gap [expr {$bx0 - $ax1 - 2 * $halo}]
    if {min($ay1, $by1) > max($ay0, $by0) && $gap > 0 && $gap < $limit} {
      lappend strips [list [expr {$ax1 + $halo}] [expr {max($ay0, $by0)}] [expr {$bx0 - $halo}] [expr {min($ay1, $by1)}]]
    }
    set gap [expr {$by0 - $ay1 - 2 * $halo}]
    if {min($ax1, $bx1) > max($ax0, $bx0) && $gap > 0 && $gap < $limit} {
      lappend strips [list [expr {max($ax0, $bx0)}] [expr {$ay1 + $halo}] [expr {min($ax1, $bx1)}] [expr {$by0 - $halo}]]
    }
    foreach strip $strips {
      set found 0
      foreach box $soft {
        if {[covers $box $strip]} { set found 1 }
      }
      if {!$found} {
        fail "the narrow strip between [$a getName] and [$b getName] has no soft blockage"
      }
    }
  }
}
lappend notes "[llength $hard] hard and [llength $soft] soft placement blockages"

# PINS
set west_ports {chan_clk chan_rst_n frame_strobe smp_valid smp_ready smp_i* smp_q*}
set east_ports {llr_valid llr_last llr_ready llr_data*}
set south_ports {clk rst_n reg_req reg_we reg_ack reg_addr* reg_wdata* reg_rdata* scan_en scan_mode scan_in* scan_out*}
proc side_of {name} {
  foreach side {west east south} {
    foreach pattern [set ::${side}_ports] {
      if {[string match $pattern $name]} { return $side }
    }
  }
  return none
}
# The clock corner ends at the first macro that stands within 220 um of the south edge.
set south_reach [expr {[$core yMin] + round(220.0 * $dbu)}]
set west_bank [$core xMax]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] < $south_reach} { set west_bank [expr {min($west_bank, [$box xMin])}] }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [side_of $name]
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    fail "port $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  switch $side {
    west {
      set ok [expr {[$box xMin] == [$die xMin] && $layer eq $pin_layer_horizontal}]
    }
    east {
      set ok [expr {[$box xMax] == [$die xMax] && $layer eq $pin_layer_horizontal}]
    }
    south {
      set ok [expr {[$box yMin] == [$die yMin] && $layer eq $pin_layer_vertical}]
    }
    default {
      set ok 0
    }
  }
  if {!$ok} {
    fail [format "port %s at %.2f %.2f on %s is not on the %s edge on the right layer" $name [um [$box xMin]] [um [$box yMin]] $layer $side]
  }
  if {$name in {clk rst_n} && [$box xMax] > $west_bank} {
    fail [format "port %s at x %.2f um is not in the southwest corner, west of %.2f um" $name [um [$box xMin]] [um $west_bank]]
  }
}

# LAYERS
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] low high
  set low_level [[$tech findLayer $low] getRoutingLevel]
  set high_level [[$tech findLayer $high] getRoutingLevel]
  if {$low_level < [[$tech findLayer Metal1] getRoutingLevel] || $high_level != [[$tech findLayer Metal5] getRoutingLevel]} {
    fail "$kind routing layers $range are not within Metal1 to Metal5 with Metal5 on top"
  }
}
set top_level [$block getMaxRoutingLayer]
if {$top_level > 0 && $top_level != [[$tech findLayer Metal5] getRoutingLevel]} {
  fail "the design's top routing layer is level $top_level, not Metal5"
}
foreach layer $track_layers {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$grid eq "NULL"} {
    fail "no tracks on $layer"
    continue
  }
  set direction [[$tech findLayer $layer] getDirection]
  set pitch [expr {$direction eq "HORIZONTAL" ? [lindex [$grid getGridPatternY 0] 2] : [lindex [$grid getGridPatternX 0] 2]}]
  set wanted [expr {round(($direction eq "HORIZONTAL" ? $track_pitch_y : $track_pitch_x) * $dbu)}]
  if {$pitch != $wanted} {
    fail "$layer tracks have a pitch of [um $pitch] um, not [um $wanted] um"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        fail "[$net getName] has a wire on TopMetal2"
        break
      }
    }
  }
}

# REPORT
file mkdir $report_dir
set report [open $report_dir/check_floorplan.rpt w]
puts $report "check_floorplan on $checkpoint"
foreach note $notes {
  puts $report "  $note"
}
if {[llength $problems]} {
  puts $report "FAILED, [llength $problems] problems:"
  foreach problem $problems {
    puts $report "  $problem"
  }
} else {
  puts $report "PASSED"
}
close $report
puts [read [open $report_dir/check_floorplan.rpt]]
if {[llength $problems]} {
  exit 1
}
