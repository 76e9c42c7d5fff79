# FLOORPLAN
# The compact outline: a 3:2 core of 4,655 sites by 394 rows inside the base's margins,
# about 59% utilization at synthesis (doc/compact.rst).
set core_width       2234.40
set core_height      1489.32
set die_width        2274.72
set die_height       1534.68
set sizing_utilization 0.59

# MACRO COLUMNS
# Channel heights between the pin edges of facing macros.
set bank_channel     130.0
set grid_channel     149.0
set back_gap         10.0

# The bank and grid channels leave 50 to 70 um between halos for the macros' capture,
# request and hold cells, so only gaps narrower than that get a soft blockage.
set narrow_gap       40.0

# SCAN ORDER
# Chains follow horizontal strips (flow/scan_stitch.tcl): the channels run east to west
# between the macro columns, and a hop at one x from channel to channel must go round
# the macros. Run cp1's first full pass, stitched in the released column order, had
# 14,351 of global-route overflow after the tree, 14,233 of it vertical over the macros.
set scan_order       strips

# ROUTED ECO
# The macro columns split the clock tree's clusters, so the routed ECO also buffers far
# load groups of clock nets (flow/routed_eco.tcl).
set routed_eco_clock_groups 1
