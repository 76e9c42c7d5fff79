source flow/settings.tcl
source flow/clock_report.tcl

read_checkpoint 4_1_scan_stitch
read_constraints func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The SRAMs leave the clock net now and get a branch of their own once the registers'
# tree is built, so that the tree builder puts them on no macro tree of its own.
set sram_pins {}
foreach inst [macro_insts] {
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict lappend sram_pins $inst [list [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# HELPERS
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_clock_gate {inst} {
  return [string match sg13g2_slgcp* [[$inst getMaster] getName]]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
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

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# A point outside every macro's halo and inside the core, moved the shortest way.
proc free_location {x y} {
  global block macro_halo
  set core [$block getCoreArea]
  set margin [expr {$macro_halo + 5.0}]
  foreach inst [macro_insts] {
    set box [$inst getBBox]
    set x0 [expr {[microns [$box xMin]] - $margin}]
    set y0 [expr {[microns [$box yMin]] - $margin}]
    set x1 [expr {[microns [$box xMax]] + $margin}]
    set y1 [expr {[microns [$box yMax]] + $margin}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [lsort -real -index 0 [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
    lassign [lindex $moves 0] distance x y
  }
  set x [expr {min(max($x, [microns [$core xMin]] + 2.0), [microns [$core xMax]] - 10.0)}]
  set y [expr {min(max($y, [microns [$core yMin]] + 2.0), [microns [$core yMax]] - 4.0)}]
  return [list $x $y]
}

# CLOCK SINKS
# Every flop and clock gate on the clock port's net, a gate weighted by the registers
# behind it.
proc port_sinks {port} {
  global block
  set sinks {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    set weight 1
    if {[is_clock_gate $inst]} {
      set weight [expr {max(1, [llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1)}]
    }
    lappend sinks [list $iterm {*}[iterm_location $iterm] $weight]
  }
  return $sinks
}

# Halves of a sink list at the weighted median along x or y.
proc split_sinks {sinks axis} {
  set index [expr {$axis eq "x" ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set total [tcl::mathop::+ {*}[lmap sink $sorted { lindex $sink 3 }]]
  set sum 0
  set low {}
  set high {}
  foreach sink $sorted {
    if {$sum < $total / 2.0} { lappend low $sink } else { lappend high $sink }
    incr sum [lindex $sink 3]
  }
  # A clock gate that outweighs the rest of its group at the far end would leave the
  # upper half empty, so it goes there alone.
  if {![llength $high]} {
    set high [list [lindex $low end]]
    set low [lrange $low 0 end-1]
  }
  return [list $low $high]
}

proc centroid {sinks} {
  set sx 0.0
  set sy 0.0
  set total 0
  foreach sink $sinks {
    lassign $sink iterm x y weight
    set sx [expr {$sx + $x * $weight}]
    set sy [expr {$sy + $y * $weight}]
    incr total $weight
  }
  return [list [expr {$sx / $total}] [expr {$sy / $total}]]
}

proc half_span {low high index} {
  return [expr {([lindex [centroid $high] $index] - [lindex [centroid $low] $index]) / 2.0}]
}

proc mid_point {low high index} {
  return [expr {([lindex [centroid $high] $index] + [lindex [centroid $low] $index]) / 2.0}]
}

# H-TREE GEOMETRY
# The sinks are cut in eight groups of equal weight: at the median x, then at each
# half's median y, then at each quarter's median x. The H-tree's arms are the mean
# distances between the groups' centroids, so that every tap has the same wire length
# and the same number of stages from the root.
set sinks [port_sinks clk]
lassign [split_sinks $sinks x] halves(west) halves(east)
set root_x [mid_point $halves(west) $halves(east) 0]
set arm1 [half_span $halves(west) $halves(east) 0]
set arm2 0.0
set arm3 0.0
set root_y 0.0
foreach half {west east} {
  lassign [split_sinks $halves($half) y] quarters(${half}_south) quarters(${half}_north)
  set arm2 [expr {$arm2 + [half_span $quarters(${half}_south) $quarters(${half}_north) 1] / 2.0}]
  set root_y [expr {$root_y + [mid_point $quarters(${half}_south) $quarters(${half}_north) 1] / 2.0}]
  foreach quarter {south north} {
    lassign [split_sinks $quarters(${half}_$quarter) x] groups(${half}_${quarter}_west) groups(${half}_${quarter}_east)
    set arm3 [expr {$arm3 + [half_span $groups(${half}_${quarter}_west) $groups(${half}_${quarter}_east) 0] / 4.0}]
  }
}
puts [format "H-tree root at %.1f %.1f um, arms %.1f %.1f %.1f um" $root_x $root_y $arm1 $arm2 $arm3]

# FEED
# The clock pin sits at the southwest corner. Repeaters clock_feed_distance apart carry
# the clock north, then east, to the H-tree's root in the middle of the logic.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
lassign [free_location [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
  [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]] pin_x pin_y
lassign [free_location $root_x $root_y] root_x root_y
set rise [expr {abs($root_y - $pin_y)}]
set length [expr {$rise + abs($root_x - $pin_x)}]
set stages [expr {max(1, int(ceil($length / $clock_feed_distance)))}]
set feed_sinks [lmap sink $sinks { lindex $sink 0 }]
foreach iterm $feed_sinks {
  $iterm disconnect
}
set net $port_net
set feed_names {}
for {set i 0} {$i < $stages} {incr i} {
  set along [expr {$i * $length / $stages}]
  if {$along <= $rise} {
    set location [list $pin_x [expr {$pin_y + ($root_y > $pin_y ? $along : -$along)}]]
  } else {
    set location [list [expr {$pin_x + ($root_x > $pin_x ? 1 : -1) * ($along - $rise)}] $root_y]
  }
  set net [clock_buffer clk_feed$i $clock_root_buffer [free_location {*}$location] $net]
  lappend feed_names [$net getName]
}
set feed_net $net
set root_location [list $root_x $root_y]
set trunk_nets $feed_names

# H-TREE
# Straight arms: west and east, then south and north, then west and east again. An arm
# longer than clock_feed_distance gets evenly spaced repeaters, the same number on every
# arm of its level.
proc arm {name input from to} {
  global clock_feed_distance clock_root_buffer
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set repeaters [expr {max(0, int(ceil($length / $clock_feed_distance)) - 1)}]
  set net $input
  for {set i 1} {$i <= $repeaters} {incr i} {
    set fraction [expr {double($i) / ($repeaters + 1)}]
    set location [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    set net [clock_buffer ${name}_repeater$i $clock_root_buffer [free_location {*}$location] $net]
    lappend ::trunk_nets [$net getName]
  }
  set net [clock_buffer $name $clock_root_buffer [free_location {*}$to] $net]
  lappend ::trunk_nets [$net getName]
  return $net
}

set tree_root [clock_buffer clkbuf_tree_root $clock_root_buffer $root_location $feed_net]
lappend trunk_nets [$tree_root getName]
set taps {}
foreach half {west east} sign1 {-1 1} {
  set location1 [list [expr {$root_x + $sign1 * $arm1}] $root_y]
  set net1 [arm clkbuf_tree_$half $tree_root $root_location $location1]
  foreach quarter {south north} sign2 {-1 1} {
    set location2 [list [lindex $location1 0] [expr {$root_y + $sign2 * $arm2}]]
    set net2 [arm clkbuf_tree_${half}_$quarter $net1 $location1 $location2]
    foreach eighth {west east} sign3 {-1 1} {
      set group ${half}_${quarter}_$eighth
      set location3 [free_location [expr {[lindex $location2 0] + $sign3 * $arm3}] [lindex $location2 1]]
      dict set taps $group [list $location3 $net2]
    }
  }
}

# TAPS
# Each tap drives its ungated registers and its clock gates from two buffers of its
# own, so that the ungated side can be delayed by as much as a gate costs.
set clock_nets {}
set free_nets {}
proc tap_branch {name location input iterms} {
  global clock_root_buffer
  if {![llength $iterms]} { return "" }
  set net [clock_buffer $name $clock_root_buffer $location $input]
  move_sinks $iterms $net
  return $net
}

proc split_by_gate {iterms} {
  set free {}
  set gates {}
  foreach iterm $iterms {
    if {[is_clock_gate [$iterm getInst]]} { lappend gates $iterm } else { lappend free $iterm }
  }
  return [list $free $gates]
}

dict for {group tap} $taps {
  lassign $tap location input
  lassign [split_by_gate [lmap sink $groups($group) { lindex $sink 0 }]] free gates
  set free_net [tap_branch clkbuf_tree_${group}_free $location $input $free]
  set gates_net [tap_branch clkbuf_tree_${group}_gates $location $input $gates]
  if {$free_net ne ""} {
    lappend clock_nets $free_net
    dict set free_nets $free_net $location
  }
  puts [format "tap %-16s at %7.1f %7.1f: %4d registers, %2d clock gates" $group {*}$location [llength $free] [llength $gates]]
}

# The slow clock's registers sit together near its pin, so it gets only the split.
set chan_sinks [port_sinks chan_clk]
set chan_net [[$block findBTerm chan_clk] getNet]
set chan_location [free_location {*}[centroid $chan_sinks]]
foreach iterm [lmap sink $chan_sinks { lindex $sink 0 }] {
  $iterm disconnect
}
lassign [split_by_gate [lmap sink $chan_sinks { lindex $sink 0 }]] free gates
set net [tap_branch clkbuf_chan_free $chan_location $chan_net $free]
if {$net ne ""} {
  lappend clock_nets $net
  dict set free_nets $net $chan_location
}
tap_branch clkbuf_chan_gates $chan_location $chan_net $gates

# Every gated net is listed too: with a list, the tree builder leaves out a net that is
# not on it. The taps' own gate nets are left out, so that each tap buffer drives its
# gates directly and the gated side gets no extra stage.
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend clock_nets [[$inst findITerm GCLK] getNet]
  }
}

# LOCAL TREES
# The kit's Liberty limits every output to a fanout of 8, clock buffers included, so
# clusters hold at most 8 sinks. A buf_16 drives 250 um of clock wire with little more
# than its own delay, so buffers along the branches come no closer than that.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -clk_nets [join [lmap net $clock_nets { $net getName }] " "]
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# TRUNK WIRES
# The feed and the H-tree are routed at double width and spacing. The clock port's own
# net is left out, since the routing stage takes every rule off the port nets.
create_ndr -name clock_trunk -width { *2 } -spacing { *2 }
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
puts "trunk nets at double width and spacing: [llength $trunk_nets]"

# CLOCK NETS BELOW A NET
# Nets reached from a net through buffers, and through clock gates when asked.
proc nets_below {net {through_gates 1}} {
  set found [list $net]
  for {set i 0} {$i < [llength $found]} {incr i} {
    foreach iterm [[lindex $found $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_gate $inst]} {
        if {!$through_gates || [[$iterm getMTerm] getName] ne "CLK"} continue
        set output [$inst findITerm GCLK]
      } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
      } else {
        continue
      }
      if {[$output getNet] ne "NULL"} { lappend found [$output getNet] }
    }
  }
  return $found
}

proc load_iterms {net} {
  return [lsearch -all -inline -not [$net getITerms] [net_driver $net]]
}

# LEAF SIZE
# Registers will be added behind the gates of u_regs, u_ingest and u_lane_sum in a
# later ECO, so their leaves keep at most 6 sinks. A leaf over that gets a twin
# beside it on the same input, each taking a group of its sinks that lie next to each
# other, so that no level is added. A driver over the fanout limit is split the same
# way, which can pass the excess one level up. A pair uses buf_8, because two buf_16
# inputs would slow a clock gate's weak output.
proc split_clock_net {net size} {
  global block
  set driver [[net_driver $net] getInst]
  set loads [lsort -index 1 -integer [lmap iterm [load_iterms $net] {
    list $iterm [lindex [$iterm getAvgXY] 1]
  }]]
  set groups [expr {int(ceil([llength $loads] / double($size)))}]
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
    move_sinks [lmap member $members { lindex $member 0 }] $output
  }
}

proc buffer_driven {net} {
  set driver [net_driver $net]
  return [expr {$driver ne "" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]}]
}

set small_leaves 0
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst] || ![regexp {^(u_regs|u_ingest|u_lane_sum)[./]} [$inst getName]]} continue
  foreach net [nets_below [[$inst findITerm GCLK] getNet] 0] {
    set loads [load_iterms $net]
    if {[llength $loads] <= 6 || ![buffer_driven $net]} continue
    if {[llength [lsearch -all -inline -regexp [lmap iterm $loads { [[$iterm getInst] getMaster] getName }] {^sg13g2_buf_}]]} continue
    split_clock_net $net 6
    incr small_leaves
  }
}
puts "leaves split to 6 sinks: $small_leaves"

proc all_clock_nets {} {
  global block
  set nets {}
  foreach port {clk chan_clk} {
    lappend nets {*}[nets_below [[$block findBTerm $port] getNet]]
  }
  return $nets
}

for {set round 0} {$round < 3} {incr round} {
  set split 0
  foreach net [all_clock_nets] {
    if {[llength [load_iterms $net]] <= $clock_cluster_size || ![buffer_driven $net]} continue
    puts "splitting [$net getName]: [llength [load_iterms $net]] sinks"
    split_clock_net $net $clock_cluster_size
    incr split
  }
  if {!$split} break
}

# The tree builder's buffers stand where it put them, often on top of each other.
# They are legalized first, so that the balance is measured on the wires they will
# have.
detailed_placement
estimate_parasitics -placement

# SUBTREE BALANCE
# The tree builder balances each listed net on its own. Each tap's ungated side and
# each gate's tree are then delayed at their head until their middle arrivals match
# the latest one of their clock. The ungated side so gets the gate's own delay too.
proc register_arrivals {} {
  set arrivals {}
  dict for {clock pins} [register_latencies] {
    dict for {pin corners} $pins {
      if {[dict exists $corners slow]} {
        dict set arrivals [sta::sta_to_db_pin $pin] [list $clock [expr {[dict get $corners slow] * 1e9}]]
      }
    }
  }
  return $arrivals
}

# Heads: {net location}. Returns {net {clock low middle high count}}.
proc head_spreads {heads} {
  set arrivals [register_arrivals]
  set spreads {}
  foreach head $heads {
    lassign $head net location
    set values {}
    set clock ""
    foreach below [nets_below $net 0] {
      foreach iterm [load_iterms $below] {
        if {[dict exists $arrivals $iterm]} {
          lassign [dict get $arrivals $iterm] clock value
          lappend values $value
        }
      }
    }
    if {![llength $values]} continue
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    dict set spreads $net [list $clock $low [expr {($low + $high) / 2}] $high [llength $values]]
  }
  return $spreads
}

set heads {}
dict for {net location} $free_nets {
  lappend heads [list $net $location]
}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend heads [list [[$inst findITerm GCLK] getNet] [iterm_location [$inst findITerm GCLK]]]
  }
}

proc print_spreads {title spreads} {
  puts $title
  dict for {net spread} $spreads {
    puts [format "  %-52s %-8s low %.3f middle %.3f high %.3f ns, %4d registers" [$net getName] {*}$spread]
  }
}

# The target stays the latest middle found before any pad, and a pad goes in only for
# two thirds of its delay or more: a subtree pushed past the target would raise it
# for all others. Pads on one head stand a few um apart along the row, so that
# legalization moves none of them far.
set spreads [head_spreads $heads]
print_spreads "subtrees before the balance" $spreads
set latest {}
dict for {net spread} $spreads {
  lassign $spread clock low middle high
  if {![dict exists $latest $clock] || $middle > [dict get $latest $clock]} { dict set latest $clock $middle }
}
set pad_count 0
set pads_on {}
for {set round 0} {$round < 4} {incr round} {
  if {$round} { set spreads [head_spreads $heads] }
  set changed 0
  foreach head $heads {
    lassign $head net location
    if {![dict exists $spreads $net]} continue
    lassign [dict get $spreads $net] clock low middle high count
    set short [expr {[dict get $latest $clock] - $middle}]
    set count [expr {int(floor($short / $sram_pad_delay + 1.0 / 3))}]
    for {set i 0} {$i < $count} {incr i} {
      dict incr pads_on $net
      lassign $location x y
      set x [expr {$x + 4.0 * [dict get $pads_on $net]}]
      insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer -location [free_location $x $y] \
        -buffer_name clkbuf_pad_${pad_count} -net_name clkbuf_pad_${pad_count}_net
      incr pad_count
      incr changed
    }
  }
  puts "balance round $round: $changed delay buffers"
  if {!$changed} break
  estimate_parasitics -placement
}
print_spreads "subtrees after $pad_count delay buffers" [head_spreads $heads]
# SRAM BRANCH
# The SRAMs get a branch of their own from the end of the feed, beside the H-tree's
# root, so that their clock wires load no register branch. Each SRAM is reached by a
# chain of repeaters along an L, first north or south, then along its channel, and ends
# in a buffer just outside the halo in front of its pins. Delay buffers then put every SRAM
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

# Delay buffers in series at a location, between a driver's net and the given loads.
proc delay_chain {name count location loads} {
  set pins [lmap iterm $loads { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -load_pins $pins -buffer_cell $::clock_root_buffer -location $location \
      -buffer_name ${name}_$i -net_name ${name}_${i}_net
  }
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


# LEGALIZE
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  stop "check_placement: $message"
}
global_connect
write_checkpoint 4_2_cts

# REPORTS
file mkdir $report_dir
estimate_parasitics -placement
report_cts -out_file $report_dir/cts.rpt
report_clock_tree $report_dir/clock_tree_cts.rpt
report_clock_sinks $report_dir/clock_sinks_cts.rpt $root_location
set report [open $report_dir/cts_timing.rpt w]
foreach corner {slow fast} {
  puts $report [format "%-5s setup wns %8.3f  tns %10.3f  hold wns %8.3f  tns %10.3f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $report
puts [read [open $report_dir/cts_timing.rpt]]
