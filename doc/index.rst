Multicast Cell Ring
===================

.. toctree::
   :maxdepth: 2

   specification
   interface
   floorplan
   constraints
   protocol_model
   integration
   design_review
