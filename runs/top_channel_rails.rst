Top grid: rails cut off in the slice channels
=============================================

The first top grid failed its connectivity check. The 20.16 um plain
channels between the two slices of each pair had rows, and so Metal1 rails,
but no TopMetal1 strap: the straps are 75.6 um apart and the slices on both
sides carry their own TopMetal1, so nothing could reach the rails there.

::

   [WARNING PSM-0038] Unconnected shape on net VSS at (883.680um, 997.700um) - (903.840um, 998.140um), layer: Metal1.
   [WARNING PSM-0038] Unconnected shape on net VSS at (883.680um, 990.140um) - (903.840um, 990.580um), layer: Metal1.
   make: *** [/opt/orfs/flow/Makefile:839: run] Error 1

A strap pitch fine enough to put both nets in every 20 um channel would have
taken almost half of TopMetal1, which the top routes signals on. The channels
hold nothing that the top needs either, since every slice pin is on its south
edge. So the arrangement now cuts the rows in both channels, and they stay
plain routing channels. Their area leaves the free rows, which raised the
main channel from 113.40 um to 120.96 um to keep the top's starting
utilization at 50%.

==========================  ===============  ===============
figure                      rows in channel  plain channels
==========================  ===============  ===============
free rows without channel   158,521 um2      121,028 um2
main channel                113.40 um        120.96 um
die height                  1406.16 um       1413.72 um
grid check                  fails (VSS)      passes, 4 nets
==========================  ===============  ===============

An earlier run of the same stage showed a harmless fault of the first SRAM straps (a
pitch of 18.9 um): where a Metal5 strap fell into the gap between ``VDD!`` and
``VDDARRAY!`` it met only the end of a pin and got no via (PDN-0110). The
straps now use a 16.8 um pitch from 0.7 um, which keeps every strap clear of
that gap and of the macro edges for all three SRAMs in both orientations.
