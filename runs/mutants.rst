Top mutants and the clock gates
===============================

The top's mutant run catches 25 of the 30 mutants of the default draw, one
short of the bar of 26 (run top-tall-signoff-3). Three of the five survivors
touch only clock enables or the state behind them, so we wrote down which
registers each clock gate must clock and when (specification, section Clock
gates), built a check of that table, and looked at what each of the three
changes. The runs below were made on commit 318fa0d with this round's changes
to ``tb/`` and ``doc/plan.rst`` in the working tree.

What the three survivors change
-------------------------------

The mutated netlist of the sign-off run shows exactly which bit each survivor
changes.

- Survivor 2 holds ``32'(lag_index) + e < siena_pkg::SLICE_LAGS`` at 1 in slice
  1, and the comparator that it mutates adds 6, so it is engine 6. At E = 12
  ``lag_index`` only takes the values 0, 12, ..., 120, so ``lag_index + 6`` is
  at most 126 and the comparison is always true. Engine 6 holds a lag in every
  pass, and the mutant changes no register at all. It is equivalent, but the
  prover did not settle it within its minute. The pending row describes it as
  masked engines clocked in the last pass, which would be engines 7 to 11.
- Survivor 11 inverts ``scan_en`` at the SCE pin of
  ``u_slice2.gen_engine[8].u_engine.u_total_gate.u_icg``, so that engine's
  running total is clocked on every edge. The total restarts on the first word
  of every pass and a coarse pass has no gaps, so no port shows it. The check
  of the clock gate table below does.
- Survivor 22 sets ``more_passes`` on a block's last pass end instead of on
  the next block's start. The jump that reads it needs a coarse pass-end word,
  and none reaches a slice between blocks, so no gate passes a different
  pulse. Only the flop's value between blocks differs.

Why the sign-off bench does not carry the check
-----------------------------------------------

The first plan was to count the gate pulses in ``tb/siena_acq_tb.sv`` itself.
The sign-off command rules that out twice. Its design check refuses a bench
that reaches inside the design, and its mutant runs simulate the flattened
mutated netlist, in which the RTL's instances no longer exist. A scratch copy
of the bench with one probe (``dut.u_slice1.gen_engine[8].u_engine.stage_clk``)
gave, under ``signoff run signoff/siena_acq.toml --only design``:

::

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/siena_acq_tb.sv:1397 dut.u_slice1

and, built by hand against the mutated netlist of the last sign-off run:

::

   %Error: .../tb/siena_acq_tb.sv:1397:24: Can't find definition of 'u_slice1' in dotted scope/variable: 'dut.u_slice1'
           ... Known scopes under 'dut': signoff_select, u_accum.gen_set[0].gen_bank[0].u_ram.u_sram, ...

A define around the probe would not help, because it would switch the probe
off in the mutant runs as well, and those are the runs that count. So the
sign-off bench stays as it was, and gatesim and the slice's runs see the same
bench as before.

The check
---------

``tb/clock_gates.sh`` builds the bench on the RTL with ``tb/clock_gate_tb.sv``,
which binds a monitor into every ``siena_slice``, into ``history`` and into
``symbol_accumulator``, and runs the twelve bench runs at 10.016 ns. At each
falling edge a monitor counts the pulses that each of its gates passed on the
rising edge before and compares them with the table, working from what the
slice took into its input register, the slice's answers, the SRAM enables and
the accumulator's input words. The monitors report apart from the bench's own
checks, so a log shows both verdicts. The build takes about 5.5 minutes on two
threads and the twelve runs about 30 seconds. The script fails when a run
prints ``BENCH FAIL``, lacks the bench's ``BENCH PASS`` or the monitors'
``clock gates: PASS``, or when the build or a tool is missing.

To see it fail, we ran it on scratch copies of ``rtl/`` with a survivor's
change written into the RTL (the repository's ``rtl/`` was not touched). A
change in the RTL reaches every slice and engine of its kind, so it is wider
than the mutant, which sits in one instance. Each clock-gates run in the table
is one run of the script over the twelve bench runs.

.. list-table::
   :header-rows: 1
   :widths: 26 36 38

   * - run
     - RTL
     - result
   * - top-tall-signoff-3 (before)
     - as committed, sign-off in full
     - mutants 25 of 30, control 19 of 20
   * - top-mutants-1 (after)
     - as committed, ``signoff run signoff/siena_acq.toml --only bench,mutants -j 2``
     - bench 15 of 15 (172 s); mutants 25 of 30 (83.3%, 1 equivalent, 2 set
       aside), control 19 of 20 (95%), 1,280 s; SIGNOFF PARTIAL, the same five
       survivors and control survivor 104
   * - ci-slice-bench-1, ci-top-bench-1
     - as committed, CI's lines ``--only lock,design,bench`` (slice) and
       ``--only lock,design,bench,coverage`` (top), and ``scripts/reset_x.sh``
     - all pass; coverage 99.87% of lines and 98.32% of branches; reset_x
       PASS, 0 of 74 samples unknown
   * - clock-gates-1
     - as committed
     - 12 of 12 pass, 972,879 to 5,213,578 gate pulses a run as the table asks
   * - clock-gates-survivor-11
     - SCE inverted at the running-total gate of every coarse engine
     - 12 of 12 fail, 196,836 to 2,249,972 pulses against the table; the
       bench's own checks pass in all 12
   * - clock-gates-engine-8
     - engine 8 kept on in a block's last pass (the case the pending row
       describes)
     - 12 of 12 fail, 6,524 to 32,636 pulses against the table; the bench's
       own checks pass in all 12
   * - clock-gates-survivor-2
     - survivor 2, ``lag_index + 6 < 127`` held at 1
     - 12 of 12 pass, with the pulse counts of clock-gates-1
   * - clock-gates-survivor-22
     - survivor 22, ``more_passes`` set on the last pass end
     - 12 of 12 pass, with the pulse counts of clock-gates-1

From the workload run of clock-gates-engine-8, in which the bench's own
checks pass:

::

   BENCH FAIL clock gates, edge 2338: u_slice0 engine 8 input stage passed 1 pulses, the table asks for 0
   BENCH FAIL clock gates, edge 2338: u_slice0 engine 8 running total passed 1 pulses, the table asks for 0
   ...
   BENCH PASS
   clock gates: u_slice1, 592529 pulses as the table asks
   BENCH FAIL clock gates: 13052 pulses against the table

The caught count stays at 25 of 30, so the row in ``signoff/pending`` stays.
Of the three survivors only survivor 11 changes what a gate does, and only a
bench that sees inside the design can catch it. Survivors 2 and 22 change no
port and no gate.

Not checked
-----------

- gatesim was not run, because the sign-off bench did not change.
- ``tb/clock_gates.sh`` judges the RTL only, in functional mode (``scan_en``
  at 0). No netlist is checked against the table. It runs in ``make ci`` and
  as ``make check-clock-gates``.
- Survivors 30 and 31 were not looked at again.
- The engines' clocking was checked at E = 12 only.
