Atomic-write arbiter
====================

The dual-port atomic-write arbiter of the SSD controller, between the two host-port front ends and the write-buffer
back end.

.. toctree::
   :maxdepth: 2

   specification
   interface
   units
   models
   design_review
   integration
   releases
