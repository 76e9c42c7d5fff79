source flow/settings.tcl

read_checkpoint 3_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# Each scan flop is traced from its clock pin back through gates and buffers to a port,
# counting inversions, so that a chain never mixes clocks or edges.
proc clock_source {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$inversions % 2 ? "fall" : "rise"}]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return {} }
    set master [[[$driver getInst] getMaster] getName]
    switch -regexp -- $master {
      {^sg13g2_slgcp_} { set iterm [[$driver getInst] findITerm CLK] }
      {^sg13g2_(buf|dlygate)} { set iterm [[$driver getInst] findITerm A] }
      {^sg13g2_inv_} { set iterm [[$driver getInst] findITerm A] ; incr inversions }
      default { return {} }
    }
  }
  return {}
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
  set source [clock_source [$inst findITerm CLK]]
  if {$source ni {{clk rise} {chan_clk rise}}} {
    stop "[$inst getName] is clocked by '$source', which no chain serves"
  }
  dict lappend flops [lindex $source 0] $inst
}
puts "scan flops: clk [llength [dict get $flops clk]], chan_clk [llength [dict get $flops chan_clk]]"

# SYNCHRONIZERS
# A synchronizer's first stage is followed in its chain by its own second stage, so its
# output feeds that stage alone and no chain ends on it.
set second_of {}
foreach inst [$block getInsts] {
  if {![regexp {sync[^/]*\.stage1\$} [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] != 1} {
    stop "synchronizer [$inst getName] has [llength $loads] second stages"
  }
  dict set second_of $inst [lindex $loads 0]
}

# ORDER
# Each flop is keyed by its 40 um horizontal strip and by its x, negated in odd strips.
# With scan_order "columns" the flops are sorted on that signed x first and on the strip
# after it: the odd strips' flops from east to west, then the even strips' from west to
# east, so that neighbours in a chain share an x whatever their y. The released layouts
# are built so; their macros lie in rows north and south of the band, and such hops stay
# inside it. With scan_order "strips" the sort is on the strip first, a serpentine of
# horizontal strips; the compact derivative's channels run east to west between macro
# columns, where a hop at one x from channel to channel must go round the macros.
# Either order is then cut into chains of equal length.
if {![info exists scan_order]} {
  set scan_order columns
}
if {$scan_order ni {columns strips}} {
  stop "scan_order is '$scan_order', not columns or strips"
}
set strip [expr {round(40.0 * $dbu)}]
proc serpentine {insts} {
  global strip second_of scan_order
  set followers [dict values $second_of]
  set keyed {}
  foreach inst $insts {
    if {$inst in $followers} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  if {$scan_order eq "columns"} {
    set sorted [lsort -integer -index 1 [lsort -integer -index 0 $keyed]]
  } else {
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  }
  set ordered {}
  foreach item $sorted {
    set inst [lindex $item 2]
    lappend ordered $inst
    if {[dict exists $second_of $inst]} { lappend ordered [dict get $second_of $inst] }
  }
  return $ordered
}

# A cut never falls between a first stage and its second stage.
proc cut {ordered count} {
  global second_of
  set chains {}
  set start 0
  set total [llength $ordered]
  for {set i 0} {$i < $count} {incr i} {
    set end [expr {($i + 1) * $total / $count - 1}]
    if {$end < $total - 1 && [dict exists $second_of [lindex $ordered $end]]} { incr end }
    lappend chains [lrange $ordered $start $end]
    set start [expr {$end + 1}]
  }
  return $chains
}

set chains [concat [cut [serpentine [dict get $flops clk]] 7] [cut [serpentine [dict get $flops chan_clk]] 1]]

# PORT CELLS
proc pin_location {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_cell {master_name name location} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  lassign $location x y
  $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}] \
    [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc distance {inst location} {
  lassign [$inst getLocation] x y
  lassign $location px py
  return [expr {abs($x - $px) + abs($y - $py)}]
}

# STITCHING
# The head of each chain is the end nearer to its scan_in pin.
set enable ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set enable [[[$iterm getInst] findITerm X] getNet]
}
if {$enable eq ""} {
  stop "scan_en has no port buffer"
}
set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s  %-50s %s" chain clock flops head tail]
set index 0
foreach chain $chains {
  set in_location [pin_location "scan_in\[$index\]"]
  if {[distance [lindex $chain end] $in_location] < [distance [lindex $chain 0] $in_location]} {
    set chain [lreverse $chain]
    # Reversal would put a second stage ahead of its first.
    foreach {first second} [dict get $second_of] {
      set a [lsearch -exact $chain $first]
      if {$a >= 0} { lset chain $a $second ; lset chain [expr {$a - 1}] $first }
    }
  }
  if {[dict exists $second_of [lindex $chain end]]} {
    stop "chain $index ends on the first stage [[lindex $chain end] getName]"
  }

  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set buffer [new_cell sg13g2_buf_2 "scan_in${index}_input" $in_location]
  [$buffer findITerm A] connect $in_net
  set net [odb::dbNet_create $block "scan_in${index}_buffered"]
  [$buffer findITerm X] connect $net
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
    $scan_data connect $net
    set scan_enable [$inst findITerm SCE]
    if {[$scan_enable getNet] ne "NULL"} { $scan_enable disconnect }
    $scan_enable connect $enable
    set net [[$inst findITerm Q] getNet]
  }

  # scan_out is tied low in the netlist: the tie goes and a buffer drives the port.
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      stop "scan_out\[$index\] is driven by [$tie getName], not a tie cell"
    }
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
  set buffer [new_cell sg13g2_buf_2 "scan_out${index}_output" [pin_location "scan_out\[$index\]"]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net

  set clock [expr {$index < 7 ? "clk" : "chan_clk"}]
  puts $report [format "%-6d %-9s %6d  %-50s %s" $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report
puts [read [open $report_dir/scan_chains.rpt]]

# REPAIR
# scan_en is under case analysis in both modes, which keeps repair_design off its net.
# For this repair it loses the case analysis and gets an arrival; the SDC is then read
# again.
read_constraints func
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock clk [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
read_constraints func

detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  stop "check_placement: $message"
}
global_connect
write_checkpoint 4_1_scan_stitch

# CHECK
set floating 0
foreach inst [$block getInsts] {
  foreach name {SCD SCE} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} { incr floating }
  }
}
if {$floating} {
  stop "$floating scan pins are still unconnected"
}
check_constraints func
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/scan_stitch_electrical.rpt
