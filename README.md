# SIENA-ACQ

SIENA-ACQ is the preamble acquisition engine of an 802.15.4ab UWB ranging receiver, built in IHP SG13G2 at
99.84 MHz (10.016 ns, a fifth of the chip rate). It takes five complex 6-bit samples a cycle from the RF team's
receive ADC, finds the preamble by coarse noncoherent and fine coherent correlation against the 127-chip ternary
code, and reports the first-path lag, its magnitude and the carrier drift to the MAC on a 64-bit valid/ready port.
The top level `siena_acq` holds the ADC as a black box, six history SRAMs and ten accumulator SRAMs; four
correlator slices `siena_slice` (twelve lag engines and one SRAM each) are hardened partitions.

![placed top level](runs/top_placed.png)

The routed slice is in runs/slice_routed.png, the routed top (`tall_e`, as signed off) in runs/top_routed.png.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst).

## Status

The slice `siena_slice` is **signed off**. In this round's release build (`make signoff` from a clean checkout at
f7f9b2f, run slice-release-1) it gives SIGNOFF PASS, and `signoff run --release` passes on the same layout
(runs/slice_signoff.rst). The top `siena_acq` is **not signed off**. Its latest full sign-off run is
top-tall-signoff-3 on the second-pass layout (`tall_e`, the timing ECO's database without the antenna stage):
SIGNOFF OPEN, with DRC on the kit's main rules, LVS, routing, IR drop, equivalence, the gate-level runs and the
structural checks passing, and setup (-3.941 ns), hold (27 ps), clock slew and port skew, slew and capacitance,
antennas and the mutant bar open in `signoff/pending`.

The release build took the top from synthesis through the ECO with this round's flow (runs/top_closure.rst,
third pass and release build): repairs in the modes that sign-off times, slew, capacitance and setup repaired on
global-route parasitics, and an ECO that reads the extraction scaled by corner as sign-off does. Its antenna
stage was still in its first round when the session ended, so the release build has no final layout and no full
sign-off run of the top yet, and release 1.0 is not declared. Timed by sign-off alone on its ECO database (run
top-tall-release-preview-1), setup is -1.159 ns (against -3.941 ns), hold -0.104 ns on two history-bank address
inputs, clock slew 196 ps on 2 pins (against 1,012 ps on 7), and routing passes.

At the specification's 50% starting utilization the top does not route. A fourth attempt sized the main channel
from the nets that cross it: 50% leaves 64,384 of overflow, and the densest outline that routes globally is 27%,
whose hold is worse than 26%'s, so the top stays at 26% (`tall`, runs/top_congestion.rst). The outline is 3.5:1
against about 5:1, because the two macro rows alone are 4.05:1 (doc/plan.rst, section Floorplan). The kit's extra
DRC rules are left out of the top's runs, as a release run leaves them out over 10,000 cells.

The RTL is frozen at commit 071b584: from then on an RTL change needs a reason from a report, a review finding or
a failing test. One change has been made since, with its reason, in the specification's RTL change list: the
slices' scan inputs are wired in the RTL as the layout's chains run them.

| target | specification | measured | run |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks), release bars SIGNOFF PASS (30 checks) | slice-release-1, runs/slice_signoff.rst |
| slice timing | 10.016 ns, setup slow, hold fast | setup +0.832 ns, hold +0.066 ns (extracted, 5% OCV, 0.3 ns uncertainty) | slice-release-1 |
| slice DRC, LVS, IR | clean, 1.5% | 0 DRC, LVS pass, 0.05% | slice-release-1 |
| top global route, `tall` | no overflow | 0 (clocks on Metal4 to TopMetal1), 3 min | top-tall-grt-15, runs/top_closure.rst |
| top detailed route | clean | 0 router violations after the ECO; 204 nets over the antenna ratio (the antenna stage took 117 to 13 to 1 nets on the route before the ECO) | top-tall-drt-5, top-tall-antenna-test |
| top sign-off, `tall_e` | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass; slack, clocks, electrical, antenna and mutants open | top-tall-signoff-3 |
| top DRC, LVS, IR | clean, 1.5% | 0 DRC (main rules), LVS pass, VDD 0.164%, VSS 0.168% | top-tall-signoff-3 |
| top timing, `tall_e` | 10.016 ns | setup -3.941 ns (71 endpoints, through the ECO's hold buffers), hold -0.027 ns (5 endpoints) | top-tall-signoff-3 |
| top timing, release build after the ECO | 10.016 ns | setup -1.159 ns (65 endpoints), hold -0.104 ns (2 endpoints); sign-off's slack, clocks, electrical, antenna and routing checks only | top-tall-release-preview-1 |
| top clocks | slices balanced with their latency, slew 150 ps, port skew 0.5 ns | slices 0.15 to 0.66 ns early; 7 clock pins over 150 ps (1,012 ps); port skew 0.639 ns | runs/own_checks.rst, top-tall-signoff-3 |
| fine pass | 4,877 cycles | 4,877 (`FIGURE fine_pass_cycles`, workload run) | CI |
| slice size | about 17,000 cells | 22,080 synthesized (ENGINES = 12), 26,490 after routing | runs/slice_synth.rst |
| top size | about 10,000 own cells | 17,390 synthesized without ABC buffers, 28,152 placed after the ECO (`tall_e`) | top-tall-signoff-3 |
| utilization | slices 52%, top 50% (starting) | slice 52.0%; top 26.0% starting and 29.6% placed (`tall`), since 50% does not route (64,384 of overflow); 27% routes globally with worse hold | runs/top_congestion.rst (fourth attempt) |
| outline | strip of about 5:1; die at most 7,128,400 um2 (top) and 816,600 um2 (slice) | 5,223.84 x 1,364.58 um at 50% (3.8:1), 5,223.84 x 1,489.32 um as built (3.5:1, 7,779,969 um2, open); slice 816,542 um2 | doc/plan.rst, slice-release-1 |
| bench | twelve runs, BENCH PASS | 12 of 12 pass, coverage 99.9% of lines and 98.3% of branches | CI, top-tall-signoff-3 |
| gate-level runs, top | every start passes | all 24 pass from seed1, seed2, seed3 and all ones | top-tall-signoff-3 |
| mutants | 26 of 30, 14 of 20 control | top 25 of 30 (open) and 19 of 20; slice 27 of 30 and 17 of 20 | CI, runs/slice_signoff.rst |
| ADC supply, flat timing, IR split | 12 mV, met flat, 1.5% a level | ADC supply 0.11 mV (pass); flat timing fails as sign-off does (setup -3.941 ns), ADC interface met at both corners; IR split VDD 0.049% + 0.164%, VSS 0.049% + 0.168% (pass) | runs/own_checks.rst (second pass) |

Figures come from the runs named, which runs/runs.csv describes.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ihp-sg13g2 platform, the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys with
`read_slang`, OpenROAD, Verilator, Python 3 with NumPy, and rumur for the protocol models.

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`, which installs what it uses). It runs the design and
bench checks at both levels, the mutants at the top, the slice through global placement with the floorplan,
scan and constraint checks, and `signoff run --early` on the placed slice and the synthesized top.

| command | what it does |
|---|---|
| `make cases` | regenerates the bench stimulus and expectations in `tests/cases/` from the reference model |
| `make model` | builds and runs the Murphi models of the history replay and the accumulator (outside CI) |
| `make place` | both levels through detailed placement; `make check-floorplan` holds them to the floorplan targets |
| `make final-top TOP_VARIANT=tall` | the top as built for sign-off (26% starting utilization), through the two rounds of the timing ECO and the antenna stage to GDS (`TOP_ECO=1` runs one round and `TOP_ECO=0` none; `TOP_ANTENNA=0` leaves the antenna stage out) |
| `make signoff` | rebuilds both levels to GDS, runs `signoff` at each (the slice's run beside the top's layout) and the project's own checks (`make -k own-checks`), outside CI |
| `make check-view-agreement TOP_VARIANT=...` | compares the flow's timing view of a routed top with sign-off's, the worst 20 setup and hold endpoints of each mode within 2% of the period (runs/view_agreement.rst) |
| `make views check-views` | regenerates and checks the ADC views |
| `make handoff` | writes the hand-off views of both levels into `build/handoff/` from the signed-off databases: GDS, abstract LEF, netlist, SPEF per corner, Liberty at slow, typical and fast, SDC per mode (doc/integration.rst) |
| `make check-handoff` | holds the views to the layout and the Liberty models to flat timing within 2% of the period (runs/handoff_checks.rst) |

A stage is redone when the content of one of its inputs changes: make keeps a hash of every input under
`build/stamps`. The top is built against the routed slice's views; CI, which routes no slice, takes the placed
slice's views (`SLICE_ABSTRACT=placed`).

Open items are listed in `signoff/pending`, each with its figure. The project's own checks (scan shift, reset to
known values, flat timing, clock skew, IR split and ADC supply) are in `scripts/`, with their runs in
runs/own_checks.rst.
