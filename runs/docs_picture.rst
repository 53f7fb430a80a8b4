Layout picture and the figures of the integration notes
=======================================================

The README picture printed every macro's master name at the same height, so the names ran into each other, and it showed the fakeram macros as empty black boxes because they carry no layout in the GDS.
The new ``flow/picture.py`` draws the picture from the GDS alone:

* each macro as a box of its LEF size, coloured by its store, which it finds from the instance name kept in the GDS;
* one label for each store, at the centre of its macros;
* the standard cells as a shading of cell area in 4.32 um bins, without taps, fillers, decaps and the grid's via cells;
* a red bar along each edge over the stretch that the pins take, with a label for what enters or leaves there.

We ran it on the GDS of run ``final_rtl_freeze`` (414.72 x 261.36 um), which is the layout that the README's figures describe, in 21 s on one thread.
The picture is 900 x 609 pixels.
It also ran on the GDS of the flow of commit d17189e (413.42 x 261.36 um), with the same labels in place.
We looked at both pictures; every label lies on its own store and none overlaps another.

The integration notes take their figures from these readings:

.. list-table::
   :header-rows: 1

   * - Figures
     - Read from
   * - outline, M8 and M9 straps
     - DEF of the ECO layout of run ``final_rtl_freeze``
   * - bump places and feed points
     - the sign-off feed-point table written by ``make bumps`` for that layout
   * - pin sides, layers and stretches
     - DEF of the ECO layout of the flow of commit d17189e
   * - insertion delays, chain lengths and polarities, SRAM clock lead
     - the log of ``make checks`` on the ECO database of run ``final_rtl_freeze``
   * - IR drop, setup miss
     - run ``signoff_second``

The pin places of the two layouts differ by up to 20 um, because the pin placer orders the pins for wire length.
Not checked: ``make picture`` itself, which would rebuild the GDS in the build folder first, and the picture on a layout whose store names differ from the five that the script knows, where it stops with an error.
