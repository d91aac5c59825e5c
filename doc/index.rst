Machine-model engine
====================

.. toctree::
   :maxdepth: 2

   spec
   interface
   floorplan
   integration
   verification
   design_review
