ADC views check
===============

``views/make_adc_views.py`` writes the receive ADC's LEF, Liberty at the
three corners, Verilog stub and LVS abstract from the figures of the hand-off
sheet, and ``views/check_views.py`` (``make check-views``) reads them back in
OpenROAD, OpenSTA and Yosys and holds them to those figures. On the committed
views it prints ``0 failures`` and ``VIEWS PASS`` and exits with 0.

To see it fail, we copied the views to a scratch folder, changed the first
1.5 ns in the slow Liberty (the setup of ``cfg[0]``) to 1.0 ns and ran the
check on the copy:

::

   FAIL rx_adc_slow_1p08V_125C.lib differs from the generator's output
   FAIL slow_1p08V_125C: cfg[0] setup
   FAIL slow_1p08V_125C: cfg[7] setup
   3 failures
   VIEWS FAIL

It exited with 1. The edit reached two setup arcs (the first and last bit of
the bus share one table), and the comparison with a fresh generation caught
the edited file as well.

Not checked by this script: the ADC's behaviour (the bench's model stands in
for it), its layout (there is no GDS of the black box), and the figures that
the hand-off sheet does not give (pin capacitances, antenna areas, leakage and
the typical and fast maximum output delays), which are our own choices and
need the RF team's confirmation.
