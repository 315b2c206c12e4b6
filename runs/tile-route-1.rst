tile-route-1: the pair tile through clock tree, routing and sign-off
====================================================================

The placed tile of tile-place-1 was taken through its own clock tree,
repair at SS and FF, a shift-mode hold pass, global and detailed routing,
fill, extraction and GDS. Its LEF and Liberty at SS, TT and FF were written
from the routed, extracted tile, each corner in a session of its own.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - Cells
     - Utilization
   * - Placement
     - +20.2
     - \-
     - 69,876
     - 69.1%
   * - Clock tree
     - +11.8
     - +5.2
     - 76,812
     - 72.9%
   * - Global route
     - +15.1
     - +5.8
     - 78,317
     - 73.3%
   * - Routed, extracted
     - +20.1
     - +1.7
     - 78,317
     - 73.3%
   * - Sign-off timing
     - +25.7
     - +1.4
     - \-
     - \-

TNS is 0 at every stage. Global route had no overflow and detailed routing
left no violation. The clock tree, read by the project's clock check on the
routed tile::

   mode   corner    sinks buffers gates     min    mean     max   skew   slew
   func   slow      16310     718    88   164.4   173.4   197.1   32.7   49.3
   func   fast      16310     718    88   102.9   110.2   122.1   19.3   42.0

The tree uses about 175 of the 250 ps that the plan gives inside the tile,
so the top must bring clk to the tile pin at about 430 to 450 ps at SS for
the port registers to land between 600 and 650 ps.

Hold repair added 7,162 buffers, 6,256 of them on scan-chain links, which
the stitch orders by location rather than by clock-tree leaf. That is about
8% of the tile's cells and is the first thing to cut in a later pass.

The whole sign-off run passed lock, placement, size, structure, design,
lvs, equiv, crossings, grid, parasitics, electrical, slack, corners,
routing, rtl, exceptions, constrained, clocks, sdc and drc. Bench,
coverage, mutants, gatesim, power and ir did not run, because the bench did
not build at that moment; record had no row yet. The second whole run is
recorded in runs/signoff.csv.
