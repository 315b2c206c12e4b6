layout-r11-1: release 1.1 tile and top, floorplan to routed checks
=================================================================

The shared pair pipeline (commit 08a9d28) was floorplanned again and taken
through both levels with the project's make targets on 8 threads, from the
tile's floorplan to the routed checks: the tile at commit 0a0a0ec, and the
top at commit 3ae52ee, whose floorplan reads the tile's size from its LEF and
the count of tiles from ``TILES`` (commit 6c1712a). Pictures:
tile_routed.png, top_placed.png and top_routed.png.

Tile
----

The scan-swapped netlist holds 9,287 um2 of cells, so the core was set to
1,885 sites by 497 rows (13,659 um2) in the plan's 85:112 proportion, which
the floorplan reports as 68.0%. Release 1.0's tile kept its outline of
17,215 um2, where the shared pipeline sat at 56.2% (pipe-trial-1). ::

    floorplan: cells 9287 um2, core 13659 um2, utilization 68.0%
    [INFO CTS-0901]  Latency 180.0 - 217.0 ps, skew 37.0 ps, largest slew at a register 73.9 ps, wire 34183 um
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Utilization
   * - placement
     - +11.5
     - \-
     - 56,908
     - 70.5%
   * - clock tree and repair
     - +15.1
     - +5.0
     - 60,121
     - 73.0%
   * - global route, 0 overflow
     - +15.3
     - +5.5
     - 61,133
     - 73.5%
   * - routed and extracted, 0 router violations
     - +18.4
     - +5.7
     - 61,133
     - 73.5%

The routed tile has 859 clock buffers, 2,546 hold buffers and 30.0% SLVT.
Its clock tree reaches the flops 164.0 to 200.9 ps after the clock pin at
SS (36.9 ps of skew, worst slew 57.6 ps against 60 ps), where release 1.0's
took 159.8 to 197.2 ps. ``make tile-check`` passed every floorplan item
(70.5% of the 13,659 um2 core, plan 65 to 72%; 8 chains of 1,571 or 1,572
flops) and every slack, SLVT and router figure.

Top
---

The die follows from the tile at 695.79 x 463.86 um (322,749 um2, was
396,417), with a band of 89.58 um between the SRAMs and the array. At the
placement density of release 1.0 (0.50) the trial global route ran 10 gcell
edges one track over beside the sequencer, east of the central gap, where
the core control and the cell scan had packed into a band a fifth shorter
than before. The trial route was read at three densities:

.. list-table::
   :header-rows: 1

   * - Placement density
     - Trial route overflow
     - Tightest gcell
   * - 0.50
     - 10 edges
     - (574.6, 282.7) um, a column channel
   * - 0.45
     - 3 edges
     - (427.5, 94.6) um, beside the sequencer
   * - 0.40
     - 10 edges
     - (120.8, 238.3) um, a column channel

At 0.40 the logic spread up under the tile row and into the column channels'
mouths, so 0.45 was kept. After the clock tree and its hold buffers the
global route leaves 10 edges one track over, most of them at x 244 to 304
um and y 140 to 150 um, under the west tile row where the west return bus
meets walkers 4 and 5. None is short of tracks, and the detailed router ends
with no violation, so the pending row ``top_groute_overflow`` carries the
new figures. The hold ECO on the routed database delayed the 4 ends under
10 ps at FF, and its reroute ended with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release-1.0.1)
     - Release 1.1
   * - Setup after placement, SS
     - \-
     - +44.9 ps
   * - Trial route overflow
     - 2 edges
     - 3 edges
   * - Routed setup, SS
     - +44.7 ps (sign-off)
     - +42.6 ps
   * - Routed hold, FF, both modes
     - +7.7 ps (sign-off)
     - +10.2 ps
   * - Cells
     - 91,955
     - 90,847
   * - Latency at SS, every flop and SRAM
     - 592.8 to 642.8 ps
     - 571.8 to 628.7 ps
   * - Skew at SS
     - 50.0 ps
     - 56.9 ps
   * - Port registers at SS
     - 605.0 to 627.1 ps
     - 600.5 to 628.7 ps
   * - Largest skew across the crossings, SS
     - 18.5 ps
     - 33.3 ps

The tiles' flops lie at 580.2 to 623.9 ps in the flat timing at SS, so the
new clock gates cost no margin against 650 ps: the tree repair brings
``clk`` to the tiles' clock pins at 436.6 to 445.6 ps by its estimate,
counting each tile's tree from its timing view. ``make hier-check`` gave
flat setup +18.4 ps and hold +5.7 ps in both modes. ``make top-check``
passed the floorplan check (12 tiles of 103.95 x 136.35 um from the LEF in 6
columns, as ``TILES`` gives; channels 9.954 to 10.000 um; 3:2; die area
322,749 um2) and, after the bump sites were written again into the sign-off
configuration, the bump site check (187 VDD and 160 VSS sites).

Netlists
--------

Both routed netlists are equivalent to the RTL (``make tile-equiv``,
``make top-equiv``). Scan shift passes through the tile's 8 chains and the
top's 106 chains (``make scan-tile scan-top``), and the four-state runs of
the routed tile and of the routed top with the routed tiles pass from every
reset order (``make xcheck-tile-netlist xcheck-top-netlist``).
