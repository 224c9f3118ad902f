Lamoni-PRS
==========

Lamoni-PRS is a 32-port wormhole packet routing switch in IHP SG13G2, with a
120 MHz core, 40 MHz serial links and an SPI register port.

.. toctree::
   :maxdepth: 2

   plan
   interface
   units
   models
   integration
   pinout
   design_review
   release
