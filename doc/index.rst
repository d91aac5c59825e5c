Machine-model engine
====================

.. toctree::
   :maxdepth: 2

   spec
   interface
   floorplan
   implementation
   integration
   verification
   design_review
