# SIENA-ACQ

SIENA-ACQ is the preamble acquisition engine of an 802.15.4ab UWB ranging receiver, built in IHP SG13G2 at
99.84 MHz (10.016 ns, a fifth of the chip rate). It takes five complex 6-bit samples a cycle from the RF team's
receive ADC, finds the preamble by coarse noncoherent and fine coherent correlation against the 127-chip ternary
code, and reports the first-path lag, its magnitude and the carrier drift to the MAC on a 64-bit valid/ready port.
The top level `siena_acq` holds the ADC as a black box, six history SRAMs and ten accumulator SRAMs; four
correlator slices `siena_slice` (twelve lag engines and one SRAM each) are hardened partitions.

<img src="runs/top_routed.png" width="700" alt="routed top level, run top-tall-diodes-fix-1">

The routed top of run top-tall-diodes-fix-1 (not signed off, see Status). Release 1.0's is in
runs/top_routed_release.png. The routed slice is in runs/slice_routed.png, the placed top in runs/top_placed.png.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst), and chip integration is described in
[doc/integration.rst](doc/integration.rst).

## Status

The slice `siena_slice` is **signed off**: SIGNOFF PASS (run slice-signoff-8), on a layout built by make from an
empty build folder with the flow of commit 7a87d93 (run slice-diodes-build-1), with its grid on Metal5 and
TopMetal1, an antenna diode beside every gate that its input ports drive and beside every SRAM input, and its
timing views written per corner from the extraction scaled as sign-off scales it (runs/slice_signoff.rst). The
layout antenna check finds no marker in its GDS, with the SRAM's metal and gates (run antenna-gds-slice-1).

The top `siena_acq` is **not signed off**: SIGNOFF OPEN, 27 checks pass (run top-tall-diodes-signoff-2). Its layout
was built from an empty build folder by make with every default stage (global and detailed route, both rounds of the
timing ECO, the antenna stage) with the flow of commit 7a87d93, on the slice of slice-signoff-8, with an antenna
diode beside every SRAM input, every slice and ADC input, every gate that they drive and every gate on an input port
(run top-tall-diodes-build-1); the scripted stage of commit f03bb59 then turned four of those diodes to their rows'
orientation (run top-tall-diodes-fix-1, runs/top_closure.rst, tenth pass). That both levels were built with the
files of 7a87d93 is read from the content hashes that make keeps of every stage input (RTL, constraints, ADC views,
flow scripts) under `build/stamps`, which equal that commit's files. Setup and hold pass at every corner, and
antenna, grid, routing, DRC and LVS pass. Open, each with its row and figure in `signoff/pending`: slew (nine pins
at the slow corner, worst 2.853 ns against 2.507 ns on an unbuffered net of 514 um in `u_replay`, and one SRAM
address pin at the typical and fast corners), the die area and the mutant bar, and, in rows of the project's own,
the starting utilization, the aspect ratio, the clock budget and the slice budgets. The layout antenna check, which
counts the metal and gates inside the SRAMs and slices, is given in the antennas row below.

`make final-top` and `make final-slice` at the current commit rebuild both levels from global routing, since the
diodes' site search changed in commit f03bb59, after these builds (it now takes each row's orientation and counts
macros and blockages as taken); that rebuild has not been run.

The table gives every target of the specification against its measured figure. Every layout figure was measured on
the layouts above: by their sign-off runs (slice-signoff-8, top-tall-diodes-signoff-2), by the own checks run on
them (top-tall-diodes-own-1, top-tall-diodes-own-2) and by the hand-off run (top-tall-diodes-handoff-1). RTL, bench
and synthesis figures do not depend on the layout, and the run named is the one that measured them. Release 1.0's
figures (section Release 1.0) are given beside them.

| target | specification | measured | run | release 1.0 |
|---|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | slice-signoff-8 | SIGNOFF PASS, 29 checks, and 30 with `--release` |
| slice timing, both modes | 10.016 ns, setup at the slow corner, hold at every corner | setup +1.376 ns (slow), hold +0.031 ns (fast) | slice-signoff-8 | +0.832 ns, +0.066 ns |
| slice routing, DRC, LVS, IR drop | clean, 1.5% a rail | 0 router violations, 0 DRC markers, LVS pass; VDD 0.049%, VSS 0.052% | slice-signoff-8 | clean; 0.05% |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks pass; mutants, electrical and goals open | top-tall-diodes-signoff-2 | SIGNOFF OPEN, 24 checks pass |
| top routing, DRC (main rules), LVS | clean | 0 router violations, 0 DRC markers, LVS pass | top-tall-diodes-signoff-2 | the same |
| top setup, functional mode | 10.016 ns at the slow corner, 0.3 ns uncertainty, 5% OCV | +0.034 ns (`u_accum/stage_first[10]` to `gen_set[1].write_data[31]`) | top-tall-diodes-signoff-2 | -1.167 ns, 62 endpoints |
| top setup, scan shift (25 MHz) | 40 ns | +9.923 ns at the slow corner, the recovery of `rst_n` at a flop (`u_replay/east_word[11]`); the half-period bound on `rst_n` +14.333 ns, at an antenna diode on its net (`ANTENNA_495`, from the antenna stage); register and port paths at least +25.264 ns | top-tall-diodes-signoff-2 | +10.873 ns |
| top hold, both modes | 50 ps uncertainty, slow / typical / fast | +0.124 ns / +0.099 ns / +0.033 ns | top-tall-diodes-signoff-2 | -0.433 / -0.170 / -0.208 ns |
| recovery and removal | met | pass at every corner, at least +1.544 ns (recovery, slow) and +0.365 ns (removal, fast) | top-tall-diodes-signoff-2 | not recorded |
| I/O budgets, inputs | 4.0 ns on the register port and trigger, 5.0 ns on `res_ready` (scan inputs 4.0 ns, the project's own) | setup +1.280 ns (`reg_req`, slow), hold +0.062 ns (`reg_wdata[5]`, fast) | top-tall-diodes-signoff-2 | not recorded |
| I/O budgets, outputs | 4.0 ns on the register port, 5.0 ns on the result port (scan outputs 4.0 ns, the project's own) | setup +2.410 ns (`res_data[27]`, slow), hold +0.225 ns (`scan_out[2]`, fast) | top-tall-diodes-signoff-2 | +2.432 ns, +0.041 ns |
| ADC interface, flat timing | setup and hold met at both corners | met: data out setup +4.784 ns (slow), hold +0.708 ns (fast); configuration setup +5.567 ns (slow), hold +0.124 ns (fast) | top-tall-diodes-own-1 | met, +0.095 ns at the least |
| flat timing across both levels | met | met: setup +0.034 ns (slow), hold +0.031 ns (fast), both modes | top-tall-diodes-own-1 | setup -1.167 ns, hold -0.433 ns |
| slice budgets | borne out by flat timing | not borne out for `cand_*` (slice 0), scan and reset (all four slices), open; every path across the boundary met, at least +1.419 ns setup and +0.103 ns hold | top-tall-diodes-own-1 | not borne out |
| clock slew, port-register skew | 150 ps, 0.5 ns | 108.0 ps; 0.388 ns slow, 0.278 ns typical, 0.215 ns fast | top-tall-diodes-signoff-2 | 189 ps on 2 pins; 0.649 ns slow |
| clock budget (specification, section Clocking) | registers within 0.3 ns, SRAM clocks 0.6 to 1.0 ns ahead, slices balanced | 25 of 33 groups outside at the slow corner (open) | top-tall-diodes-own-1 | fails; slice 1 0.863 ns late |
| slew, capacitance, fanout | the Liberty limits | 9 pins over slew at the slow corner (worst `u_replay/_4245_/B1` 2.853 ns against 2.507 ns), 1 at the typical and fast corners (`u_accum/gen_set[1].gen_bank[0]` SRAM `A_ADDR[5]`, 0.511 ns against 0.476 ns and 0.414 ns against 0.38 ns), open; capacitance and fanout pass | top-tall-diodes-signoff-2 | 117 slew and 51 capacitance pins |
| antennas | none over the ratio | sign-off (`check_antennas`, through the abstracts): 0 nets; 273 before the antenna stage. On the GDS with the metal and gates inside the SRAMs and slices (`make check-antenna-gds`): slice 0 markers; top 8 gates of 4 top-level cells over the ratio, 200.2 to 201.8 against 200 (`u_merge/_4691_` 201.8, `u_accum/stage_address[37]` 200.6, `u_replay/_4303_` 200.5, `place16862` 200.2; open), none inside a macro | top-tall-diodes-signoff-2; antenna-gds-slice-1, antenna-gds-top-2 | 2 nets |
| static IR drop, top | 1.5% a rail | VDD 0.368%, VSS 0.315% | top-tall-diodes-signoff-2 | VDD 0.210%, VSS 0.357% |
| static IR drop, both levels | 3% a rail | VDD 0.417%, VSS 0.367% | top-tall-diodes-own-2 | VDD 0.259%, VSS 0.406% |
| ADC supply route | DC electromigration limits at 22 mA, 12 mV | 1.1 mA/um against 16 mA/um, 0.114 mV | top-tall-diodes-own-2 | 0.114 mV |
| broadcast bus | all four slices on one cycle, at most 5 cycles after the read address | four register stages, setup +0.273, +1.968, +4.232 and +4.382 ns at the slow corner | top-tall-diodes-own-2 | not run |
| fine pass | 4,877 cycles | 4,877 cycles (workload run; frame 11,432 cycles) | top-tall-diodes-signoff-2 | the same |
| lag engines | 12 to 20 a slice | 12 (`ENGINES`) | doc/plan.rst, section Floorplan | the same |
| slice size | about 17,000 cells | 22,072 logic cells in synthesis (23,708 with ABC's buffers, 3,254 registers), 26,677 placed | slice-signoff-8 | 22,080 in synthesis, 26,489 placed |
| top size | about 10,000 own cells | 17,345 logic cells in synthesis (18,739 with ABC's buffers, 3,702 registers), 30,176 placed | top-tall-diodes-signoff-2 | 18,739 in synthesis, 28,271 placed |
| whole block | about 78,000 cells placed | 136,884 placed (30,176 in the top and 26,677 in each slice) | top-tall-diodes-signoff-2, slice-signoff-8 | 134,227 |
| starting utilization | slices 52%, top 50% | slice 52.0%; top 26.0% (open), since 50% leaves 64,384 of global-route overflow | ci-3d9ee74; runs/top_congestion.rst, fourth attempt | the same |
| outline | strip of about 5:1; top 7,128,400 um2, slice 816,600 um2 at most | top 5,223.84 x 1,489.32 um, 3.5:1 and 7,779,969 um2 (both open); slice 874.56 x 933.66 um, 816,542 um2 | top-tall-diodes-signoff-2, slice-signoff-8 | the same |
| channels between slices | 25 um at most | 20.16 um | doc/plan.rst, section Floorplan | the same |
| routing layers | slice signals to Metal5, grid on Metal5 and TopMetal1; top signals to TopMetal1, grid on TopMetal1 and TopMetal2 | no slice net above Metal5 and no slice supply above TopMetal1; no top net above TopMetal1 and no supply above TopMetal2 | slice-signoff-8, top-tall-diodes-signoff-2 | pass |
| ADC placement | south edge at mid-length, no cells within 20 um, no routing over it | x = 2,401.92 to 2,821.92 um against the south edge; no instance within 20 um, and no wire inside its outline but the four analog inputs' own routes to their pins (the wires of its digital pins end on its north edge), by one-off queries of the final database and DEF (`make check-floorplan`, which holds the keep-out at placement, was not run on this build's top) | top-tall-diodes-own-2 | the same |
| pin sides | north: clock, reset, result port, register port, trigger, scan; south: ADC analog and supply pins only | as specified; the positions, read from this layout's final DEF, are in doc/integration.rst, section Outline and pins | top-tall-diodes-own-2 | the same |
| ADC views | LEF, Liberty, Verilog stub and LVS abstract from the specification's ADC figures | `make check-views` prints VIEWS PASS with 0 failures; the top's LVS passes with the abstract | runs/adc_views.rst; top-tall-diodes-own-2, top-tall-diodes-signoff-2 | the same |
| bench | twelve runs, BENCH PASS; 90% of lines and branches covered | 12 of 12 pass; top 99.87% of lines and 98.47% of branches, slice 99.89% and 98.05% | top-tall-diodes-signoff-2, slice-signoff-8 | 12 of 12; 99.87% and 98.32% |
| gate-level runs | every start passes | top 24 of 24 (synthesized and final netlists), slice 24 of 24, from seed1, seed2, seed3 and all ones | top-tall-diodes-signoff-2, slice-signoff-8 | top 24 of 24 |
| equivalence | proved | sign-off's equiv and rtl checks pass at both levels | top-tall-diodes-signoff-2, slice-signoff-8 | pass |
| mutants | 26 of 30, 14 of 20 control | top 25 of 30 (open) and 19 of 20; slice 27 of 30 and 17 of 20 | top-tall-diodes-signoff-2, slice-signoff-8 | the same |
| clock gates | every gate as the specification's table | 12 of 12 bench runs pass, 972,879 to 6,522,600 gate pulses a run as the table asks (RTL) | ci-3d9ee74 | 12 of 12 |
| scan | full scan, shift at 25 MHz | 8 chains of 2,088 to 2,089 flops at the top, 4 of 813 in each slice, 0 mismatches in the shift simulation | top-tall-diodes-own-1 | pass |
| reset | no control output unknown after reset | 0 of 74 samples unknown (RTL) | top-tall-diodes-own-2 | pass |
| crossings | one clock, no asynchronous clock | `clk` only; 6 crossings of `rst_n` at the top and 2 in the slice, each listed | top-tall-diodes-signoff-2, slice-signoff-8 | pass |
| power | (workload) | 165.7 mW | top-tall-diodes-signoff-2 | 165.4 mW |
| hand-off views, `make check-handoff` | views of both levels; models agree with flat timing | written from this layout; 28 checks pass, every port slack of the Liberty models within 1 ps of flat timing (305 at the top, 549 at the slice) | top-tall-diodes-handoff-1 | pass |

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

Release 1.0 left open the top's setup, hold, clock slew and port skew, slew and capacitance pins, 2 antenna
nets, the mutant bar, the top's utilization, die area and aspect, the clock budget and the slice budgets, each with
its row in `signoff/pending` at commit 318fa0d. The release's own runs are listed in runs/runs.csv, and the targets
table above gives its figures beside this build's.

Figures come from the runs named, which runs/runs.csv describes.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ihp-sg13g2 platform, the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys with
`read_slang`, OpenROAD, Verilator, Python 3 with NumPy, and rumur for the protocol models.

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`, which installs what it uses). It runs the design and
bench checks at both levels, the mutants at the top, the clock gates against the specification's table on the RTL
(`tb/clock_gates.sh`), the test of the layout antenna check (`make test-antenna-gds`), the slice through global
placement with the floorplan, scan and constraint checks, and `signoff run --early` on the placed slice and the
synthesized top.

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
| `make check-diodes [CHECK_STAGE=6_final]` | fails where a guarded pin has no antenna diode within reach on either level's database: SRAM inputs that no tie cell drives, the inputs of the slices and the ADC, the top gates that they drive, and the gates on input ports (`flow/tcl/diodes.tcl`, which puts the diodes in at global routing; the final stage runs the same check) |
| `make check-antenna-gds` | antenna ratios on both levels' streamed GDS, with the metal and gates inside the SRAMs and slices: the kit's antenna deck with a layer's metal counted until a diode joins the gate at that layer, made at run time (`scripts/antenna_gds.py`; over half an hour on the top) |
| `make test-antenna-gds` | that check on two small layouts: it must fail on a 300 um wire into an inverter (ratio 496.7) and pass once a diode joins the wire (`tests/antenna_gds/fixture.py`) |
| `make views check-views` | regenerates and checks the ADC views |
| `make handoff` | writes the hand-off views of both levels into `build/handoff/` from the signed-off databases: GDS, abstract LEF, netlist, SPEF per corner, Liberty at slow, typical and fast, SDC per mode (doc/integration.rst) |
| `make check-handoff` | holds the views to the layout and the Liberty models to flat timing within 2% of the period (runs/handoff_checks.rst) |

A stage is redone when the content of one of its inputs changes: make keeps a hash of every input under
`build/stamps`. The top is built against the routed slice's views; CI, which routes no slice, takes the placed
slice's views (`SLICE_ABSTRACT=placed`).

Open items are listed in `signoff/pending`, each with its figure. The project's own checks (scan shift, reset to
known values, flat timing, slice budgets, clock budget, IR split, ADC supply, guard diodes and the layout antenna
check) are in `scripts/` and `flow/tcl/`, with their
first runs in runs/own_checks.rst. On this build, run top-tall-diodes-own-1 ran flat timing, slice budgets, clock budget, scan shift, the guard
diodes and the layout antenna check, and run top-tall-diodes-own-2 the IR split, the ADC supply, the broadcast
stages, the ADC views' check and the reset check; run top-tall-diodes-handoff-1 wrote the hand-off views and ran
their check. Flat timing of each layout is in runs/flat_timing.rst.
