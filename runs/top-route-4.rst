top-route-4: unload strip, placement density and clock slew at the top
======================================================================

The top was rebuilt from synthesis to the routed ECO database with the
layout scripts and constraints of commit 68c4d62, at eight threads, and read by
``make top-clock-check top-clock-tree top-groute hier-check``. Two causes
were taken on: the trial route's overflow, and the clock-path transition,
which the top's constraints did not bound before.

Trial route overflow
--------------------

The overflow report of the old layout named gcell edges at x = 335 to 347
um and 416 to 428 um, 25 to 40 um above the SRAM row. A density map of the
placed top showed the sequencer packed to 55 to 65% on both sides of the
bus region, with 414 and 656 hold buffers of the tree's repair among it,
against about 20% in the band elsewhere. Most nets on the over edges were
the unload's inputs from the four banks of each half, which met at the two
lower corners of the bus region. Placement runs in a scratch build judged
each change at global route:

.. list-table::
   :header-rows: 1

   * - Change
     - Trial route, edges
     - After the tree, edges
     - Where
   * - none (top-route-3)
     - 3
     - 10
     - corners of the bus region
   * - density 0.45
     - 6
     - 4
     - west corner
   * - bus region down to the SRAM row
     - 24
     - 20
     - west corner, following the region
   * - bus region 14 um wider each side
     - 13
     - 12
     - west corner, following the region
   * - unload free
     - 13
     - 19
     - bank channel mouths
   * - unload in a strip over the channel mouths
     - 5
     - 7
     - east of the gap, east return bus
   * - strip and density 0.50 (kept)
     - 2
     - 5
     - between slices 4 and 5, tile corner

The edge at the region's corner moved with the region, so the unload now
stands in its own strip along the band's lowest rows, and the placement
density is 0.50. With the clock changes below, the rebuilt top gives 2
edges at the trial route and 1 after the tree, each one track over the
router's planning capacity. The router's own log reads ``0 edges short of
tracks`` at its last pass, and the detailed router ends with no violation.
The row stays in signoff/pending with these figures::

   Total         27152355       3890873           14.33%             1 /  0 /  1
   [INFO DRT-0199]   Number of violations = 0.

Clock slew
----------

Both top modes now hold clock paths to 60 ps, as the tile's constraints do.
On the old layout 93 tree pins were over at SS, up to 130.4 ps at
``clkbuf_leaf_19_axi_clk/A``, on trunk nets of 130 to 300 um driven by one
buffer and on BUFx4f taps of the SRAM clock pins. The tree builder now
spaces trunk buffers 60 um apart, the SRAM taps are BUFx12f, and a repair
upsizes any tree buffer over 45 ps by the estimate. ``make top-clock-tree``
reads every tree pin in each mode and corner::

   mode   corner    sinks macros buffers gates     min    mean     max   skew   slew  worst slew pin
   func   slow      16897     28    1664     1   596.1   607.6   627.1   31.0   42.1  clkbuf_leaf_552_clk/A
   func   typical   16897     28    1664     1   461.2   472.1   489.4   28.2   37.6  clkbuf_leaf_11_u_core_ctrl__1063_/A
   func   fast      16897     28    1664     1   372.4   398.6   415.4   43.0   37.2  clkbuf_leaf_15_u_core_ctrl__1063_/A
   shift  slow      16897     28    1664     1   596.1   607.6   627.1   31.0   42.1  clkbuf_leaf_552_clk/A
   shift  typical   16897     28    1664     1   461.2   472.1   489.4   28.2   37.6  clkbuf_leaf_11_u_core_ctrl__1063_/A
   shift  fast      16897     28    1664     1   372.4   398.6   415.4   43.0   37.2  clkbuf_leaf_15_u_core_ctrl__1063_/A
   PASS

The check failed on the old layout (93, 46 and 39 pins over at SS, TT and
FF) and on these tables with the limit set to 40 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-3
     - top-route-4
   * - Routed setup, flow
     - +38.3 ps
     - +30.2 ps
   * - Routed hold, flow
     - +10.0 ps
     - +10.5 ps
   * - Flat setup SS, hold FF
     - +19.5 ps, +5.7 ps
     - +19.5 ps, +5.7 ps
   * - Flat latency at SS
     - 565.2 to 635.2 ps
     - 592.8 to 642.8 ps
   * - Flat skew, crossing skew
     - 70.0 ps, 19.2 ps
     - 50.0 ps, 18.5 ps
   * - Port registers at SS
     - 601.3 to 626.8 ps
     - 605.0 to 627.1 ps
   * - Worst clock-tree slew at SS
     - 130.4 ps
     - 42.1 ps
   * - Trial route overflow, edges
     - 3
     - 2
   * - Cells, SLVT share (top)
     - 91,259, 7.3%
     - 91,955, 9.0%
   * - Router violations
     - 0
     - 0

The setup margin in the top's own timing fell by 8 ps; its worst path now
ends at a force bank's SRAM write data. No sign-off run was made of this
layout; the whole sign-off run of ``make signoff`` reads it.
