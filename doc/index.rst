Viburnum-ROC
============

Viburnum-ROC is a 16 x 16 hybrid pixel readout chip in IHP SG13G2.

.. toctree::
   :maxdepth: 2

   specification
   interface
   units
   model_checking
   checks
   integration
   clock_report
   clock_report_160
   design_review
