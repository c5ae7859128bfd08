Tugtupite-EQ
============

.. toctree::
   :maxdepth: 2

   plan
   area_recovery
   interface
   internal
   top_units
   partition
   engine_front
   engine_back
   floorplan
   constraints
   integration
   handoff
   model
   testplan
   design_review
