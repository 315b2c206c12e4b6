layout-r13-1: release 1.3 tile and top, floorplan to routed checks
==================================================================

Release 1.2's RTL (freeze 779f2de) was taken through both levels with the
project's make targets on 8 threads, from the tile's floorplan to the
routed checks and the hand-off views, on the taller tile and the derived
regions of trial-r13-1 (commits aee2a43 to c2e501b, with the hold ECO's
stamp fixed in the make include). Pictures: tile_routed.png,
top_placed.png and top_routed.png.

Tile
----

The scan-swapped netlist's 9,213 um2 of cells were floorplanned at 67.9%
in a core of 1,820 sites by 511 rows, a tile of 100.44 x 140.13 um. ::

    floorplan: cells 9213 um2, core 13560 um2, utilization 67.9%
    floorplan: home register file region 59.0 x 30.5 um
    [INFO CTS-0901]  Latency 209.8 - 233.0 ps, skew 23.3 ps, largest slew at a register 50.6 ps, wire 33416 um

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Utilization
   * - placement
     - +15.7
     - \-
     - 56,343
     - 70.4%
   * - clock tree and repair
     - +14.3
     - +5.4
     - 58,844
     - 72.6%
   * - global route, 0 overflow
     - +15.1
     - +5.1
     - 59,551
     - 73.3%
   * - routed and extracted, 0 router violations
     - +22.1
     - +5.0
     - 59,551
     - 73.3%

The routed clock tree puts the flops 191.7 to 214.6 ps after the clock pin
at SS (22.9 ps of skew, worst slew 46.5 ps), against 176.1 to 206.8 ps in
release 1.2: the trunk climbs a taller core. ``make tile-regfile`` and
``make tile-trial`` give Write A at +20.0 ps at placement and the reads at
+368.4 ps or more. Every floorplan, slack, SLVT (30.0%), router and clock
check passes.

Top
---

The top's floorplan takes the tile from its LEF: a die of 674.73 x
449.82 um (303,507 um2) with a band of 65.84 um, regions derived as in the
specification's section Unit regions, and bump sites from the new straps
(160 VDD and 160 VSS). ::

    Outline 674.73 x 449.82 um, band 65.84 um high
    regions: band 65.84 um, bank channels rise 18.90 um, unload strip 15.12 um, buses at least 19.98 um, column strips 22.14 um, stack 56.16 um
    regions: buses and the middle column strips, 1002.9 um2 of cells in 5365.0 um2 (fill 0.187)

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
   * - placement
     - +38.9
     - \-
     - 79,118
   * - trial global route with repair, 7 edges over
     - +55.6
     - +0.3
     - \-
   * - clock tree and global route, 24 edges over
     - \-
     - \-
     - \-
   * - routed, hold ECO (2 ends), extracted, 0 router violations
     - +26.8
     - +10.4
     - 91,323

The clock tree's repair puts the tiles' clock pins at 421.3 to 438.1 ps by
its own reading and lifts 601 port registers into the window. Every
floorplan check (16 of 16, band 65.82 um against 65.8 um), the bump site
check, the routed connectivity, supply and placement checks and the clock
latency check pass. The first full route stopped before the final step:
the detailed route came out identical to the one before it, the hold ECO's
stamp did not change, and its output had been moved aside by the route
step (fixed in the make include).

The band count of the routed top (``make top-band-count``)::

    band y 86.18 to 152.00 um: 65.82 um high
    all                91389   13117.6        8476.9        2860.5        1044.8
    hold buffers       11224     946.3         598.0         206.6          55.7
    repair buffers     17687    1662.2         907.9         211.2          80.6
    busiest cut of the band: x = 276.1 um, 2045 nets on 2784 planned tracks (0.735)
    busiest cut of the SRAM row: x = 466.1 um, 517 nets on 835 planned tracks (0.619)
    stream pins: 260 on the west edge from y 86.22 to 141.52 um (55.30 um), layers M4 260
    clock tree buffers by where they stand: SRAM row, blocked 21, band 572, bank channels 134, central gap 147, tile array 210

With their taps the band's cells fill 0.194 of its 44,266 um2, the bank
channels' 0.348 and the central gap's 0.183, all under the placement
density of 0.45. Counted on this layout, the busiest cut's band nets would
need a band of 64.46 um at 75% of the planned tracks, under the 65.8 um
minimum that the release 1.2 count set.

Across the hierarchy
--------------------

``make hier-check`` times both routed netlists flat: setup +22.5 ps at SS
(the top's worst +25.2 ps at ``u_force_port``), hold +5.0 ps at FF, in both
modes. Every flop and SRAM is clocked 579.3 to 633.0 ps after the clock
port, with 53.7 ps of skew, 22.1 ps across the clk/axi_clk crossings, and
the port registers at 602.3 to 625.6 ps. SLVT is 30.0% of the tile's cells,
9.9% of the top's and 27.7% of all. The scan shift passes through every
chain of both netlists once the chain trace follows the inverter pair that
repair put into the tile's scan enable tree; the four-state runs pass on
both routed netlists, and both netlists are equivalent to the RTL. The
hand-off models hold the bar at both levels (6,888 top and 40,320 tile
arcs, 0.0 ps optimistic, at most 14.8 ps pessimistic, tile, TT), and 1,148 port
slacks agree with the project's constraints in each mode and corner.
