Compact derivative: floorplan trial cp1
=======================================

Run cp1 placed ulr_rx-compact (revision C's RTL, LANES = 2) on the plan's first-cut outline and arrangement, at commit 6e10e6b with the narrow-gap setting of flow/compact/settings.tcl, 8 threads. The core is 2,234.40 x 1,489.32 um in a 2,274.72 x 1,534.68 um die (3.491 mm2), 59.6% utilization at synthesis. The arrangement is the one in doc/compact.rst.

.. image:: compact-place-cp1.png

The first macro stage put a soft blockage over every channel, because the released rule gives one to any gap under 100 um between halos, and the bank and grid channels leave 50 and 69 um. The capture flops would then have been pushed out of the channels, up to a bank's width from their pins. The derivative sets the rule's width to 40 um, and the run above is the second placement.

Placement and global route
--------------------------

``make compact_place``, then flow/compact/place_route.tcl, a global route of the placed design before the clock tree (ideal clocks, scan flops and clock gates in, the func SDC with its derate and uncertainty):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          379182        129775           34.22%             0 /  0 /  0
   Metal3          591931        161150           27.22%             0 /  0 /  0
   Metal4          496489         42475            8.56%             0 /  0 /  0
   Metal5          580065         28783            4.96%             0 /  0 /  0
   Total          2047667        362183           17.69%             0 /  0 /  0

   placed design on global route
     slow  setup wns   -0.486  tns     -5.731

.. list-table::
   :header-rows: 1

   * - figure
     - cp1
   * - global-route overflow, every layer
     - 0
   * - slow setup WNS, placement estimate
     - +0.290 ns
   * - slow setup WNS, global-route estimate
     - -0.486 ns (5.8% of the period), 24 endpoints, TNS -5.73 ns
   * - worst units on the global-route estimate
     - u_combine -0.486, u_lane0 -0.296, u_track -0.213 ns
   * - placed utilization
     - 60.8% (cells 620,490 um2)
   * - floorplan check (``make compact_check``)
     - passed

The worst paths are inside u_combine, u_lane0 and u_track, none at a channel mouth or a port. The router's congestion map was not drawn, since the trial ran without a display; with no overflow on any layer, the usage table stands in for it. No second arrangement was tried, because cp1 shows no overflow and its timing miss is in unit logic that the later repair stages handle in the base too (the base's placement target is -0.42 ns). The global-route figure is 0.07 ns past the 5% guide, which is written down here as a weakness of the choice.

Clock tree
----------

The first clock-tree stage stopped with a Tcl domain error. The H-tree splits its sinks at weighted medians, and in one quarter a clock gate heavier than the rest of its group came last, so the upper half was empty and its centroid divided by zero. The split now moves that gate into the upper half alone. The base never meets the case, but the fix changes flow/cts.tcl, which every released layout hashes; the byte-for-byte rebuild below was made before it.

Released layouts
----------------

An empty clone of commit 6e10e6b (the settings-file hook, the Makefile variables and the shared keep-out script) rebuilt the base with ``make THREADS=8 final`` and revisions B and C with ``make THREADS=8 eco2``. The final DEF and netlist of all three equal run r7's:

.. list-table::
   :header-rows: 1

   * - revision
     - 6_final.def
     - 6_final.v
   * - A
     - 596f4a37f240365bf4792d4c9d4efac1
     - e528fc4423cfa59a4086bea230a36488
   * - B
     - 095c7e3e30b47e32dc64be76e570af61
     - 0e07045d8a0373a9cebc5faa925c664e
   * - C
     - 48d20c8f8359f94bae7c0ad73c6211d4
     - b59e49e6bc7cb457377551bf7b95598c

Sign-off was not run on that rebuild. The base took 1 h 47 min to its final database, detailed routing 41 min.

Outline check
-------------

The targets check was run on a floorplan of the same netlist with a 2,460.00 x 1,383.48 um core (1.78:1) and failed, among other lines, on ``core aspect 1.7781 is not 3:2`` and ``core 2460.00 x 1383.48 um is more than a site or a row off 3:2``.

What was not done
-----------------

The full flow of cp1 was started after the clock-tree fix (4_3 reached: slow setup -0.264 ns, hold -0.233 ns before routing), and its routed result, the derivative's sign-off run, its own checks, power and IR drop, hand-off views and release 1.3 are still to come.
