ADC supply route
================

Run ``top-tall-handoff-1`` took the ADC's supply route figures from the top
level as signed off (variant ``tall_e``, ``6_final.odb``) and from the grid
analysis of its sign-off run ``top-tall-signoff-3``
(``build/signoff/siena_acq/ir``). ``scripts/adc_supply.py`` reads the straps,
vias and pins of ``VDDA`` and ``VSSA`` from the database, traces the chain of
shapes from each south-edge pin to the ADC's pin, and holds every segment of
the solver's current file to the DCCURRENTDENSITY of its layer or cut in the
flow's technology LEF. It checks the database against the one that the
sign-off run read (by its SHA-256 in ``report.json``), and it judges the
solver's voltage at each ADC pin against 12 mV. The full report is in
``build/handoff/reports/adc_supply.rpt``::

   $ python3 scripts/adc_supply.py --odb build/top/results/ihp-sg13g2/siena_acq/tall_e/6_final.odb

   DC limits     TopMetal2 16 mA/um, TopVia2 10 mA/um2 (8.1 mA a 0.9 um cut)
   u_adc         placed R0 at (2401.92, 7.56), 420 x 260.82 um
   block pin     TopMetal2 (2461.92, 0.00) to (2481.92, 2.00), 20 x 2 um, south
   strap         TopMetal2 (2461.92, 0.00) to (2481.92, 13.56), 20 x 13.56 um
   u_adc pin     TopMetal2 (2461.92, 7.56) to (2481.92, 13.56), 20 x 6 um
   layer change  none: the block pin, the strap and the pin of u_adc are all on TopMetal2, so the route has no via
   (2466.92, 6.78) to (2471.92, 1.00)           TopMetal2   22.020     20 um      1.101 mA/um       16 mA/um   6.9%
   drop at u_adc/VDDA: 0.114 mV (solver), limit 12 mV, pass
   hand estimate between the pins' inner edges: 0.0040 ohm, 0.089 mV at 22.02 mA (not judged)
   adc_supply: PASS (VDDA 0.11 mV, 6.9% of the current limit; VSSA 0.11 mV, 6.9% of the current limit at 22 mA)

.. list-table::
   :header-rows: 1

   * - rail
     - strap
     - vias
     - current
     - density against the limit
     - drop at the ADC
   * - VDDA
     - TopMetal2, 20 um wide, y = 0 to 13.56 um
     - none
     - 22.02 mA
     - 1.101 of 16 mA/um (6.9%)
     - 0.114 mV of 12 mV
   * - VSSA
     - TopMetal2, 20 um wide, y = 0 to 13.56 um
     - none
     - 22.02 mA
     - 1.101 of 16 mA/um (6.9%)
     - 0.114 mV of 12 mV

The route is as short as it can be, because the ADC sits on the core's
south edge (7.56 um in) and its supply pins are on TopMetal2 like the block's
own pins, so one strap joins them with no via. The analysis carries 22.02 mA,
the 26.4 mW of the sign-off limits plus the ADC's Liberty power. The solver
puts two resistors on each strap and measures from the middle of the block
pin, while the hand estimate counts only the 5.56 um between the two pins'
inner edges, which is why it gives 0.089 mV against 0.114 mV.

Failing inputs
--------------

Each bad input was made in ``build/h2/bad`` and the script exited with 1 on
every one. Three are copies of the signed-off database written by a short
OpenROAD script (``strap_*.odb``). They also fail on the database check,
because the sign-off run analysed the original.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - result
   * - limit of 0.01 mV (``--max-drop-mv 0.01``)
     - ``FAIL (VDDA drop 0.114 mV over 0.01 mV; VSSA drop 0.114 mV over 0.01 mV)``
   * - VDDA strap removed
     - ``FAIL (strap_removed.odb is not the database that siena_acq-tall_e analysed; build/h2/bad/strap_removed.odb has no VDDA wires)``
   * - VDDA strap narrowed to 1 um
     - ``FAIL (... VDDA TopMetal2 at 22.020 mA/um over 16 mA/um)``, the segment at 137.6% of the limit
   * - no analysis files (``--ir`` to an empty folder)
     - ``FAIL (no build/h2/nothing/VDDA.current.csv)``
   * - VDDA from a TopMetal1 pin through five TopVia2 cuts to a TopMetal2
       piece on the ADC's pin
     - the route is traced as ``TopMetal1 pin -> TopMetal1 strap -> TopVia2
       via -> TopMetal2 strap -> TopMetal2 adc``, ``layer change TopMetal1 and
       TopMetal2 through TopVia2: 5 cuts, 0.4400 ohm``, then ``FAIL (...
       VDDA: no current enters at the pins)``, since the solver's file
       belongs to the TopMetal2 route

The last copy was made to exercise the via path, which the real route does
not have. It showed that the earlier script placed every cut about its via's
outline corner rather than its origin, 0.95 um off for TopVia2. The cut count
for the current density was not affected, since it goes by the via's outline,
and the dump now takes each cut from the via's origin.

Not checked
-----------

- The per-cut limit of a via with current. The real route has no via, the
  edited copy's via carried no current in the solver's file, and the limit
  was only tried earlier on hand-made files (run record *Own checks*).
- The route from the chip's supply to the block's ``VDDA`` and ``VSSA`` pins,
  which adds to the 0.114 mV.
- The ADC's own pins and their current, which are the figures of our views
  (run record *ADC views check*) until the RF team confirms them.

Release 1.0 (run top-tall-release-own-1)
----------------------------------------

``make check-adc-supply`` on release 1.0's layout (``6_final.odb``, sha256
b2eee8b9caeb352b, the database that sign-off read) gave the same route and
figures as before:

::

   segment (um)                                 layer           mA     width          density          limit    use
   (2466.92, 6.78) to (2471.92, 1.00)           TopMetal2   22.020     20 um      1.101 mA/um       16 mA/um   6.9%
   drop at u_adc/VDDA: 0.114 mV (solver), limit 12 mV, pass
   adc_supply: PASS (VDDA 0.11 mV, 6.9% of the current limit; VSSA 0.11 mV, 6.9% of the current limit at 22 mA)

Layout with guard diodes (run top-tall-diodes-own-2)
----------------------------------------------------

``make TOP_VARIANT=tall check-adc-supply`` on the layout of
``top-tall-diodes-fix-1`` (``6_final.odb``, sha256 3dcd51712e5ea899, the
database that ``top-tall-diodes-signoff-2`` read) gave the same route and
figures as before:

::

   segment (um)                                 layer           mA     width          density          limit    use
   (2466.92, 6.78) to (2471.92, 1.00)           TopMetal2   22.010     20 um      1.100 mA/um       16 mA/um   6.9%
   drop at u_adc/VDDA: 0.114 mV (solver), limit 12 mV, pass
   adc_supply: PASS (VDDA 0.11 mV, 6.9% of the current limit; VSSA 0.11 mV, 6.9% of the current limit at 22 mA)
