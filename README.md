# SIENA-ACQ

SIENA-ACQ is the preamble acquisition engine of an 802.15.4ab UWB ranging receiver, built in IHP SG13G2 at
99.84 MHz (10.016 ns, a fifth of the chip rate). It takes five complex 6-bit samples a cycle from the RF team's
receive ADC, finds the preamble by coarse noncoherent and fine coherent correlation against the 127-chip ternary
code, and reports the first-path lag, its magnitude and the carrier drift to the MAC on a 64-bit valid/ready port.
The top level `siena_acq` holds the ADC as a black box, six history SRAMs and ten accumulator SRAMs; four
correlator slices `siena_slice` (twelve lag engines and one SRAM each) are hardened partitions.

<img src="runs/top_routed_views.png" width="700" alt="routed top level, run top-tall-signoff-4">

The routed top of run top-tall-signoff-4 (not signed off, see Status). Release 1.0's is in
runs/top_routed_release.png. The routed slice is in runs/slice_routed.png, the
placed top in runs/top_placed.png.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst), and chip integration is described in
[doc/integration.rst](doc/integration.rst).

## Status

The slice `siena_slice` is **signed off**: SIGNOFF PASS (run slice-signoff-7, setup +1.413 ns, hold +0.030 ns,
IR drop 0.049% on VDD and 0.052% on VSS, DRC and LVS clean), on a layout with its grid on Metal5 and TopMetal1 and
its timing views written per corner from the extraction scaled as sign-off scales it (runs/slice_signoff.rst).

The top `siena_acq` is **not signed off**. Its last layout, built on those slice views (run top-tall-signoff-4,
`make TOP_VARIANT=tall TOP_ECO=0 TOP_ANTENNA=0 final-top`, so without the timing ECO and the antenna stage), gives
SIGNOFF FAIL with the rows it was run with. Every item that failed now has a row of its own in `signoff/pending`,
and a second run on the same layout with those rows gives SIGNOFF OPEN (run top-tall-signoff-5). 21 checks pass, among them IR drop, the gate-level runs, equivalence, the clock tree and port skew, and recovery and
removal at every corner. The detailed route stops after 13 rounds with 212 router violations left, nearly all in
one corner where the main channel meets the gap between slice 1 and the west accumulator stack, so routing, DRC (31
spacing markers) and LVS (19 shorts) fail. Setup is -0.345 ns and hold -0.27 ns, with no ECO run on this route.
Every miss stands in `signoff/pending` with its figure. The corner, the tries at it and the next steps are in
runs/top_closure.rst (eighth pass). `make signoff` with the default `TOP_ECO=2` and `TOP_ANTENNA=1` has not been
run on this flow, and would take the ECO and antenna stages over the same router violations.

| top sign-off item (run top-tall-signoff-4) | figure |
|---|---|
| setup, slow, func | -0.345 ns, 29 of 9,194 endpoints, TNS -4.985 ns |
| hold, slow / typical / fast | -0.272 / -0.259 / -0.263 ns (40 / 26 / 62 endpoints) |
| recovery (worst, func) | +1.666 ns slow, +3.372 ns typical, +4.026 ns fast |
| removal (worst, func) | +1.167 ns slow, +0.681 ns typical, +0.412 ns fast |
| clock slew / port-register skew | 269.4 ps on 3 pins at the typical corner (limit 150 ps) / pass |
| slew and capacitance | 34 slew and 7 capacitance pins at the slow corner |
| antennas | 302 nets (no antenna stage) |
| routing, DRC, LVS | 212 router violations (98 shorts), 31 DRC markers, 19 LVS shorts |
| IR drop, gate-level runs, equivalence | pass |
| mutants | 25 of 30 (26 needed) |
| power | 165.4 mW |
| own checks (`make -k own-checks`) | scan shift, reset, IR split (VDD 0.283%, VSS 0.23% for both levels) and ADC supply (0.11 mV) pass; flat timing fails as sign-off does; the slice budgets fail for cand (slice 1) and scan; the clock budget fails in 27 of 33 groups, with the four slices within 0.3 ns of the top's registers |
| broadcast stages (`make broadcast-stages`) | +0.272, +1.794, +3.808 and +4.694 ns at the slow corner |

At the specification's 50% starting utilization the top does not route. A fourth attempt sized the main channel
from the nets that cross it: 50% leaves 64,384 of overflow, and the densest outline that routes globally is 27%,
whose hold is worse than 26%'s, so the top stays at 26% (`tall`, runs/top_congestion.rst). The outline is 3.5:1
against about 5:1, because the two macro rows alone are 4.05:1 (doc/plan.rst, section Floorplan). The kit's extra
DRC rules are left out of the top's runs, as a release run leaves them out over 10,000 cells.

The RTL is frozen at commit 071b584: from then on an RTL change needs a reason from a report, a review finding or
a failing test. Two changes have been made since, each with its reason in the specification's RTL change list: the
slices' scan inputs are wired in the RTL as the layout's chains run them, and two broadcast assertions hold from the
fourth edge after any reset (assertion logic only, left out of synthesis).

## Release 1.0

Release 1.0 is the layout that the project's `make signoff` built in one build folder from a clean checkout, with
the flow of commit 318fa0d. The build started at f7f9b2f with the folder emptied. It was stopped at the top's
global route and resumed at d2e206c, took b568b04 (the ECO's scaled extraction and SDC reading) before the top's
ECO, and ran the top's antenna stage, final stage, sign-off and own checks at 318fa0d. The slice's sign-off ran
at f7f9b2f and again at d2e206c. Every stage that had already run kept its inputs unchanged (runs/top_closure.rst,
release build). `make handoff` and
`make check-handoff` then ran on the same layouts.

| item | verdict | figure | run |
|---|---|---|---|
| slice sign-off | **SIGNOFF PASS** | 29 checks; setup +0.832 ns, hold +0.066 ns | slice-release-1 |
| slice, `signoff run --release` | **SIGNOFF PASS** | 30 checks | slice-release-1 |
| top sign-off | SIGNOFF OPEN | 24 checks pass; slack, clocks, electrical, antenna, mutants and goals open | top-tall-release-1 |
| top, `signoff run --release` | SIGNOFF FAIL | 25 checks pass; the six open items fail, as a release run counts a pending row as a miss | top-tall-release-bars-1 |
| hand-off views, both levels | built | GDS, LEF, netlist, SPEF per corner, Liberty at three corners, SDC per mode | top-tall-release-handoff-1 |
| `make check-handoff` | pass | every port slack of the Liberty models within 1 ps of flat timing (305 at the top, 549 at the slice) | top-tall-release-handoff-1 |
| own checks | 4 of 7 pass | scan shift, reset, IR split, ADC supply pass; flat timing, slice budgets and the clock budget fail | top-tall-release-own-1 |

What stays open, each in `signoff/pending` with its cause: the top's setup, hold, clock slew and port skew,
slew and capacitance pins, 2 antenna nets, the mutant bar, the top's utilization, die area and aspect, the clock
budget and the slice budgets. The release's own runs are listed in runs/runs.csv.

| target | specification | measured | run |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks), release bars SIGNOFF PASS (30 checks) | slice-release-1, runs/slice_signoff.rst |
| slice timing | 10.016 ns, setup slow, hold fast | setup +0.832 ns, hold +0.066 ns (extracted, 5% OCV, 0.3 ns uncertainty) | slice-release-1 |
| slice DRC, LVS, IR | clean, 1.5% | 0 DRC, LVS pass, 0.05% | slice-release-1 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass; slack, clocks, electrical, antenna, mutants and goals open | top-tall-release-1 |
| top DRC, LVS, routing | clean | 0 DRC (main rules), LVS pass, 0 router violations | top-tall-release-1 |
| top IR drop | 1.5% | VDD 0.210%, VSS 0.357% | top-tall-release-1 |
| top timing | 10.016 ns | setup -1.167 ns at slow (62 endpoints), hold -0.433 ns slow and -0.208 ns fast (2 to 3 endpoints) | top-tall-release-1 |
| top clocks | slew 150 ps, port skew 0.5 ns, slices balanced with their latency | 189 ps on 2 clock pins; port skew 0.649 ns slow, 0.407 ns typical; slice 1 0.863 ns late, slice 3 0.550 ns early | top-tall-release-1, top-tall-release-own-1 |
| top slew and capacitance | the Liberty limits | 117 slew and 51 capacitance pins over at slow | top-tall-release-1 |
| top antennas | none over the ratio | 2 nets (176 before the antenna stage) | top-tall-release-1 |
| fine pass | 4,877 cycles | 4,877 (`FIGURE fine_pass_cycles`, workload run) | top-tall-release-1 |
| power | (workload) | 165.4 mW, of which 124.0 mW in the macros and 17.5 mW in the clock tree | top-tall-release-1 |
| slice size | about 17,000 cells | 22,080 synthesized (ENGINES = 12), 26,489 after routing | runs/slice_synth.rst, slice-release-1 |
| top size | about 10,000 own cells | 18,739 synthesized (17,345 logic cells, 3,702 registers), 28,271 placed after the ECO and antenna stage | top-tall-release-1 |
| utilization | slices 52%, top 50% (starting) | slice 52.0%; top 26.0% starting, since 50% does not route (64,384 of overflow); 27% routes globally with worse hold | runs/top_congestion.rst (fourth attempt) |
| outline | strip of about 5:1; die at most 7,128,400 um2 (top) and 816,600 um2 (slice) | 5,223.84 x 1,489.32 um as built (3.5:1, 7,779,969 um2, open); slice 816,542 um2 | top-tall-release-1, slice-release-1 |
| bench | twelve runs, BENCH PASS | 12 of 12 pass, coverage 99.87% of lines and 98.32% of branches | top-tall-release-1 |
| gate-level runs, top | every start passes | all 24 pass from seed1, seed2, seed3 and all ones | top-tall-release-1 |
| mutants | 26 of 30, 14 of 20 control | top 25 of 30 (open) and 19 of 20; slice 27 of 30 and 17 of 20 | top-tall-release-1, runs/mutants.rst |
| clock gates | as the specification's table | 12 of 12 bench runs, every gate pulse as the table asks (RTL) | clock-gates-1 |
| ADC supply, flat timing, IR split | 12 mV, met flat, 1.5% a level | ADC supply 0.11 mV (pass); flat timing fails as sign-off does, ADC interface met at both corners; IR split VDD 0.259%, VSS 0.406% for both levels (pass) | top-tall-release-own-1 |

Figures come from the runs named, which runs/runs.csv describes.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ihp-sg13g2 platform, the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys with
`read_slang`, OpenROAD, Verilator, Python 3 with NumPy, and rumur for the protocol models.

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`, which installs what it uses). It runs the design and
bench checks at both levels, the mutants at the top, the clock gates against the specification's table on the RTL (`tb/clock_gates.sh`), the slice through global placement with the floorplan,
scan and constraint checks, and `signoff run --early` on the placed slice and the synthesized top.

| command | what it does |
|---|---|
| `make cases` | regenerates the bench stimulus and expectations in `tests/cases/` from the reference model |
| `make model` | builds and runs the Murphi models of the history replay and the accumulator (outside CI) |
| `make place` | both levels through detailed placement; `make check-floorplan` holds them to the floorplan targets |
| `make final-top TOP_VARIANT=tall` | the top as built for sign-off (26% starting utilization), through the two rounds of the timing ECO and the antenna stage to GDS (`TOP_ECO=1` runs one round and `TOP_ECO=0` none; `TOP_ANTENNA=0` leaves the antenna stage out). Its detailed route stops after 12 rounds (`ROUTE_END_ITERATION` in `flow/top/config.mk`) |
| `make final-slice` | the slice to GDS, with a scripted ECO between route and final stage that routes the nets of `REROUTE_NETS` (`flow/slice/config.mk`) again (`flow/tcl/reroute.tcl`) |
| `make signoff` | rebuilds both levels to GDS, runs `signoff` at each (the slice's run beside the top's layout) and the project's own checks (`make -k own-checks`), outside CI |
| `make wire-rc TOP_VARIANT=tall WIRE_RC_RUN=...` | fits the wire values of the global-route and ECO estimates to a routed top's extraction and writes `flow/tcl/wire_rc.tcl` (generated; runs/top_closure.rst, fifth pass); `scripts/route_usage.py` reads a routed DEF for the main channel's track use and the nets routed far round |
| `make clock-guides TOP_VARIANT=tall [GUIDE_STAGE=5_1_grt GUIDE_CORNER=fast]` | lists the clock nets whose global routes exceed twice their half-perimeter plus 200 um, the macro clock pins' arrivals and the hold misses at one corner, on a stage's guides and the fitted wire values (`flow/tcl/clock_guides.tcl`; fails on a stage without guides) |
| `make check-view-agreement TOP_VARIANT=...` | compares the flow's timing view of a routed top with sign-off's, the worst 20 setup and hold endpoints of each mode within 2% of the period (runs/view_agreement.rst) |
| `make broadcast-stages` | the worst setup slack of each of the broadcast pipeline's four stages, flat, at the slow corner, on sign-off's layouts and extraction (`scripts/broadcast_stages.tcl`) |
| `make views check-views` | regenerates and checks the ADC views |
| `make handoff` | writes the hand-off views of both levels into `build/handoff/` from the signed-off databases: GDS, abstract LEF, netlist, SPEF per corner, Liberty at slow, typical and fast, SDC per mode (doc/integration.rst) |
| `make check-handoff` | holds the views to the layout and the Liberty models to flat timing within 2% of the period (runs/handoff_checks.rst) |

A stage is redone when the content of one of its inputs changes: make keeps a hash of every input under
`build/stamps`. The top is built against the routed slice's views; CI, which routes no slice, takes the placed
slice's views (`SLICE_ABSTRACT=placed`).

Open items are listed in `signoff/pending`, each with its figure. The project's own checks (scan shift, reset to
known values, flat timing, clock skew, IR split and ADC supply) are in `scripts/`, with their runs in
runs/own_checks.rst.
