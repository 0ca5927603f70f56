Slice port budgets
==================

The correlator slice is hardened once and placed four times in the north row,
two slices each side of the accumulator column. Every signal pin sits on the
slice's south edge and faces the main channel: the broadcast pins on the
outer part of the edge, the configuration, command, result, reset and scan
pins on the part nearer the centre. Every input except ``rst_n`` goes into a
flip-flop right behind its pin, and every output comes from one. The slice is
timed alone against ``constraints/siena_slice.sdc``, where an input or output
delay on each port stands in for the top. Like sign-off's port budgets, these
delays count from the mean clock arrival at the slice's own flip-flops, so at
the top a budget is the time that may pass outside the slice after the
slice's registers are clocked.

Budgets
-------

The period is 10.016 ns, and 0.3 ns of setup uncertainty leaves 9.716 ns for
a path that crosses the boundary. The specification gives 6.0 ns of it to the
top and 3.7 ns to the slice (section Timing budgets of the specification),
with a minimum delay of 0 ns outside. Shift mode has a 40 ns period and gives the top
10 ns, as at the top's own scan pins.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 34 17 17

   * - group
     - dir
     - ports
     - top side
     - func (max / min)
     - shift (max / min)
   * - ``bc_*``
     - in
     - 138
     - wing register of the slice's half (``u_replay``)
     - 6.0 / 0.0 ns
     - 10.0 / 0.0 ns
   * - ``cfg_*``
     - in
     - 42
     - register port (``u_regs``), centre column
     - 6.0 / 0.0 ns
     - 10.0 / 0.0 ns
   * - ``cmd_*``
     - in
     - 36
     - frame controller (``u_control``), centre column
     - 6.0 / 0.0 ns
     - 10.0 / 0.0 ns
   * - ``cand_*``
     - out
     - 59
     - candidate merge (``u_merge``), centre column
     - 6.0 / 0.0 ns
     - 10.0 / 0.0 ns
   * - ``scan_in``, ``scan_en``, ``scan_mode``
     - in
     - 6
     - top scan pins, north centre, or the slice's own previous chain
     - 6.0 / 0.0 ns
     - 10.0 / 0.0 ns
   * - ``scan_out``
     - out
     - 4
     - the top's chain segment behind the slice, or the slice's next chain
     - 6.0 / 0.0 ns
     - 10.0 / 0.0 ns
   * - ``rst_n``
     - in
     - 1
     - top ``rst_n`` pin through buffers
     - at most 2.504 ns from the pin inside, no hold
     - at most 10 ns inside
   * - ``clk``
     - in
     - 1
     - top clock tree
     - no delay
     - no delay

``bc_chip`` (9 of the 138) is read only by an assertion, so the netlist leaves
it unconnected and it is not timed. ``scan_en`` and ``scan_mode`` are held by
case analysis in both timed modes and carry no timed path.

Inside, an input is a short wire, a port buffer, the delay cells that hold
repair put in front of the flip-flop, and the flip-flop's setup. The 3.7 ns is
ample for that: timed alone, the slice leaves 1.5 to 2.5 ns of setup slack
on every group (run ``top-tall-handoff-1`` below). The minimum of 0 ns means the top may change an input as early
as the slice's mean clock edge, so the slice has to hold its own inputs. That
is why hold repair inside the slice put a delay cell behind 199 of its input
pins (``hold8433`` behind ``bc_data[46]``, for example).

The top's 6.0 ns must cover the launching register's clock-to-output, the
buffered wire along the strip to the slice pin, and any offset between the
clock at that register and the slice's mean. The floorplan sets the wire. Each
half of the strip is about 2.6 mm long, a pair of slices fills 1.77 mm of it,
and the wing register sits in the main channel at the middle of its half, so
no broadcast pin should be more than about 1.3 mm from its wing. The
configuration, command and result ports connect to the centre column, and the
control pins of the outer slices (0 and 3) are about 2 mm from it. The reset
and the scan ports start at the north-centre pins and travel about 2.7 mm to
the outer slices. The result port goes through the merge unit's logic before
its registers, so an output's 6.0 ns also covers that logic.

The clock tree makes both levels count from the same edge. Each slice's
``clk`` pin is fed from the tree net whose arrival, plus the slice's internal
latency (about 1.55 ns, the mean of the minimum and maximum clock-tree arcs in
the slice's slow view, run record *Top closure*), comes nearest the mean arrival at the top's registers
(``flow/tcl/clock_tree.tcl``). Any offset that remains moves margin from one
side to the other. A slice clocked d early sees its inputs arrive d later
against its own edge, and the top's result registers need its outputs held d
longer.

The reset is asynchronous. The top bounds its pin-to-flop delay at half a
period (5.008 ns) and the slice its own part at a quarter (2.504 ns), so the
top may spend 2.504 ns from its ``rst_n`` pin to a slice pin. Neither level has
a hold check on it.

How flat timing judges a budget
-------------------------------

``scripts/slice_budgets.tcl`` compares the flat session of both levels
(``scripts/flat_timing.tcl``) with the slice's own session, port by port.
OpenSTA keeps no arrival on a hierarchical pin, so both are read at the
slice's boundary cells: the first cell behind an input pin, the driver of an
output pin. The equivalent delay of a port is the input or output delay that
would give the slice's own session the arrival (input) or required time
(output) that flat timing finds there. For example, in run
``top-tall-handoff-1`` at the slow corner ``bc_data[46]`` reaches ``u_slice1/hold8433/A`` at 9.297 ns in the flat
session, 6.066 ns after slice 1's mean clock arrival of 3.231 ns. Alone, with
its 6.0 ns budget, the slice sees 7.899 ns, 6.097 ns after its own mean of
1.801 ns (the extra 0.097 ns is the reference register's late edge and the
slice's wire to the cell). The flat arrival is therefore worth
6.0 + 6.066 - 6.097 = 5.969 ns of input delay, within the 6.0 ns budget.

A group's budget is borne out when, in every slice, mode and corner, its flat
setup and hold slacks are not negative, no port's equivalent maximum delay
exceeds the budget's maximum and no equivalent minimum delay falls below its
minimum. For ``rst_n`` the top's part of the path delay is held to the
2.504 ns share.

As built
--------

The figures below are from run ``top-tall-handoff-1`` on the layouts that were
signed off (top variant ``tall_e`` from ``top-tall-signoff-3``, slice from
``slice-signoff-3``), with both levels' extracted parasitics. The record is
``runs/slice_budgets.rst`` and the full report is written to
``build/handoff/reports/slice_budgets.rpt``. Each row gives the worst slice.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - group
     - equivalent max, slow (budget)
     - flat setup slack, slow
     - equivalent min, fast (budget)
     - flat hold slack, fast
     - farthest top end
   * - ``bc_*``
     - 5.969 ns, slice 1 (6.0)
     - 2.227 ns, slice 1
     - 0.245 ns, slice 3 (0.0)
     - 0.512 ns, slice 2
     - 4,114 um, slice 0
   * - ``cfg_*``
     - 6.197 ns, slice 1 (6.0)
     - 1.705 ns, slice 1
     - 0.375 ns, slice 2 (0.0)
     - 0.789 ns, slice 0
     - 2,372 um, slice 0
   * - ``cmd_*``
     - 4.579 ns, slice 3 (6.0)
     - 3.193 ns, slice 3
     - 0.252 ns, slice 2 (0.0)
     - 0.499 ns, slice 2
     - 2,565 um, slice 0
   * - ``cand_*``
     - 5.657 ns, slice 0 (6.0)
     - 2.250 ns, slice 0
     - -0.178 ns, slice 1 (0.0)
     - 0.085 ns, slice 1
     - 2,788 um, slice 0
   * - scan, shift
     - 12.066 ns, slice 3 (10.0)
     - 25.678 ns, slice 3
     - -0.040 ns, slice 1 (0.0)
     - 0.290 ns, slice 2
     - 2,735 um, slice 3
   * - ``rst_n``
     - 3.967 ns of the top's 2.504 ns, slice 0
     - 0.249 ns, slice 0
     - no hold check
     -
     - 2,737 um, slice 0

Every path across the boundary meets setup and hold in flat timing, so the
budgets as built do not break the chip. Four of them are not borne out,
though, which matters whenever the slice is hardened again against its own
SDC. A slice that used the whole of its share would turn each miss below into
a flat violation of the same size, for example 0.197 ns of setup on
``cfg_wdata[21]`` into slice 1.

- ``cfg_*`` (slices 1 and 3). The register port drives ``cfg_wdata`` to all
  four slices through one buffer tree. Its first buffer (``sg13g2_buf_1``)
  drives 0.48 pF with a 3.0 ns transition, and slice 1's clock arrives
  0.49 ns before the top's mean at the slow corner.
- ``cand_*``, minimum (slices 1 and 3). Slices 1 and 3 are clocked 0.49 and
  0.26 ns before the top's mean at the slow corner (0.23 and 0.08 ns at the
  fast corner), so the merge registers capture late against the slices' own
  edge and need their outputs held longer than the 0 ns minimum promised.
- Scan ports. The top's own scan pins already take 4.0 ns (func) and 10 ns
  (shift) outside the chip, and the wire from the north-centre pins to the
  slices adds 1 to 2 ns, beyond the slice's 6.0 and 10 ns. The 40 ns shift
  period leaves 25.7 ns of slack, so only the split of the budget is wrong.
- ``rst_n`` (slices 0 and 1). The reset reaches the west slices through
  2.7 mm and four buffers, 3.97 ns against the planned 2.50 ns. The slice's
  own part is short (about 0.5 ns), so the top's 5.008 ns bound still holds
  with 0.25 ns to spare.

The broadcast meets its budget but not the way the floorplan planned it. The
west wing registers were placed spread from 0.5 to 4.1 mm along the strip
rather than at the middle of the west half (``u_replay/west_word[0]`` ends up
4.1 mm from slice 0). On the west broadcast, three of the top's hold delay
cells sit ahead of the branch to slices 0 and 1 and take 3.4 ns of the 6.0 ns
at the slow corner (``u_replay/west_word[63]`` to ``bc_data[46]``, for
example).

The budgets assume a strong driver and a light load at every slice pin (the
slice SDC's driving cell and load). In the flat session the transitions at
the slices' input cells reach 3.0 ns on the broadcast and the configuration
ports, against 0.05 ns in the slice's own session, and slice 1's
``scan_out[3]`` buffer, which drives a long top wire, switches in 5.6 ns
against 0.9 ns alone. The slower transitions make the slice's own input
cells slower too (1.75 ns instead of 0.63 ns for the delay cell behind
``bc_boundary[0]`` of slice 0), which the flat slacks include. The report
shows these transitions but does not judge them, since the top's electrical
limits are sign-off's to check.
