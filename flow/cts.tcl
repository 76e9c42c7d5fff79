source flow/settings.tcl
source flow/clock_report.tcl

read_checkpoint 4_1_scan_stitch
read_constraints func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on its own macro tree at an arrival of its
# choosing. They leave the net now and get a branch of their own once the registers'
# tree is built.
set sram_pins {}
foreach inst [macro_insts] {
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict lappend sram_pins $inst [list [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# TREES
# The kit's Liberty limits every output to a fanout of 8, clock buffers included, so
# clusters hold at most 8 sinks. A buf_16 drives 250 um of clock wire with little more
# than its own delay, so buffers along the branches come no closer than that.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance

# FEED
# The clock pins sit at the southwest corner, far from most of the tree. Repeaters a
# fixed distance apart carry the clock along an L from the pin towards the roots that
# the tree builder placed, the first right beside the pin.
proc insert_feed {port} {
  global block dbu clock_feed_distance clock_root_buffer
  set net [[$block findBTerm $port] getNet]
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {max(([$box yMin] + [$box yMax]) / 2, [[$block getCoreArea] yMin] + 2 * $dbu)}]
  set x0 [expr {max($x0, [[$block getCoreArea] xMin] + 2 * $dbu)}]
  set sx 0
  set sy 0
  set loads 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    incr sx $x
    incr sy $y
    incr loads
  }
  set x1 [expr {$sx / $loads}]
  set y1 [expr {$sy / $loads}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$length < $clock_feed_distance * $dbu / 2} { return {} }
  set stages [expr {int(ceil(double($length) / ($clock_feed_distance * $dbu)))}]
  set feed {}
  for {set i 0} {$i < $stages} {incr i} {
    # Along the L: first north, then east or west.
    set along [expr {double($i) * $length / $stages}]
    set north [expr {abs($y1 - $y0)}]
    if {$along <= $north} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $north)}]
      set y $y1
    }
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer -location $location \
      -buffer_name ${port}_feed$i -net_name ${port}_feed${i}_net
    foreach inst [$block getInsts] {
      if {[string match ${port}_feed$i* [$inst getName]]} { set net [[$inst findITerm X] getNet] }
    }
    lappend feed [list $location [$net getName]]
  }
  return $feed
}
set feeds {}
foreach port {clk chan_clk} {
  dict set feeds $port [insert_feed $port]
}

set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# LONG WIRES
# The tree builder leaves single wires of up to 1.6 mm between its roots and the first
# branches, and into the far end of channel M. Repeated, they cost a little insertion
# delay and take about 60 ps off the skew.
repair_clock_nets -max_wire_length $clock_max_wire
estimate_parasitics -placement

# UNGATED PADDING
# Gated registers see the clock gate's delay, so the ungated register tree is padded at
# its top.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc clock_path {iterm} {
  global block
  set path {}
  while {1} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} { return $path }
    set driver [[net_driver $net] getInst]
    if {[string match sg13g2_slgcp* [[$driver getMaster] getName]]} { return {} }
    set path [linsert $path 0 $driver]
    set iterm [$driver findITerm A]
  }
}

# Buffers that also carry the clock to a gate.
proc shared_buffers {} {
  global block
  set shared {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    while {1} {
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} break
      set driver [[net_driver $net] getInst]
      if {[dict exists $shared $driver] || [string match sg13g2_slgcp* [[$driver getMaster] getName]]} break
      dict set shared $driver 1
      set iterm [$driver findITerm A]
    }
  }
  return $shared
}

proc ungated_split {} {
  set gated {}
  set ungated {}
  set top ""
  set shared [shared_buffers]
  dict for {pin corners} [dict get [register_latencies] clk] {
    set path [clock_path [sta::sta_to_db_pin $pin]]
    if {[llength $path]} {
      lappend ungated [dict get $corners slow]
      foreach inst $path {
        if {![dict exists $shared $inst]} {
          set top $inst
          break
        }
      }
    } else {
      lappend gated [dict get $corners slow]
    }
  }
  return [list [expr {[mean $gated] * 1e9}] [expr {[mean $ungated] * 1e9}] $top]
}

proc register_skew {} {
  set values {}
  dict for {pin corners} [dict get [register_latencies] clk] {
    lappend values [dict get $corners slow]
  }
  return [expr {([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]) * 1e9}]
}

# Buffers go in one at a time while they lower the skew at the slow corner; the ungated
# tree's own spread makes a full match of the means too much.
for {set pad 0} {$pad < 4} {incr pad} {
  lassign [ungated_split] gated ungated top
  set skew [register_skew]
  puts [format "mean arrival at the slow corner: gated %.3f ns, ungated %.3f ns, skew %.3f ns" $gated $ungated $skew]
  if {$ungated >= $gated} break
  lassign [[$top findITerm A] getAvgXY] found x y
  insert_buffer -load_pins [get_pins "[$top getName]/A"] -buffer_cell $clock_root_buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clk_ungated_pad$pad -net_name clk_ungated_pad${pad}_net
  estimate_parasitics -placement
  if {[register_skew] < $skew} continue
  set added [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] clk_ungated_pad$pad*]
  if {[llength $added] == 1} {
    remove_buffers [lindex $added 0]
    estimate_parasitics -placement
  }
  break
}

# SRAM BRANCH
# The SRAMs get a branch of their own from the end of the feed, so that their clock
# wires load no register branch. Each SRAM is reached by a chain of repeaters along an
# L, first north or south in the band, then along its channel, and ends in a buffer
# just outside the halo in front of its pins. Delay buffers then put every SRAM
# sram_clock_offset ahead of the registers' mean at the slow corner: a common chain at
# the root for the earliest, and a few more at the start of each branch.
proc slow_latency {pin} {
  return [expr {[dict get [pin_latency $pin clk] slow] * 1e9}]
}

proc register_mean {corner} {
  set values {}
  dict for {pin corners} [dict get [register_latencies] clk] {
    lappend values [dict get $corners $corner]
  }
  return [expr {[mean $values] * 1e9}]
}

proc sram_early {} {
  global sram_pins
  set mean [register_mean slow]
  set early {}
  dict for {inst pins} $sram_pins {
    dict set early $inst [expr {$mean - [slow_latency [get_pins "[$inst getName]/[lindex $pins 0 0]"]]}]
  }
  return $early
}

proc sram_report {title} {
  puts "$title: SRAMs early by [join [lmap value [dict values [sram_early]] { format %.3f $value }] { }] ns"
}

# A clock buffer at a location in um, driven from a net; returns its output net.
proc clock_buffer {name master location input} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign $location x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}


# Delay buffers in series at a location, between a driver's net and the given loads.
proc delay_chain {name count location loads} {
  set pins [lmap iterm $loads { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -load_pins $pins -buffer_cell $::clock_root_buffer -location $location \
      -buffer_name ${name}_$i -net_name ${name}_${i}_net
  }
}

if {[llength [dict get $feeds clk]]} {
  lassign [lindex [dict get $feeds clk] end] root_location feed_name
  set feed_net [$block findNet $feed_name]
} else {
  set feed_net [[$block findBTerm clk] getNet]
  set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set root_location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {double([[$block getCoreArea] yMin]) / $dbu + 2.0}]]
}
set root_net [clock_buffer sram_clock_root $clock_root_buffer $root_location $feed_net]
lassign $root_location root_x root_y

# Ten SRAMs exceed the fanout limit of 8, so the root drives a west and an east group.
set core_middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
foreach side {west east} {
  set group_net($side) [clock_buffer sram_clock_$side $clock_root_buffer $root_location $root_net]
}

set branches {}
dict for {inst pins} $sram_pins {
  set name [lindex [split [$inst getName] .] 0]_clock
  lassign [lmap value [lrange [[$inst findITerm [lindex $pins 0 0]] getAvgXY] 1 2] { expr {double($value) / $dbu} }] pin_x pin_y
  set box [$inst getBBox]
  set below [expr {abs($pin_y - double([$box yMin]) / $dbu) < 1.0}]
  set end_y [expr {$pin_y + ($below ? -1 : 1) * ($macro_halo + 5.0)}]
  set length [expr {abs($end_y - $root_y) + abs($pin_x - $root_x)}]
  set stages [expr {max(1, int(ceil($length / $sram_repeat_distance)))}]
  set net $group_net([expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2 > $core_middle ? "east" : "west"}])
  for {set i 1} {$i < $stages} {incr i} {
    set along [expr {$i * $length / $stages}]
    set rise [expr {abs($end_y - $root_y)}]
    if {$along <= $rise} {
      set location [list $root_x [expr {$root_y + ($end_y > $root_y ? $along : -$along)}]]
    } else {
      set location [list [expr {$root_x + ($pin_x > $root_x ? 1 : -1) * ($along - $rise)}] $end_y]
    }
    set net [clock_buffer ${name}_repeater$i $clock_root_buffer $location $net]
  }
  set net [clock_buffer $name $sram_clock_buffer [list $pin_x $end_y] $net]
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $net
  }
  dict set branches $inst ${name}_repeater1
  if {$stages == 1} { dict set branches $inst $name }
}
estimate_parasitics -placement
sram_report "SRAM branches"

# Root: the earliest SRAM's excess, less the tolerance, in root delay buffers.
set pad_delay $sram_pad_delay
set excess [expr {[tcl::mathfunc::min {*}[dict values [sram_early]]] - $sram_clock_offset + $sram_clock_tolerance / 2}]
set count [expr {max(0, int(floor($excess / $pad_delay)))}]
set root_loads [lsearch -all -inline -not [$root_net getITerms] [net_driver $root_net]]
delay_chain sram_clock_root_delay $count $root_location $root_loads
estimate_parasitics -placement
sram_report "root delayed by $count buffers"

# Branches: each SRAM's remaining excess, in buffers at the start of its branch.
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  dict for {inst early} [sram_early] {
    set count [expr {int(round(($early - $sram_clock_offset) / $pad_delay))}]
    if {$count <= 0} continue
    set first [$block findInst [dict get $branches $inst]]
    lassign [lmap value [lrange [[$first findITerm A] getAvgXY] 1 2] { expr {double($value) / $dbu} }] x y
    delay_chain [$first getName]_delay$round $count [list $x $y] [list [$first findITerm A]]
    incr changed
  }
  if {!$changed} break
  estimate_parasitics -placement
  sram_report "branches delayed, round $round"
}

# FANOUT
# The tree builder lets the root buffer of a small gated tree drive up to 16 sinks,
# over the kit's limit of 8. Such a buffer gets a twin beside it on the same input, each
# taking a group of its sinks that lie next to each other, so that no level is added. Both then
# use a buf_8, because the clock gate's weak output would be slowed by two buf_16
# inputs.
proc split_clock_net {net} {
  global block dbu clock_cluster_size
  set driver [[net_driver $net] getInst]
  set loads [lsort -index 1 -integer [lmap iterm [lsearch -all -inline -not [$net getITerms] [net_driver $net]] {
    list $iterm [lindex [$iterm getAvgXY] 1]
  }]]
  set groups [expr {int(ceil([llength $loads] / double($clock_cluster_size)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  if {$groups == 2 && [[$driver getMaster] getName] eq "sg13g2_buf_16"} {
    $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
  }
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name [$driver getName]_twin$group
    set twin [odb::dbInst_create $block [$driver getMaster] $name]
    $twin setLocation {*}[$driver getLocation]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$twin findITerm X] connect $output
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $output
    }
  }
}

sta::worst_slack_cmd max
foreach net [$block getNets] {
  if {[llength [$net getITerms]] - 1 <= $clock_cluster_size} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} continue
  if {[sta::is_clock [get_pins "[[$driver getInst] getName]/X"]]} {
    puts "splitting [$net getName]: [expr {[llength [$net getITerms]] - 1}] sinks"
    split_clock_net $net
  }
}
estimate_parasitics -placement

# LEGALIZE
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  stop "check_placement: $message"
}
global_connect
write_checkpoint 4_2_cts

# REPORTS
estimate_parasitics -placement
report_cts -out_file $report_dir/cts.rpt
report_clock_tree $report_dir/clock_tree_cts.rpt
set report [open $report_dir/cts_timing.rpt w]
foreach corner {slow fast} {
  puts $report [format "%-5s setup wns %8.3f  tns %10.3f  hold wns %8.3f  tns %10.3f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $report
puts [read [open $report_dir/cts_timing.rpt]]
