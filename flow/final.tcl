source flow/settings.tcl

read_checkpoint 5_3_repair

# FILL
# Plain fill only: the kit's decap cells break M1.b.
filler_placement $fill_cells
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
