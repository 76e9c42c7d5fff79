source flow/settings.tcl
source scripts/handoff_ports.tcl

set corner      $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set out_dir     $::env(OUT_DIR)
set carriers    4
set spacing     100.32
set errors      0

proc fail {message} {
  global errors
  puts "FAIL $message"
  incr errors
}

# VIEWS
read_lef $tech_lef
read_lef $stdcell_lef
read_lef $handoff_dir/$design_name.lef
read_liberty -max $handoff_dir/${design_name}_$corner.lib
read_liberty -min $handoff_dir/${design_name}_${corner}_min.lib
set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} {
  stop "$design_name.lef has no macro $design_name"
}

# TOP NETLIST
# One instance for each carrier, every signal pin on a top port of its own.
set buses {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    dict set buses $base $direction
    lappend bits($base) $index
  } else {
    dict set buses $name $direction
    set bits($name) {}
  }
}
set ports {}
set declarations {}
set instances {}
for {set carrier 0} {$carrier < $carriers} {incr carrier} {
  set connections {}
  dict for {base direction} $buses {
    set port c${carrier}_$base
    set range ""
    if {[llength $bits($base)]} {
      set range "\[[tcl::mathfunc::max {*}$bits($base)]:[tcl::mathfunc::min {*}$bits($base)]\] "
    }
    lappend ports $port
    lappend declarations "  $direction $range$port;"
    lappend connections "    .$base\($port\)"
  }
  lappend instances "  $design_name u_carrier$carrier (\n[join $connections ",\n"]\n  );"
}
file mkdir $out_dir
# One file per corner: the read-back runs the corners' sessions side by side, and a
# shared file could be read by one session while another rewrites it.
set file [open $out_dir/chip_top_$corner.v w]
puts $file "module chip_top ([join $ports {, }]);\n[join $declarations \n]\n\n[join $instances \n\n]\nendmodule"
close $file
read_verilog $out_dir/chip_top_$corner.v
link_design chip_top

# PINS AND ARCS
# Every instance pin is on a net, and every supply pin joins the chip's rails.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach name $supplies {
  if {$name ni {VDD VSS}} {
    fail "supply pin $name is neither VDD nor VSS"
  }
}

# FLOORPLAN
# Two rows of two blocks with a channel all round, on whole sites and rows.
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set die_width  [expr {2 * $width + 3 * $spacing}]
set die_height [expr {2 * $height + 3 * $spacing}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site $site
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
for {set carrier 0} {$carrier < $carriers} {incr carrier} {
  set inst [$block findInst u_carrier$carrier]
  set x [expr {$spacing + ($carrier % 2) * ($width + $spacing)}]
  set y [expr {round(($spacing + ($carrier / 2) * ($height + $spacing)) / $row_height) * $row_height}]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}
set die [$block getDieArea]
set boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "[$inst getName] lies outside the die"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      fail "[$inst getName] overlaps $other"
    }
  }
  lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts [format "placed %d instances of %.2f x %.2f um on a die of %.2f x %.2f um" \
  [llength [$block getInsts]] $width $height $die_width $die_height]

# MODEL FIGURES
port_environment constraints/ulr_rx.func.sdc c0_
port_figures c0_ $out_dir/model_$corner.csv

if {$errors} {
  stop "$errors linking checks failed at the $corner corner"
}
puts "linked, placed and timed at the $corner corner"
