Repair on the routed design
===========================

Run r2 (commit 3eb6712 through detailed routing) routed clean in 54 minutes on 8 threads, with 190 antenna nets after the first pass, 12 after one repair round and none after the second. Extracted with the slow corner's capacitance 12% over nominal, as the sign-off extraction does, the routed design missed setup and hold:

::

   routed, extracted
     slow  setup wns   -0.243  tns     -1.422  hold wns   -0.150  tns     -0.716
     fast  setup wns    2.629  tns      0.000  hold wns   -0.166  tns     -2.892

Eight of the ten SRAM clock pins had also left their window once the branch wires were extracted (0.204 to 0.650 ns early, against 0.25 to 0.45), and the flop skew stood at 0.601 ns.

The flow therefore got a stage 5_3_repair between detailed routing and fill. It reads the extracted SPEF of each corner, repairs slew, capacitance, setup and hold, legalizes only new and resized cells with every other cell locked, removes the wires of every net on a changed cell and reroutes those nets incrementally, with antenna repair after.

First version and its fault
---------------------------

The first version gave the nets that it created no parasitics at all (``EST-0027 no estimated parasitics. Using wire load models``). It reported -0.122 ns before rerouting, but its fanout buffers (``sg13g2_buf_1`` on u_regs' address register, 0.21 pF of routed load) cost 0.46 ns once routed:

::

   after repair, new nets estimated
     slow  setup wns   -0.122  tns     -0.122  hold wns    0.173  tns      0.000
   after repair and reroute, extracted
     slow  setup wns   -0.458  tns     -7.756  hold wns    0.177  tns      0.000
     fast  setup wns    2.626  tns      0.000  hold wns    0.018  tns      0.000

The sign-off command, run on that database, measured -0.212 ns on the same u_regs path, and found SRAM data inputs over their 0.595 ns slew limit (up to 1.669 ns, on a net of that buffer) and capture outputs over 300 fF. Equivalence, structure, routing, antennas, parasitics, the power grid and LVS passed there. Its DRC was stopped, since the layout already had a known fault (M1.b, runs/signoff-first.rst).

Second version
--------------

- Nets that the repair creates or changes are estimated from placement, and the extraction overrides the estimate on every other net. The resizer stops with ``EST-0104 inconsistent parasitics state`` when the database has been changed since the estimate, so the estimate follows the clock edits below.
- The setup margin of this stage is 0.15 ns, for the change from estimate to extraction on the rerouted nets.
- An SRAM that is more than 0.42 ns early gets delay buffers ahead of its last clock buffer, one at a time until it is within 0.035 ns of the 0.35 ns target. One that is less than 0.28 ns early loses a delay buffer of its own branch. The buffers are made in the database itself, because ``insert_buffer`` in a session without the placer's state stopped with signal 8 in ``dpl::Opendp::pointOffMacro``.

On r2's routed database (commit 3fc8793, run r2b) the second version moved every SRAM into the window and met timing before the reroute. Early by, in ns at the slow corner, before and after the clock edits:

::

   u_bank_e0   0.213 -> 0.317    u_bank_e1 0.204 -> 0.303    u_bank_o0 0.382    u_bank_o1 0.324
   u_grid0     0.439 -> 0.302    u_grid1   0.594 -> 0.369    u_grid2   0.638 -> 0.323
   u_grid3     0.449 -> 0.293    u_grid4   0.586 -> 0.348    u_track_ram 0.650 -> 0.323

   after the SRAM clock edits
     slow  setup wns   -0.243  tns     -1.422  hold wns   -0.044  tns     -0.075
     fast  setup wns    2.629  tns      0.000  hold wns   -0.118  tns     -1.418
   after repair, new nets estimated
     slow  setup wns    0.152  tns      0.000  hold wns    0.173  tns      0.000
     fast  setup wns    2.629  tns      0.000  hold wns    0.050  tns      0.000

A third version (commit 78210ef, run r2c) also repeats the electrical repair after hold repair, with 20% margins in place of 10%.

Weak buffers
------------

Run r2b's remaining setup miss was a ``sg13g2_buf_1`` fanout buffer on u_regs' address register that the repair added, driving 0.233 pF of routed wire (1.374 ns). Run r2d (commit 4a13cf7) kept buf_1 and buf_2 out of the repair, and the fanout repair then took the next weakest cell that buffers, a delay cell:

::

   u_regs/addr_q[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)     0.214 pF   1.199 ns
   fanout17660/X (sg13g2_dlygate4sd3_1)                 0.202 pF   1.908 ns
   ...
   after repair and reroute, extracted
     slow  setup wns   -0.988  tns    -14.551  hold wns    0.178  tns      0.000
     fast  setup wns    2.626  tns      0.000  hold wns   -0.002  tns     -0.002

Every other unit met setup in r2d (u_combine +0.130 ns, u_lane1 +0.297 ns). Commit e52cab9 keeps the delay cells for hold repair alone.

Delay cells for hold alone
--------------------------

Run r2e (commit e52cab9) keeps buf_1, buf_2 and the delay cells out of every repair step but hold. The repair reached +0.039 ns on its estimates, and the reroute held it:

::

   after repair and reroute, extracted
     slow  setup wns    0.003  tns      0.000  hold wns    0.178  tns      0.000
     fast  setup wns    2.625  tns      0.000  hold wns   -0.003  tns     -0.003

The routed tree of r2e has 0.604 ns of flop skew (mid arrivals) and its SRAM clock pins lie 0.215 to 0.391 ns early at the slow corner: the SRAM delay buffers that the repair adds come out slower once routed than the estimate without wires, so an SRAM that it moves down from the top of the window can land below it.
