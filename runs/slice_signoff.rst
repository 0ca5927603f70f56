Slice sign-off run
==================

The routed slice (``slice_route.rst``) was run through
``signoff run signoff/siena_slice.toml -j 8 --record`` in full, which took 18
minutes, most of it in DRC. Every check that applies passed except
``structure``::

   FAIL  structure    5 of 6 items passed, 22 s
           fail unread_input: 9 unread inputs not listed under [[allow]] what = "unread_input": bc_chip[0], bc_chip[1], bc_chip[2], bc_chip[3], bc_chip[4] and 4 more
   SIGNOFF FAIL siena_slice (not signed off): 27 passed; failed: structure; not applicable: frozen, rebuilt, levels, goals, faults, record

The slice registers ``bc_chip`` only for its own assertion that a coarse pass
starts at chip 0, so synthesis leaves the nine port bits unread. The
configuration now lists them under ``[[allow]]`` with that reason. Whether the
slice should keep the port at all is a question for the interface. A second
full run on the same layout (``-j 4 --record``, 30 minutes) then passed::

   SIGNOFF PASS siena_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

==================================  ===========================
figure                              routed slice
==================================  ===========================
die                                 874.56 x 933.66 um
core                                859.20 x 918.54 um
placed cells                        26,490
cell area                           450,733 um2
utilization (final)                 63.4%
setup WNS (slow, func)              +0.823 ns
hold WNS (fast, func)               +0.065 ns
hold WNS (slow, func)               +0.251 ns
setup WNS (slow, shift)             +5.700 ns
clock latency, mean (slow)          1.80 ns
clock skew                          0.47 ns
port skew                           0.13 ns
clock slew                          57 ps
router violations / DRC markers     0 / 0
LVS                                 pass
static IR drop                      0.05% (0.59 mV)
power (workload)                    20.7 mW
==================================  ===========================

Slack is from sign-off's own extraction, one session per mode and corner, with
5% derates. Setup came out 0.6 ns better than the global-route estimate. The
SRAM is timed from its kit Liberty at all three corners.

The slice's abstract for the top was then written from ``6_final`` in one
OpenROAD session per corner (``make abstract-slice-final``), with parasitics
extracted by the flow's RCX rules and without ``set_driving_cell``, so the
fast view carries the fast clock-to-output.

Not run here: flat timing across both levels, and the density rules (off in
the configuration).

Second routed slice (clock-tree script of this round)
-----------------------------------------------------

The layout above was built before the clock-tree script fed the SRAM's clock
pin through a buffer of its own; its ``A_CLK`` hung straight on a register
leaf. When the top's clock-tree script changed, the content stamps redid the
slice from its clock tree on, so the slice now comes from the committed flow:
the one difference in the clock tree is the SRAM's own buffer
(``clkbuf_macro_0``, fed from ``clknet_5_26__leaf_clk_regs``). Global and
detailed routing took 7 minutes at 8 threads and ended with 0 router
violations and 0 antenna violations. The views were written again, one session
per corner; the slow view's internal clock latency went from 1.550 to
1.548 ns (mean of its ``min_`` and ``max_clock_tree_path`` arcs).

``signoff run signoff/siena_slice.toml -j 8 --out build/signoff/siena_slice
--record`` on this layout took 18 minutes::

   SIGNOFF PASS siena_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

==================================  ===========================
figure (sign-off report)            second routed slice
==================================  ===========================
setup WNS (slow, func)              +0.867 ns
hold WNS (fast, func)               +0.062 ns
hold WNS (slow, func)               +0.246 ns
setup WNS (slow, shift)             +5.727 ns
clock latency, mean                 1.80 ns
clock skew                          0.48 ns
port skew                           0.13 ns
clock slew                          57 ps
static IR drop                      0.05% (0.59 mV)
power (workload)                    20.7 mW
wire length                         1,192,948 um
==================================  ===========================

The figures are in ``runs/signoff.csv`` (written by ``--record``).

Third run, after the bench change
---------------------------------

The bench now drives ``rst_n`` high at time 0 and low 1 ns later, so that the
asynchronous resets see a falling edge before the first clock edge (gate-level
runs from a random start had left the slices' reset synchronizers released).
The slice's layout and RTL are unchanged. ``signoff run
signoff/siena_slice.toml -j 6 --record`` on the same routed slice, run
``slice-signoff-3``, 26 minutes beside the top's antenna stage::

   SIGNOFF PASS siena_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its figures equal the second run's (setup +0.867 ns, hold +0.062 ns).

Release build (slice-release-1)
-------------------------------

The slice was built again from synthesis in the clean release checkout
(``make signoff``, build folder emptied first), with the repairs now made in
the modes that sign-off times (setup in func, hold with ``scan_en`` free).
Its sign-off run in that build passed, and so did ``signoff run --release``
on the same layout::

   SIGNOFF PASS siena_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS siena_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

================================  ===================  ==================
figure                            slice-signoff-3      slice-release-1
================================  ===================  ==================
setup, func, slow                 +0.867 ns            +0.832 ns
hold, func, fast                  +0.062 ns            +0.066 ns
placed cells                      26,490               26,489
static IR drop                    0.05%                0.0495%
power (workload)                  20.7 mW              20.70 mW
================================  ===================  ==================

The sign-off run was made twice in that build, once when ``make signoff``
first reached it and once when the run was resumed after the top's global
route was changed (the slice's inputs were the same). Both passed.

With the fifth pass's global route
----------------------------------

The slice was rebuilt from its tree by the global-route stage of commit
ae9c2d4 (wire values fitted to the extraction, antenna diodes ahead of the
repairs) in the third build folder, and ``make signoff-slice`` was run on it
(run slice-antenna-first-1). Excerpt of its output::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 4 s
  PASS  structure    7 of 7 items passed, 14 s
  PASS  crossings    4 of 4 items passed, 26 s
  PASS  placement    3 of 3 items passed, 54 s
  PASS  grid         7 of 7 items passed, 60 s
  PASS  equiv        6 of 6 items passed, 70 s
  PASS  parasitics   3 of 3 items passed, 71 s
  PASS  electrical   19 of 19 items passed, 72 s
  PASS  corners      12 of 12 items passed, 72 s
  PASS  slack        39 of 39 items passed, 72 s
  PASS  constrained  19 of 19 items passed, 167 s
  PASS  exceptions   3 of 3 items passed, 167 s
  PASS  clocks       10 of 10 items passed, 167 s
  PASS  sdc          20 of 20 items passed, 167 s
  PASS  routing      6 of 6 items passed, 205 s
  PASS  antenna      1 of 1 items passed, 216 s
  PASS  lvs          10 of 10 items passed, 322 s
  PASS  macros       7 of 7 items passed, 393 s
  PASS  bench        15 of 15 items passed, 496 s
  PASS  coverage     3 of 3 items passed, 523 s
  PASS  power        3 of 3 items passed, 594 s
  PASS  gatesim      24 of 24 items passed, 642 s
  PASS  ir           2 of 2 items passed, 647 s
  PASS  rtl          7 of 7 items passed, 676 s
  PASS  drc          3 of 3 items passed, 703 s
  PASS  mutants      2 of 2 items passed, 727 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS siena_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  wire_length_um=1.193e+06
  power_mw=20.703
  setup_slack_ns=1.5335
  hold_slack_ns=0.040999

Setup is +1.534 ns against +0.832 ns at release 1.0 (slice-release-1), hold
+0.041 ns against +0.066 ns. An earlier rebuild of the same session, with the
fitted values but the diodes after the repairs, also passed (run
slice-fitted-rc-1, setup +1.532 ns, hold +0.042 ns).

Metal5 straps and per-corner views (runs slice-signoff-5 and -6)
-----------------------------------------------------------------

The slice's grid had Metal5 straps only over its SRAM, so across the core it
was on Metal1 and TopMetal1 alone. In one pdngen grid, Metal5 straps beside
the Metal1 rails stop pdngen, because it counts every band between two
parallel straps as a channel that the rails cannot reach::

   [WARNING PDN-0178] Remaining channel (7.6800, 11.1200) - (866.8800, 38.0200) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

Adding the straps to the finished grid in a second pdngen pass (an
``-existing`` grid) kept three of them: its failed-via report listed the
joins to the existing TopMetal1 straps as obstructed, and the unjoined straps
were trimmed. The straps are
therefore drawn after pdngen in ``flow/slice/pdn.tcl``: 2 um wide, one every
22.68 um in the middle of a row (VDD and VSS in turn), each joined to every
TopMetal1 strap of its net by the SRAM grid's own Metal5 to TopMetal1 via, and
stopped 5 um short of the SRAM grid. The floorplan's grid check reports every
shape of both nets connected: 45 straps and 638 vias.

The rebuilt slice routed to 0 router violations, but sign-off's DRC found
one Metal2 notch that the router's checker does not report (run
slice-signoff-5)::

   FAIL  drc          3 of 4 items passed, 837 s
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (293.28, 121.63) in siena_slice

The router had left a 5 nm jog in net ``_07958_`` beside its via at a cell
pin (x = 293.275 against the track at 293.28). A scripted ECO stage,
``flow/tcl/reroute.tcl``, routes the nets of ``REROUTE_NETS`` again on the
routed database and fails on any router violation; alone, the net took a
clean path, and the slice's timing views came out byte for byte the same.
The run on the result (slice-signoff-6, ``-j 4 --record``) passed::

   PASS  drc          3 of 3 items passed, 880 s
   PASS  ir           2 of 2 items passed, 882 s
   SIGNOFF PASS siena_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================  ===============  ===============
figure                              slice-signoff-4  slice-signoff-6
==================================  ===============  ===============
setup WNS (slow, func)              +1.534 ns        +1.413 ns
hold WNS                            +0.041 ns        +0.030 ns
IR drop, VDD and VSS                (not recorded)   0.049%, 0.052%
cell area                           450,741 um2      449,447 um2
wire length                         1,193,040 um     1,189,590 um
==================================  ===============  ===============

The views are now written from a copy of the extraction scaled for each
corner (1.12 slow, 1.0 typical, 0.88 fast), so the slice's own sign-off
figures are unaffected by that change, while the top reads slower slice
arcs at the slow corner and faster ones at the fast corner.

Slice with guard diodes (slice-diodes-build-1, slice-signoff-8)
---------------------------------------------------------------

The abstracts hide from ``check_antennas`` the metal and gates inside the
SRAM and, at the top, inside the slice, so nets into them can break the
kit's ratio in the GDS while sign-off's antenna check passes.
``flow/tcl/diodes.tcl`` now puts a diode beside each SRAM input that no tie
cell drives and beside each gate that an input port drives, before global
routing. Built with ``make final-slice abstract-slice`` from an empty build
folder (8 threads) with the flow of commit 7a87d93 (make's content hashes of
every stage input under ``build/stamps`` equal that commit's files), the
slice got 260 such diodes (44 SRAM inputs, 216 port
loads, most of them the tree stage's hold buffers at the pins), and 6 more
after the repairs at global route. The final stage's check found every
guarded pin within reach: the farthest diode is 24.86 um from its SRAM pin,
beyond the SRAM's 20 um keep-out, and 11.77 um from a gate. The reroute of
``_07958_`` still runs; its router ended with 0 violations.

``signoff run signoff/siena_slice.toml -j 4 --record`` (slice-signoff-8)::

   PASS  antenna      1 of 1 items passed, 108 s
   PASS  ir           2 of 2 items passed, 1172 s
   SIGNOFF PASS siena_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================  ===============  ===============
figure                              slice-signoff-7  slice-signoff-8
==================================  ===============  ===============
setup WNS (slow, func)              +1.413 ns        +1.376 ns
hold WNS (fast)                     +0.030 ns        +0.031 ns
IR drop, VDD and VSS                0.049%, 0.052%   0.049%, 0.052%
cell area                           449,447 um2      450,766 um2
wire length                         1,189,590 um     1,191,553 um
power (workload)                    20.66 mW         20.67 mW
==================================  ===============  ===============

The layout antenna check (``scripts/antenna_gds.py``, the kit's deck with a
layer's metal counted until a diode joins the gate at that layer) ran on
this slice's GDS with the SRAM's metal and gates (run antenna-gds-slice-1,
3 threads, about 5 minutes): 31 rules, 0 markers.
