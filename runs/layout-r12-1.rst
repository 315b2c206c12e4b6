layout-r12-1: release 1.2 tile and top, floorplan to routed checks
==================================================================

The gated pair pipeline (RTL of commit 779f2de) was taken through both
levels with the project's make targets on 8 threads, from the tile's
floorplan to the routed checks and the hand-off views, at commit c587ed7.
Pictures: tile_routed.png, top_placed.png and top_routed.png.

Tile
----

The scan-swapped netlist holds 9,213 um2 of cells, which sits at 67.4% in
release 1.1's outline. The tile was floorplanned again at 68%, 1,877 sites
by 495 rows (103.518 x 135.81 um, trial-r12-1). ::

    floorplan: cells 9213 um2, core 13546 um2, utilization 68.0%
    [INFO CTS-0901]  Latency 193.9 - 223.3 ps, skew 29.4 ps, largest slew at a register 51.1 ps, wire 33975 um

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Utilization
   * - placement
     - +17.9
     - \-
     - 56,038
     - 70.6%
   * - clock tree and repair
     - +16.4
     - +5.4
     - 58,696
     - 73.0%
   * - global route, 0 overflow
     - +14.4
     - +5.4
     - 59,374
     - 73.4%
   * - routed and extracted, 0 router violations
     - +16.8
     - +5.5
     - 59,374
     - 73.4%

The first route of the tile failed sign-off's port check on four
configuration inputs (``cfg_alpha[0]``, ``[1]``, ``[9]`` and ``[10]``), which
met logic with no buffer: the repair after the clock tree rebuilds cones of
logic, and it had taken their buffers into the capture multiplexers behind
them. The flow now keeps each data port's own buffer through repair and
gives a buffer to each input that meets logic after the port buffering (8
in the tile, where repair had left inverter pairs); the SLVT balance leaves
those buffers alone. The routed tile then passed the check (13 of 13
electrical items). Its 191 clock gates put the flops 176.1 to 206.8 ps
after the clock pin at SS (30.7 ps of skew, worst slew 49.8 ps), against
164.0 to 200.9 ps in release 1.1. ``make tile-regfile`` gives Write A at
+30.6 ps and the other ports +286.6 ps (Write B) to +389.1 ps (Read B).

Top
---

The top's floorplan takes the new tile from its LEF: a 693.36 x 462.24 um
die (320,498 um2, 3:2) with a band of 86.90 um. The east VDD bump column of
release 1.1 no longer fits on the die, so the modelled sites are 176 VDD
and 160 VSS. The placed top passed every floorplan check (16 of 16) and the
bump site check. Its trial global route left 9 gcell edges one track over,
and 13 after the clock tree, none short of tracks, most in one gcell column
at x = 449 um beside the sequencer (``top_groute_overflow``). The first top
placement with the port buffers kept, which had also put a buffer in front
of ``scan_en``'s tree, placed at +6.6 ps and routed at -16.4 ps in the
sequencer's planner. The flow now leaves a port on a buffer tree alone, and
that layout is not used.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
   * - placement
     - +19.7
     - \-
     - 78,421
   * - routed, hold ECO (0 ends), extracted
     - +24.4
     - +10.3
     - 90,203

Across the hierarchy
--------------------

``make hier-check`` times both routed netlists flat: setup +16.8 ps at SS
and hold +4.1 ps at FF. Every flop and SRAM is clocked 567.0 to 633.6 ps
after the clock port (628.7 ps at most in release 1.1), so the new gates
take 4.9 ps of the 21.3 ps left to 650 ps. The skew is 66.5 ps, 48.3 ps
across the clk/axi_clk crossings, and the port registers sit at 603.3 to
630.3 ps. SLVT is 30.0% of the tile's cells, 9.2% of the top's and 27.7%
of all. The scan shift passes through every chain of both netlists (tile
chains of 1,574 or 1,575 flops), the four-state runs pass on both routed
netlists, and both netlists are equivalent to the RTL. The hand-off models
hold the bar at both levels (6,888 top and 40,320 tile arcs).
