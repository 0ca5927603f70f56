Chip integration
================

SIENA-ACQ (``siena_acq``) is a hard block of 5,223.84 x 1,489.32 um that sits
between the RF front end to the south and the MAC and CPU subsystem to the
north. Its digital ports face north, in about 180 um at the middle of the edge.
The south edge carries only the receive ADC's analog inputs and its own supply,
which feed the ADC macro inside the block and nothing else. The block uses
every metal layer of the kit, so the chip routes nothing over it.

Every figure below names the run that produced it. The top level as laid
out is the variant ``tall``, built by make with every default stage and the
flow of commit 7a87d93: routed, given two rounds of the timing ECO and then
the antenna stage, with an antenna diode beside the gates at every macro edge
(run ``top-tall-diodes-build-1``, with four diodes turned to their rows'
orientation by the scripted stage of commit f03bb59, run
``top-tall-diodes-fix-1``). Its full sign-off run
``top-tall-diodes-signoff-2`` ended SIGNOFF OPEN, so the block is **not
signed off** (README, section Status). The slice, built with the same flow
(run ``slice-diodes-build-1``), passed its sign-off run ``slice-signoff-8``.

Every layout figure below was measured on these layouts: by those two
sign-off runs, by the own checks of runs ``top-tall-diodes-own-1`` and
``top-tall-diodes-own-2``, and by the hand-off run
``top-tall-diodes-handoff-1``. Figures of other kinds name their source, and
the one estimate of our own, the drop along a supply strap under Supply,
says so.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - die
     - 5,223.84 x 1,489.32 um (7,779,969 um2), core 5,208.48 x 1,474.20 um
     - ``top-tall-diodes-signoff-2``
   * - the RTL freeze's outline, for comparison
     - 5,223.84 x 1,364.58 um; the block is 124.74 um taller because that
       outline did not route (``signoff/pending``)
     - run record *Top congestion*
   * - placed cells, macros
     - 30,176 cells of the top's own (531,616 um2), 6 history SRAMs, 10
       accumulator SRAMs, 4 slices of 26,677 cells each, the ADC
     - ``top-tall-diodes-signoff-2``, ``slice-signoff-8``

The pins below are read from this layout's final DEF by a one-off query (run
``top-tall-diodes-own-2``); the floorplan places them. x is measured from
the block's west edge. The north pins
are 0.2 x 0.72 um and alternate between Metal2 and Metal4, and the hand-off
LEF (``build/handoff/siena_acq/siena_acq.lef``) gives every rectangle; ``make
check-handoff`` found its pins as in the database
(``top-tall-diodes-handoff-1``).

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
above TopMetal2 (``top-tall-diodes-signoff-2``), which routed this much
wire:

.. list-table::
   :header-rows: 1

   * - layer
     - signal wire (um)
   * - Metal2
     - 590,652
   * - Metal3
     - 1,957,820
   * - Metal4
     - 431,651
   * - Metal5
     - 1,717,497
   * - TopMetal1
     - 97,438
   * - all
     - 4,795,058

The ADC (``u_adc``) sits at x = 2,401.92 to 2,821.92 um and y = 7.56 to
268.38 um, against the south edge. Inside the block nothing is placed within
20 um of it and nothing is routed over it, and its views obstruct every
layer. One-off queries of this layout's final database and DEF
(``top-tall-diodes-own-2``) found no instance within 20 um, and no wire
inside its outline other than the four analog inputs' own routes to their
pins; the wires of its digital pins end at those pins on its north edge. The
chip needs no keep-out of its own beyond the block's outline. The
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
both levels, with the metal and gates inside the macros. On this layout it
finds no marker in the slice (``antenna-gds-slice-1``) and, at the top, 8
gates of 4 top-level cells at ratios of 200.2 to 201.8 against 200 and none
inside a macro (``antenna-gds-top-2``); those stay open in the project's
pending list.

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
     - 0.368% (4.42 mV) and 0.315% (3.78 mV), limit 1.5% a level
     - ``top-tall-diodes-signoff-2``
   * - static IR drop, VDD and VSS, slice
     - 0.049% and 0.052%
     - ``slice-signoff-8``
   * - both levels together
     - VDD 0.417%, VSS 0.367%, limit 3%
     - ``top-tall-diodes-own-2`` (``build/handoff/reports/ir_drop.rpt``)
   * - ADC supply route
     - one 20 um TopMetal2 strap a rail, no via, 1.1 mA/um against
       16 mA/um, 0.114 mV at the ADC against 12 mV
     - ``top-tall-diodes-own-2`` (``build/handoff/reports/adc_supply.rpt``)

Note that sign-off holds every strap at its nominal voltage along its whole
length (its ``ir`` check solves the grid with ideal supplies on the pin
shapes). Since nothing lies above TopMetal2, the chip's grid has to come close
to that. A strap fed only at its east and west ends is about 2,370 squares
(34 ohm) long, and if each of the 19 VDD rows carried an even share of the
116 mA below, the middle of the block would drop about 26 mV, against the
top's 18 mV share. That estimate is ours and no chip-level analysis was run.
The 12 mV of the ADC supply is counted from the block's south-edge pins, so
the chip's route to ``VDDA`` and ``VSSA`` adds to the 0.114 mV above.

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
     - 3.664
     - 0.388
   * - typical (1.2 V, 25 C)
     - 2.342
     - 0.278
   * - fast (1.32 V, -40 C)
     - 1.618
     - 0.215

These are ``top-tall-diodes-signoff-2``'s figures, within the 0.5 ns limit at
every corner. The chip's tree should reach ``clk`` that much earlier than its own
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
(``top-tall-diodes-handoff-1``).

The block's ports meet their budgets at every corner in both modes. The
table gives the least margins in the functional mode, where the budgets are
tightest. Every output port is driven by a register of the top (``u_regs``,
``u_merge``, and the last flop of each scan chain in ``u_accum``), and every
functional input ends at registers of the top, so no slice lies on those
paths and sign-off's figures (``top-tall-diodes-signoff-2``, read from its
slack tables, which hold the worst path at each endpoint) are given for
them. The scan inputs end inside the slices, and the specification asks for
the ADC interface in flat timing, so those figures come from flat timing over
both levels with the extracted parasitics of both
(``top-tall-diodes-own-1``, ``scripts/flat_timing.tcl``), which times the
slow and fast corners.

.. list-table::
   :header-rows: 1

   * - interface
     - least setup margin
     - least hold margin
   * - outputs (``reg_ack``, ``reg_rdata``, ``res_valid``, ``res_data``,
       ``scan_out``)
     - 2.410 ns, ``res_data[27]``, slow
     - 0.225 ns, ``scan_out[2]``, fast (0.289 ns at ``res_data[33]``)
   * - functional inputs (``reg_*``, ``trig_sof``, ``res_ready``)
     - 1.280 ns, ``reg_req``, slow
     - 0.062 ns, ``reg_wdata[5]``, fast
   * - scan inputs into the slices (flat)
     - 2.132 ns, ``scan_in[3]`` into slice 1, slow
     - 0.528 ns, ``scan_in[4]`` into slice 2, fast
   * - ADC data out (``u_adc/dout``) to the capture registers (flat)
     - 4.784 ns, slow
     - 0.708 ns, fast
   * - configuration registers to the ADC (``u_adc/cfg``, flat)
     - 5.567 ns, slow
     - 0.124 ns, fast

The ADC interface therefore meets setup and hold at both corners, with the
least margin on configuration hold at the fast corner.

The block's own setup and hold are met (``top-tall-diodes-signoff-2``).
The least setup margin is 0.034 ns at the slow corner, in the accumulator
(``u_accum/stage_first[10]`` to ``u_accum/gen_set[1].write_data[31]``).
Hold passes by 0.124, 0.099 and 0.033 ns at the slow, typical and fast
corners; the least is the scan input of an accumulator tail register
(``u_accum/gen_set[1].tail_row[1]`` to ``gen_set[0].tail_row[0]``). Flat
timing over both levels finds setup +0.034 ns and hold +0.031 ns, the hold
inside each slice at its SRAM's ``A_DIN[0]`` (``top-tall-diodes-own-1``),
as the slice's own sign-off does (``slice-signoff-8``). Slew is still over
the limit at nine pins at the slow corner and at one SRAM address pin at the
typical and fast corners (README, section Status).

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
     - ``top-tall-diodes-signoff-2``
   * - the four slices
     - 4 x 20.7
     - ``slice-signoff-8``
   * - the ADC, on ``VDDA``
     - 26.4 (22 mA at 1.2 V, the sign-off limits' fixed figure)
     - ``top-tall-diodes-signoff-2``
   * - the 16 SRAMs
     - 14.7
     - ``top-tall-diodes-signoff-2`` (``power/instances.tsv``)
   * - the top's own cells, clock tree included
     - 41.9
     - ``top-tall-diodes-signoff-2`` (``power/instances.tsv``)
   * - leakage of the top's cells and SRAMs
     - 0.015
     - ``top-tall-diodes-signoff-2`` (``power/instances.tsv``)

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
``top-tall-diodes-own-1``. Only shift was simulated. No capture pattern
exists and none was run.

What was run
------------

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - ``slice-signoff-8``
     - full sign-off of the slice
     - SIGNOFF PASS, 29 checks
   * - ``top-tall-diodes-signoff-2``
     - full sign-off of the top (``tall``, built by make with every default
       stage, then the scripted diode stage)
     - SIGNOFF OPEN with 27 checks passed, among them slack at every corner,
       routing, DRC on the kit's main rules, LVS, antenna, the clock checks,
       IR, equivalence and the gate-level runs. Electrical (slew: 9 pins at
       the slow corner, 1 SRAM address pin at the typical and fast
       corners), mutants (25 of 30) and the die area goal are open.
   * - ``top-tall-diodes-own-1``
     - flat timing over both levels, slice budgets, clock report, scan
       shift, the guard diodes and the layout antenna check
     - Flat timing passes (setup +0.034 ns, hold +0.031 ns), and in it the
       ADC interface meets setup and hold at both corners (0.124 ns at the
       least). Scan shift and the guard diodes pass. The slice budgets fail
       (``cand_*`` of slice 0, scan and reset of all four) and so does the
       clock report (25 of 33 clock budget groups over at the slow corner).
       The layout antenna check finds the slice clean and 8 gates of the top
       over the ratio (open).
   * - ``top-tall-diodes-own-2``
     - IR split, ADC supply route, broadcast stages, the ADC views' check,
       reset to known values (on the RTL), and one-off queries of the ADC
       keep-out and the pin positions
     - IR split, ADC supply, ADC views and reset pass. The four broadcast
       stages meet setup at the slow corner (+0.273 ns at the least). The
       queries found no instance within 20 um of the ADC, no wire inside it
       but the analog inputs' own, and the pins as in the table above.
   * - ``top-tall-diodes-handoff-1``
     - hand-off views of both levels (``make handoff``) and their check
       (``make check-handoff``)
     - the check passes, 28 checks

Not run: any chip-level analysis (timing with the hand-off views, IR with
the chip's grid, electromigration of ``VDD`` and ``VSS`` under the chip's
feed), a comparison of the hand-off views with the block's own ports in the
chip, and scan capture. The ADC's views are our own and wait for the RF
team's acceptance (see *Receive ADC views*).
