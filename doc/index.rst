Marooner-TDU documents
======================

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   timing
   design_review
