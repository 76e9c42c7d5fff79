source flow/settings.tcl
source scripts/handoff_ports.tcl

# ROUTED NETLIST
# The hand-off netlist with its corner's parasitics, as the chip's flat timing reads it.
set corner      $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_verilog $handoff_dir/$design_name.v
link_design $design_name
read_spef $handoff_dir/${design_name}_$corner.spef
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
  stop "${design_name}_$corner.spef leaves drivers partly annotated:\n$annotation"
}

# FIGURES
port_environment constraints/ulr_rx.func.sdc ""
port_figures "" $::env(OUT_DIR)/flat_$corner.csv
puts "timed the routed netlist at the $corner corner"
