Compact derivative
==================

ulr_rx-compact is revision C's function (the base with ECO 1 and ECO 2) on a smaller outline. It is synthesized from revision C's RTL at LANES = 2 and laid out anew. Clocks, modes, ports, pin edges, the clock entry, scan, the clock-tree targets and every sign-off limit are the base's. The released revisions stay the delivered block at 46% utilization.

Outline
-------

The die must stay within 3.5 mm2. We keep the base's margins (20.16 um east and west, 22.68 um north and south) and a 3:2 core on whole sites and rows:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 2,234.40 x 1,489.32 um (4,655 sites of 0.48 um, 394 rows of 3.78 um)
   * - die
     - 2,274.72 x 1,534.68 um, 3.491 mm2
   * - standard cells after scan replacement
     - 578,353 um2
   * - macros
     - 1,403,602 um2, 42% of the core
   * - utilization at synthesis
     - 59.6%

Macro arrangement
-----------------

The base's south row of two banks and a grid macro needs about 2,500 um and does not fit. Macros go in two columns with the logic band between them, placed by flow/compact/macros.tcl. Every facing pair has its lower macro in MX (pins north) and its upper one in R0 (pins south).

.. list-table::
   :header-rows: 1

   * - place (core um)
     - contents
   * - west column, x 0 to 685
     - u_bank_e0 (MX) y 340 and u_bank_e1 (R0) y 692 face a 130 um channel; u_bank_o0 (MX) y 919 and u_bank_o1 (R0) y 1,267 face another; both channels open east to the lanes
   * - south-west strip, x 0 to 685, y 0 to 300
     - clock and reset entry, sample and frame strobe pins on the west edge, the FIFO and ingest
   * - east column, x 1,450 to 2,234
     - u_grid0 and u_grid1, u_grid2 and u_grid3, u_grid4 and u_track_ram, each pair facing a channel of 145 to 149 um that opens west; back-to-back pairs 10 um apart
   * - band, x 725 to 1,410
     - lanes opposite the bank channels, the combiner, tracking unit, demapper, sequencer and register block

The bank channels hold the capture, request and hold cells of two banks. Between the 40 um halos they leave 50 um of rows, and the grid channels 65 to 69 um, so the derivative gives a soft blockage only to gaps under 40 um. At a channel mouth about 300 bus nets meet about 310 Metal3 tracks and 80% of the Metal5 tracks at 130 um.

Pins
----

flow/compact/pins.tcl places clk and rst_n 40 and 50 um from the core's south-west corner, the sample, strobe and chan_clk pins on the west edge below the bank column, the register port and scan pins on the south edge from 80 um to the east column's halo, and the LLR port on the east edge at the end of the channel between u_grid2 and u_grid3, with the demapper at its west mouth.

Scan order
----------

Scan replacement and the 8 chains are the base's (7 on clk, 1 on chan_clk), but the derivative stitches its chains along a serpentine of 40 um horizontal strips (``set scan_order strips`` in flow/compact/settings.tcl). The released stitch sorts flops on their x first, so neighbours in a chain share an x whatever their y; in the base the macros lie in rows north and south of the band, and such hops stay in the band. In the derivative the grid channels run east to west between macros 785 um wide, and a hop from one channel to the next at one x must go round the column, with no vertical layer over the macros. The first full pass of run cp1, stitched in the released order, had 14,351 of global-route overflow after the tree, 14,233 of it vertical over the macros, and a demand of 724,805 against 419,499 with strips (runs/compact-floorplan.rst).

Clock tree and grid
-------------------

The clock stage is the base's. The H-tree's root and taps follow the sinks' weighted medians, so they move with the floorplan: in run cp1 the root is at 1,282, 891 um in the die, the feed from the corner about 2,100 um long, and the taps lie in the band and at the mouths of the grid channels. The SRAM branches run from the root along the band, then into each channel. The power grid is the base's, with the same layers, pitches and TopMetal1 supply pins.

Routed ECO
----------

The macro columns leave no vertical routing over the macros, so a net with pins on both sides of a macro stack is routed round it. Detailed routing, the routed repair and the SRAM clock stage leave a few such nets that sign-off rejects. The routed ECO stage that every layout runs between the SRAM clock stage and fill, flow/routed_eco.tcl (5_6_eco), mends them, and the derivative's settings turn on its clock rule (``routed_eco_clock_groups``):

- a signal net over its Liberty slew or capacitance limit on the extraction gets a buf_4 beside its driver, which takes the loads more than 100 um away (every load when none is), so that a driver such as an o21ai_1, for which the kit has no larger cell, no longer drives the detour;
- a clock net with a sink over 0.16 ns of slew at the slow corner (sign-off allows 150 ps at the typical corner) has its loads grouped by y, and each group more than 150 um from the driver gets a buf_16 at its centroid;
- every buffer on a path under zero setup slack at the slow corner on the flow's extraction takes the next larger size;
- after these are legalized, rerouted and extracted, each scan input under 0.05 ns of hold at the fast corner gets a delay cell in front of it, and any other pin under that margin is listed in reports/routed_eco.rpt.

Run cp2 ran the stage when it was the derivative's own, with a buf_4 that took every load of the net; the far-load rule came later and has not been run on the derivative.

Flow
----

The derivative runs the released stage scripts with FLOW_DIR=build/compact/flow and FLOW_OVERLAY=flow/compact/settings.tcl, which flow/settings.tcl reads after its own figures, and with its own macro and pin scripts. The released targets leave the variable empty.

.. list-table::
   :header-rows: 1

   * - target
     - work
   * - ``make compact_place``, ``make compact_check``
     - the flow through placement, and the floorplan check
   * - ``make compact``
     - the flow to the final database, GDS and reports, with the routed ECO (5_6_eco) before fill
   * - ``make signoff_compact``
     - ``make compact``, ``signoff run signoff/ulr_rx_compact.toml`` and the own checks into build/checks/compact
   * - ``make handoff_compact``
     - the hand-off views and their read-back
