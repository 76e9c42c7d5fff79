# DESIGN
set design_name   ulr_rx
set flow_dir      [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set report_dir    $flow_dir/reports
set thread_count  [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set clock_period  8.333
set units {u_ingest u_lane0 u_lane1 u_lane_sum u_track u_combine u_demap u_seq u_regs}

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set stdcell_lef  $platform_dir/lef/sg13g2_stdcell.lef
set site         CoreSite
set macro_cells {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}

# CORNERS
# The SRAMs have no -40C view, so their -55C one stands in at the fast corner.
set corners {slow fast typ}
set stdcell_corner(slow) slow_1p08V_125C
set stdcell_corner(fast) fast_1p32V_m40C
set stdcell_corner(typ)  typ_1p20V_25C
set sram_corner(slow)    slow_1p08V_125C
set sram_corner(fast)    fast_1p32V_m55C
set sram_corner(typ)     typ_1p20V_25C

proc corner_libs {corner} {
  global stdcell_dir sram_dir macro_cells stdcell_corner sram_corner
  set libs [list $stdcell_dir/lib/sg13g2_stdcell_$stdcell_corner($corner).lib]
  foreach cell $macro_cells {
    lappend libs $sram_dir/lib/${cell}_$sram_corner($corner).lib
  }
  return $libs
}

# CELL USE
# Clock gates come only from the wrapper, dfrbp_2 and sighold as in the platform.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
# Delay cells are kept for hold repair, and scan flops for scan replacement.
set synth_dont_use_cells [concat $dont_use_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_sdf*}]
set tie_high {sg13g2_tiehi L_HI}
set tie_low  {sg13g2_tielo L_LO}
set scan_flops {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# FLOORPLAN
# The outline was fixed at RTL freeze (doc/specification.rst, floorplan), so a new
# netlist keeps the die. Margins are whole sites and rows.
set core_width       2534.40
set core_height      1689.66
set die_width        2574.72
set die_height       1735.02
set sizing_utilization 0.46
set core_aspect      1.5
set core_margin      20.0
set macro_halo       40.0
set narrow_gap       100.0
set pin_layer_vertical   Metal2
set pin_layer_horizontal Metal3
set signal_layers    Metal2-Metal5
set clock_layers     Metal2-Metal5
set track_layers     {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x    0.48
set track_pitch_y    0.42

# POWER
set rail_width       0.44
set metal5_width     1.2
set metal5_pitch     52.92
set metal5_free_min  0.80
set top_width        2.2
set top_pitch        75.6

# PLACEMENT
set place_density    0.60
set setup_target_ns  -0.42

# CLOCK TREE
set clock_root_buffer      sg13g2_buf_16
set clock_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size     8
set clock_cluster_diameter 60
set clock_buffer_distance  250
set clock_feed_distance    1000
set clock_max_wire         600
set sram_clock_buffer      sg13g2_buf_8
set sram_repeat_distance   800
set sram_pad_delay         0.11
set sram_clock_offset      0.35
set sram_clock_tolerance   0.07

# ROUTING
set route_adjustments {Metal2 0.3 Metal3 0.1 Metal4 0.1 Metal5 0.1}
set antenna_diode     sg13g2_antennanp
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# REPAIR
set setup_margin 0.05
set hold_margin  0.10

# OPENROAD HELPERS
proc read_libraries {} {
  global tech_lef stdcell_lef sram_dir macro_cells corners thread_count
  set_thread_count $thread_count
  read_lef $tech_lef
  read_lef $stdcell_lef
  foreach cell $macro_cells {
    read_lef $sram_dir/lef/$cell.lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_checkpoint {name} {
  global flow_dir dont_use_cells platform_dir
  read_libraries
  read_db $flow_dir/$name.odb
  set_dont_use $dont_use_cells
  source $platform_dir/setRC.tcl
}

proc write_checkpoint {name} {
  global flow_dir
  write_db $flow_dir/$name.odb.partial
  file rename -force $flow_dir/$name.odb.partial $flow_dir/$name.odb
}

proc find_macro {name} {
  set block [ord::get_db_block]
  foreach separator {. /} {
    set inst [$block findInst "$name${separator}u_macro"]
    if {$inst ne "NULL"} { return $inst }
  }
  stop "macro instance $name/u_macro not found"
}

proc stop {message} {
  puts stderr "Error: $message"
  exit 1
}

# SDC READING
# A pattern that matches nothing only warns in OpenSTA, so while the SDC is read those
# warnings stop the flow.
proc read_constraints {mode} {
  rename ::sta::sta_warn ::sta::flow_sta_warn
  proc ::sta::sta_warn {id message} {
    if {$id in {349 351 353 354 355 356 357 361 363 366}} {
      error "matches nothing: $message"
    }
    ::sta::flow_sta_warn $id $message
  }
  set sdc [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]/ulr_rx.$mode.sdc
  set failed [catch {source $sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::flow_sta_warn ::sta::sta_warn
  if {$failed} {
    stop "$sdc: $message"
  }
}

# Scan pins wait unconnected for the chains, so only they may stay unconstrained here.
proc check_constraints {mode} {
  global report_dir
  file mkdir $report_dir
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach name {SCD SCE} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} { incr floating }
    }
  }
  set file $report_dir/check_setup_$mode.rpt
  check_setup -verbose > $file
  set unstitched 0
  set problems {}
  set section ""
  foreach line [split [read [open $file]] "\n"] {
    if {[regexp {^Warning: (.*)} $line -> section]} {
      if {![string match "*unconstrained endpoints*" $section]} {
        lappend problems $section
      }
      continue
    }
    set name [string trim $line]
    if {$name eq "" || ![string match "*unconstrained endpoints*" $section]} continue
    if {[regexp {/SC[DE]$} $name]} {
      incr unstitched
    } else {
      lappend problems "unconstrained endpoint $name"
    }
  }
  if {$unstitched > $floating} {
    lappend problems "[expr {$unstitched - $floating}] scan pins with a net are unconstrained"
  }
  puts "check_setup, mode $mode: [llength $problems] problems, $unstitched unstitched scan pins"
  if {[llength $problems]} {
    stop "check_setup in mode $mode:\n[join [lrange $problems 0 20] \n]"
  }
}

# SHIFT PATHS
# scan_en is held by case analysis in both modes. Freed for repair, the scan
# multiplexers' shift paths are timed too and get their hold repair; scan_en itself is
# static and has no timed path.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0.0 -clock clk [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# REBUFFER CHAINS
# Names of the rebuffer cells in series chains of at least the given length.
proc rebuffer_chains {minimum} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    set chain [list $inst]
    set cell $inst
    while {1} {
      set loads {}
      foreach iterm [[[$cell findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
      }
      if {[llength $loads] != 1 || ![string match *rebuffer* [[lindex $loads 0] getName]]} break
      set cell [lindex $loads 0]
      lappend chain $cell
    }
    if {[llength $chain] >= $minimum} {
      foreach cell $chain { dict set names [$cell getName] 1 }
    }
  }
  return [dict keys $names]
}

# WORST SLACKS
proc report_worst_slacks {title file access} {
  set out [open $file $access]
  puts $out $title
  foreach corner {slow fast} {
    puts $out [format "  %-5s setup wns %8.3f  tns %10.3f  hold wns %8.3f  tns %10.3f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  close $out
}

# TIMING BY UNIT
proc unit_of_pin {name} {
  global units
  set head [lindex [split $name /] 0]
  set scope [lindex [split $head .] end]
  if {$scope in $units} { return $scope }
  if {[regexp {^(u_bank_\w+|u_grid\d|u_track_ram)[./]u_macro$} $head]} { return macros }
  if {[string first / $name] < 0} { return ports }
  return top
}

# Worst setup slack, failing endpoints and TNS for the endpoints of each unit, and the
# worst path into each unit. Path ends die with the next search, so pins are kept.
proc report_timing_by_unit {corner file} {
  global units
  set ends [find_timing_paths -path_delay max -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set groups [concat $units macros top ports]
  foreach group $groups {
    set count($group) 0
    set failing($group) 0
    set total($group) 0.0
  }
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    set slack [sta::time_sta_ui [$end slack]]
    set pin [$end pin]
    set group [unit_of_pin [get_full_name $pin]]
    incr count($group)
    if {$slack < 0} {
      incr failing($group)
      set total($group) [expr {$total($group) + $slack}]
    }
    if {![info exists worst($group)]} {
      set worst($group) $slack
      set worst_pin($group) $pin
      set start [[[$end path] start_path] pin]
      set start_group($group) [unit_of_pin [get_full_name $start]]
    }
  }
  set out [open $file w]
  puts $out "Setup at the $corner corner, endpoints grouped by unit"
  puts $out ""
  puts $out [format "%-12s %9s %9s %10s %10s  %s" unit endpoints failing "wns (ns)" "tns (ns)" "worst path from"]
  foreach group $groups {
    if {!$count($group)} continue
    puts $out [format "%-12s %9d %9d %10.3f %10.3f  %s" $group $count($group) $failing($group) $worst($group) $total($group) $start_group($group)]
  }
  close $out
  foreach group $groups {
    if {!$count($group)} continue
    set pin $worst_pin($group)
    report_checks -path_delay max -corner $corner -to $pin -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $file
  }
  puts [read [open $file]]
}

# MACRO LEGALITY
proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

proc macro_problems {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set insts [macro_insts]
  set problems {}
  foreach inst $insts {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} { lappend problems "$name is not placed" }
    if {[$inst getOrient] ni {R0 MX}} { lappend problems "$name is in [$inst getOrient], not R0 or MX" }
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$value % $grid} { lappend problems "$name is off the manufacturing grid" ; break }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
  }
  for {set i 0} {$i < [llength $insts]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $insts]} {incr j} {
      set a [[lindex $insts $i] getBBox]
      set b [[lindex $insts $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "[[lindex $insts $i] getName] overlaps [[lindex $insts $j] getName]"
      }
    }
  }
  return $problems
}

# DERIVATIVE LAYOUT
# A derivative reads its own figures after these, from the file that FLOW_OVERLAY
# names, so that the released layouts' settings stay as they were.
if {[info exists ::env(FLOW_OVERLAY)] && $::env(FLOW_OVERLAY) ne ""} {
  source $::env(FLOW_OVERLAY)
}
