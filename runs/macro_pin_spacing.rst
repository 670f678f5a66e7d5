Detailed routing at the register file pins
==========================================

The first detailed route ended with 4,789 markers after nine rounds, and the
router said the layout would not close.

::

   Violations left: 1360 Metal Spacing on M4, 1020 Lef58SpacingEndOfLine on M4,
   402 Corner Spacing on M4, 383 Lef58EolKeepOut on M4, ...
   violation type: Metal Spacing
       srcs: net:_027220_ net:VDD
       bbox = (21.3800, 65.1600) - (21.3970, 65.1840) on Layer M4

Sorting the markers by place showed 3,001 of them within half a micron of
the eight camera macros, which stand mirrored (pins on the east edge), and
none at the four display macros, which stand upright. Of the rest, 1,776
were the notch markers of runs/notch_markers.rst, 8 lay a little further
from the camera macros and 4 were on M9. At cam1's upper macro (x = 13.068 um)
the pin spans x = 21.404 to 21.428 um and the macro's own M4 supply rails end
at 21.380 um. The router dropped a V4 via from the M5 track at 21.420 um onto
the pin. The via's M4 reaches 23 nm either side, to 21.397 um, 17 nm from the
rail against the 24 nm that the rules ask. At the upright macros the nearest
M5 track lay just outside the pin, and the via's M4 cleared the rails.

The via must overlap the pin and keep 24 nm from the rails, which leaves a
window of 24 nm for the M5 track. ``flow/macros.tcl`` now moves each macro
east by whole sites, from where the plan puts it, until a track falls in that
window: the camera macros moved by up to 0.16 um, and the display macros not
at all.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Router markers within 0.5 um of the register files
     - 3,001
     - 0
   * - Router markers in all
     - 4,789
     - 1,780 (1,776 at the notch pins, 2 spacing and 2 port markers on M9)
   * - Detailed routing rounds
     - 9
     - 4

The four M9 markers came from the pin step of runs/pin_access.rst moving the
supply ports, and went with its fix.
