Clock budget of the top
=======================

Until this round ``scripts/clock_report.tcl`` printed the insertion delay and
skew of both trees and passed whatever they were. It now holds the top at the
slow corner to the clock budget of the specification (section Clock budget)
and fails when any group is outside it, with one ``budget`` line per group,
measured against budget. The report it printed before is still printed, for
both levels and both corners. The SRAM ports' input registers and the ADC's
registers are now found from the macros' pins by query. The fast corner, the
slice's own tree and the ADC's branch are printed but not judged.

Three runs are recorded here, all on databases already built. The flow and
the sign-off command were not run.

===================  ==================================================  ============================
run                  input                                               result
===================  ==================================================  ============================
clock-budget-e       ``tall_e`` ``6_final``, both levels' parasitics     FAIL, 30 of 33 groups over,
                     from their sign-off runs (top-tall-signoff-3,       exit 1
                     slice-signoff-3)
clock-budget-cts     ``tall`` ``4_cts`` (the same tree before routing    FAIL, 28 of 33 groups over,
                     and the ECO) and the slice's ``4_cts``, wires       exit 1
                     estimated from placement
clock-budget-loose   as clock-budget-e, with a widened budget            PASS, 33 of 33, exit 0
===================  ==================================================  ============================

The routed run is the openroad command of ``make check-clock
TOP_VARIANT=tall_e``, with its reports in a scratch folder. The tree stage
was run as::

   CLOCK_STAGE=4_cts CLOCK_TOP_DB=build/top/results/ihp-sg13g2/siena_acq/tall/4_cts.odb \
     openroad -exit -no_init -no_splash scripts/clock_report.tcl

Each run takes about a minute for its four sessions.

Figures per group
-----------------

All figures are late arrivals at the slow corner with the 5% derate. M, the
mean of the top's 3,702 registers, is 3.739 ns at the tree stage and
3.910 ns on ``tall_e``. A lead is the arrival of a register that drives the
SRAM port less the arrival at the SRAM's clock pin, and the ranges give the
earliest and the latest of those registers.

=================================  ===============  ==========================  ==========================
group                              budget           tree stage (``tall``)       routed (``tall_e``)
=================================  ===============  ==========================  ==========================
registers, insertion               3.2 to 4.0 ns    3.283 to 4.126 ns           3.206 to 5.419 ns
registers, skew                    0.3 ns           0.843 ns                    2.213 ns
input port registers (47),         0.45 ns          0.217 ns, pass              0.175 ns, pass
latest after M
output port registers (99),        0.45 ns          0.146 ns, pass              0.561 ns
earliest before M
history ``A_CLK`` (6), lead        0.6 to 1.0 ns    -0.352 to 1.300 ns,         -0.337 to 1.405 ns,
                                                    bank 1 passes               none passes
accumulator ``A_CLK`` (10), lead   0.6 to 1.0 ns    -0.330 to 0.232 ns          -0.284 to 0.216 ns
accumulator ``B_CLK`` (10), lead   0.6 to 1.0 ns    -0.690 to 0.122 ns          -0.896 to 0.357 ns
slices 0 to 3, registers           within 0.3 ns    +0.468, -0.508, -0.042,     -0.148, -0.664, -0.171,
against M                                           +0.244 ns                   -0.430 ns
groups over                                         28 of 33                    30 of 33
=================================  ===============  ==========================  ==========================

From clock-budget-e::

   level top slow: 3702 registers, insertion 3.206 / 3.910 / 5.419 ns (min / mean / max), skew 2.213
   ports top slow: 144 port registers (47 at inputs, 99 at outputs), insertion 3.349 / 4.015 / 4.582 ns, skew 1.233, furthest 0.671 ns from the mean of all
   macro top slow: u_history.gen_bank[4].u_ram/u_sram/A_CLK 2.560 ns, leads its 89 input registers by 1.163 to 1.405 ns, 60 read registers at 3.848 ns
   macro top slow: u_accum/gen_set[1].gen_bank[1].u_ram/u_sram/B_CLK 4.121 ns, leads its 40 input registers by -0.896 to -0.666 ns, no read registers
   macro top slow: u_slice1/clk 1.699 ns at the pin, 3.247 ns with the 1.548 ns of its view (-0.664 against the registers' mean)
   budget registers: 3702 at 3.206 to 5.419 ns (window 3.200 to 4.000), skew 2.213 ns (at most 0.300): FAIL
   budget input port registers: 47, the latest 0.175 ns after the mean (at most 0.450), u_regs/request_data[3]$_DFFE_PN0P_: PASS
   budget output port registers: 99, the earliest 0.561 ns before the mean (at most 0.450), u_accum/gen_set[1].write_data[144]$_DFF_PN0_: FAIL
   budget u_history.gen_bank[1].u_ram/u_sram/A_CLK: leads its 89 input registers by 0.526 to 0.768 ns (0.600 to 1.000): FAIL
   budget u_slice0/clk: registers -0.148 ns from the top's mean (within 0.300): PASS
   clock_report: FAIL (30 of 33 budget groups over at the slow corner: registers, output port registers, u_accum/gen_set[0].gen_bank[0].u_ram/u_sram/A_CLK, ...)

At the fast corner the same run gives M = 1.742 ns and a register skew of
1.307 ns, 0.59 of the slow skew, while M itself scales by 0.45.

What the figures show
---------------------

The tree stage already misses the register skew (0.843 ns) and its window
(4.126 ns at ``u_accum/stage_address``). Routing and the ECO then push the
gated read rows late. On ``tall_e`` 313 registers arrive after 4.2 ns, and
280 of them are the accumulator's ``replay_row`` (160) and the history's read
rows (120), all behind clock gates. On the path from the first accumulator
bank into ``u_accum/replay_row[16]`` the gate of ``gen_set[0].row_clk``
(sg13g2_slgcp_1) adds 1.115 ns with its input wire, so the tree under it
starts late. At the tree stage none of these rows was past
4.0 ns.

No SRAM port has the lead. The tree stage feeds each SRAM clock pin one level
above its nearest register leaf, which aims at no lead. History banks 1 and 4
do lead, bank 4 by more than the 1.0 ns cap. The accumulator's
write ports do the opposite of what the budget asks: they trail their own
write registers by up to 0.90 ns, and the earliest of those registers
(``gen_set[1].write_data``, from 3.206 ns) are the earliest of the whole top.
That is where sign-off's last hold misses sit (``B_DIN`` and ``B_MEN``, at
most 27 ps after the ECO's delay cells).

Slice 1 is early at both stages (-0.508 and -0.664 ns), and slice 0 moved
from 0.468 ns late at the tree stage to 0.148 ns early after routing.

The output port registers pass at the tree stage and fail on ``tall_e``,
where ``u_accum/gen_set[1].write_data[144]`` leads M by 0.561 ns. The input
port registers pass at both.

The budget asks of the tree stage what it does not yet do: a lead for each
SRAM port over its input registers, the gated rows balanced after their
gate's delay, and slice feeds that can land within 0.3 ns of M. These are the
next changes to ``flow/tcl/clock_tree.tcl``, not made in this round.

Passing and failing
-------------------

clock-budget-e is the failing case. For the passing case the same layout was
run with a copy of the budget that widens every bound, kept in a scratch file
outside the repository and given to the script as ``CLOCK_BUDGET``::

   register_window {2.0 6.0}
   register_skew 3.0
   port_offset 1.0
   sram_lead {-1.0 2.0}
   slice_offset 1.0

::

   budget registers: 3702 at 3.206 to 5.419 ns (window 2.000 to 6.000), skew 2.213 ns (at most 3.000): PASS
   budget u_history.gen_bank[4].u_ram/u_sram/A_CLK: leads its 89 input registers by 1.163 to 1.405 ns (-1.000 to 2.000): PASS
   clock_report: PASS (all 33 budget groups of the top within budget at the slow corner)

It exits 0, and clock-budget-e exits 1. A budget file with an entry of the
wrong shape (``register_skew {0.3 0.4}``) stops the script before any
session::

   clock_report: FAIL (...: register_skew is no budget entry, or has the wrong number of values)

The first version of the new script printed the collected lines with one
``puts``, and in two runs a few lines came out of openroad garbled (a
repeated fragment inside a name). It now prints line by line, and the
printed lines of all three runs were compared with the sessions' own logs and
are identical (109 lines each).

Not checked
-----------

- The fast corner is printed, not judged. The budget's fast figures assume
  the 0.45 ratio of the routed tree's mean, and on ``tall_e`` the skew scales
  by 0.59, so a tree inside the slow budget could still be over at fast.
  Flat timing and sign-off judge the hold paths themselves.
- The slice's own tree and the ADC's branch have no budget here. On
  ``tall_e`` the ADC's clock is 0.042 ns ahead of its 60 capture registers
  and 0.055 ns ahead of its 8 configuration launch registers.
- The Liberty figures of the derivation (clock-to-output, hold and setup)
  were read from the kit's tables at representative edges and loads, not
  from the layout's own slews.
- ``make check-clock`` and ``make own-checks`` were not run as targets, and
  the budget has not been tried on a layout built to meet it.
