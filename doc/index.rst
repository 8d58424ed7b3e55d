Multicast Cell Ring
===================

.. toctree::
   :maxdepth: 2

   specification
   interface
   floorplan
   floorplan_top
   constraints
   protocol_model
   integration
   design_review
