Top floorplan and placement
===========================

.. image:: top_floorplan.png

.. image:: top_placed.png

The top is placed from its synthesis with the four slices as blocks, taken
from the placed slice's abstract LEF and its Liberty, one corner a session.
South to north the strip holds the history row (three banks, the ADC, three
banks, all flipped so their pins face north), the main channel, and the north
row (two slices, the accumulator column, two slices). The width is the longer
of the two rows. The heights of the history row and of the north row are set
by the SRAMs, so the script gives the main channel whatever height brings the
top's own cells to 50% of the free rows. Clock, register, result, trigger and
scan pins sit over the column's vertical channel; the ADC's analog inputs and
VDDA/VSSA sit on the south edge under its pins.

::

   ties: 3334 SRAM tie cells merged
   scan: 3700 flops replaced
   outline: cells 346977 um2, free rows without channel 124450 um2, main channel 109.62 um
   outline: core 5208.48 x 1387.26 um, die 5223.84 x 1402.38 um, aspect 3.72
   outline: south row 5207.20 um, north row 5204.22 um
   utilization: starting 50.2%, placed 61.8% of 691372 um2 of rows
   scan: 3700 flops, chains of 462, 463, 462, 463, 462, 463, 462, 463
   timing: setup WNS 0.056 ns, TNS 0.000 ns (slow), hold WNS -0.555 ns (fast)
   size: 23875 standard cells, 427326 um2
   check_floorplan: 307 checks, 0 failed

=================================  ======================
figure                             placed top
=================================  ======================
die                                5223.84 x 1402.38 um
core                               5208.48 x 1387.26 um
aspect                             3.72 : 1
main channel                       109.62 um
standard cells                     23,875
cell area                          427,326 um2
utilization, starting / placed     50.2% / 61.8%
setup WNS / TNS (slow)             +0.056 / 0 ns
register to register WNS (slow)    +0.337 ns
hold WNS (fast, ideal clock)       -0.555 ns
global route overflow              135,571
=================================  ======================

Timing meets at placement. The worst setup paths run from ``scan_en`` into
the code registers of the register port, a path that only the flow times. The
worst between registers is in the merge unit, from ``response_mag[78]`` to
``pair_high_mag[13]``, where 3.5 ns of compare logic meets 5 ns of wire and
buffers to cells that congestion has pushed apart.

Global routing does not fit. With the routing stage's layer adjustments it
ends with an overflow of 135,571 and Metal3 at 98% of its capacity.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          134595         78356           58.22%             2 /  4 / 12907
   Metal3          226307        220774           97.56%             6 /  2 / 51936
   Metal4          326660        152845           46.79%             3 /  7 / 13702
   Metal5          671547        422341           62.89%             9 /  1 / 49373
   TopMetal1         146485         81038           55.32%             2 /  4 / 7653
   Total          1505594        955354           63.45%            22 / 18 / 135571

Half of the overflowed cells lie over the slices, where the abstract leaves
no capacity at all. The nets there are the horizontal buses of the strip: the
east and west broadcast words, the slices' results (``cand_mag``,
``cand_drift``), their configuration and commands. Horizontally the strip can
only be crossed in the main channel (Metal3 and Metal5) and on Metal5 over the
SRAMs, and a 110 um channel does not carry that traffic. The rest is at the
ends of the history banks and in the accumulator column, where the tied and
data pins of the stacked SRAMs leave through the shared pin channels.

Two faults of the first top placement were fixed on the way, and are in the
figures above:

* Every tied SRAM input had its own tie cell, 3,851 of them, which the placer
  spread over the channel up to 600 um from their pins. Neighbouring pins of
  one SRAM now share a tie cell, up to eight, so 517 remain.
* The slice's abstract obstructed its own pins, so no slice pin could be
  reached. The abstract step now notches the obstruction of each pin layer
  round every pin, as the ADC's LEF does.

==========================  ==============  ==============
figure                      first           now
==========================  ==============  ==============
top standard cells          27,188          23,875
tie cells                   3,851           517
main channel                120.96 um       109.62 um
setup WNS (slow)            -0.027 ns       +0.056 ns
global route overflow       206,678         135,571
Metal3 usage                108%            98%
==========================  ==============  ==============

The tie cells still break the SRAMs' 0.38 ns input slew limit on 470 pins,
because the placer leaves many of them away from their banks for want of room
near the pins. A tied input never switches, but the electrical check may
still count it.

Not done: routing, the clock tree and timing with parasitics, so every slack
here is with ideal clocks and placement estimates.
