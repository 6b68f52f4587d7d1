PCIe tunnel scheduler
=====================

.. toctree::
   :maxdepth: 2

   spec
   interface
   microarchitecture
   protocol_models
   implementation
   integration
   design_review
   release
