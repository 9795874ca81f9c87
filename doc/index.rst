Pilotfish-BDEC
==============

Pilotfish-BDEC is the host BAR decoder and register-window dispatcher between
the PCIe controller and the emulation cluster of the DPU.

.. toctree::
   :maxdepth: 2

   plan
   interface
   units
   models
   verification
   design_review
   integration
