================
Atacamite-XBAR
================

Atacamite-XBAR is the LLR crossbar of the read-channel SoC, built in ASAP7 at
850 MHz as a top level, a port hub and four bank quads.

.. toctree::
   :maxdepth: 2
   :numbered:

   specification
   interface
   integration
   design_review
   models
