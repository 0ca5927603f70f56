# SIENA-ACQ

SIENA-ACQ is the preamble acquisition engine of an 802.15.4ab UWB ranging receiver, built in IHP SG13G2 at
99.84 MHz (10.016 ns, a fifth of the chip rate). It takes five complex 6-bit samples a cycle from the RF team's
receive ADC, finds the preamble by coarse noncoherent and fine coherent correlation against the 127-chip ternary
code, and reports the first-path lag, its magnitude and the carrier drift to the MAC on a 64-bit valid/ready port.
The top level `siena_acq` holds the ADC as a black box, six history SRAMs and ten accumulator SRAMs; four
correlator slices `siena_slice` (twelve lag engines and one SRAM each) are hardened partitions.

![placed top level](runs/top_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. Both levels are synthesized and placed at full size on the designed floorplan.
Clock trees, routing, GDS and the full sign-off run are not done yet.

| target | specification | measured | run |
|---|---|---|---|
| clock | 10.016 ns | placed slice setup WNS +0.44 ns, placed top -0.03 ns (slow corner, ideal clock, 5% OCV, 0.3 ns uncertainty) | [runs/slice_place.rst](runs/slice_place.rst), [runs/top_place.rst](runs/top_place.rst) |
| hold (fast corner) | 0 ns | -0.29 ns slice, -0.56 ns top before the clock tree (not repaired yet) | same |
| fine pass | 4,877 cycles | 4,877 (`FIGURE fine_pass_cycles`, workload run) | `signoff run --only bench` |
| slice size | about 17,000 cells | 24,925 placed standard cells at ENGINES = 12 | [runs/slice_place.rst](runs/slice_place.rst) |
| top size | about 10,000 own cells | 27,188 placed standard cells | [runs/top_place.rst](runs/top_place.rst) |
| utilization | slices 52%, top 50% (starting) | slice 52.0% start, 54.8% placed; top 50% start | floorplan check |
| outline | strip of about 5:1 | die 5,223.84 x 1,402.38 um (3.7:1) | [runs/top_place.rst](runs/top_place.rst) |
| bench | twelve runs, BENCH PASS | 12 of 12 pass | CI |
| mutants | 26 of 30, 14 of 20 control | 25 of 30 at the top (open, `signoff/pending`); 27 of 30 and 17 of 20 at the slice | CI |
| IR drop, ADC supply, flat timing | 1.5% per level, 12 mV, met flat | not run yet | |

Figures come from the runs named, on the commit that carries this README.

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
| `make views check-views` | regenerates and checks the ADC views |

Open items are listed in `signoff/pending`, each with its figure.
