Slice clock tree, routing and GDS
=================================

.. image:: slice_routed.png

The slice was taken from its placed database (``slice-place-2``) through the
project's own stages: ``clock_tree.tcl``, ``global_route.tcl``,
``detail_route.tcl`` and ``final.tcl``, then streamed by the flow's KLayout
merge. All stages ran at 8 threads and took about 16 minutes together.

Clock tree
----------

The tree is built with sink clusters of eight (the Liberty's fanout limit of 8
holds on clock nets), 60 um cluster diameter and trunk buffers every 100 um.
The SRAM's ``A_CLK`` is taken off the clock net before the tree is built,
because the tree builder would otherwise give it a macro branch of its own,
clocked well ahead of the registers. Once the tree stands it goes onto the
nearest register leaf with room for one more sink, found only among leaves
that buffers alone lead back to the clock port.

The first attempt put ``A_CLK`` on a leaf behind the rotator's clock gate
(``clknet_leaf_15_u_rotator/gated_clk``), which would have gated the SRAM
with the rotator. The leaf search now follows each leaf back through buffers
to the port and skips any that passes a gate::

   clock: u_ram/u_sram/A_CLK on clknet_leaf_3_clk_regs, 72.5 um from its registers
   [INFO RSZ-0046] Found 431 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 480 hold buffers.

After the tree the SDC is read again with ``::clock_tree_built`` set, so the
clock is propagated and the port budgets count from the mean clock arrival.
Setup, then hold with a 0.1 ns margin over both corners, were repaired in the
same session.

Routing
-------

Global routing used the adjustments of the placement report (0.65 on Metal2,
0.5 on Metal3, 0.15 above) and ended without overflow::

   Metal2           65500         46734           71.35%             0 /  0 /  0
   Metal3          118009         63149           53.51%             0 /  0 /  0
   Metal4          163931         43258           26.39%             0 /  0 /  0
   Metal5          198118         10139            5.12%             0 /  0 /  0
   Total           545558        163280           29.93%             0 /  0 /  0

Repair on global-route parasitics added 33 hold buffers. Antenna repair
inserted two jumpers and five diodes, and filler cells (``sg13g2_fill_1`` and
``sg13g2_fill_2``, no decaps) were placed before detailed routing. Detailed
routing converged from 5,448 violations to none in five iterations. One more
diode was needed after it, and the second pass ended clean with no antenna
violation.

==================================  ===============  ===============  ===============
figure                              after the tree   global route     detailed route
==================================  ===============  ===============  ===============
setup WNS (slow, estimate)          +0.03 ns         +0.20 ns
hold WNS (fast, estimate)           +0.10 ns         +0.10 ns
hold buffers                        480              +33
global route overflow                                0
router violations                                                     0
antenna violations                                   0                0
==================================  ===============  ===============  ===============

The estimates come from placement and global-route parasitics with 5% derates
and 0.3 ns of setup uncertainty. Sign-off's figures, from extracted
parasitics, are in ``slice_signoff.rst``.

Two script faults stopped the first routing attempts, and are fixed in the
figures above: ``write_guides`` is an ORFS procedure, not an OpenROAD command
(the guides stay in the database), and ``detailed_route`` no longer accepts
``-bottom_routing_layer`` (DRT-0509), so the layers come from
``set_routing_layers``.

Clock skew
----------

With global-route parasitics the registers' clock arrivals spread from 1.50
to 2.15 ns at the slow corner. The late end is in the engines behind their
clock gates, and the early end at the gates themselves, which the tree builder
balances only coarsely.
