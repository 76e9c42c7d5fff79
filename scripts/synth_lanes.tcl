yosys -import

# flow/synth.tcl warns of a missing unit with log_warning, which Yosys does not have. Only
# LANES = 1 reaches it, since u_lane1 is not built, so we give the command here and leave the
# flow's script as the layout stages read it.
proc log_warning {message} {
  yosys log "Warning: $message"
}

source flow/synth.tcl
