source flow/settings.tcl

set insertion_limit 3.0
set skew_limit      0.6
set offset_low      0.25
set offset_high     0.45
set out_dir         [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/checks/clock_tree"}]
set problems {}
set lines {}

proc fail {message} {
  lappend ::problems $message
}

proc note {line} {
  lappend ::lines $line
}

proc finish {} {
  global problems lines out_dir
  if {[llength $problems]} {
    set verdict "clock_tree: FAIL [lindex $problems 0][expr {[llength $problems] > 1 ? " (and [expr {[llength $problems] - 1}] more)" : ""}]"
  } else {
    set verdict "clock_tree: PASS insertion, skew and SRAM clock offset within limits"
  }
  file mkdir $out_dir
  set report [open $out_dir/report.txt w]
  puts $report $verdict
  foreach line $lines {
    puts $report $line
  }
  foreach problem $problems {
    puts $report "problem  $problem"
  }
  close $report
  puts [read [open $out_dir/report.txt]]
  exit [expr {[llength $problems] ? 1 : 0}]
}

# Arrival at the pin as the late rise arrival, in ns.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no arrival at [get_full_name $pin] ('$value')"
  }
  return $value
}

proc measure {} {
  global platform_dir tech_lef stdcell_lef sram_dir macro_cells flow_dir
  global insertion_limit skew_limit offset_low offset_high

  # DATABASE
  if {[info exists ::env(DATABASE)]} {
    set database $::env(DATABASE)
  } else {
    # The latest stage from the clock tree on (4_2 and later) is taken.
    set database ""
    foreach file [lsort [glob -nocomplain $flow_dir/*.odb]] {
      if {[string compare [file tail $file] 4_2] >= 0} {
        set database $file
      }
    }
    if {$database eq ""} {
      fail "no clock-tree database in $flow_dir (4_2_cts.odb or later); give one as DATABASE"
      return
    }
  }
  if {![file exists $database]} {
    fail "$database does not exist"
    return
  }
  note "database $database"

  # SLOW CORNER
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
  source $platform_dir/setRC.tcl
  set ::clock_tree_built 1
  read_sdc constraints/ulr_rx.func.sdc

  # PARASITICS
  set block [ord::get_db_block]
  set routed 0
  set open 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] ne "NULL"} { incr routed } else { incr open }
  }
  if {$routed && $open} {
    fail "$open nets are unrouted beside $routed routed ones, so neither extraction nor estimation holds"
    return
  }
  if {$routed} {
    set rules $platform_dir/rcx_patterns.rules
    if {![file exists $rules]} {
      fail "the database is routed, but the extraction rules $rules are missing"
      return
    }
    # The extractor keeps its result to itself until it is read back as SPEF. The slow
    # corner takes the rules' 12% spread on capacitance, as the sign-off extraction does.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
    file mkdir $::out_dir
    write_spef $::out_dir/slow.spef
    read_spef $::out_dir/slow.spef
    note "parasitics extracted from the routing with capacitance x1.12, slow corner (slow_1p08V_125C), clocks propagated"
  } else {
    estimate_parasitics -placement
    note "parasitics estimated from placement, slow corner (slow_1p08V_125C), clocks propagated"
  }

  # CLOCK TREE PRESENT
  set clk_driven [llength [[[$block findBTerm clk] getNet] getITerms]]
  note "clk port net drives $clk_driven pins"
  if {$clk_driven > 16} {
    fail "the clk port drives $clk_driven pins directly: no clock tree"
  }

  # SINKS
  foreach clock {clk chan_clk} {
    set flops($clock) {}
    set macros($clock) {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_cells} {
        lappend macros($clock) $pin
      } else {
        lappend flops($clock) $pin
      }
    }
    if {![llength $flops($clock)]} {
      fail "no flop is clocked by $clock"
    }
  }
  set sram_pins 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[regexp {^[AB]_CLK$} $name]} { incr sram_pins }
    }
  }
  if {[llength $macros(clk)] != $sram_pins} {
    fail "$sram_pins SRAM clock pins, but clk reaches [llength $macros(clk)]"
  }
  if {[llength $macros(chan_clk)]} {
    fail "chan_clk reaches [llength $macros(chan_clk)] SRAM clock pins"
  }

  # FIGURES
  foreach clock {clk chan_clk} {
    set values {}
    foreach pin $flops($clock) {
      lappend values [list [arrival $pin] [get_full_name $pin]]
    }
    set values [lsort -real -index 0 $values]
    set earliest [lindex $values 0]
    set latest [lindex $values end]
    set sum 0.0
    foreach item $values {
      set sum [expr {$sum + [lindex $item 0]}]
    }
    set mean($clock) [expr {$sum / [llength $values]}]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set insertion [lindex $latest 0]
    set insertion_pin [lindex $latest 1]
    foreach pin $macros($clock) {
      set value [arrival $pin]
      if {$value > $insertion} {
        set insertion $value
        set insertion_pin [get_full_name $pin]
      }
    }
    note ""
    note [format "%-9s %5d flop clock pins, %2d SRAM clock pins" $clock [llength $values] [llength $macros($clock)]]
    note [format "  insertion delay  %6.3f ns  (limit %.1f)  at %s" $insertion $insertion_limit $insertion_pin]
    note [format "  flop skew        %6.3f ns  (limit %.1f)" $skew $skew_limit]
    note [format "  flop arrival     %6.3f ns earliest at %s" [lindex $earliest 0] [lindex $earliest 1]]
    note [format "                   %6.3f ns mean" $mean($clock)]
    note [format "                   %6.3f ns latest at %s" [lindex $latest 0] [lindex $latest 1]]
    if {$insertion > $insertion_limit} {
      fail [format "%s insertion delay %.3f ns at %s is over %.1f ns" $clock $insertion $insertion_pin $insertion_limit]
    }
    if {$skew > $skew_limit} {
      fail [format "%s flop skew %.3f ns is over %.1f ns" $clock $skew $skew_limit]
    }
  }

  # SRAM CLOCK OFFSET
  note ""
  note [format "SRAM clock offset, mean clk flop arrival %.3f ns minus the pin's (window %.2f to %.2f ns)" $mean(clk) $offset_low $offset_high]
  set named {}
  foreach pin $macros(clk) {
    lappend named [list [get_full_name $pin] $pin]
  }
  foreach item [lsort -dictionary -index 0 $named] {
    set pin [lindex $item 1]
    set value [arrival $pin]
    set offset [expr {$mean(clk) - $value}]
    set mark [expr {$offset < $offset_low || $offset > $offset_high ? "MISS" : "ok"}]
    note [format "  %-26s arrival %6.3f ns  offset %6.3f ns  %s" [get_full_name $pin] $value $offset $mark]
    if {$mark eq "MISS"} {
      fail [format "%s is clocked %.3f ns ahead of the mean flop, outside %.2f to %.2f ns" [get_full_name $pin] $offset $offset_low $offset_high]
    }
  }
}

if {[catch {measure} message]} {
  fail "crash: $message"
}
finish
