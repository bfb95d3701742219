Cordoba-MQA
===========

Cordoba-MQA is the mass-quote sequencing and throttling admission unit of
the options exchange gateway, built in ASAP7 as four hardened slices and a
top level.

.. toctree::
   :maxdepth: 2

   plan
   interface
   design_review
   slice_budgets
   top_floorplan
   verification
   models
   integration
