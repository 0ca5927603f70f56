Top closure: slice clocks, routing over the macros, ECO and sign-off
=====================================================================

This record follows ``top_congestion.rst``. It covers the top as built
(variant ``tall``, die 5223.84 x 1489.32 um) from its clock tree to its
sign-off run, and the second routed slice that feeds it
(``slice_signoff.rst``). All runs used 8 threads unless a line says
otherwise. Figures name their run in ``runs.csv``.

Slice clock pins fed by latency (top-tall-cts-4)
------------------------------------------------

The clock-tree script fed each slice four levels above its nearest register
leaf. With the deeper top tree that left the slices 1.5 ns late: pins at 2.76
to 2.82 ns plus the slice's own tree. Each slice pin is now fed from the tree
net, on the way from its eight nearest leaves to the root, whose arrival plus
the slice's internal latency comes closest to the mean arrival at the top's
registers. The internal latency is read from the slice's slow view: the mean of
its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (1.550 ns for the
views in use at the tree stage, 1.548 ns for the second routed slice). The new
buffer's delay is first taken as 0.2 ns, then measured and the feed chosen
again. From ``4_1_cts.log`` (slow corner, placement parasitics)::

   clock: mean arrival at 3712 register clock pins 3.166 ns
   clock: u_slice0/clk fed from clk_regs ...: pin 1.958 ns, internal 1.550 ns, 0.342 ns against the registers' mean
   clock: u_slice1/clk fed from clknet_1_0_1_clk_regs ...: pin 1.726 ns, internal 1.550 ns, 0.110 ns against the registers' mean
   clock: u_slice2/clk fed from clknet_1_1_3_clk_regs ...: pin 1.863 ns, internal 1.550 ns, 0.247 ns against the registers' mean
   clock: u_slice3/clk fed from delaynet_21_clk ...: pin 1.972 ns, internal 1.550 ns, 0.356 ns against the registers' mean

So the slices now sit 0.11 to 0.36 ns after the mean, against 1.5 ns before.
What is left comes from the trunk: near slice 0 no net arrives earlier than
``clk_regs``. Hold repair at the tree stage added 1,858 buffers (1,469 with the
old feeds) and ended at +0.10 ns; setup read -0.62 ns, on paths from
``scan_en``, which every sign-off mode holds constant.

The top's tree was built against the views of the first routed slice. The
slice was routed again afterwards (its SRAM clock on a buffer of its own), and
its internal latency moved by 2 ps; the top's tree stage was not run again.

Routing over the SRAMs and the slices
-------------------------------------

The first global route of the new tree left 310 of overflow, with hold at
-2.19 ns and setup at -2.88 ns on global-route parasitics (top-tall-grt-10).
The hold misses were clock skew: a leaf of ``gen_set[0]``'s write clock took
4,524 um of guides for an 860 um half-perimeter, mostly on Metal2, and 2.56 ns
of wire delay at the fast corner.

Over the SRAMs Metal1 to Metal4 are obstructed, and over the slices every
layer but TopMetal1 and TopMetal2, so nets between the accumulator pin
channels and the main channel can only cross a bank on Metal5 and TopMetal1,
or go round it. TopMetal1 has a pitch of 2.28 um, three tracks to a 7.2 um
routing cell, and the 0.15 derate rounded that to two: 163,121 of 247,746
resources (a loss of 34%). Global routes from the same tree:

=======================  ========  ==========  ==========  ============  =======
run                      overflow  setup WNS   hold WNS    wire (um)     time
=======================  ========  ==========  ==========  ============  =======
clocks any layer,        310       -2.88 ns    -2.19 ns    6,165,446     13 min
M5 and TM1 at 0.15
clocks on M4-M5,         393       -3.67 ns    -1.63 ns    6,170,248     11 min
M5 and TM1 at 0.15
clocks on M4-M5,         331       -2.32 ns    -1.79 ns    5,954,745     9 min
TM1 at 0
clocks on M4-M5,         0         -2.97 ns    -1.74 ns    5,455,872     3 min
M5 and TM1 at 0
clocks any layer,        0         -1.67 ns    -2.34 ns    --            --
M5 and TM1 at 0
=======================  ========  ==========  ==========  ============  =======

With Metal5 and TopMetal1 at full capacity the top routes globally without
overflow, with 12% less wire. Keeping the clocks on Metal4 and Metal5 cut the
hold misses from 984 endpoints (TNS -614 ns) to 222 (TNS -62 ns); with
``scan_en`` held at 0, as in the functional mode, 181 remain, and 19 setup
misses (TNS -14 ns). The flow takes the fourth row (``ROUTE_ADJUSTMENTS`` in
``flow/top/config.mk``, the clock layers in ``flow/top/route_prepare.tcl``).

Some gated clock leaves still run far: ``clknet_5_0_0`` of
``gen_set[0].row_clk`` has its buffer at (1778, 877) um, in the accumulator's
pin channel, and its five flops in the main channel at about (1560, 520) um.
Its guides (3,704 um) go west along the main channel, up the gap between slices
0 and 1, along the top edge and down beside slice 1, because the gap between
slice 1 and the SRAM column is full. These leaves are what hold repair has to
absorb.

Detailed routing
----------------

From that global route (``5_1_grt``, no overflow), detailed routing (64
rounds at most, 8 threads) reached 0 violations in its first pass after about
45 minutes: 32,600, 10,182, 9,223, 970, 542, 413, 359, 322, 286, 265, 82, 72,
8, 8 and 0 after rounds 0 to 14. The stage then found 346 nets over the
antenna ratio (376 pins), removed the filler, added diodes
(``repair_antennas``) and routed again. That second pass went 23,911, 3,360,
2,791, 827, 478, 440, 433, 399, 390 and 348, with rounds growing from 5 to 15
minutes, and had not ended two hours after the stage began. The routed
database is only written at the end of the stage, so the first pass's clean
result was not kept, and the run was stopped.

The stage was run again from the same global route with
``ROUTE_END_ITERATION=30``, which skips the late antenna round (variant
``tall_dr``, 39 minutes, part of it beside the stopped run). It ended with 0
router violations after round 16 (32,600, 10,182, 9,223, 970, 542, 413, 359,
322, 286, 265, 82, 72, 72, 8, 8, 8, 0) and with the 346 nets (376 pins) over
the antenna ratio unrepaired. That database was copied into ``tall`` as its
``5_route``, the stages up to it were declared up to date with ``make -t``,
and ``make final-top TOP_VARIANT=tall TOP_ECO=0`` wrote ``6_final`` and the
GDS from it. So the layout signed off below is the flow's route without the
antenna round and without the ECO; ``make final-top`` as committed runs both.

.. image:: top_routed.png

Sign-off run
------------

``signoff run signoff/siena_acq.toml -D variant=tall -j 8 --out
build/signoff/siena_acq --record`` ran in full on that layout, started at
05:04. Every check ended except DRC, whose last two deck runs were still going
after 82 minutes when the run had to be stopped at 06:38 for the end of the
session; so the run printed no verdict, wrote no ``report.json`` and recorded
no figures in ``runs/signoff.csv``. Per check::

   PASS  lock, design, size, coverage, bench
   FAIL  lvs          12 of 13: only the stale pending row (the slices, the ADC and the kit's SRAMs as black boxes)
   FAIL  placement, grid, parasitics, corners, constrained, exceptions, sdc, power, macros, structure:
                      every other item passed; only the stale pending row failed
   OPEN  crossings    rst_n reaches the four slices' rst_n pins, which are no flip-flops
   OPEN  antenna      346 nets over the ratio
   OPEN  equiv, rtl   16 of 5,713 macro inputs differ: the slices' scan_in pins, stitched at layout
   OPEN  electrical   225 pins over slew and 121 over capacitance (slow)
   OPEN  slack        setup -6.699 ns (slow), hold -1.370 / -1.119 ns (slow / fast), removal -0.496 ns (fast)
   OPEN  clocks       clock slew 1,128.5 ps on 33 of 3,702 pins; port-register skew up to 1.844 ns
   OPEN  gatesim      every test fails from random start seed2 (slice rotator assertion at 5 ns)
   OPEN  routing      4 shorts: the VDD rail under each slice overlaps its Metal1 obstruction
   OPEN  ir           VDD 6.22% (74.6 mV) at antenna_slice_1114, on the rail of those shorts
   OPEN  mutants      25 of 30 (listed before)
   ....  drc          not finished: back, front, wells, extra1, extra2, extra3, extra5 ended with 0 errors;
                      extra0 and extra4 still running after 82 minutes when the run was stopped

The checks marked "only the stale pending row" failed on nothing but their
pending rows ("nothing fails under the pending row: remove the row"), which
were written when the layout had no routed database; the rows are removed.
With them removed, ``--only structure,placement,grid,parasitics,corners,
constrained,exceptions,sdc,power,macros -j 4 --out
build/signoff/siena_acq_recheck`` on the same layout passed all ten
(SIGNOFF PARTIAL, 10 passed, 3 minutes). LVS was not run again; in the full
run its only failed item was its stale row.
``crossings`` is answered in the configuration: each slice releases ``rst_n``
through its own synchronizer, which the slice's own run checks and the top's
run does not look into, so the slice pins are listed with scheme ``other`` in
the functional mode ahead of the reset entry.

The timing misses have three sources, read from the reports in
``build/signoff/siena_acq/timing``:

- Long nets that no repair has seen since placement. The variant skips repair
  after global routing, and the layout signed off has no ECO. The worst setup
  path (u_capture.word_chip[0] to u_accum/stage_address[21]) has a gate
  driving 0.59 pF across the die.
- Gated clock leaves whose buffers sit in the accumulator pin channels with
  their flops in the main channel (above). They make the hold and removal
  misses into u_history.gen_bank[2] and the port-register skew.
- Slice 1's clock feed (``clknet_1_0_1_clk_regs``) took 4,647 um of guides. At
  the slow corner, extracted, slice 1's pin sees 2.916 ns, slices 0, 2 and 3
  1.72, 2.07 and 1.57 ns, against a register mean of 3.707 ns; with the slice's
  1.548 ns inside, slice 1 runs 0.76 ns late and slices 0 and 3 0.44 and 0.59
  ns early. At the tree stage (placement parasitics) all four were within
  0.36 ns.

Timing ECO (variant tall_eco2)
------------------------------

``flow/tcl/eco.tcl`` ran on the signed-off route (``5_route``), with the
parasitics that ``flow/tcl/extract.tcl`` had written from it in a session of
its own (copied from the first ECO attempt, ``tall_eco``, whose input was the
same database; that attempt was stopped before its antenna round, which the
script now skips under ``ROUTE_END_ITERATION``). On the flow's extraction
(both corners in one session, ``scan_en`` free) it found setup -5.34 ns and
hold -1.25 ns, then:

- ``repair_design``: 179 slew, 233 capacitance and 1 fanout violations; 83
  buffers in 362 nets, 44 cells resized;
- setup repair: 664 endpoints, 165 cells sized up and 22 pin swaps, to
  -0.567 ns on 4 endpoints (the estimate before rerouting);
- hold repair: 577 endpoints, 494 buffers, to +0.10 ns;
- 765 new, resized or moved cells, 1,471 nets routed again. Detailed routing
  went 16,659, 2,482, 1,979, 676, 602, 461, 409, 332, 233, 216, 113, 51, 29,
  29, 5, 5, 3 and then 1 violation for the rest of its 30 rounds (the whole
  session took 40 minutes).

Figures after the ECO, re-extracted in the same session: setup -1.92 ns, hold
+0.10 ns (flow view). Sign-off's timing, electrical, antenna and routing
groups were run on it (``-D variant=tall_eco2 --only
slack,clocks,electrical,antenna,routing -j 8 --out
build/signoff/siena_acq_eco``, 2 minutes), against the layout signed off:

===========================  ======================  ======================
item (sign-off)              as signed off           after the ECO
===========================  ======================  ======================
setup, slow, func            -6.699 ns, 188 ends     -2.809 ns, 152 ends
setup TNS, slow              -188.1 ns               -52.8 ns
hold, all corners            -1.370 ns slow          met at every corner
removal / recovery           -0.496 ns fast (rem.)   -0.594 ns slow (rec.),
                                                     8 ends
slew / capacitance, slow     225 / 121 pins          116 / 79 pins
clock slew, typ              1,128.5 ps, 33 pins     1,006.2 ps, 34 pins
port-register skew, slow     1.844 ns                1.801 ns
antenna                      346 nets                378 nets
shorts                       4 (slice edges)         4 (the same)
===========================  ======================  ======================

The ECO closes hold and removes most of the long-net slew. Setup stays open
on the paths into ``u_accum/stage_address``, whose long wires cross the die,
and the clock items are unchanged, since the ECO leaves clock nets alone. The
ECO's layout was not taken through the whole sign-off in this round (DRC and
LVS take most of an hour at the top), so the layout signed off stays the one
without it.

Second pass: rails, clock wires, antennas and scan (top-tall-cts-5 on)
-----------------------------------------------------------------------

The first pass left four kinds of fault that the layout itself caused, and
this pass takes the top again from synthesis with a fix for each. All runs
used 8 threads unless a line says otherwise.

- Shorts at the slice edges. The row under each slice ended at the slice's
  south edge, so its top rail straddled the edge and overlapped the slice's
  Metal1 obstruction by 0.21 um. The keep-out of each slice now takes the row
  under it as well (``flow/top/layout.tcl``). The rails nearest the slices
  are then 3.78 um below them.
- Clock wires round the slices. Over an SRAM the free layers are Metal5 and
  TopMetal1, over a slice TopMetal1 alone, and Metal5 runs east-west. Clock
  nets held to Metal4 and Metal5 could not cross a bank or a slice from the
  pin channels to the main channel, so they went round slice 1. Clocks may now
  use Metal4 to TopMetal1 (``flow/top/route_prepare.tcl``).
- Clock leaf buffers far from their registers. The tree builder puts its
  buffers on H-tree branch points, which under the gated accumulator clocks
  fall on the SRAM columns, and legalization pushed them into the pin
  channels: 57 of 499 leaves sat more than 80 um from their registers, 49 of
  them on the accumulator's gated clocks, up to 885 um away. A hook after the
  tree (``flow/top/clock_tree_leaves.tcl``) moves each such leaf buffer to the
  centre of its registers, and then each parent to the centre of its moved
  children. In this run it moved 46 leaves (15,977 um in all) and 23 parents
  (8,674 um).
- Antennas. Diodes now go in at global routing (``repair_antennas``, with
  jumpers), where the incremental reroute had been too slow while the global
  route still overflowed. A new stage after the ECO (``flow/tcl/antenna.tcl``)
  repairs what detailed routing leaves, in up to two rounds. Unlike the
  router's own late round it puts the filler back only after routing, so
  only the nets with a new diode are routed again.
- Scan. Sign-off's equiv and rtl checks had found the slices' ``scan_in``
  pins wired differently in the layout than in the RTL. The RTL now joins
  port ``scan_in[k]`` to two chains of slice k div 2, and the flow appends
  the top's flops behind them (``flow/top/chains.tcl``). This is the one RTL
  change since the freeze, listed in the specification.

The tree stage took one minute and added 502 hold buffers (1,858 in the first
pass), with setup +0.03 ns and hold +0.10 ns on placement parasitics. The
slices' clock pins came 0.57, -0.31, 0.03 and 0.44 ns from the registers'
mean of 3.53 ns (slow corner, placement parasitics, with the slice's 1.548 ns
inside). Global routing took 3 minutes with no overflow and 5,392,260 um of
wire. It added 361 jumpers on 263 nets and 115 diodes, after which it found no
antenna violation. On global-route parasitics, with ``scan_en`` free as the
flow sees it, setup read -0.49 ns and hold -1.85 ns. With ``scan_en`` held at
0, as in the functional mode, the worst setup endpoint was +0.18 ns at the
slow corner (against -2.97 ns in the first pass, top-tall-grt-13).

Two ideas were judged at global route and not kept:

- Splitting each accumulator clock gate in two, one twin for its registers in
  the main channel (variant ``tall_cl``, from the same placement). Hold at
  global route improved from -1.85 to -0.61 ns, but the tree stage added
  1,467 hold buffers, and setup in the functional mode fell from +0.18 to
  -1.15 ns on ``u_accum/gen_set[0].write_data``.
- The router's own late antenna round, as in the first pass (above).

Detailed routing reached 0 violations after round 14 in 47 minutes (32,576,
11,545, 10,340, ..., 37, 37, 0). It left 117 nets over the antenna ratio
(346 in the first pass), 78 of their 148 violating layers on Metal3 and 49 on
Metal4. The antenna stage was tried on this route beside the ECO (variant
``tall_ant``, 4 threads): 183 diodes and 117 nets routed again left 13 nets in
31 minutes, and a second round on that result (``tall_ant2``) left one.

The ECO (``flow/tcl/eco.tcl``) ran on that route with its own extraction.
With ``scan_en`` free, as the flow sees it, it found setup -1.43 ns and hold
-1.44 ns, then:

- ``repair_design``: 132 slew and 176 capacitance violations; 86 buffers in
  270 nets, 35 cells resized;
- setup repair: 83 endpoints, 16 cells sized up and 3 pin swaps;
- hold repair: 767 endpoints, 949 buffers, to +0.10 ns on its estimate;
- 1,086 new, resized or moved cells and 1,991 nets routed again. Detailed
  routing went 24,979, 4,296, 3,675, 883, 598, 390, ..., 41, 2, 3, 2 and 0
  over 21 rounds, in 90 minutes (one round held a single thread for 20).

Re-extracted in a session of its own, in the functional mode and in the
flow's view, setup is met with +0.70 ns at the slow corner, and 730 hold
endpoints miss, down to -1.26 ns, nearly all of them SRAM inputs, where the
SRAM's fast view asks for 0.38 ns of hold. A second hold repair on that view
(probe, not part of the flow) could not place buffers for most of them and
stopped at -0.265 ns (RSZ-0064). Sign-off, with its own extraction and the
same SRAM views, found only 5 hold misses of at most 27 ps (below), and the
ECO's own figure after rerouting was +0.10 ns. Why the flow's fresh session
differs from both by over a nanosecond was not traced.

The ECO's reroute left 204 nets over the antenna ratio. The antenna stage then
ran on it in the flow (``5_4_antenna``).

The antenna stage on the ECO database (``5_4_antenna``, 8 threads) added 321
diodes on the 204 nets in its first round. Its detailed routing went 6,290,
1,039, 774, 420, 364, 347, 315, 303, 279, 263, 115, 64 and 45 in the first
70 minutes, with single rounds of up to 20 minutes on one thread. It had not
ended when the sign-off run had to start, so the layout signed off in this
round is the ECO database streamed without it: variant ``tall_e``, which is
``make final-top TOP_VARIANT=tall TOP_ANTENNA=0``. ``make final-top`` as
committed runs the stage. At the end of the session, over two hours in, its
first round was still routing: 43 violations after round 14.

Sign-off run of the second pass (top-tall-signoff-2 and -3)
-----------------------------------------------------------

``signoff run signoff/siena_acq.toml -D variant=tall_e -j 8 --out
build/signoff/siena_acq --record`` ran in full on ``tall_e`` in 24 minutes
(the kit's extra DRC rules left out, as a release run leaves them out over
10,000 cells). It failed equiv, rtl, routing, ir and drc only on their pending
rows from the first pass ("nothing fails under the pending row"). The rows
were removed and the whole run was made again on the same layout
(top-tall-signoff-3, 25 minutes)::

   SIGNOFF OPEN siena_acq-tall_e (not signed off): 25 passed; open: mutants, antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record

Against the first pass:

=============================  =========================  =========================
item (sign-off)                first pass (tall)          second pass (tall_e)
=============================  =========================  =========================
setup, slow, func              -6.699 ns, 188 ends        -3.941 ns, 71 ends
setup TNS, slow                -188.1 ns                  -49.07 ns
hold                           -1.370 ns slow,            -0.018 ns slow,
                               -1.119 ns fast             -0.027 ns fast (5 ends)
slew / capacitance, slow       225 / 121 pins             85 / 73 pins
clock slew, typ                1,128.5 ps, 33 pins        1,012.4 ps, 7 pins
port-register skew, slow       1.844 ns                   0.639 ns (3 of 144)
antenna                        346 nets                   204 nets
routing                        4 shorts                   clean
IR drop, VDD / VSS             6.22% / within 1.5%        0.164% / 0.168%
equiv, rtl                     16 slice pins differ       pass
gate-level runs                fail from seed2            pass
DRC (main rules)               not finished               clean
LVS                            pass                       pass
=============================  =========================  =========================

The worst setup path (``u_accum/gen_set[0].tail_row[76]`` to
``u_accum/replay_row[76]``) runs through five of the ECO's hold buffers
(``sg13g2_dlygate4sd3_1``), each driving 190 to 320 fF of wire, 2.2 to 2.5 ns
apiece. The ECO repairs hold with the extraction for the nets that it found,
but with none for the nets that it makes (EST-0027), so it chose delay cells
that drive no wire, and the reroute gave them long ones. The same holds for
``repair_design``, which buffers a long net once and sees no wire behind the
new buffer. The next round should estimate the new nets' parasitics inside
the ECO, or repair hold at the tree stage with a larger margin so that the ECO
has less to do. Hold itself is nearly closed (5 endpoints, all accumulator
SRAM inputs, by at most 27 ps).

The clock items left are the gated accumulator write clock's leaf at
``gen_set[0].write_address[1]`` (1,012 ps of slew at the typical corner) and
three port registers in ``u_accum/replay_row``. Flat timing and the clock
report are in ``own_checks.rst``.

.. image:: top_routed.png

The picture is ``tall_e``'s ``6_final``: TopMetal1 (orange, north-south) now
carries the nets and clock wires that cross the accumulator columns, and a few
cross the slices.

The extra DRC rules were run once on the first ECO layout (``tall_eco2``,
``--only drc -j 4``, run top-tall-eco-drc): back, front, wells, extra1,
extra2, extra3 and extra5 ended with 0 errors in 9 to 33 minutes, extra0 with
0 errors after 144 minutes, and extra4 was still running after four hours when
the session ended.

Third pass: repairs in the signed-off modes, hold left to the ECO
-----------------------------------------------------------------

The second pass left setup at -3.941 ns behind the ECO's hold buffers, and a
fresh extraction in the flow's view had shown 730 hold misses down to
-1.26 ns where sign-off found 5. We traced that difference first, on
``tall_e``'s ``6_final`` with the flow's own session set-up (``open.tcl``),
func mode, worst hold at the fast corner:

=========================================================  ===============
session                                                    worst hold
=========================================================  ===============
fast corner alone, sign-off's fast SPEF                    -0.03 ns
slow and fast loaded, sign-off's fast SPEF, fast scene     -0.03 ns
slow and fast loaded, flow's extraction, both corners,     -0.06 ns
func and scan_en free alike
sign-off (top-tall-signoff-3), fast and slow               -0.027, -0.018 ns
=========================================================  ===============

The flow's extraction (``extract.tcl``) gives the same SPEF as sign-off's (the
same rules file and cut resistances, and the same total capacitance on all
27,722 nets; the files differ only in the hierarchy divider),
and its view agrees with sign-off's within 0.03 ns. Sign-off does scale that
capacitance by corner, through the SPEF's ``C_UNIT``: 1.12 at slow and 0.88 at
fast. Read unscaled at both corners, as the ECO read it until this pass, the
flow's view of setup was 0.94 ns better than sign-off's (-3.000 against
-3.941 ns, run record *Hand-off views and their checks*). The extraction stage
now writes a scaled copy per corner for the ECO. With those copies the flow's
worst 20 setup and hold endpoints of each mode agree with sign-off's within 2%
of the period (``scripts/view_agreement.py``, run record *Flow and sign-off
timing views, endpoint by endpoint*). Every path without a port budget agrees
to 1 fs. The port paths differ by 0.187 ns at slow and 0.100 ns at fast,
because the SDC takes the register that its port budgets count from when it is
read, before the parasitics, so the ECO now reads the SDC again after them. The -1.26 ns of
top-tall-eco-2 was not reproduced on the database as streamed, so the repairs
aim at the same numbers as sign-off. What does differ is the mode: the flow
read the SDC with no mode and left ``scan_en`` free, so it repaired shift
paths for setup at 10.016 ns.

Changes, all in the committed flow (commit 2adf5d8):

- Every repairing stage reads the SDC in func mode (``SIGNOFF_MODE=func``)
  and repairs slew, capacitance and setup there. Hold is repaired with
  ``scan_en`` free, which times the func and shift paths together, since hold
  does not depend on the period (``repair_in_modes`` in ``open.tcl``). At the
  tree stage the top's func setup went from +0.03 to +0.19 ns with the same
  502 hold buffers (top-tall-cts-9).
- The top repairs slew, capacitance and setup again on global-route
  parasitics (top-tall-grt-19: 56 buffers, 17 cells resized, no setup miss
  left). Hold is left to the ECO (below).
- Buffers that ``repair_design`` puts over a slice, more than 400 um from any
  row, cannot be legalized (DPL-0036 on 13 wire buffers, top-tall-grt-17).
  They are taken out again by name before legalization, which is given
  600 um of reach. The incremental global route after repair may end with
  congestion, which the full route's extra rounds then clear, so it runs with
  ``-allow_congestion``.
- The ECO repairs hold without leave to break setup, to a margin of 0.05 ns.
  The nets it makes still have no parasitics until they are routed (EST-0027),
  so its view of setup is optimistic by their wire.
- The antenna stage stops its detailed route at 16 rounds. A round that ends
  with router violations is dropped whole, and the last clean database (the
  ECO's, if no round was clean) is kept, since an open antenna is a smaller
  fault than a short. ``make signoff`` then builds the layout that it signs
  off within the session.

Hold repair at global routing was tried both ways and not kept:

========================================  ================  ================
run                                       setup (func)      hold (func)
========================================  ================  ================
top-tall-grt-17, before repair            -0.11 ns          -2.11 ns
top-tall-grt-17, hold with leave to       -2.45 ns          -0.60 ns
break setup
top-tall-grt-19, before repair            -0.12 ns          -2.23 ns
top-tall-grt-19, hold keeping setup       -1.57 ns          -1.43 ns
========================================  ================  ================

In top-tall-grt-19 the repair itself kept setup, but legalization moved cells
by up to 155 um and the incremental reroute then cost 1.57 ns.

Two clock-tree changes were tried at the tree stage and not kept
(top-tall-cts-6 to -8). Feeding each clock gate from higher up the tree
brought the history read rows from 0.19 to 0.39 ns after the free registers to
within 0.03 ns of them, and clocking the accumulator banks' write port 0.8 ns
ahead of its registers met the lead of the clock budget at the tree stage.
But hold repair then needed 1,281 hold buffers against 502, and at global
routing hold read -2.16 ns against -2.11 ns without them (top-tall-grt-18),
so the skew that routing adds was not reduced.

Release build: the top through the ECO
--------------------------------------

``make signoff`` was started from a clean checkout (commit f7f9b2f, build
folder emptied) and built the slice, signed it off (SIGNOFF PASS, and the
release bars too, run slice-release-1) and built the top from synthesis with
the changes above. The top's tree stage inserted 1,796 hold buffers, not 502:
the top was synthesized and placed again, against the new slice's views, and
hold read -1.69 ns at 915 endpoints before repair. With them, thirty
congestion rounds left 50 of overflow under slice 1's east end (Metal3 10,
Metal5 39), and the antenna repair's incremental reroute then ran for over
25 minutes without ending (the router was in ``mazeRouteMSMD``). The run was
stopped, the top's global route was given sixty rounds (commit d2e206c), and
``make signoff`` was started again in the same checkout. It resumed at the
top's global route, since the stamps of everything before it were unchanged.
Two further commits were taken into the checkout before the ECO began
(b568b04 and the records after it): the ECO's corner-scaled extraction and
its second reading of the SDC. Neither touches a stage that had already run.

============================  ===========  ===========  =================
stage (release build)         setup, func  hold         other
============================  ===========  ===========  =================
tree                          +0.01 ns     +0.10 ns     1,796 hold buffers
global route, repaired        +0.04 ns     -0.27 ns     0 overflow, 0 antenna
detailed route                                          0 violations, 45 min
ECO, before (scaled)          -2.97 ns     -0.35 ns     221 slew, 407 cap
ECO, after (unscaled)          0.00 ns     +0.05 ns     421 cells, 55 min
============================  ===========  ===========  =================

The 2.97 ns that the ECO found against the global route's +0.04 ns is the
corner scaling and the extraction: the estimates of the placement and
global-route stages use the platform's layer values without the slow corner's
1.12, so every repair before the ECO aims about 1 to 3 ns too high on the long
wires. The next round should scale those estimates by corner as well.

The antenna stage was still in its first round (176 nets, 316 diodes) when
the session ended, so the release build has no ``6_final`` yet and no full
sign-off run. To see where the top stands, the ECO database was streamed
without the antenna stage (variant ``tall_p``) and timed by sign-off alone
(``--only slack,clocks,electrical,antenna,routing``, run
top-tall-release-preview-1):

=========================  ======================  ========================
check                      top-tall-signoff-3      top-tall-release-preview-1
=========================  ======================  ========================
setup, func, slow          -3.941 ns, 71 ends      -1.159 ns, 65 ends
hold, func, fast           -0.027 ns, 3 ends       -0.104 ns, 2 ends
clock slew, typical        1,012 ps, 7 pins        196 ps, 2 pins
port-register skew, slow   0.639 ns                0.644 ns
slew / capacitance, slow   85 / 73 pins            114 / 53 pins
antenna nets               204                     176 (before the stage)
routing                    pass                    pass
=========================  ======================  ========================

The worst setup path now runs inside ``u_merge``
(``pair_low_mag[26]`` to ``peak_lag[0]``), not through hold buffers. The
hold misses are a history bank's address (``u_history.gen_bank[4]``
``A_ADDR[8]``), which the ECO could not repair without breaking setup
(RSZ-0064). The worst slew is a scan input
(``u_accum/gen_set[0].tail_row[7]`` ``SCD``, 4.95 ns), on a chain hop that
the ECO's ``repair_design`` left. DRC, LVS, IR and the function checks were not
run on this database.

.. image:: top_routed_release.png

The build was resumed at commit 318fa0d for the top's antenna stage, final
stage, sign-off and own checks (the slice's sign-off had already run). Before
that, the ECO's stamp of ``flow/tcl/eco.tcl`` was found to hold d2e206c's
text: make had hashed the script when it resumed, before b568b04 was taken
into the checkout, while the ECO itself ran b568b04's script, which is the
same at 318fa0d. The ECO's database was therefore marked up to date
(``make -t``) rather than built again. The antenna stage then took the ECO's
176 nets to 12 and 2 (see the fourth pass below), and the top's sign-off run
gave SIGNOFF OPEN (run top-tall-release-1, 24 checks pass):

=========================  ==========================  =====================
check                      ECO database, no antenna    release 1.0
                           (top-tall-release-preview-1) (top-tall-release-1)
=========================  ==========================  =====================
setup, func, slow          -1.159 ns, 65 endpoints     -1.167 ns, 62
hold                       -0.104 ns fast, 2           -0.433 ns slow, 2;
                                                       -0.208 ns fast, 3
clock slew, typical        196 ps, 2 pins              189 ps, 2 pins
port-register skew, slow   0.644 ns                    0.649 ns
slew / capacitance, slow   114 / 53 pins               117 / 51 pins
antenna nets               176                         2
DRC, LVS, routing, IR      not run                     pass (IR 0.357%)
=========================  ==========================  =====================

The antenna stage's reroutes cost hold: the worst is now
``u_accum/gen_set[0].write_data[8]`` to the accumulator SRAM's ``B_DIN[8]``,
-0.433 ns at the slow corner, which read +1.904 ns on the ECO's database. The
path runs through ``place15025`` and ``wire18359``, whose net had 7.6 ns of
slew in the ECO's view before its repair, so the ECO met hold there on a slow
wire that the antenna stage then routed again.

The picture is the release top as signed off (``6_final``, written by
``flow/tcl/picture.tcl``).

Fourth pass: the ECO's estimates and the antenna stage's stall
--------------------------------------------------------------

The release build's ECO (top-tall-release-eco-1) read sign-off's scaled
extraction and found setup -2.97 ns, repaired it to +0.003 ns in its own
view, and sign-off then read -1.159 ns on the same database. The log shows
why. Read from a file, the parasitics leave the resizer without an estimate
of its own, so ``repair_design``'s 111 buffers split 557 nets that then
counted no wire at all (EST-0027, wire-load models), and ``repair_timing``
could not buffer (RSZ-0075, ``makeBufferedNet failed`` on
``u_merge/pair_low_mag[31]`` and others) and only sized 73 cells up::

    [WARNING RSZ-0075] makeBufferedNet failed for driver u_merge/pair_low_mag\[31\]$_DFFE_PN0P_/Q
           0* |  ...  |   -2.969 |      -41.5 |     -139.9 |    148 | u_merge/peak_lag\[8\]$_DFFE_PN0P_/D
        final |  ...  |    0.003 |      -15.5 |        0.0 |      0 | u_replay/central_data\[36\]$_DFFE_PN0P_/D
    [WARNING EST-0027] no estimated parasitics. Using wire load models.

The worst path at sign-off shows the result: ``pair_low_mag[26]`` (an
``sg13g2_sdfrbpq_1``) drives 198 fF with 1.25 ns of slew, and an
``sg13g2_inv_2`` behind it drives 191 fF, neither buffered.

``flow/tcl/eco.tcl`` now tells the resizer to estimate the nets that it
changes from placement, with the platform's layer and wire values scaled by
corner as sign-off scales the extraction (1.12 slow, 0.88 fast), while the
other nets keep the extraction. ``repair_timing`` switches a routed design to
its global-route estimate, which fails on these databases (RSZ-0074: the
routes read back from the guides do not reach every pin), so the script has
``design_is_routed`` answer no while the repairs run. The stage also runs in
two rounds: the second starts from the first one's extraction, in which the
first round's new nets have their routed parasitics.

Tried on the release build's ECO database as a second round (variant
``tall_e2``, run top-tall-release-eco2-test-1, sign-off's timing, clock,
electrical, antenna and routing checks only):

==========================  ==========================  ==========================
check                       after the first ECO         after a second round
                            (top-tall-release-preview-1) (top-tall-release-eco2-test-1)
==========================  ==========================  ==========================
setup, func, slow           -1.159 ns, 65 endpoints     -0.586 ns, 42 endpoints
hold, fast                  -0.104 ns, 2 endpoints      +0.040 ns
slew / capacitance, slow    114 / 53 pins               110 / 27 pins
antenna nets                176                         194
clock slew, typical         196 ps, 2 pins              195 ps, 2 pins
port-register skew          0.644 ns                    0.652 ns
routing                     pass                        pass
==========================  ==========================  ==========================

The second round changed 241 cells and routed 459 nets again in 16 minutes
(12.5 of them in the detailed route), with 0 router violations. It read +0.002 ns in its own view, so
the placement estimate of the new nets is still about 0.6 ns short of the
routed wires on the worst path. The slew left is on long scan and slice-input
nets (``antenna_slice_591/A`` at 6.18 ns, the accumulator's ``SCE`` pins at
4.92 ns), whose buffers ``repair_design`` places where the estimate wants them
and the router then reaches with detours.

The first round of the second release build stopped at its first setup move
with GRT-0703 (no segment at the pin position): removing a buffer merges the
global routes of its two nets, and routes read back from a detail-routed
database need not meet at the buffer's pins. The ECO's setup repair now keeps
every buffer (``-sequence sizeup,swap,buffer``).

The antenna stage
~~~~~~~~~~~~~~~~~

The release build's antenna stage put 316 diodes on 176 nets, and its
detailed route was at 67 violations in its 11th round when the session
ended, each late round taking 12 to 15 minutes on one thread. The stage was
run again alone on the same database with the router stopped at 8 rounds
(variant ``tall_a``, run top-tall-release-antenna-test-1), counting the cells
that the diodes' legalization moved (none) and keeping the router's report.
Of the 94 violations left, 90 are shorts, and 60 of them lie on Metal5 in a
strip from y = 330 to 349 um along x = 1,350 to 4,500 um, which is the top
edge of the history banks (their outline ends at y = 344.02 um). Another 33
lie on Metal2 to Metal4 near (1,750, 540) um, beside slice 1's south-east
corner, where eight diodes sit within 50 um. The nets in them are long scan
and repair-buffer nets (``net20679``, the scan input of
``u_accum/gen_set[0].tail_row[6]``, has three diodes and a ``sg13g2_buf_1``
wire buffer). Between the macro grid's top stripes over a bank (VSS on
Metal5 at y = 326.46 to 328.46 um, VDD at 334.86 to 336.86 um) and the bank's
top edge there are about 7 um of Metal5, and the nets that the diodes made
longer cross there.

The release build's own run of the stage went on to its 14th router round and
cleared the shorts (97 minutes for the round). Its second round put 21 diodes
on the 12 nets left and routed clean in 22 minutes:

=============================  ==========  ========================
antenna stage (release build)  nets over   router
=============================  ==========  ========================
input (the ECO's database)     176
after round 1, 316 diodes      12          0 violations, 14 rounds
after round 2, 21 diodes       2           0 violations
=============================  ==========  ========================

So the stage works on this top, but it takes two hours, nearly all of it in
the router's late rounds on one thread. The shorts along the history banks'
top edge were not traced further this session.

The new first round from the route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new script was also run as the first round, from the release build's
route (a second build folder with the slice and the top up to ``5_route``
copied from the release build, commit c5f051d, run top-tall-eco-rounds-1).
It put in 239 buffers for slew and capacitance, 5 for setup and 46 for hold,
and read +0.008 ns of setup in its own view. It changed 541 cells and routed
1,111 nets again, and its router took 2 hours 55 minutes to clear them (797
violations after its 7th round, where the old first round had 153). The
second round's extraction then read setup -1.21 ns and hold -0.04 ns, no
better than the old first round's -1.159 ns. So estimating the new nets from
placement lets the resizer buffer, but the placement estimate is as far from
the routed wires as before, and the gain of the second and third rounds
above comes from the extraction of the earlier round's nets.

Its second round (58 cells, 129 nets, router 12 minutes) completed the flow
as committed, and the database was streamed without the antenna stage and
timed by sign-off's timing, clock, electrical, antenna and routing checks
(run top-tall-eco-rounds-2):

==========================  =====================  =====================
check                       release 1.0            two new ECO rounds,
                            (top-tall-release-1)   no antenna stage
==========================  =====================  =====================
setup, func, slow           -1.167 ns, 62          -0.883 ns, 37
hold                        -0.433 ns slow         +0.041 ns
slew / capacitance, slow    117 / 51 pins          52 / 20 pins
clock slew, typical         189 ps, 2 pins         191 ps, 2 pins
port-register skew, slow    0.649 ns               0.625 ns
antenna nets                2                      217 (before the stage)
routing                     pass                   pass
==========================  =====================  =====================

With the antenna stage's two hours, the top's ECO and antenna stages alone
would now take about six hours, so ``make signoff`` at this flow does not fit
in a session. DRC, LVS, IR and the function checks were not run on this
database.

An ECO round after the antenna stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To win back the hold that the antenna stage cost, the new script was run
once more on release 1.0's antenna database (variant ``tall_f``, run
top-tall-release-eco-after-antenna-test-1). It read setup -1.17 ns and hold
-0.43 ns as sign-off does, put in 194 buffers for slew and capacitance, 5 for
setup and 28 for hold, changed 262 cells and routed 495 nets again (router
37 minutes). Hold was then met (+0.038 ns), but setup fell to -3.878 ns on 80
endpoints (``u_accum/gen_set[0].gen_bank_sum[1].sample[2]`` drives 881 fF to
``write_data[46]``), 104 slew and 32 capacitance pins were over at the slow
corner with 8.2 ns at worst, and 35 nets broke the antenna rule again. A
repair after the diodes therefore needs the estimate problem above solved
first, and is not part of the flow.

A third ECO round
~~~~~~~~~~~~~~~~~

A third round (``flow/tcl/eco.tcl`` at commit c5f051d, on the second round's
database, variant ``tall_e3``, run top-tall-release-eco3-test-1) changed 28
cells and routed 63 nets again in 12 minutes. Sign-off's setup went from
-0.586 ns (42 endpoints, TNS -10.44 ns) to -0.489 ns (17 endpoints, TNS
-3.38 ns), with ``u_replay/row_tag[17]`` to ``u_replay/central_data[86]``
worst, and hold from +0.040 to +0.025 ns. Its ``repair_design`` still found
106 slew and 258 capacitance violations and put in only 10 buffers, so the
long nets are left as they were.
