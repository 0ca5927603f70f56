SIENA-ACQ
=========

.. toctree::
   :maxdepth: 2

   plan
   interface
   design_review
   integration
   rx_adc
   slice_budgets
