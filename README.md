# SIENA-ACQ

SIENA-ACQ is the preamble acquisition engine of an 802.15.4ab UWB ranging receiver, built in IHP SG13G2 at
99.84 MHz (10.016 ns, a fifth of the chip rate). It takes five complex 6-bit samples a cycle from the RF team's
receive ADC, finds the preamble by coarse noncoherent and fine coherent correlation against the 127-chip ternary
code, and reports the first-path lag, its magnitude and the carrier drift to the MAC on a 64-bit valid/ready port.
The top level `siena_acq` holds the ADC as a black box, six history SRAMs and ten accumulator SRAMs; four
correlator slices `siena_slice` (twelve lag engines and one SRAM each) are hardened partitions.

<img src="runs/top_routed.png" width="700" alt="routed top level, run top-tall-signoff-7">

The routed top of run top-tall-signoff-7 (not signed off, see Status). Release 1.0's is in
runs/top_routed_release.png. The routed slice is in runs/slice_routed.png, the placed top in runs/top_placed.png.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst), and chip integration is described in
[doc/integration.rst](doc/integration.rst).

## Status

The slice `siena_slice` is **signed off**: SIGNOFF PASS (run slice-signoff-7, setup +1.413 ns, hold +0.030 ns,
IR drop 0.049% on VDD and 0.052% on VSS, DRC and LVS clean), on a layout with its grid on Metal5 and TopMetal1 and
its timing views written per corner from the extraction scaled as sign-off scales it (runs/slice_signoff.rst).

The top `siena_acq` is **not signed off**: SIGNOFF OPEN, 25 checks pass (run top-tall-signoff-7). Its layout was
built by make with every default stage (global and detailed route, both rounds of the timing ECO, the antenna
stage in up to three rounds) from an empty top folder, on the slice of slice-signoff-7 (runs
top-tall-keepout-build-1 and -2, runs/top_closure.rst, ninth pass). Routing (0 router violations), DRC on the
kit's main rules, LVS, the clock checks (slew and port-register skew), IR drop, equivalence and the gate-level
runs pass. Open, each with its row and figure in `signoff/pending`: setup (-0.038 ns on 1 endpoint), hold at the
typical and fast corners (-0.037 and -0.098 ns on 1 and 2 endpoints), 6 SRAM input pins over their slew limit at
the slow corner, 1 antenna net, the die area and the mutant bar. No timing, clock, electrical, antenna, routing, DRC or
LVS figure is worse than release 1.0's. IR drop on VDD reads 0.25% against release 1.0's 0.210%, within its 1.5% limit.

| item | specification | this build (top-tall-signoff-7) | release 1.0 (top-tall-release-1) |
|---|---|---|---|
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 25 checks pass; mutants, antenna, slack, electrical and goals open | SIGNOFF OPEN, 24 checks pass |
| routing, DRC (main rules), LVS | clean | 0 router violations, 0 DRC markers, LVS pass | the same |
| setup, slow, func | 10.016 ns | -0.038 ns, 1 of 9,194 endpoints | -1.167 ns, 62 endpoints |
| hold, slow / typical / fast | met | pass / -0.037 ns (1 endpoint) / -0.098 ns (2 endpoints) | -0.433 / -0.170 / -0.208 ns |
| recovery and removal | met | pass at every corner | not recorded |
| clock slew / port-register skew | 150 ps / 0.5 ns | pass / 0.364 ns slow, 0.220 typical, 0.154 fast | 189 ps on 2 pins / 0.649 ns slow |
| slew and capacitance | the Liberty limits | 6 SRAM input pins over slew at the slow corner (worst 0.825 ns against 0.595 ns); capacitance passes | 117 slew and 51 capacitance pins |
| antennas | none over the ratio | 1 net (312 before the antenna stage) | 2 nets |
| IR drop | 1.5% | VDD 0.25%, VSS 0.17% | VDD 0.210%, VSS 0.357% |
| power | (workload) | 165.7 mW | 165.4 mW |
| mutants | 26 of 30 | 25 of 30 (open) | 25 of 30 |
| outline | 7,128,400 um2 at 50% starting utilization | 5,223.84 x 1,489.32 um, 7,779,969 um2 at 26% (open) | the same |
| own checks (`make -k own-checks`) | pass | 4 of 7 pass: scan shift, reset, IR split (VDD 0.299%, VSS 0.223% for both levels) and ADC supply (0.11 mV); flat timing fails as sign-off does, the slice budgets fail for cand (slice 1) and scan, the clock budget fails in 26 of 33 groups with the four slices within 0.07 ns of the top's registers (top-tall-signoff-7-own) | 4 of 7 pass |
| broadcast stages (`make broadcast-stages`) | met | +0.209, +1.312, +4.409 and +4.952 ns at the slow corner | not run |
| hand-off views, `make check-handoff` | views pass | written from this layout; 28 checks pass, every port slack of the Liberty models within 1 ps of flat timing (305 at the top, 549 at the slice) | pass |

At the specification's 50% starting utilization the top does not route. A fourth attempt sized the main channel
from the nets that cross it: 50% leaves 64,384 of overflow, and the densest outline that routes globally is 27%,
whose hold is worse than 26%'s, so the top stays at 26% (`tall`, runs/top_congestion.rst). The outline is 3.5:1
against about 5:1, because the two macro rows alone are 4.05:1 (doc/plan.rst, section Floorplan). The kit's extra
DRC rules are left out of the top's runs, as a release run leaves them out over 10,000 cells.

The RTL is frozen at commit 071b584: from then on an RTL change needs a reason from a report, a review finding or
a failing test. Two changes have been made since, each with its reason in the specification's RTL change list: the
slices' scan inputs are wired in the RTL as the layout's chains run them, and two broadcast assertions hold from the
fourth edge after any reset (assertion logic only, left out of synthesis).

`flow/tcl/reroute.tcl`'s `REROUTE_REPORT` and `REROUTE_REGION` options are used by neither level's build: they
ran on the top's route at commit dca09df (run top-tall-reroute-1) and were not kept. The slice's build uses the
script's `REROUTE_NETS`.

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

The targets table above gives release 1.0's figures beside this build's.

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
| `make final-top TOP_VARIANT=tall` | the top as built for sign-off (26% starting utilization), through the two rounds of the timing ECO and the antenna stage to GDS (`TOP_ECO=1` runs one round and `TOP_ECO=0` none; `TOP_ANTENNA=0` leaves the antenna stage out). Its detailed route and each ECO round's run to 31 rounds at most (`ROUTE_END_ITERATION` = 30 in `flow/top/config.mk`), and the antenna stage takes up to three rounds whose detailed routes run to 17 rounds at most (`ANTENNA_END_ITERATION` = 16) |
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
