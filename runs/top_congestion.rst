Top congestion
==============

The first routed top (variant ``tall``, ``top_route.rst``) kept an overflow of
2,025 after thirty rounds of global routing. This record reads that run's
databases for the cause and lists the changes that went into the next run.

Where the overflow sat
----------------------

The congestion report of that run holds 1,939 overflowing gcells. 851 units of
overflow lie inside the ADC, where every layer is obstructed and the capacity
is zero. They belong to about fifteen nets that the router pushed through the
ADC once the main channel above it was full, for example::

   violation type: Horizontal congestion
       srcs: net:net17214
       comment: capacity:0 usage:1 overflow:1
       bbox = (2448.0000, 144.0000) - (2455.2000, 151.2000) on Layer -

``net17214`` joins ``bc_boundary[0]`` of slices 0 and 1, at x = 44 and 939 um,
to its driver, a placement buffer at x = 2,928 um, east of the centre line
(x = 2,612 um). Several broadcast and configuration nets had the same shape,
so the overflow beside the ADC follows from the demand in the channel.

Why the channel was full
------------------------

Counting the signal nets whose pins span a vertical cut line
(``scripts/net_crossings.tcl``, an earlier copy of it run on that run's
``4_cts.odb``) gave 1,602 nets across the centre line. The largest groups were
nets inside the accumulator (513) and between the accumulator and the top
(245). Three causes were found in the netlist and the placement.

1. The accumulator's add stage was shared by both sets. Each bank's adder took
   the register row of set 0 or set 1 and wrote both sets' write registers, so
   every row bit and every write bit ran between the two stacks. The set-0
   registers sat at a mean x of 2,779 um, east of the centre, although their
   banks stand between 1,819 and 2,522 um.
2. The two copies of the broadcast word (``west_word`` and ``east_word``, 138
   flops each) were placed by the wire-length pull of their fan-in. The west
   copy sat between x = 1,121 and 3,962 um (mean 2,736 um), so most west bits
   crossed the centre to the east and back again.
3. ``buffer_ports`` gave each of the ADC's four analog inputs a buffer, which
   the placer put north of the ADC (``input3853`` at 2,590, 293 um), so these
   nets ran from the south edge round the obstructed ADC. The same buffers
   stopped ``clocks``, ``sdc`` and ``constrained`` at sign-off.

Changes
-------

* RTL: each accumulator set has its own adders on its own register row
  (``symbol_accumulator``). The behaviour at the ports is unchanged, since a
  set writes only when its own row was read, and the bench passes all fifteen
  items. Synthesis grew from 17,350 to 18,747 cells.
* Floorplan: each wing flop is put on a row in a band along the top of the
  main channel, halfway between the two slice pins that it drives, and held
  there (FIRM) through global placement. Fence regions were tried first and
  made the placer diverge::

     [WARNING GPL-0302] Target density 0.6500 is too low for the available free area.
     [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

* Placement: ports that meet only macro pins keep a plain wire
  (``set_dont_touch`` ahead of ``buffer_ports``).
* Clock tree: the ADC's clock pin is fed beside a leaf that clocks the
  ``adc_word`` capture flops, so the ADC and its capture registers share one
  local branch.

First results
-------------

The changes above made one placement worse and did not clear the channel.
Global placement is sensitive to small changes, and a first placement with
the wing registers held (``top-tall-place-3`` in ``runs.csv``) spread the
logic along the whole strip. Its wire demand in global routing nearly doubled
and thirty rounds left 85,089 of overflow. That placement had also left the
scan ports unbuffered, because the rule for the ADC's inputs took every port
that met only macro pins. The rule now takes only ports on analog macro pins.

The next placement (``top-tall-place-4``) was compact again, but thirty rounds
still left 5,308 of overflow, 4,248 of it in gcells of zero capacity over
slice 1. Those are about thirty nets of the main channel that the router
could only place straight across the slice, because the channel under the
slice's east end was full. Counting crossings there showed that the largest
group was still the accumulator's own nets (280 at x = 1,600 um): its logic
had no room beside its banks, so it spread into the channel.

Rows in the accumulator pin channels
------------------------------------

The accumulator banks kept a 40 um halo on every side, so the two shared pin
channels of each stack (80 um between the pin edges) had no rows. The rows
now reach to two rows (7.56 um) from each pin edge, and the halo stays on the
banks' sides and backs. Each bank's row and write registers and adders are
placed in front of its own pins. The free area grows by 237,000 um2, so at the
same 26% the main channel shrinks from 241.92 to 196.56 um.

=================================  ===============  ===============
figure (placed, 26%)               no pin rows      pin rows
=================================  ===============  ===============
main channel                       241.92 um        196.56 um
standard cells                     24,425           22,944
setup WNS (slow, ideal clock)      +0.107 ns        +0.183 ns
overflow, five rounds              7,959            4,140
wire demand, five rounds           780,344          660,741
nets across x = 1,600 um           967              718
nets across the centre line        1,762            1,526
=================================  ===============  ===============

The five-round estimate uses the same layer adjustments as every placement
record (0.65, 0.5 and 0.15). The rest of the overflow lies in the channel
under slice 1's east end and beside the west accumulator stack.

.. image:: top_placed.png

Global routing with the pin-channel rows
----------------------------------------

Thirty rounds at the earlier adjustments (0.3 up to Metal3, 0.15 above) left
3,511 of overflow, and 3,013 of it came from 35 nets that the router had sent
straight across slice 1, for example a two-pin net of the channel from
x = 2,558 to 1,488 um at y = 531 um that ended up at y = 1,447 um, inside the
slice. The rest sat in the channel under slice 1's east end, on Metal3. Repair
then put buffers on those detours, over the slice, and legalization failed::

   [INFO DPL-0034] Detailed placement failed on the following 11 instances:
   [ERROR DPL-0036] Detailed placement failed.

The top's rows are sparse (26%), so Metal3 needs no more reserve for pin
access than the layers above it. Two runs from the same clock tree judged
the change at global routing:

=================================  ==========  ==========  ==========
adjustment on Metal3, rounds       0.3, 30     0.15, 12    0.15, 30
=================================  ==========  ==========  ==========
overflow                           3,511       683         318
of it over macros (capacity 0)     3,013       78          123
=================================  ==========  ==========  ==========

The flow now derates Metal3 by 0.15 and keeps thirty rounds.

Repair on global-route parasitics
---------------------------------

Timing on global-route parasitics read -3.45 ns setup and -2.30 ns hold. Setup
repair took it to -0.448 ns, all of it on paths from ``scan_en``, which the
flow leaves free. Hold repair then found 812 endpoints, the worst on a scan
input of the accumulator's tail row, and made no move in 20 minutes, as in
the run before. On the clock tree's placement estimate the same endpoint had
+0.43 ns in shift mode. The top's variant ``tall`` now skips repair after
global routing (``ROUTE_REPAIR = 0``), and what routing costs in timing is
left to an ECO on the routed database.

Antenna repair after global routing
-----------------------------------

With repair skipped, the global-route stage went on to its antenna round. It
found 425 violations, inserted 438 jumpers on 325 nets, found 133 left and
inserted 232 diodes, then rerouted 815 nets incrementally::

   [INFO GRT-0012] Found 425 antenna violations.
   [INFO GRT-0302] Inserted 438 jumpers for 325 nets.
   [INFO GRT-0012] Found 133 antenna violations.
   [INFO GRT-0015] Inserted 232 diodes.
   [INFO GRT-0009] rerouting 815 nets.

That reroute had not ended after 35 minutes, so the variant ``tall`` now
leaves the antennas to the detailed-route stage as well (``ROUTE_ANTENNAS =
0``).

Detailed routing
----------------

A run with both settings (global route 318, as above) went into detailed
routing at 8 threads. The router's count fell steadily::

   round               0       1      2      3     4     5     6
   violations     28,829   9,464  8,628  1,000   622   427   271

Six optimization rounds took about 26 minutes, against 6,034 violations left
after five rounds of the previous layout. The run had not ended when this
round of work ended, so the current top still has no detailed route, GDS or
sign-off. What remains, in order: finish detailed routing and its antenna
round, feed each slice's clock pin at the level that its own latency calls
for, repair timing by an ECO on the routed database, and run sign-off in
full.

Not checked in this round: detailed routing, antennas in the GDS, timing on
extracted parasitics, IR drop, DRC and LVS of the current top.

Fourth attempt: channel height from the crossing count
------------------------------------------------------

The three floorplans at 50% (top-place-2, top-base-place-3 and
top-base-place-4) were judged before the routing settings that took ``tall``
to zero overflow: Metal5 and TopMetal1 at full capacity, Metal3 at 0.15,
clocks on Metal4 to TopMetal1, rows cut under the slices and leaf buffers
moved to their registers. Two of them were judged on a five-round estimate.
This attempt sizes the main channel from the nets that cross it and judges
each outline at global routing with the flow's settings, thirty rounds and
``ROUTE_REPAIR=0``, as ``tall`` is built. Only the starting utilization
differed, passed on the make command line in the variants ``u50``, ``u29``
and ``u27`` (``PLACE_DENSITY`` 0.60 at 50%, 0.65 otherwise, as for
``tall``). Every run used 4 threads.

Tracks at a cut
~~~~~~~~~~~~~~~

Under a slice the north row carries no horizontal wire. The slice obstructs
every layer up to TopMetal1 except a 6.7 um strip along its south edge, and
TopMetal1 runs north-south. A net along the strip therefore crosses a vertical
line there on Metal3 or Metal5, both at a 0.42 um pitch, in one of three
places:

* the main channel and the 3.78 um halo above the history banks. For a
  floorplan channel C that is (C + 7.52) / 0.42 tracks a layer, since the
  slice row is snapped 3.74 um further up onto the row grid;
* Metal5 over a history bank, where the SRAM grid's VDD and VSS straps (2.0 um
  at 16.8 um) leave 563 of the 801 tracks. Metal1 to Metal4 are obstructed
  over the bank, so a net reaches these tracks only through TopMetal1;
* 18 tracks a layer in each 7.56 um die margin, below the history banks and
  above the slices.

Metal3 keeps 0.85 of its tracks (``ROUTE_ADJUSTMENTS``), Metal5 all of them.
``scripts/net_crossings.tcl`` now counts the free tracks at each cut from the
database (macro obstructions and pins, placement obstructions and supply
straps within 5 um of the cut) beside the nets whose pins span it, and on a
globally routed database the tracks that the route guides hold::

   DB=build/top/results/ihp-sg13g2/siena_acq/u50/3_place.odb \
   CUTS="200 400 600 1000 1200 1400 1700 2000 2200 2450 2612 2780 3000 3200 3500 3700 4000 4200 4600 4800 5000" \
   ROUTE_ADJUSTMENTS="Metal2 0.3 Metal3-Metal4 0.15 Metal5-TopMetal1 0" \
   openroad -exit -no_init scripts/net_crossings.tcl

The worst cut in every placement is x = 1,700 um, under slice 1's east end
and over history bank 2, where the nets of the accumulator, the merge and the
replay scheduler leave the column for the west half. On the 50% placement::

   cut   1700 um:   835 nets,   6 clock nets
       Metal3      238 free tracks (open 222, slice 16),   202 after adjustment
       Metal5      800 free tracks (open 221, history_bank 563, slice 16),   800 after adjustment
         182  u_accum
         106  u_merge
          99  u_replay

"Open" is the channel, the halo and the die margins. Over the column the
accumulator pin channels and Metal5 over its banks add 1,700 to 3,900 tracks,
so no cut there comes near its capacity. The cuts under the slices, placed
database:

===================================  ==========  ==========  ==========  ==========
x = 1,700 um, placed                 u50 (50%)   u29 (29%)   u27 (27%)   tall (26%)
===================================  ==========  ==========  ==========  ==========
main channel                         71.82 um    170.10 um   189.00 um   196.56 um
nets across (signal and clock)       841         863         839         804
Metal3, channel and halo             189         423         468         486
Metal3, after the 0.15 adjustment    160         359         397         413
Metal5, channel and halo             189         423         468         486
Metal5, over history bank 2          563         563         563         563
Metal3 and Metal5, die margins       65          65          65          65
nets against channel tracks          2.41        1.10        0.97        0.89
worst other cut, nets                774 (4200)  780 (1400)  652 (1400)  660 (3500)
===================================  ==========  ==========  ==========  ==========

On the globally routed databases the count at x = 1,700 um is higher, because
the tree and the hold buffers split nets: 883 for ``u27`` and 827 for
``tall``. The guides there hold 387 Metal3 and 492 Metal5 tracks in ``u27``
(75 of them over bank 2) and 394 and 448 in ``tall`` (58 over the bank). The
router uses Metal5 over the bank for fewer than one net in ten and keeps the
rest in the channel.

Channel height
~~~~~~~~~~~~~~

The channel carries 1.85 (C + 7.52) / 0.42 = 4.40 C + 33 nets at a cut under a
slice, so a demand of D nets needs C >= (D - 33) / 4.40. The demand at the
worst cut stayed between 804 and 863 in the four placements, and we size for
the largest:

* 841 nets at 50% need 183.4 um, against the 71.82 um that 50% gives;
* 863 nets (29%) need 188.4 um, which rounds up to 50 rows, 189.00 um.

The floorplan derives the channel from the utilization target, so 189.00 um is
passed as ``CORE_UTILIZATION_TARGET=27``: (358,926 / 0.27 - 361,175) / 5,208.48
= 185.9 um, rounded up to the row.

The first sizing in this attempt counted the die margins as well
(4.40 C + 100), which gave 168.3 um and 29%. That run overflowed at exactly
this cut (below), so we take the margins as out of the channel's reach and
count the channel alone.

Runs
~~~~

At 50% the tree stage did not complete: its hold repair inserted 2,151
buffers, which legalization could not place, as in top-base-cts-1::

   [INFO RSZ-0032] Inserted 2151 hold buffers.
   [INFO DPL-0034] Detailed placement failed on the following 9 instances:
   [INFO DPL-0035]  clkbuf_4_3_0_u_history.gen_bank\[3\].row_clk
   [ERROR DPL-0036] Detailed placement failed.

So the 50% design was routed globally from its placed database without a
clock tree (variant ``u50p``, whose ``4_cts.odb`` is a copy of ``u50``'s
``3_place.odb``), and its slack is left out. Thirty rounds left
64,384 of overflow in 39 minutes::

   Metal2          222253        131980           59.38%             2 /  5 / 13473
   Metal3          330455        266835           80.75%             8 /  1 / 31300
   Metal4          273200        130540           47.78%             1 /  6 / 3472
   Metal5          752669        333821           44.35%             9 /  1 / 14261
   TopMetal1         210270         76775           36.51%             1 /  5 / 1878
   Total          1788847        939951           52.55%            21 / 18 / 64384

The congestion report lists its first 20,000 gcells (28,106 of the overflow).
20,139 of it lies over the slices, where the capacity is zero, 6,119 over the
history row and 1,205 in the channel. All but 413 of it lies under the slices
(x below 2,000 or above 3,500 um). The router had run out of Metal5 over the
banks and then sent nets straight across the slices.

At 29% thirty rounds left 130, all between x = 1,250 and 2,000 um, in the
channel, over history banks 1 and 2 and over slice 1::

   Metal3          468129        265201           56.65%             1 /  0 / 26
   Metal5          919557        289930           31.53%             2 /  0 / 90
   Total          2334939        749103           32.08%             3 /  3 / 130

At 27% the route had no overflow after 2.6 minutes::

   Metal3          493718        245741           49.77%             0 /  0 /  0
   Metal5          952763        253531           26.61%             0 /  0 /  0
   Total          2435911        642976           26.40%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 5314788 um

Its antenna round put in 292 jumpers and 194 diodes and left no violation.
The antenna rounds of ``u50p`` and ``u29``, rerouting an overflowing design,
had not ended after 40 and 31 minutes and were stopped, so neither saved a
routed database.

=============================  ===============  ===============  ===============  ===============
figure                         u50 (50%)        u29 (29%)        u27 (27%)        tall (26%)
=============================  ===============  ===============  ===============  ===============
die (all 5,223.84 um wide)     1,364.58 um      1,462.86 um      1,481.76 um      1,489.32 um
placed utilization             63.1%            36.5%            33.7%            32.8%
placement, setup / hold        +0.027 / -0.668  +0.404 / -0.680  +0.015 / -0.676  +0.256 / -0.659
tree, hold buffers             2,151, failed    15 (RSZ-0064)    1,443            502
tree, setup / hold             failed           -1.23 / +0.01    -0.66 / +0.10    +0.03 / +0.10
tree, setup with scan_en at 0  failed           +0.29            +0.13            +0.18
overflow, thirty rounds        64,384           130              0                0
wire                           8,540,272 um     6,233,551 um     5,314,788 um     5,392,260 um
setup / hold after routing     no tree          -6.75 / -0.41    +0.27 / -1.12    -0.62 / -1.99
setup / hold after antennas    no tree          stopped          +0.28 / -1.44    -0.49 / -1.85
setup TNS after antennas       no tree          stopped          0.00 ns          -11.44 ns
scan_en at 0, setup / hold     no tree          no database      +0.28 / -1.44    +0.18 / -1.85
=============================  ===============  ===============  ===============  ===============

Slack is in ns at the slow corner for setup and the fast corner for hold, in
the flow's view with ``scan_en`` free unless the row says otherwise. The rows
with ``scan_en`` at 0 were read from the saved databases in a session of their
own, the same way for every variant (placement parasitics for the tree,
``estimate_parasitics -global_routing`` after ``read_db`` for the route). In
that session the flow's view read -1.00 ns for ``u27`` and -0.34 ns for
``tall``, on ``scan_en`` paths to SCE pins in both
(``u_accum/gen_set[0].write_data[134]`` in ``u27``). Why that differs from
the stage's own figure was not traced. Hold TNS with ``scan_en`` at 0 was
-139.5 ns in ``u27`` and -113.5 ns in ``tall``. The ``tall`` column is
top-tall-cts-5 and top-tall-grt-15.

Verdict
~~~~~~~

50% still does not route: the 841 nets that cross under slice 1's east end
have 349 channel tracks there, and the Metal5 tracks over history bank 2 do
not take the rest. The densest outline that routes globally without overflow
and with timing no worse than ``tall``'s at the same stage is 27%: main
channel 189.00 um, die 5,223.84 x 1,481.76 um (7,740,477 um2), 7.56 um lower
than ``tall`` and 8.6% larger than the 50% outline (7,128,348 um2). 28% would
give 177.66 um, room for 815 nets against the 839 to 863 measured, so it was
not run. ``u27`` needed 1,443 hold buffers at the tree stage against ``tall``'s
502, and its hold TNS at global routing is larger, so the ECO will have more
hold to repair.

With a cut outside the die (``CUTS="1700 6000"``) or a layer that the
technology does not have in ``ROUTE_ADJUSTMENTS`` (``Metal3-Metal6``) the
script stops with an error and exit status 1.

Not checked: detailed routing, the ECO, the antenna stage, extraction and
sign-off of ``u27``; a second placement at any utilization, so the spread of
the demand at the cut comes only from the four placements above; timing of
the 50% design, which had no clock tree; and a routed count for ``u29`` and
``u50p``, which saved no database.
