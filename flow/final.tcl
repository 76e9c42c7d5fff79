source flow/settings.tcl

# The last routed stage, the routed ECO 5_6_eco, unless FINAL_SOURCE names another.
read_checkpoint [expr {[info exists ::env(FINAL_SOURCE)] && $::env(FINAL_SOURCE) ne "" ? $::env(FINAL_SOURCE) : "5_6_eco"}]

# FILL
# Plain fill only: the kit's decap cells break M1.b.
filler_placement $fill_cells

# RAIL ENDS AT MACRO SIDES
# Where a row ends on a macro's side, its Metal1 rail stops 0.06 um from the Metal1 of
# the SRAM's edge cells (M1.b). The rails and fill of such rows stop a micron short.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(1.0 * $dbu)}]
set trimmed_rails 0
set removed_fill 0
foreach macro [macro_insts] {
  set box [$macro getBBox]
  foreach {side direction} [list [$box xMin] -1 [$box xMax] 1] {
    set near_low  [expr {$direction < 0 ? $side - $clearance : $side}]
    set near_high [expr {$direction < 0 ? $side : $side + $clearance}]
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
      if {[$cell xMax] <= $near_low || [$cell xMin] >= $near_high || $inst eq $macro} continue
      if {[[$inst getMaster] getName] ni $fill_cells} {
        stop "[$inst getName] stands within a micron of [$macro getName]'s side"
      }
      odb::dbInst_destroy $inst
      incr removed_fill
    }
    foreach net [$block getNets] {
      if {![$net isSpecial]} continue
      foreach swire [$net getSWires] {
        foreach rail [$swire getWires] {
          if {[$rail isVia] || [[$rail getTechLayer] getName] ne "Metal1"} continue
          if {[$rail yMax] <= [$box yMin] || [$rail yMin] >= [$box yMax]} continue
          if {$direction < 0 && [$rail xMax] > $near_low && [$rail xMax] <= $side} {
            odb::dbSBox_create $swire [$rail getTechLayer] [$rail xMin] [$rail yMin] $near_low [$rail yMax] [$rail getWireShapeType]
          } elseif {$direction > 0 && [$rail xMin] < $near_high && [$rail xMin] >= $side} {
            odb::dbSBox_create $swire [$rail getTechLayer] $near_high [$rail yMin] [$rail xMax] [$rail yMax] [$rail getWireShapeType]
          } else {
            continue
          }
          odb::dbSBox_destroy $rail
          incr trimmed_rails
        }
      }
    }
  }
}
puts "rails trimmed at macro sides: $trimmed_rails, fill cells removed: $removed_fill"
global_connect
if {[catch {check_placement -verbose} message]} {
  stop "check_placement: $message"
}

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_checkpoint 6_final
write_def $flow_dir/6_final.def
set fill_masters {}
foreach cell $fill_cells {
  lappend fill_masters $cell
}
write_verilog -remove_cells $fill_masters $flow_dir/6_final.v
