Own checks beside the sign-off command
======================================

The sign-off command does not trace scan chains, simulate X after reset, time
the two levels flat, or judge the IR split and the ADC supply route, so six
short scripts in ``scripts/`` cover them. Each prints one ``PASS`` or
``FAIL`` line with its figures and exits non-zero on a failure, and each fails
when an input, a tool or a section of a report is missing. Every script was
seen to fail once on a deliberately bad input. Utilization by the project's
definition needs no script of its own, because ``flow/check_floorplan.tcl``
already divides the standard-cell area by the rows left after macros, slices,
halos and the ADC keep-out are cut out.

The runs below used the placed databases of both levels (``3_place.odb``)
as the flow had built them on commit 9a4a8c5, and for the slice's clock tree
its first ``4_cts.odb``. Nothing was routed yet, so the figures for flat
timing are estimates.

.. list-table::
   :header-rows: 1
   :widths: 18 34 24 24

   * - script
     - input
     - good input
     - bad input
   * - ``scan_shift.py``
     - placed netlists of both levels, and the slice with its tree
     - PASS, 0 mismatches
     - FAIL, 510 mismatches (one SCE tied low); 16 (reset bypass removed)
   * - ``reset_x.sh``
     - RTL
     - PASS, 0 of 74 samples unknown
     - FAIL, 74 of 74 (reset of ``res_valid`` removed)
   * - ``flat_timing.tcl``
     - placed netlists, estimated parasitics, ideal clock
     - FAIL, hold -0.555 ns (no hold repair yet)
     - FAIL, 33,991 drivers unannotated (wrong SPEF)
   * - ``clock_report.tcl``
     - slice ``4_cts.odb``; the top has no tree yet
     - slice figures, FAIL for the top
     - FAIL, no tree in ``3_place.odb``
   * - ``ir_split.py``
     - synthetic reports (sign-off has not run)
     - PASS, 2.61% on VDD
     - FAIL, 3.07% on VDD; FAIL, VSS missing
   * - ``adc_supply.py``
     - CSV files from our own grid analysis of the placed top
     - PASS, 0.11 mV, 6.9% of the limit
     - FAIL at 400 mA; FAIL at 15 mV

Scan shift
----------

``scan_shift.py`` writes each level's netlist from its database, traces every
chain from ``scan_in[k]`` through scan flops, buffers and slice chains to
``scan_out[k]`` to get its length, and simulates the netlist in Verilator with
cell models that Yosys reads from the kit's typical Liberty. The clock gate,
which ``read_liberty`` leaves out, has its own model
(``scripts/sg13g2_slgcp_1.v``), and the SRAMs and the ADC are empty modules.
At the top, the slice netlist stands in all four instances. The testbench
(``scripts/scan_shift_tb.sv``) holds ``scan_en`` and ``scan_mode`` at 1, shifts
at 25 MHz from random flop values and compares every chain's output with its
input delayed by the chain's length.

The pattern follows design review finding DR6. Reset is asserted for the
first three cycles, then 1100 is flushed through every chain, then a random
pattern. Once the chains are full of random data, ``rst_n`` is asserted again
for two cycles with the clock running. Every flop must clear at once, and the
first two bits shifted after the release, which are both ones, must come out.
A reset that still went through a synchronizer would hold the flops for two
more edges and lose them.

::

   $ python3 scripts/scan_shift.py --slice build/slice/.../3_place.odb --top build/top/.../3_place.odb
   slice chain 2: 813 flops (813 own): no mismatch
   top chain 1: 2089 flops (463 own, through u_slice0:2 u_slice0:3): no mismatch
   scan_shift: PASS (slice 4 chains of 813 to 813 flops, 2636 cycles, 0 mismatches;
   top 8 chains of 2088 to 2089 flops, 6464 cycles, 0 mismatches)

The slice's ``4_cts.odb``, with 432 clock tree cells in its netlist, passed
in the same way, so Verilator orders the buffered and gated clocks correctly.
The slice takes about a minute and the top about three and a half, nearly all
of it Verilator's build.

Two broken copies of the slice netlist were made in ``build/checks/scan_bad``
with ``sed``. In the first, the SCE pin of ``u_control/pending_first`` (chain
2) was tied to a tie-low net. In the second, the select of the reset bypass
mux (``scan_mode``) was tied low, so the reset came from the synchronizer.

::

   $ python3 scripts/scan_shift.py --slice build/checks/scan_bad/siena_slice_broken.v
   slice chain 2: 813 flops (813 own): flush 439, random 40, after reset 31, first at cycle 816 (flush) got 0
   scan_shift: FAIL (slice 4 chains of 813 to 813 flops, 2636 cycles, 510 mismatches)

   $ python3 scripts/scan_shift.py --slice build/checks/scan_bad/siena_slice_no_bypass.v
   slice chain 0: 813 flops (813 own): flush 2, after reset 2, first at cycle 816 (flush) got 0
   scan_shift: FAIL (slice 4 chains of 813 to 813 flops, 2636 cycles, 16 mismatches)

Not covered: the capture cycle and any pattern through the logic, chains
through the SRAMs (they have none), and timing, which the sign-off command
judges in the shift mode.

Reset and X
-----------

``reset_x.sh`` builds the RTL in Icarus (four-state, ``-DFUNCTIONAL`` for the
kit's SRAM models, ``-gno-assertions`` because Icarus does not take the
concurrent assertions) with the behavioural clock gate, the bench's ADC model
and ``scripts/reset_x_tb.sv``. The testbench starts with every flop unknown,
asserts ``rst_n`` between clock edges with the clock running, releases it,
idles for 40 cycles, reads ``HW_INFO``, writes ``THRESHOLD_RATIO`` and then
raises ``res_ready``. It samples just after the reset edge and at every falling
clock edge. The control outputs ``reg_ack`` and ``res_valid`` must never be X
or Z from the reset on, and they must be unknown before it, so that a run that
is not four-state fails. The data outputs are counted and printed, but do not
fail the run.

::

   $ scripts/reset_x.sh
   access:  read 0x14, reg_rdata 0x000c0b0c
   reset_x: PASS (unknown before reset, then 74 samples from reset on: reg_ack/res_valid unknown in 0, data outputs in 0)

   $ scripts/reset_x.sh build/checks/reset_x_bad/rtl build/checks/reset_x_bad/run
   X: reset asserted at 27540 ps: reg_ack=0 res_valid=x
   reset_x: FAIL (unknown before reset, then 74 samples from reset on: reg_ack/res_valid unknown in 74, data outputs in 0)

The bad copy is ``rtl/`` with the line ``res_valid <= 1'b0;`` removed from
the reset branch of ``candidate_merge``. Note that Icarus's ``$isunknown``
misreads a concatenation, so the testbench uses a reduction XOR.

Not covered: outputs during a frame, and the slice's ports, which are inside
the top.

Flat timing
-----------

``flat_timing.tcl`` runs one ``sta`` session for each mode (func, shift) and
corner (slow, fast). Each session reads the top's netlist and the slice's
netlist, links the slice as a netlist in all four instances (never as its
Liberty view), reads the top's SPEF and the slice's SPEF with ``-path`` for
each instance, and then the top's SDC with ``SIGNOFF_MODE`` set. It fails if a
driver with a load has no parasitics. It reports setup and hold WNS and TNS,
and on its own the ADC interface: paths through ``u_adc/dout`` into the
capture flops and paths into ``u_adc/cfg`` from the launch flops. Any negative
slack fails.

By default it reads sign-off's routed files, which do not exist yet:

::

   $ sta -exit -no_splash scripts/flat_timing.tcl
   flat_timing: FAIL (no netlist build/signoff/siena_acq/layout/final.v)

Before routing, ``scripts/placed_parasitics.tcl`` writes each level's netlist
and a SPEF estimated from placement (the platform's layer values), and the
flat run reads those with an ideal clock (``FLAT_PROPAGATED=0``). This is an
estimate, and it comes before clock trees and hold repair:

=============  =========  =========  ========  =========  ==========  =========  ==========  =========
mode/corner    setup WNS  setup TNS  hold WNS  hold TNS   ADC out     ADC out    ADC cfg     ADC cfg
                                                          setup       hold       setup       hold
=============  =========  =========  ========  =========  ==========  =========  ==========  =========
func/slow      0.337      0.000      -0.555    -79.909    5.294       1.715      6.973       -0.142
func/fast      3.152      0.000      -0.375    -31.965    7.300       0.904      7.682       -0.375
shift/slow     10.759     0.000      -0.555    -79.913    35.278      1.715      36.957      -0.142
shift/fast     15.998     0.000      -0.375    -31.958    37.284      0.904      37.666      -0.375
=============  =========  =========  ========  =========  ==========  =========  ==========  =========

All times are in ns, and the run ends with

::

   flat_timing: FAIL (func/fast hold_wns -0.375 adc_cfg_hold -0.375; func/slow hold_wns -0.555 adc_cfg_hold -0.142;
   shift/fast hold_wns -0.375 adc_cfg_hold -0.375; shift/slow hold_wns -0.555 adc_cfg_hold -0.142)

The four sessions take about two and a half minutes. Setup meets everywhere, and the worst setup path is the
merge unit's, as in the top's own placement run (``u_merge/response_mag[78]``
to ``pair_high_mag[13]``). Hold fails in two places, neither repaired yet. The
accumulator's write data into its SRAMs misses by 0.555 ns at the slow corner,
and the ADC's configuration inputs miss their 0.5 ns hold by 0.375 ns at the
fast corner, because the launch flops drive ``u_adc/cfg`` with 0.18 ns of
clock-to-output and almost no wire. The ADC's data out holds with 0.904 ns.

A bad input, the slice's SPEF given as the top's, fails on the annotation
check:

::

   flat_timing: FAIL (func slow: 33991 loaded drivers without parasitics, such as adc_vin_i_n; ...)

Note that the top's SDC takes its port budgets from the mean clock arrival of
every register that the session sees, so in a flat session the slices'
registers count too. Across the boundary, each net has the top's part up to
the slice pin and the slice's part from its port.

Clock trees
-----------

``clock_report.tcl`` runs one ``openroad`` session per level and corner on a
database with a built tree (``CLOCK_STAGE``, by default ``6_final``). It fails
if a register clock pin is still on the clock port's net or that net has more
than 8 loads. It prints the late arrival of the rising clock edge at every
register (minimum, mean, maximum and their spread), the same for the registers
that capture from an input or launch to an output, and, at the top, each SRAM
clock pin against its register row, the ADC's clock pin against its capture
and configuration registers, and each slice's clock pin. OpenSTA's
``report_clock_latency`` and ``report_clock_skew`` go into its report folder.
The wires are estimated from placement unless SPEF files are given. It judges
no skew, since the sign-off command holds port registers to its own bars and
the specification sets no other figure.

::

   $ CLOCK_STAGE=4_cts openroad -exit -no_init -no_splash scripts/clock_report.tcl
   level slice slow: 3254 registers, insertion 1.672 / 1.949 / 2.157 ns (min / mean / max), skew 0.485
   ports slice slow: 270 port registers, insertion 1.782 / 1.943 / 1.989 ns, skew 0.206, furthest 0.167 ns from the mean of all
   level slice fast: 3254 registers, insertion 0.783 / 0.927 / 1.025 ns (min / mean / max), skew 0.242
   ports slice fast: 270 port registers, insertion 0.827 / 0.917 / 0.977 ns, skew 0.151, furthest 0.100 ns from the mean of all
   clock_report: FAIL (top fast: no database build/top/results/ihp-sg13g2/siena_acq/base/4_cts.odb; top slow: ...)

On the placed databases it fails as it should:

::

   clock_report: FAIL (slice fast: no clock tree in build/slice/.../3_place.odb (1106 register clock pins and 1152 loads on clk); ...)

The top's part (the SRAM, ADC and slice pins) was seen to run only on a
scratch copy of the placed top with a quick clock tree of our own, which is
not part of the project. Its figures mean nothing for the design.

IR split
--------

``ir_split.py`` reads the ``ir`` check of both levels' ``report.json`` (items
``drop/NET``) and holds each level to 1.5% per rail and the slice and the top
together to 3% on VDD and VSS. The top's VDDA and VSSA are printed with the
top's figure alone. Sign-off has not run on either level yet, so the default
run fails, and the script was tried on hand-written reports in the same
format:

::

   $ python3 scripts/ir_split.py
   ir_split: FAIL (no report /work/main/build/signoff/siena_slice/report.json)

   synthetic, passing:   ir_split: PASS (slice and top together VDD 2.61%, VSS 2.12%, limit 3.0%; each level within 1.5%)
   synthetic, over:      ir_split: FAIL (top VDD 1.62% over 1.5%; VDD 3.07% in total, over 3.0%)
   synthetic, no VSS:    ir_split: FAIL (the slice report gives no drop on VSS)

The per-level bar is the same one that the sign-off command's own ``ir``
check applies to each level, and with equal shares the total can only exceed
3% when a level exceeds 1.5%.

ADC supply route
----------------

``adc_supply.py`` reads sign-off's ``ir/VDDA.current.csv``,
``VSSA.current.csv`` and the voltage files, and the rails' wires, vias and pins
from the database of the same layout. It takes each segment's width across its
main direction from the narrowest wire that holds one of its ends, and counts
the cuts of each via. Routing layers are held to DCCURRENTDENSITY in mA/um,
cut layers to DCCURRENTDENSITY in mA/um² times the cut's area (TopVia2:
10 mA/um² x 0.81 um², or 8.1 mA a cut). The analysis must carry at least the
ADC's 22 mA into the pins, and the drop at ``u_adc`` must be at most 12 mV.

Sign-off has not written these files yet, so the default run fails. The
script was tried on files from our own ``analyze_power_grid`` run on the
placed top (22 mA into ``u_adc``, sources on the TopMetal2 straps), and on
edited copies of them:

::

   $ python3 scripts/adc_supply.py
   adc_supply: FAIL (no /work/main/build/signoff/siena_acq/ir/VDDA.current.csv)

   placed top:   VDDA TopMetal2: 1.1 mA/um in 20 um (limit 16), 6.9% of the limit
                 VDDA: 22.00 mA from the pins, 0.11 mV drop at u_adc
                 adc_supply: PASS (VDDA 0.11 mV, 6.9% of the current limit; VSSA 0.11 mV, 6.9% of the current limit at 22 mA)
   400 mA:       adc_supply: FAIL (VDDA TopMetal2 over its current limit)
   1.185 V:      adc_supply: FAIL (VDDA drop 15.00 mV over 12 mV)

The route is one 20 um TopMetal2 strap per rail with no via, so the via branch
was only exercised on a made-up rail (two TopVia2 cuts at 22 mA give 11 mA a
cut and fail, three give 7.3 mA and pass).

Not run yet
-----------

- Flat timing, the IR split and the ADC supply route on routed and extracted
  layouts, which need a whole sign-off run at both levels.
- The clock report at the top, which needs the top's ``4_cts.odb``.
- Scan shift on the routed netlists.

Clock tree stage of the current top
-----------------------------------

The current ``tall`` layout (rows in the accumulator pin channels) reached
its clock tree in this round but no detailed route, so two scripts were run on
``4_cts.odb`` of both levels, with wires estimated from placement
(``make check-scan CHECK_STAGE=4_cts TOP_VARIANT=tall`` and
``clock_report.tcl`` with ``CLOCK_STAGE=4_cts``)::

   scan_shift: PASS (slice 4 chains of 813 to 813 flops, 2636 cycles, 0 mismatches; top 8 chains of 2088 to 2089 flops, 6464 cycles, 0 mismatches)
   level top slow: 3702 registers, insertion 2.900 / 3.201 / 3.510 ns (min / mean / max), skew 0.611
   macro top slow: ADC clock 3.170 ns, capture registers 3.190 ns (-0.021)
   macro top slow: u_slice0/clk 2.756 ns at the pin (the view adds its own latency)
   level slice slow: 3254 registers, insertion 1.672 / 1.949 / 2.157 ns (min / mean / max), skew 0.485

The ADC's clock and its capture registers now share one branch (21 ps
apart). The slices are not balanced: their pins see 2.76 to 2.82 ns and
their own trees add 1.95 ns on average, so a slice's registers are clocked
about 1.5 ns after the top's (mean 3.20 ns). Feeding a slice four levels
above a register leaf was enough for the first, shallower tree (1.43 to
2.12 ns), not for this one. The feed level has to follow from the latencies
instead, which is the next change to the clock stage.

Routed layouts of this round
----------------------------

``make -k TOP_VARIANT=tall own-checks`` on the routed ``6_final`` of both
levels (the second routed slice and the top as signed off, without the ECO),
with the top's and the slice's parasitics from their sign-off runs
(``build/signoff/*/parasitics``)::

   scan_shift: PASS (slice 4 chains of 813 to 813 flops, 2636 cycles, 0 mismatches; top 8 chains of 2088 to 2089 flops, 6464 cycles, 0 mismatches)
   reset_x: PASS (unknown before reset, then 74 samples from reset on: reg_ack/res_valid unknown in 0, data outputs in 0)
   session func slow setup_wns -6.699 setup_tns -188.220 hold_wns -1.370 hold_tns -10.990 adc_out_setup 5.227 adc_out_hold 1.282 adc_cfg_setup 5.669 adc_cfg_hold 1.113
   session func fast setup_wns 3.496 setup_tns 0.000 hold_wns -1.119 hold_tns -27.563 adc_out_setup 7.263 adc_out_hold 0.698 adc_cfg_setup 7.192 adc_cfg_hold 0.093
   session shift slow setup_wns 11.340 setup_tns 0.000 hold_wns -1.370 hold_tns -10.989 ...
   session shift fast setup_wns 16.736 setup_tns 0.000 hold_wns -1.119 hold_tns -17.076 ...
   flat_timing: FAIL (func/fast hold_wns -1.119; func/slow setup_wns -6.699 hold_wns -1.370; shift/fast hold_wns -1.119; shift/slow hold_wns -1.370)
   level slice slow: 3254 registers, insertion 1.619 / 1.891 / 2.122 ns (min / mean / max), skew 0.502
   level top slow: 3702 registers, insertion 2.856 / 3.707 / 5.654 ns (min / mean / max), skew 2.797
   ports top slow: 146 port registers, insertion 2.950 / 3.831 / 5.643 ns, skew 2.694, furthest 1.936 ns from the mean of all
   macro top slow: ADC clock 3.730 ns, capture registers 3.781 ns (-0.051)
   macro top slow: u_slice0/clk 1.719 ns at the pin (the view adds its own latency)
   macro top slow: u_slice1/clk 2.916 ns at the pin (the view adds its own latency)
   macro top slow: u_slice2/clk 2.065 ns at the pin (the view adds its own latency)
   macro top slow: u_slice3/clk 1.572 ns at the pin (the view adds its own latency)
   clock_report: PASS (trees built at both levels; register skew 0.218 to 2.797 ns over levels and corners)
   adc_supply: PASS (VDDA 0.11 mV, 6.9% of the current limit; VSSA 0.11 mV, 6.9% of the current limit at 22 mA)

Flat timing agrees with sign-off's slack check to the picosecond on the worst
setup and hold paths, and the ADC interface meets setup and hold at both
corners (hold 0.093 ns at the fast corner on the configuration outputs is the
smallest margin). The clock report passes as a report: it judges that the
trees exist, not their skew, which sign-off's clocks check holds to its
limits (see ``top_closure.rst``). ``ir_split.py`` first failed here because it
reads sign-off's ``report.json``, which is only written when the whole run
ends; its result is below.

``ir_split.py`` was not run on this layout: the sign-off run was stopped in
DRC before it wrote ``report.json``, which the script reads. Sign-off's own
``ir`` check had already ended in that run: VDD 6.22% (74.6 mV) at
``antenna_slice_1114``, on the rail that shorts to slice 3's edge, and VSS,
VDDA and VSSA within their limits. The slice's own run gives 0.05%.

Second pass (tall_e)
--------------------

``make TOP_VARIANT=tall_e`` with ``check-scan``, ``check-reset``,
``check-flat`` and ``check-clock`` on the routed ``6_final`` of both levels
(the slice as signed off, and the top's ECO database streamed without the
antenna stage), with both levels' parasitics from their sign-off runs::

   scan_shift: PASS (slice 4 chains of 813 to 813 flops, 2636 cycles, 0 mismatches; top 8 chains of 2088 to 2089 flops, 6464 cycles, 0 mismatches)
   reset_x: PASS (unknown before reset, then 74 samples from reset on: reg_ack/res_valid unknown in 0, data outputs in 0)
   func/slow        -3.941    -49.065     -0.018     -0.034        4.869        1.365        4.928        1.070
   func/fast         3.381      0.000     -0.027     -0.054        7.133        0.763        6.960        0.116
   shift/slow       10.087      0.000     -0.018     -0.034       34.853        1.365       34.912        1.070
   shift/fast       16.164      0.000     -0.027     -0.054       37.117        0.763       36.944        0.116
   flat_timing: FAIL (func/fast hold_wns -0.027; func/slow setup_wns -3.941 hold_wns -0.018; shift/fast hold_wns -0.027; shift/slow hold_wns -0.018)
   level top slow: 3702 registers, insertion 3.206 / 3.910 / 5.419 ns (min / mean / max), skew 2.213
   ports top slow: 144 port registers, insertion 3.349 / 4.015 / 4.582 ns, skew 1.233, furthest 0.671 ns from the mean of all
   macro top slow: ADC clock 3.852 ns, capture registers 3.894 ns (-0.042)
   macro top slow: u_slice0/clk 2.214 ns at the pin (the view adds its own latency)
   macro top slow: u_slice1/clk 1.699 ns at the pin (the view adds its own latency)
   macro top slow: u_slice2/clk 2.192 ns at the pin (the view adds its own latency)
   macro top slow: u_slice3/clk 1.933 ns at the pin (the view adds its own latency)
   clock_report: PASS (trees built at both levels; register skew 0.218 to 2.213 ns over levels and corners)

The columns of the flat-timing table are setup WNS and TNS, hold WNS and TNS,
then the ADC interface's setup and hold on its data outputs and its
configuration inputs, all in ns. Flat timing again equals sign-off's slack
check on the worst paths, and the ADC interface meets setup and hold at both
corners (0.116 ns of hold on the configuration inputs at the fast corner is
the smallest margin). With the slice's 1.548 ns inside, the slices' clocks
arrive 0.15, 0.66, 0.17 and 0.43 ns before the top registers' mean of 3.910 ns
at the slow corner; in the first pass slice 1 was 0.76 ns late. The history
banks' clocks spread further from their register rows than the accumulator
banks' (up to 1.29 ns early for banks 1 and 4, against 0.19 ns at most for the
accumulator), which the report shows but does not judge.

After the sign-off run had written its ``report.json`` and IR files
(top-tall-signoff-3), ``check-adc-supply`` and ``check-ir`` ran on the same
layout::

   adc_supply: PASS (VDDA 0.11 mV, 6.9% of the current limit; VSSA 0.11 mV, 6.9% of the current limit at 22 mA)
   rail    slice %    top %    sum %  slice mV    top mV
   VDD       0.049    0.164    0.214      0.59      1.97
   VDDA          -    0.009        -         -      0.11
   VSS       0.049    0.168    0.217      0.59      2.02
   VSSA          -    0.009        -         -      0.11
   ir_split: PASS (slice and top together VDD 0.214%, VSS 0.217%, limit 3.0%; each level within 1.5%)
