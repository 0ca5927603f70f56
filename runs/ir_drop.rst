IR drop
=======

The specification allows 3% of static IR drop per rail and splits it 1.5% at
the top and 1.5% inside a slice, because the drops of the two levels add.
Each level's sign-off run measures its own drop with ideal supplies on its
pins. In run ``top-tall-handoff-1``, ``scripts/ir_split.py`` read the ``ir``
checks of ``slice-signoff-3`` (``build/signoff/siena_slice/report.json``) and
``top-tall-signoff-3`` (``build/signoff/siena_acq/report.json``, variant
``tall_e``), held each level to its share and the sum to 3%, and wrote
``build/handoff/reports/ir_drop.rpt``. It also reads the top's drop at each
slice's supply pins from the top run's ``ir/VDD.voltage.csv`` and
``VSS.voltage.csv``, which is what really adds to a slice's own drop::

   $ python3 scripts/ir_split.py

   rail  level    drop %      mV  bar % sign-off  worst instance, supplies
   VDD   slice    0.0494   0.593    1.5     pass  clkbuf_leaf_8_clk_regs (533.52, 480.567), 17 pin shapes on TopMetal1
   VDD   top      0.1643   1.970    1.5     pass  clkbuf_3_0_1_u_accum/gen_set[1].row_clk (2567.76, 1077.81), 22 pin shapes on TopMetal2
   VSS   top      0.1683   2.020    1.5     pass  u_regs/peak_min[28]$_DFFE_PN0P_ (2652.9, 589.377), 24 pin shapes on TopMetal2
   ...
   VDD   u_slice0    0.663      0.593   0.1047
   ir_split: PASS (slice and top together VDD 0.214%, VSS 0.217%, limit 3.0%; each level within 1.5%)

.. list-table::
   :header-rows: 1

   * - rail
     - slice
     - top
     - sum, limit 3%
     - top at the slice pins plus the slice
   * - VDD
     - 0.049% (0.593 mV)
     - 0.164% (1.970 mV)
     - 0.214%
     - 0.105% (0.663 + 0.593 mV)
   * - VSS
     - 0.049% (0.590 mV)
     - 0.168% (2.020 mV)
     - 0.217%
     - 0.103% (0.642 + 0.590 mV)
   * - VDDA
     -
     - 0.0095% (0.114 mV)
     - 0.0095%
     -
   * - VSSA
     -
     - 0.0095% (0.114 mV)
     - 0.0095%
     -

The judged sum adds the two worst drops wherever they lie, which is more than
any cell sees, since the worst top cell is not at a slice's pins. The stack at
the slice pins is given beside it and is not judged. The four slices get the
same figure to the microvolt, because they draw the same power and sit under
the same straps, which the analysis holds at the nominal voltage. VDDA and
VSSA exist at the top only, and their 12 mV limit is in the run record *ADC
supply route*.

Failing inputs
--------------

The script exited with 1 on each of these, made in ``build/h2/bad``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - result
   * - copies of both reports with VDD at 1.62% at the top and 1.45% in the
       slice
     - ``FAIL (top VDD 1.62% over 1.5%; VDD 3.07% in total, over 3.0%)``
   * - the slice report without its VSS item
     - ``FAIL (the slice report gives no drop on VSS)``
   * - ``--top-ir`` to an empty folder
     - ``FAIL (no build/h2/nothing/VDD.voltage.csv)``

Not checked
-----------

- Any drop under the chip's own grid. Both levels assume ideal supplies on
  their pin shapes, and the chip integration notes say what that asks of the
  chip.
- Dynamic drop, which the specification does not ask for.
- Power at other than the typical corner, since the analysis takes the
  workload's power at the typical corner.

Release 1.0 (run top-tall-release-own-1)
----------------------------------------

``make check-ir`` on release 1.0's layouts, from ``build/handoff/reports/ir_drop.rpt``:

::

   rail   slice %    top %    sum %  limit %  verdict
   VDD     0.0495   0.2098   0.2593        3  pass
   VDDA         -   0.0095   0.0095        3  pass
   VSS     0.0490   0.3568   0.4058        3  pass
   VSSA         -   0.0095   0.0095        3  pass

The top's VSS drop is about twice ``tall_e``'s (0.168%), worst at
``clkbuf_6_36_0_clk_regs`` (2655.6, 869.8 um), in the main channel between
the slices. It is still well inside the 1.5% of a level.

Layout with guard diodes (run top-tall-diodes-own-2)
----------------------------------------------------

``make TOP_VARIANT=tall check-ir`` on the layouts of ``slice-diodes-build-1``
and ``top-tall-diodes-fix-1``, with the reports of ``slice-signoff-8`` and
``top-tall-diodes-signoff-2``, from ``build/handoff/reports/ir_drop.rpt``:

::

   rail   slice %    top %    sum %  limit %  verdict
   VDD     0.0490   0.3684   0.4174        3  pass
   VDDA         -   0.0095   0.0095        3  pass
   VSS     0.0518   0.3152   0.3670        3  pass
   VSSA         -   0.0095   0.0095        3  pass
   ir_split: PASS (slice and top together VDD 0.417%, VSS 0.367%, limit 3.0%; each level within 1.5%)

The top's worst drops are at the root buffers of the register tree,
``clkbuf_1_0_0_clk_regs`` (VDD, 2655.6, 812.2 um) and ``clkbuf_0_clk_regs``
(VSS, 2655.6, 808.5 um), in the main channel between the slices. At the
slices' own supply pins the top drops 0.66 mV on VDD and 0.64 mV on VSS.
