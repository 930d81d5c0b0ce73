Macoma-RAST
===========

Macoma-RAST is the coarse rasterizer with hierarchical-Z culling of one
graphics processing cluster, built as a hard macro on ASAP7.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   model_checking
   design_review
