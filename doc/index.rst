Sinopia-SDM
===========

Sinopia-SDM is the soft demapper of one digital subcarrier of a coherent
optical DSP. It demaps 16 dual-polarization symbols per cycle at 1.0625 GHz,
with per-class gain and noise estimation, on ASAP7.

.. toctree::
   :maxdepth: 2

   interface
   datapath
   plan
   integration
   release
   design_review
