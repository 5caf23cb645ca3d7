Rovereto-VBORX
==============

Rovereto-VBORX is the 20-lane V-by-One HS receive link layer of a 4K 120 Hz
timing controller, in ASAP7 at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   hold_closure
   budgets
   design_review
   model_checking
