Chip integration
================

SIENA-ACQ (``siena_acq``) is a hard block of 5,223.84 x 1,489.32 um that sits
between the RF front end to the south and the MAC and CPU subsystem to the
north. Its digital ports face north, in about 180 um at the middle of the edge.
The south edge carries only the receive ADC's analog inputs and its own supply,
which feed the ADC macro inside the block and nothing else. The block uses
every metal layer of the kit, so the chip routes nothing over it.

Every figure below names the run that produced it. The top level as
laid out is the variant ``tall``, built by make with every default stage:
routed, given two rounds of the timing ECO and then the antenna stage, with
an antenna diode beside the gates at every macro edge (run
``top-tall-diodes-build-1``, with four diodes turned to their rows'
orientation by the scripted stage of run ``top-tall-diodes-fix-1``). Its full
sign-off run ``top-tall-diodes-signoff-2`` ended SIGNOFF OPEN, so the block
is **not signed off** (README, section Status). The slice's run
``slice-signoff-8`` passed.

Figures that name ``top-tall-signoff-7``, ``top-tall-signoff-7-own``,
``top-tall-keepout-handoff-1`` or ``slice-signoff-7`` were measured on the
layouts before the guard diodes (runs ``top-tall-keepout-build-1`` and
``-2``) and were not measured again on this one. The scripts that place the
pins, the outline and the macros did not change between the two, while wire
lengths, slacks, power and IR drop differ (the README's targets table gives
this layout's).

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - die
     - 5,223.84 x 1,489.32 um (7,779,969 um2), core 5,208.48 x 1,474.20 um
     - ``top-tall-signoff-7``
   * - the RTL freeze's outline, for comparison
     - 5,223.84 x 1,364.58 um; the block is 124.74 um taller because that
       outline did not route (``signoff/pending``)
     - run record *Top congestion*
   * - placed cells, macros
     - 28,978 cells of the top's own (522,965 um2), 6 history SRAMs, 10
       accumulator SRAMs, 4 slices of 26,419 cells each, the ADC
     - ``top-tall-signoff-7``, ``slice-signoff-7``

The pins below are read from the database that ``top-tall-signoff-7`` signed
off (``layout/final.def``); the floorplan places them, and none has moved
since ``tall_e``. x is
measured from the block's west edge. The north pins are 0.2 x 0.72 um and
alternate between Metal2 and Metal4, and the hand-off LEF
(``build/handoff/siena_acq/siena_acq.lef``) gives every rectangle.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - x (um)
   * - ``reg_ack``, ``reg_addr[7:0]``, ``reg_rdata[31:0]``, ``reg_req``,
       ``reg_wdata[31:0]``, ``reg_write``
     - north
     - Metal2, Metal4
     - 2,522.30 to 2,604.58
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_mode``
     - north
     - Metal2, Metal4
     - 2,605.82 to 2,616.10
   * - ``clk``, ``rst_n``, ``trig_sof``
     - north
     - Metal2 (``rst_n`` Metal4)
     - 2,616.86 to 2,619.46
   * - ``res_data[63:0]``, ``res_ready``, ``res_valid``
     - north
     - Metal2, Metal4
     - 2,620.22 to 2,692.42
   * - ``scan_out[7:0]``
     - north
     - Metal2, Metal4
     - 2,693.66 to 2,701.54
   * - ``VDDA``
     - south
     - TopMetal2, 20 x 2 um
     - 2,461.92 to 2,481.92
   * - ``adc_vin_i_p``, ``adc_vin_i_n``, ``adc_vin_q_p``, ``adc_vin_q_n``
     - south
     - TopMetal1, 4 x 4 um each
     - 2,584.98 to 2,639.14
   * - ``VSSA``
     - south
     - TopMetal2, 20 x 2 um
     - 2,741.92 to 2,761.92
   * - ``VDD``, ``VSS``
     - whole block
     - TopMetal2 straps
     - 7.68 to 5,216.16

The ports and their behaviour are in the SIENA-ACQ interface document.

Layers and keep-outs
--------------------

Signals use Metal2 to TopMetal1. The supply grid has Metal1 rails under the
cells, Metal5 straps over the SRAMs and straps on TopMetal1 and TopMetal2.
TopMetal2 is the kit's top metal, so no layer is free above the block.
Sign-off's routing check found no signal net above TopMetal1 and no supply
above TopMetal2 (``top-tall-signoff-7``), which routed this much wire:

.. list-table::
   :header-rows: 1

   * - layer
     - signal wire (um)
   * - Metal2
     - 603,949
   * - Metal3
     - 1,961,866
   * - Metal4
     - 408,181
   * - Metal5
     - 1,683,116
   * - TopMetal1
     - 83,028
   * - all
     - 4,740,140

The ADC (``u_adc``) sits at x = 2,401.92 to 2,821.92 um and y = 7.56 to
268.38 um, against the south edge. Inside the block nothing is placed within
20 um of it and nothing is routed over it, and its views obstruct every
layer. A query of the database that ``top-tall-signoff-7`` signed off found
no instance within 20 um, and no wire over it other than the four analog
inputs' own routes to its pins. The chip needs no keep-out of its own beyond the block's outline. The
analog inputs and the ADC supply are meant to run straight south to the RF
front end, as the block's pins are placed for them.

Antenna protection at the macro edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstracts of the SRAMs and of the slice do not show the flow's antenna
check all the metal and gate area behind their pins, so each level puts an
antenna diode (``sg13g2_antennanp``) beside the gates that sit behind a macro
edge, before global routing (``flow/tcl/diodes.tcl``):

- inside the slice, beside each gate that one of its input ports drives, so
  that a parent's wire of any length on a slice input reaches gates that a
  diode protects from Metal1 on;
- at both levels, beside each SRAM input that no tie cell drives (a tie cell
  stands beside its SRAM pins, and its output diffusion joins at Metal1);
- at the top, beside each input pin of the slices and of the ADC, and beside
  each top-level gate that a slice or the ADC drives;
- at the top, beside each gate on an input port, for the chip's wire to the
  block's pins.

The final stage of each level fails where a guarded pin has no diode on its
net within reach: 15 um for a gate, 45 um for a macro pin, whose diode stands
beyond the macro's keep-out. The ADC is a black box without layout, so no
check on the GDS sees gates behind its pins; its views declare their antenna
areas. ``make check-antenna-gds`` measures the ratios on the streamed GDS of
both levels, with the metal and gates inside the macros.

Supply
------

``VDD`` and ``VSS`` are the block's TopMetal2 straps, which are its supply
pins. They run east to west, 2.2 um wide, every 75.6 um for each net, and VDD
and VSS alternate 37.8 um apart. The seven rows that cross the ADC are cut
over it, so VDD has 19 rows in 22 pin shapes and VSS 20 rows in 24. The ADC's
own supply enters at ``VDDA`` and ``VSSA`` on the south edge, and neither
touches the core grid.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - static IR drop, VDD and VSS, top level
     - 0.25% (3.00 mV) and 0.17% (2.05 mV), limit 1.5% a level
     - ``top-tall-signoff-7``
   * - static IR drop, VDD and VSS, slice
     - 0.049% and 0.052%
     - ``slice-signoff-7``
   * - both levels together
     - VDD 0.299%, VSS 0.223%, limit 3%
     - ``top-tall-signoff-7-own`` (``build/handoff/reports/ir_drop.rpt``)
   * - ADC supply route
     - one 20 um TopMetal2 strap a rail, no via, 1.1 mA/um against
       16 mA/um, 0.11 mV at the ADC against 12 mV
     - ``top-tall-signoff-7-own`` (``build/handoff/reports/adc_supply.rpt``)

Note that sign-off holds every strap at its nominal voltage along its whole
length (its ``ir`` check solves the grid with ideal supplies on the pin
shapes). Since nothing lies above TopMetal2, the chip's grid has to come close
to that. A strap fed only at its east and west ends is about 2,370 squares
(34 ohm) long, and if each of the 19 VDD rows carried an even share of the
116 mA below, the middle of the block would drop about 26 mV, against the
top's 18 mV share. That estimate is ours and no chip-level analysis was run.
The 12 mV of the ADC supply is counted from the block's south-edge pins, so
the chip's route to ``VDDA`` and ``VSSA`` adds to the 0.11 mV above.

Clock and timing model
----------------------

``clk`` at 99.84 MHz (10.016 ns) feeds one tree inside the block, which
reaches the slices, the SRAMs, the ADC and the block's own registers. The
chip sees it as one clock sink whose insertion delay is the mean arrival at
the block's port registers:

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival at port registers (ns)
     - port-register skew (ns)
   * - slow (1.08 V, 125 C)
     - 3.714
     - 0.364
   * - typical (1.2 V, 25 C)
     - 2.390
     - 0.220
   * - fast (1.32 V, -40 C)
     - 1.661
     - 0.154

These are ``top-tall-signoff-7``'s figures, within the 0.5 ns limit at every
corner. The chip's tree should reach ``clk`` that much earlier than its own
registers, in the same way as the block feeds each slice's clock pin by the
slice's own latency.

The timing model is the block's hand-off Liberty at the slow, typical and
fast corners (``siena_acq_slow.lib``, ``siena_acq_typ.lib`` and
``siena_acq_fast.lib``), which ``make handoff`` writes into
``build/handoff/siena_acq/`` from the routed and extracted layout in the
functional mode, in the same way as the slices' own views that the top reads. The chip should time the block
with those views rather than with the block's SDC. The block was built to
budgets of 4.0 ns of input and output delay on the register port and
``trig_sof``, 5.0 ns on the result port and 10 ns on the scan ports in shift
mode, each counted from the clock as it reaches the block's port registers.
``make check-handoff`` compares the views with flat timing of the same
netlist and parasitics. On this layout every one of the 305 port slacks of
the models was within 1 ps of it at the slow and at the fast corner
(``top-tall-keepout-handoff-1``).

The block's ports meet their budgets at every corner in both modes. The
table gives the least margins in the functional mode, where the budgets are
tightest. Every output port is driven by a register of the top (``u_regs``,
``u_merge``, and the last flop of each scan chain in ``u_accum``), and every
functional input ends at registers of the top, so no slice lies on those
paths and sign-off's figures (``top-tall-signoff-7``) are given for them. The
scan inputs end inside the slices, and the specification asks for the ADC
interface in flat timing, so those figures come from flat timing over both
levels with the extracted parasitics of both (``top-tall-signoff-7-own``,
``scripts/flat_timing.tcl``), which times the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - interface
     - least setup margin
     - least hold margin
   * - outputs (``reg_ack``, ``reg_rdata``, ``res_valid``, ``res_data``,
       ``scan_out``)
     - 2.552 ns, ``res_data[27]``, slow
     - 0.207 ns, ``scan_out[6]``, fast (0.209 ns at ``reg_rdata[8]``)
   * - functional inputs (``reg_*``, ``trig_sof``, ``res_ready``)
     - 0.933 ns, ``reg_req``, slow
     - 0.074 ns, ``reg_wdata[24]``, fast
   * - scan inputs into the slices (flat)
     - 2.082 ns, ``scan_in[3]`` into slice 1, slow
     - 0.468 ns, ``scan_in[0]`` into slice 0, fast
   * - ADC data out (``u_adc/dout``) to the capture registers (flat)
     - 4.884 ns, slow
     - 0.883 ns, fast
   * - configuration registers to the ADC (``u_adc/cfg``, flat)
     - 5.158 ns, slow
     - 0.162 ns, fast

The ADC interface therefore meets setup and hold at both corners, with the
least margin on configuration hold at the fast corner.

The block's own timing is still open (``top-tall-signoff-7``). Setup misses
by 0.038 ns at the slow corner on 1 endpoint, in the candidate merge
(``u_merge/pair_low_mag[31]`` to ``u_merge/peak_sum[19]``). Hold misses by
0.037 ns at the typical corner and 0.098 ns at the fast corner at one
accumulator replay register, on its scan input from ``u_accum/replay_row[46]``
to ``replay_row[47]``, and at the fast corner also on its data input
(0.047 ns). Hold passes at the slow corner. Flat timing over both levels finds the same worst
slacks (``top-tall-signoff-7-own``).

Power
-----

Power comes from the bench's workload run (``test=workload``, 463.48 us of
back-to-back frames) at the typical corner with the routed parasitics.

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
     - run
   * - whole block
     - 165.7
     - ``top-tall-signoff-7``
   * - the four slices
     - 4 x 20.7
     - ``slice-signoff-7``
   * - the ADC, on ``VDDA``
     - 26.4 (22 mA at 1.2 V, the sign-off limits' fixed figure)
     - ``top-tall-signoff-7``
   * - the 16 SRAMs
     - 14.7
     - ``top-tall-signoff-7`` (``power/instances.tsv``)
   * - the top's own cells, clock tree included
     - 41.9
     - ``top-tall-signoff-7`` (``power/instances.tsv``)
   * - leakage of the top's cells and SRAMs
     - 0.015
     - ``top-tall-signoff-7`` (``power/instances.tsv``)

``VDD`` therefore carries 139.3 mW, about 116 mA at 1.2 V. The activity
comes from a simulation without cell delays, so glitch power is left out,
and the ADC counts only with its stated figure, which makes these estimates.

Reset and scan
--------------

``rst_n`` is asserted low and asynchronously. The block releases it through
two-flop synchronizers of its own, at the top and in each slice, so the chip
may release it without regard to ``clk``. The first register request or
trigger is taken on the second rising edge after the first edge that sees
``rst_n`` high (SIENA-ACQ interface, section Reset). With ``scan_mode`` at 1
the synchronizers are bypassed, every flop follows ``rst_n`` directly, and
``rst_n`` must be held high while a pattern shifts.

Scan runs with ``scan_en`` and ``scan_mode`` both at 1 and a 40 ns shift
clock (25 MHz) on ``clk``. ``scan_en`` is also the test enable of every clock
gate. There are eight chains:

.. list-table::
   :header-rows: 1

   * - chain
     - in
     - through
     - out
     - flops
   * - k = 0 to 7
     - ``scan_in[k]``
     - slice k div 2, its chains 2(k mod 2) and 2(k mod 2) + 1 (813 flops
       each), then the top's flops in the k-th eighth of the strip, west to
       east
     - ``scan_out[k]``
     - 2,088 to 2,089

A full load therefore takes 2,089 shift cycles, 83.6 us at 40 ns. The chain
lengths and a shift simulation of the routed netlists come from
``top-tall-signoff-7-own``. Only shift was simulated. No capture pattern
exists and none was run.

What was run
------------

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - ``slice-signoff-7``
     - full sign-off of the slice
     - SIGNOFF PASS
   * - ``top-tall-signoff-7``
     - full sign-off of the top (``tall``, built by make with every default
       stage)
     - SIGNOFF OPEN with 25 checks passed, among them routing, DRC on the
       kit's main rules, LVS, the clock checks, IR, equivalence and the
       gate-level runs. Slack, electrical (6 SRAM input pins over slew),
       antenna (1 net), mutants (25 of 30) and the die area goal are open.
   * - ``top-tall-signoff-7-own``
     - scan shift, reset to known values, flat timing over both levels, slice
       budgets, clock report, IR split and ADC supply route
     - Scan, reset, IR split and ADC supply pass. Flat timing fails as
       sign-off does, and in it the ADC interface meets setup and hold at
       both corners (0.162 ns at the least). The slice budgets and the clock report fail (26 of 33
       clock budget groups over at the slow corner).
   * - ``top-tall-keepout-handoff-1``
     - hand-off views of both levels (``make handoff``) and their check
       (``make check-handoff``)
     - the check passes

Not run: any chip-level analysis (timing with the hand-off views, IR with
the chip's grid, electromigration of ``VDD`` and ``VSS`` under the chip's
feed), a comparison of the hand-off views with the block's own ports in the
chip, and scan capture. The ADC's views are our own and wait for the RF
team's acceptance (see *Receive ADC views*).
