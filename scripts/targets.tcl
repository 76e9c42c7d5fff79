source flow/settings.tcl

set out_dir          [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/checks/targets"}]
set planned_util     $sizing_utilization
set aspect_tolerance 0.01
set turnaround_limit 9
set symbol_required  30000
set symbol_available 33000
set entry_width      170.0
set entry_height     220.0
set front_depth      100.0
set problems {}
set lines {}

proc fail {message} {
  lappend ::problems $message
}

proc note {line} {
  lappend ::lines $line
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}]
}

proc box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc section {title} {
  note ""
  note $title
}

# FIGURE lines of a log: the value of the first one named, or an empty string.
proc figure {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {[regexp -line "^FIGURE $name (\[0-9\]+)\\s*$" $text -> value]} {
    return $value
  }
  return ""
}

proc check_outline {} {
  global block dbu core die aspect_tolerance core_aspect core_margin
  section "OUTLINE"
  set width [um [$core dx]]
  set height [um [$core dy]]
  set aspect [expr {$width / $height}]
  set die_aspect [expr {double([$die dx]) / [$die dy]}]
  note [format "  core %.2f x %.2f um, aspect %.4f; die %.2f x %.2f um, aspect %.4f" $width $height $aspect \
    [um [$die dx]] [um [$die dy]] $die_aspect]
  if {abs($aspect / 1.5 - 1.0) > $aspect_tolerance} {
    fail [format "core aspect %.4f is not 3:2" $aspect]
  }
  # 3:2 to within one site across or one row up.
  set site_width 0.48
  set row_height 3.78
  if {abs($width - 1.5 * $height) > $site_width && abs($height - $width / 1.5) > $row_height} {
    fail [format "core %.2f x %.2f um is more than a site or a row off 3:2" $width $height]
  }
  foreach {name found frozen} [list "core width" $width $::core_width "core height" $height $::core_height \
      "die width" [um [$die dx]] $::die_width "die height" [um [$die dy]] $::die_height] {
    if {abs($found - $frozen) > 0.005} {
      fail [format "%s %.2f um differs from the %.2f um fixed at RTL freeze" $name $found $frozen]
    }
  }
  # The 20 um margins keep the die itself about 1% off 3:2.
  if {abs($die_aspect / 1.5 - 1.0) > 2 * $aspect_tolerance} {
    fail [format "die aspect %.4f is not 3:2" $die_aspect]
  }
  foreach {side margin} [list west [expr {[$core xMin] - [$die xMin]}] south [expr {[$core yMin] - [$die yMin]}] \
      east [expr {[$die xMax] - [$core xMax]}] north [expr {[$die yMax] - [$core yMax]}]] {
    note [format "  %-5s margin %.2f um" $side [um $margin]]
    if {[um $margin] < 20.0 || [um $margin] > 24.0} {
      fail [format "%s margin from core to die is %.2f um, not 20 um" $side [um $margin]]
    }
  }
}

proc check_utilization {} {
  global block core planned_util
  section "UTILIZATION"
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set final [expr {($cells + $macros) / $core_area}]
  note [format "  final   %.2f%% against %.0f%% at sizing (cells %.0f um2, macros %.0f um2, core %.0f um2; fill and decap left out)" \
    [expr {100 * $final}] [expr {100 * $planned_util}] $cells $macros $core_area]
  set recorded {}
  foreach name {flow_scan_cell_area flow_macro_area} {
    set property [odb::dbDoubleProperty_find $block $name]
    if {$property eq "NULL"} {
      fail "the database has no $name, so the outline's utilization cannot be measured"
      return
    }
    lappend recorded [$property getValue]
  }
  lassign $recorded sized_cells sized_macros
  set sized [expr {($sized_cells + $sized_macros) / $core_area}]
  note [format "  netlist %.2f%% against %.0f%% at sizing (cells after scan replacement %.0f um2, macros %.0f um2)" \
    [expr {100 * $sized}] [expr {100 * $planned_util}] $sized_cells $sized_macros]
  if {abs($sized_macros - $macros) > 1.0} {
    fail [format "macro area %.0f um2 differs from the %.0f um2 the outline was sized for" $macros $sized_macros]
  }
}

proc port_side {name} {
  foreach {side patterns} {
    west {chan_clk chan_rst_n frame_strobe smp_valid smp_ready smp_i* smp_q*}
    east {llr_valid llr_last llr_ready llr_data*}
    south {clk rst_n reg_req reg_we reg_ack reg_addr* reg_wdata* reg_rdata* scan_en scan_mode scan_in* scan_out*}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $side }
    }
  }
  return none
}

proc check_pins {} {
  global block core die dbu entry_width entry_height
  section "PINS"
  set count(west) 0
  set count(east) 0
  set count(south) 0
  set count(north) 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted [port_side $name]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      fail "port $name has no pin"
      continue
    }
    lassign [box [lindex [[lindex $pins 0] getBoxes] 0]] x0 y0 x1 y1
    set side none
    if {$x0 == [$die xMin]} { set side west }
    if {$x1 == [$die xMax]} { set side east }
    if {$y0 == [$die yMin]} { set side south }
    if {$y1 == [$die yMax]} { set side north }
    if {$side ne "none"} { incr count($side) }
    if {$wanted eq "none" || $side ne $wanted} {
      fail [format "port %s at %.2f %.2f um is on the %s edge, not the %s edge" $name [um $x0] [um $y0] $side $wanted]
    }
    if {$name in {clk rst_n}} {
      set offset [um [expr {($x0 + $x1) / 2 - [$core xMin]}]]
      note [format "  %-6s at x %.2f um from the core's west edge" $name $offset]
      if {$offset > $entry_width} {
        fail [format "port %s is %.2f um east of the core corner, outside the southwest entry (%.0f um)" $name $offset $entry_width]
      }
    }
  }
  note "  pins on the west $count(west), east $count(east), south $count(south), north $count(north)"

  # The first cells on the clk port net sit in the southwest entry channel.
  set entry [list [$core xMin] [$core yMin] [expr {[$core xMin] + round($entry_width * $dbu)}] \
    [expr {[$core yMin] + round($entry_height * $dbu)}]]
  set net [[$block findBTerm clk] getNet]
  set loads [$net getITerms]
  if {![llength $loads]} {
    fail "the clk port drives nothing"
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    note [format "  clk enters %s (%s) at %.2f %.2f um in the core" [$inst getName] [[$inst getMaster] getName] \
      [um [expr {$x - [$core xMin]}]] [um [expr {$y - [$core yMin]}]]]
    if {![inside $entry [box [$inst getBBox]]]} {
      fail [format "clk enters at %s, outside the southwest entry channel (%.0f x %.0f um)" [$inst getName] $entry_width $entry_height]
    }
  }
}

# Signal pins of a macro lie along its bottom or top edge in the LEF.
proc pin_edge {master} {
  set low 0
  set high 0
  set layers {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape yMin] == 0} { incr low } elseif {[$shape yMax] == [$master getHeight]} { incr high }
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $layers} { lappend layers $layer }
      }
    }
  }
  return [list [expr {$low && !$high ? "bottom" : ($high && !$low ? "top" : "mixed")}] $layers]
}

proc check_macros {} {
  global block core dbu front_depth
  section "MACROS"
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  if {[llength $macros] != 10} {
    fail "[llength $macros] macros instead of 10"
  }
  set depth [expr {round($front_depth * $dbu)}]
  foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    lassign [pin_edge [$inst getMaster]] edge layers
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    if {$orient ni {R0 MX}} {
      fail "$name is in $orient, not R0 or MX"
    }
    if {$edge eq "mixed" || $orient ni {R0 MX}} {
      note [format "  %-22s %-4s pin edge %s" $name $orient $edge]
      if {$edge eq "mixed"} { fail "$name has signal pins on both long edges" }
      continue
    }
    if {$layers ne "Metal2"} {
      fail "$name has signal pins on [join $layers {, }], not Metal2 alone"
    }
    set facing [expr {($edge eq "bottom") == ($orient eq "R0") ? "south" : "north"}]
    if {$facing eq "south"} {
      set front [list $x0 [expr {$y0 - $depth}] $x1 $y0]
    } else {
      set front [list $x0 $y1 $x1 [expr {$y1 + $depth}]]
    }
    set blocked {}
    if {![inside [box $core] $front]} {
      lappend blocked "the core edge"
    }
    foreach other $macros {
      if {$other ne $inst && [overlaps $front [box [$other getBBox]]]} {
        lappend blocked [$other getName]
      }
    }
    note [format "  %-22s %-3s pins on %s facing %s%s" $name $orient [join $layers {, }] $facing \
      [expr {[llength $blocked] ? ", blocked by [join $blocked {, }]" : ", open channel"}]]
    if {[llength $blocked]} {
      fail "$name faces its pins $facing into [join $blocked {, }] within [format %.0f $front_depth] um"
    }
  }
}

proc check_wires {} {
  global block tech
  section "ROUTING LAYERS"
  set top_level [[$tech findLayer Metal5] getRoutingLevel]
  set wired 0
  set high {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired
    $decoder begin $wire
    set worst ""
    while {1} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} break
      set layer ""
      if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT \
          || $op == $::odb::dbWireDecoder_VWIRE} {
        set layer [$decoder getLayer]
      } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$op == $::odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
      }
      if {$layer ne "" && $layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        set worst [$layer getName]
      }
    }
    if {$worst ne ""} {
      lappend high "[$net getName] ($worst)"
    }
  }
  note "  $wired routed signal and clock nets, [llength $high] with wiring above Metal5"
  if {!$wired} {
    fail "no signal net is routed, so the layer rule cannot be checked"
  }
  if {[llength $high]} {
    fail "[llength $high] nets are wired above Metal5, [lindex $high 0] first"
  }
}

proc check_cycles {} {
  global turnaround_limit symbol_required symbol_available out_dir
  section "CYCLES"
  if {[catch {exec scripts/targets_turnaround.sh rtl $out_dir/turnaround 2>@1} output]} {
    fail "turnaround measurement failed: [lindex [split [string trim $output] \n] end]"
  } elseif {![regexp -line {^FIGURE turnaround_cycles ([0-9]+)$} $output -> turnaround]} {
    fail "the turnaround measurement printed no figure"
  } else {
    regexp -line {^TURNAROUND (.*)$} $output -> detail
    note "  turnaround $turnaround cycles against $turnaround_limit ($detail)"
    if {$turnaround > $turnaround_limit} {
      fail "turnaround of $turnaround cycles is over $turnaround_limit"
    }
  }

  if {![info exists ::env(BENCH_LOG)] || $::env(BENCH_LOG) eq ""} {
    fail "no bench log given (BENCH_LOG)"
    return
  }
  set log $::env(BENCH_LOG)
  if {![file readable $log]} {
    fail "bench log $log cannot be read"
    return
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {[regexp -line {^BENCH FAIL.*$} $text failure]} {
    fail "bench log $log reports a failure: $failure"
  }
  set symbol [figure $log symbol_cycles]
  if {$symbol eq ""} {
    fail "bench log $log has no FIGURE symbol_cycles line"
    return
  }
  note "  symbol time $symbol cycles against $symbol_required required and $symbol_available available ($log)"
  if {$symbol > $symbol_required} {
    fail "symbol time of $symbol cycles is over $symbol_required"
  }
}

# Each accumulator bit must close in one cycle: its D cone starts at flops only, among
# them its own Q, and the path from its Q back to its D is timed in a single period.
proc check_accumulators {} {
  global block clock_period
  section "ONE-CYCLE ACCUMULATORS"
  set pattern {^(u_lane0|g_lane1\.u_lane1)/(accumulator_re|accumulator_im|u_regen_nco\.phase|u_derotate_nco\.phase)\\\[([0-9]+)\\\]\$}
  set groups {}
  foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]] && [regexp $pattern [$inst getName] -> lane register bit]} {
      dict lappend groups "$lane/$register" $inst
    }
  }
  foreach lane {u_lane0 g_lane1.u_lane1} {
    foreach {register width} {accumulator_re 28 accumulator_im 28 u_regen_nco.phase 24 u_derotate_nco.phase 24} {
      set key "$lane/$register"
      set found [expr {[dict exists $groups $key] ? [llength [dict get $groups $key]] : 0}]
      if {$found != $width} {
        fail "$key has $found register bits, $width expected"
      }
    }
  }
  set bad 0
  dict for {key insts} $groups {
    set sources {}
    set worst_required 0.0
    foreach inst $insts {
      set name [$inst getName]
      set sta_name [string map {\\ {}} $name]
      set d_pin [get_pins -quiet "$sta_name/D"]
      set clock_pin [get_pins -quiet "$sta_name/CLK"]
      if {![llength $d_pin] || ![llength $clock_pin]} {
        fail "$sta_name has no D or CLK pin"
        incr bad
        continue
      }
      set own 0
      foreach start [get_fanin -to $d_pin -flat -startpoints_only] {
        set start_name [get_full_name $start]
        if {$start_name eq "$sta_name/CLK"} { set own 1 }
        set kind "port or macro $start_name"
        if {[regexp {/CLK$} $start_name]} {
          set cell [get_property [get_cells -of_objects $start] ref_name]
          if {[regexp {^sg13g2_s?df} $cell]} { set kind flop }
        }
        if {$kind ne "flop"} {
          fail "$sta_name/D is fed from $kind"
          incr bad
        }
        if {$start_name ni $sources} { lappend sources $start_name }
      }
      if {!$own} {
        fail "$sta_name/D is not fed from its own Q"
        incr bad
      }
      set ends [find_timing_paths -from $clock_pin -to $d_pin -path_delay max]
      if {![llength $ends]} {
        fail "no timed path from $sta_name back to itself"
        incr bad
        continue
      }
      set end [lindex $ends 0]
      if {[$end is_unconstrained] || [$end is_path_delay] || ![$end is_check]} {
        fail "the path from $sta_name back to itself is not a plain setup check"
        incr bad
        continue
      }
      set required [expr {([$end data_required_time] - [$end target_clk_delay]) * 1e9}]
      if {$required > $worst_required} { set worst_required $required }
      if {$required > $clock_period + 0.05 || $required <= 0.0} {
        fail [format "%s is checked against %.3f ns, not one %.3f ns cycle" $sta_name $required $clock_period]
        incr bad
      }
    }
    note [format "  %-32s %2d bits, %3d flops in the D cones, latest required %.3f ns" $key [llength $insts] \
      [llength $sources] $worst_required]
  }
}

# The cancellation gate of ECO 1 compares each pass's user power with the strongest
# power of the iteration. Both are held in u_seq for the STRONGEST and PASS registers, so
# the change adds no flops of its own there. A synthesis that drops them fails here.
proc check_eco_inputs {} {
  global flow_dir block
  section "ECO 1 INPUTS"
  set netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "$flow_dir/1_synth.v"}]
  if {![file readable $netlist]} {
    fail "synthesized netlist $netlist cannot be read"
    return
  }
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  set module_start [string first "module \\ulr_seq" $text]
  if {$module_start < 0} {
    fail "no ulr_seq module in $netlist"
    return
  }
  set module_end [string first "endmodule" $text $module_start]
  set seq [string range $text $module_start $module_end]
  set placed {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_seq/([a-z_]+\[[0-9]+\])\$_[A-Z0-9_]*DFF} $name -> register]} {
      dict set placed $register 1
    }
  }
  set missing {}
  set found 0
  foreach {register width} {strongest_power 12 strongest_user 6 pass_power 12 res_user 6} {
    for {set bit 0} {$bit < $width} {incr bit} {
      if {![regexp "\\\\$register\\\[$bit\\\]\\\$_\[A-Z0-9_\]*DFF" $seq]} {
        lappend missing "$register\[$bit\]"
      } elseif {![dict exists $placed "$register\[$bit\]"]} {
        lappend missing "$register\[$bit\] (final database)"
      } else {
        incr found
      }
    }
  }
  note "  $found of 36 u_seq flops of STRONGEST and PASS in $netlist and in the final database"
  if {[llength $missing]} {
    fail "[llength $missing] flops that ECO 1 reads are missing: [lrange $missing 0 3]"
  }
}

proc measure {} {
  global block tech dbu core die flow_dir tech_lef stdcell_lef sram_dir macro_cells platform_dir
  set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$flow_dir/6_final.odb"}]
  if {![file exists $database]} {
    fail "no final database $database"
    return
  }
  note "database $database"
  set_thread_count 3
  read_lef $tech_lef
  read_lef $stdcell_lef
  foreach cell $macro_cells {
    read_lef $sram_dir/lef/$cell.lef
  }
  foreach lib [corner_libs slow] {
    read_liberty $lib
  }
  read_db $database
  read_sdc constraints/ulr_rx.func.sdc
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]

  foreach step {check_outline check_utilization check_pins check_macros check_wires check_eco_inputs check_accumulators check_cycles} {
    if {[catch {$step} message]} {
      fail "$step crashed: $message"
    }
  }
}

if {[catch {measure} message]} {
  fail "crash: $message"
}
if {[llength $problems]} {
  set verdict "targets: FAIL [lindex $problems 0][expr {[llength $problems] > 1 ? " (and [expr {[llength $problems] - 1}] more)" : ""}]"
} else {
  set verdict "targets: PASS outline, pins, macros, layers, cycles and accumulators on target"
}
file mkdir $out_dir
set report [open $out_dir/report.txt w]
puts $report $verdict
foreach line $lines {
  puts $report $line
}
if {[llength $problems]} {
  puts $report ""
  foreach problem $problems {
    puts $report "problem  $problem"
  }
}
close $report
puts [read [open $out_dir/report.txt]]
exit [expr {[llength $problems] ? 1 : 0}]
