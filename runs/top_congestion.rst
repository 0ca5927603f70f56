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
