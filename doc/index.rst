sugarbird-EQ
============

.. toctree::
   :maxdepth: 2

   plan
   arithmetic
   interface
   tile
   integration
   design_review
