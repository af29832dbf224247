==========
sloe-pxp
==========

sloe-pxp is the pixel combiner and texture unit of a handheld console graphics
chip, in IHP SG13G2.

.. toctree::
   :maxdepth: 2

   specification
   interface
   protocol_models
   integration
   design_review
