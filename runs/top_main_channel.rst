Top main channel height against routing
=======================================

At the specification's starting utilization of 50% the top places and meets
timing, but global routing overflows by 135,571 (``top_place.rst``). The only
free dimension of the floorplan is the height of the main channel, since the
width is set by the history row and the other heights by the SRAMs. So the
same netlist was placed twice more with a lower starting utilization passed
on the command line, in experiment variants of the build (``FLOW_VARIANT``
``channel`` and ``channel28``), and routed globally with the same layer
adjustments. Everything else, scripts included, was unchanged.

==========================  ============  ============  ============
figure                      50% (flow)    35%           28%
==========================  ============  ============  ============
main channel                109.62 um     170.10 um     215.46 um
die                         5223.84 x     5223.84 x     5223.84 x
                            1402.38 um    1462.86 um    1508.22 um
aspect                      3.72 : 1      3.57 : 1      3.46 : 1
placed utilization          61.8%         about 45%     about 37%
setup WNS (slow)            +0.056 ns     +0.093 ns     +0.114 ns
hold WNS (fast, ideal)      -0.555 ns     -0.375 ns     -0.569 ns
global route overflow       135,571       33,114        5,863
Metal3 usage                98%           68%           61%
Metal5 usage                63%           47%           40%
==========================  ============  ============  ============

::

   Metal3          311902        189161           60.65%             5 /  1 / 2319
   Metal5          813084        323533           39.79%             5 /  1 / 2328
   Total          1917986        714604           37.26%            13 / 14 / 5863

At 28% what overflow is left sits between x = 1000 and 4000 um, where the
history data, the accumulator traffic and the column's pins meet under the
centre column, and no longer over the slices. A main channel of about 230 um
would likely clear it, which puts the top's starting utilization near 27%.

This contradicts the starting utilization of 50%, which is the
specification's, so the flow keeps 50% and the choice is left open. The
35% run needed ``PLACE_DENSITY=0.65`` because its first placement pass
diverged (GPL-0305) at 0.60; the 28% run used the same value.

Not checked: routing in detail, and whether a narrower channel with fewer
strip-long buses (for example, the slices' results and commands) would do.
