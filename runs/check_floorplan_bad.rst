Floorplan check on a deliberately broken slice
==============================================

The floorplan and scan check (``flow/check_floorplan.tcl``) was run once on a
copy of the placed slice that had been broken on purpose, to see it fail. The
copy was made in a scratch session from ``3_place.odb``: the SRAM was flipped
to MX, which turns its pins away from the logic and moves it off the north
core edge, and one repair buffer of the lag-sum unit was moved under the
SRAM. The run also passed ``CORE_UTILIZATION_TARGET=60`` on the command line,
against the specification's 52%.

::

   check_floorplan: 343 checks, 4 failed
   FAIL: CORE_UTILIZATION_TARGET is 60, the specification's is 52
   FAIL: 1883 rows or cells within the SRAM's halo, such as row ROW_174
   FAIL: the SRAM's pins face north, not the logic to the south
   FAIL: the SRAM is not against the north core edge
   Error: check_floorplan.tcl, 342 floorplan check failed

The run ended with an error, so make stops there. Every fault that was put in
was found; the flipped SRAM now lies over rows and placed cells, which the
halo check reports together (1,883 of them). The same check on the real placed slice passes all 343
checks (starting utilization 52.0%, placed 54.8%, four chains of 813 flops).
The broken copy was deleted afterwards.

Not tried on a broken input: the pin sides, the scan chains and the ADC
checks of the top, which were only seen to pass.
