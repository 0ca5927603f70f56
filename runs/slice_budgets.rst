Slice budgets against flat timing (top-tall-handoff-1)
======================================================

The hand-off gives the slice's port budgets with the flat timing that bears
them out or not. ``scripts/slice_budgets.tcl`` times the slice alone in four
sessions (func and shift, slow and fast) against
``constraints/siena_slice.sdc``, traces every slice pin to its register at the
top in an ``openroad`` session on the routed top, and compares port by port
with the flat sessions of ``runs/flat_timing.rst``, which it reads from
``FLAT_OUT``. The method is described in ``doc/slice_budgets.rst``. The inputs
are the signed-off layouts (top ``tall_e`` of ``top-tall-signoff-3``, slice of
``slice-signoff-3``) and their extracted parasitics.

::

   $ BUDGET_OUT=build/h3/budgets FLAT_OUT=build/h3/flat BUDGET_REPORT=build/handoff/reports/slice_budgets.rpt \
       BUDGET_RUN="top-tall-handoff-1 (tall_e, ...)" sta -exit -no_splash scripts/slice_budgets.tcl
   report: build/handoff/reports/slice_budgets.rpt
   slice_budgets: FAIL (not borne out: cand (u_slice1, u_slice3), cfg (u_slice1, u_slice3), scan (all four slices),
   reset (u_slice0, u_slice1); flat slack across the boundary at least 0.249 ns setup and 0.085 ns hold)

It took 54 seconds after the flat run's 5 minutes 19 seconds. The slice's own
sessions agree with its sign-off run (setup 0.867 ns at the slow corner, hold
0.062 ns at the fast corner, both in func).

Results
-------

The budget is what the slice was hardened to. The flat columns are the worst
slice of each group, in func mode at the slow corner for the maximum and the
fast corner for the minimum, and in shift mode for the scan ports.

=============  ===============  =======================  ==========  =======================  ==========  ==============
group          budget, ns       equivalent max, ns       setup, ns   equivalent min, ns       hold, ns    verdict
=============  ===============  =======================  ==========  =======================  ==========  ==============
``bc_*``       6.0 / 0.0        5.969 (slice 1)          2.227       0.245 (slice 3)          0.512       borne out
``cfg_*``      6.0 / 0.0        6.197 (slice 1)          1.705       0.375 (slice 2)          0.789       not borne out
``cmd_*``      6.0 / 0.0        4.579 (slice 3)          3.193       0.252 (slice 2)          0.499       borne out
``cand_*``     6.0 / 0.0        5.657 (slice 0)          2.250       -0.178 (slice 1)         0.085       not borne out
scan, shift    10.0 / 0.0       12.066 (slice 3)         25.678      -0.040 (slice 1)         0.290       not borne out
``rst_n``      top part 2.504   3.967 (slice 0)          0.249       no hold check            -           not borne out
=============  ===============  =======================  ==========  =======================  ==========  ==============

The report lists each miss with its session and port, for example::

   cfg u_slice1 func/slow: equivalent max delay 6.197 ns at cfg_wdata[21], 0.197 ns beyond the budget
   cand u_slice1 func/fast: equivalent min delay -0.178 ns at cand_mag[19], 0.178 ns beyond the budget
   scan u_slice3 shift/slow: equivalent max delay 12.066 ns at scan_in[2], 2.066 ns beyond the budget
   reset u_slice0 func/slow: the top takes 3.967 ns of its 2.504 ns

No flat slack across the boundary is negative. The misses come from three
things, which ``doc/slice_budgets.rst`` works through. Slices 1 and 3 are
clocked 0.49 and 0.26 ns before the top's registers at the slow corner
(mean arrival 3.231 and 3.466 ns against 3.724 ns), which delays their inputs
and their result port's hold against their own edge. The configuration bus
leaves the register port through one ``sg13g2_buf_1`` that drives 0.48 pF
with a 3.0 ns transition. The reset and the scan ports run about 2.7 mm from
the north-centre pins, and the top's own scan pin budget (4.0 ns in func,
10 ns in shift) is already spent before the wire starts.

The trace of the routed top shows that the west wing registers were not
placed at the middle of the west half: they lie between 0.5 and 4.1 mm along
the strip, and ``u_replay/west_word[0]`` is 4,114 um from its pin on slice 0.
The broadcast still meets its budget, with 5.969 ns at worst.

The fix belongs to the top, not the slice: a clock feed that brings slices 1
and 3 onto the top's mean, a stronger driver on the configuration fanout, and
reset and scan budgets that leave room for 2.7 mm of wire. None of these was
tried in this run.

Bad inputs
----------

The check was seen to fail on three bad inputs, each in its own output folder
under ``build/h3``:

- A copy of the slice SDC with ``boundary_budget`` at 3.0 ns
  (``BUDGET_SLICE_SDC=build/h3/bad/siena_slice_3ns.sdc``). The equivalent
  delays stayed exactly as above, since they do not depend on the budget, and
  every group failed except the broadcast into slice 2 (2.859 ns) and the
  reset of slices 2 and 3, whose limit is not the boundary budget::

     slice_budgets: FAIL (not borne out: bc (u_slice0, u_slice1, u_slice3), cand (all four slices), cfg (all four
     slices), cmd (all four slices), scan (all four slices), reset (u_slice0, u_slice1); flat slack across the
     boundary at least 0.249 ns setup and 0.085 ns hold)

- A flat folder without port figures (``FLAT_OUT=build/h3/flat_bad``, the
  failed run of ``runs/flat_timing.rst``)::

     slice_budgets: FAIL (... no flat figures build/h3/flat_bad/func_slow/slice_ports.tsv (run flat_timing.tcl
     with FLAT_OUT=build/h3/flat_bad first); ... no port figures)

- A missing top database (``BUDGET_TOP_DB=build/h3/none.odb``)::

     slice_budgets: FAIL (geometry session, see build/h3/budgets_nodb/geometry.log; ...)

Not checked
-----------

- Transitions at the slice pins are reported (3.0 ns at the broadcast and
  configuration inputs in flat timing, 0.05 ns alone) but not judged.
- The slice's drive and load assumptions at its outputs are not judged either.
- The typical corner was not run.
- Distances are Manhattan from register to slice pin. Routed lengths were left
  out, because most of these nets serve two or four slices.
- Clock means here are taken midway between the early and late edge with the
  5% derates, as the port budgets count them. ``scripts/clock_report.tcl``
  gives late-edge figures (``own_checks.rst``), so its offsets differ from
  these by about 0.16 ns in each slice.
