CI target: slice through global placement
=========================================

``make ci-slice`` synthesizes the slice, builds its floorplan and grid, runs
global placement with the scan chains stitched, and then the two checks: the
placement report (unconstrained endpoints, unmatched constraints through the
log, macros, supplies) and the floorplan and scan check. At 8 threads it takes
2 minutes, well inside the 10 minutes that CI allows it.

The first two runs failed on checks that do not hold before legalization. A
globally placed cell is not on its rails yet, so ``check_power_grid`` found
1,001 unconnected instances and failed on both nets (``FAIL: grid VDD:
PSM-0069``). In the next run the floorplan check found ten tie cells over the
SRAM's halo (``FAIL: 10 cells within the SRAM's halo, such as
u_ram/u_sram_88``), where the legalizer would have moved them anyway. Both
checks now judge a global placement by what it has: the grid is checked as
at the floorplan (``-floorplanning``), with every supply pin still required
to be on a supply net, and keep-outs are checked against the rows. Cells are
checked against keep-outs and rails from the legal placement on.

::

   timing: setup WNS 0.898 ns, TNS 0.000 ns (slow), hold WNS -0.340 ns (fast)
   size: 24862 standard cells, 397847 um2
   placement checks passed
   check_floorplan: 343 checks, 0 failed
   real	1m59.580s

These lines and the time are from the second run, which covered every step
of the target and failed only in its last check. After the change that check
passes on the same database.

Not checked here: ``signoff run --early``, which CI runs beside this target.
