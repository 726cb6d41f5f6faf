Blushen-RPU
===========

Blushen-RPU reprojects the previous frame of both eyes of a headset onto the current
head pose and resolves the splats into output pixels. It is one block in ASAP7 at
1.125 GHz, with eight hardened lane tiles and sixteen SRAMs.

.. toctree::
   :maxdepth: 2

   plan
   tile
   interface
   integration
   results
   scan_chains
   design_review
