CRDSA interference canceller
============================

.. toctree::
   :maxdepth: 2

   architecture
   interface
   datapath
   integration
   production_test
   design_review
