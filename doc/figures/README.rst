.. ============================================================================
.. README.rst : pictures of the layout and their make targets
.. ============================================================================

========
Pictures
========

Each picture here is drawn by a make target from a DEF of the flow, as the
table below gives. The two small routed pictures are the exceptions.

=========================== =================== ==============================================
Picture                     Drawn by            Shows
=========================== =================== ==============================================
its_placed.png              make picture        the placed design, from the placed DEF
its_routed.png              make picture-routed the routed design, from the final DEF
its_routed_small.png        see below           its_routed.png at 800 pixels wide, for the
                                                README
its_spares.png              make picture-spares the spare clusters among the macros, from the
                                                final DEF
its_eco1.png                make picture-eco    the wires and spares of release 1.3's metal
                                                fix, from the fix's final DEF
its_tall_placed.png         make picture        the tall derivative's placed design
                            LAYOUT=its_tall
its_tall_units.png          make picture-units  the tall derivative's placed registers, coloured
                            LAYOUT=its_tall     by unit (plan section 19)
its_tall_routed_small.png   see below           the tall derivative's routed design at 600
                                                pixels wide
=========================== =================== ==============================================

its_routed_small.png is its_routed.png scaled down to 800 pixels wide and
reduced to 256 colours with ImageMagick 7.1.1, to keep it under 300 KB:

.. code-block:: text

   magick doc/figures/its_routed.png -resize 800x -strip -colors 256 PNG8:doc/figures/its_routed_small.png

Run the command again whenever ``make picture-routed`` redraws
its_routed.png.

its_tall_routed_small.png is drawn the same way from the tall derivative's
routed picture, which is not kept:

.. code-block:: text

   make picture-routed LAYOUT=its_tall ROUTED_PICTURE=build/its_tall_routed.png
   magick build/its_tall_routed.png -resize 600x -strip -colors 256 PNG8:doc/figures/its_tall_routed_small.png
