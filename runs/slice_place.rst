Slice floorplan and placement
=============================

.. image:: slice_placed.png

The slice is placed at ``ENGINES = 12`` from its first synthesis. Its
outline comes from the synthesized cells, with the scan flops already
swapped in, at 52% of the rows left beside the SRAM and its 20 um halo. The
height is that of an accumulator stack (five banks, two shared pin channels
and the halos, 933.66 um), so the four slices and the centre column make one
band at the top. The SRAM sits in R0 against the north core edge with its pins
facing the engines, and every pin is on the south edge, the broadcast on the
west half and the control, result and scan pins on the east half.

::

   ties: 95 SRAM tie cells merged
   scan: 3252 flops replaced
   outline: cells 377364 um2, core 859.20 x 918.54 um, die 874.56 x 933.66 um
   utilization: starting 52.0%, placed 54.9% of 725299 um2 of rows
   scan: 3252 flops, chains of 813, 813, 813, 813
   timing: setup WNS 0.946 ns, TNS 0.000 ns (slow), hold WNS -0.292 ns (fast)
   size: 24867 standard cells, 397918 um2
   check_floorplan: 343 checks, 0 failed

=================================  ==================
figure                             placed slice
=================================  ==================
die                                874.56 x 933.66 um
core                               859.20 x 918.54 um
standard cells                     24,867
cell area                          397,918 um2
utilization, starting / placed     52.0% / 54.9%
setup WNS / TNS (slow)             +0.946 / 0 ns
register to register WNS (slow)    +1.180 ns
hold WNS (fast, ideal clock)       -0.292 ns
global route overflow              0
=================================  ==================

Timing is read with ideal clocks, 5% derates and 0.3 ns of setup uncertainty
from the slice's SDC. The worst setup path overall runs from ``scan_en`` (6 ns
of input delay) through its buffer tree to the code window's scan enables. It
is timed only because the flow leaves ``scan_en`` free. The worst path between
registers has 1.2 ns to spare: a 16-stage carry in ``u_lag_sum`` from
``second_half`` (earlier ``count[0]``) to ``square_input[18]``, about 7.5 ns
of logic. Hold at the fast corner
waits for the clock tree. Global routing with the layer adjustments of the
routing stage (0.65 on Metal2, 0.5 on Metal3, 0.15 above) found no overflow,
with Metal2 at 68% and Metal5 at 4%.

The first placement report failed, rightly, on every buffer that placement
had added: ``place8141/VDD has no supply`` and 5,468 more. Both placement
stages now end with ``global_connect``. The same report also showed one SRAM
input over its slew limit after timing repair (``u_ram/u_sram/A_DIN[7]``,
0.65 ns against 0.60 ns), so a second ``repair_design`` now follows
``repair_timing``. The slice then had no slew, capacitance or fanout
violation and the same slack.

These figures include one later change: tied SRAM inputs now share a tie cell
between up to eight neighbouring pins, so 120 tie cells became 25 (see the
top's placement record for the reason). Before it the slice had 54.8% placed
utilization and +0.439 ns of setup slack, with the same worst paths.

The placement stages took 2 minutes 23 seconds at 4 threads. Synthesis took
27 seconds and the three floorplan stages under 15 seconds together.

Not checked here: timing with a built clock tree, and routing.
