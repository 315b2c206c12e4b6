layout-r14-1: release 1.4 tile and top, synthesis to routed checks
==================================================================

The RTL of commit dff0234 (one rounding in each seed and Horner step of
the tile's four function units, and the load path's late reset in the top)
was taken through both levels with the project's make targets on 8
threads, from synthesis to the routed checks and the hand-off views, on
release 1.3's floorplan settings and the scan constraints that count the
chains on the ports. Three faults of the flow showed on the way, and each
was mended in the flow before the layout that stands (commits 4a43880,
bfe1114 and 451f36e). Pictures: tile_routed.png, top_placed.png and
top_routed.png.

Faults found and mended
-----------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Seen
     - Cause and mend
   * - first (tile +18.4 / +5.0 ps, top +27.7 / +10.1 ps)
     - ``tile-clock-check`` failed: four clock pins at 60.9 to 62.8 ps at SS
       against the 60 ps clock-path limit, at the outputs of two force
       gates of the register file and their first buffers
     - The tree builder left the 16 force gates driving their branches from
       ICGx1 cells. A BUFx12f beside each gate (second layout) made it
       worse, 76.1 ps, because the ICGx1 then drives the buffer's input.
       The tile's clock repair now makes a gate over 45 ps by the estimate
       an ICGx2 (all 16 in this layout).
   * - second and third
     - The routed top's equivalence with the RTL ended INCONCLUSIVE (no
       register relation found, exit 2), after 558 s, and after 1,321 s with
       the resets named
     - The synthesized netlist proves against the RTL and the routed
       netlist against the synthesized one, each in under a minute, so
       ``top-equiv`` takes those two steps. A routed netlist with one AND
       gate made an OR fails the second (NOT-EQUIVALENT, exit 1).
   * - third (top -40.7 ps)
     - The first column's registers were clocked at 780 ps against a mean
       of 604 ps, behind a chain of 13 repeaters
     - A BUFx12f drove 20 pins at 55.8 ps, and the clock repair put a
       repeater before each pin in each round, which only added the
       repeaters' inputs to its load. Such a net is now split in two, each
       half driven by a BUFx12f amid its pins, and a repeater is never put
       before another.
   * - fourth (top +24.5 / +10.4 ps)
     - Port registers from 589.7 ps, under the 600 ps floor (top and flat
       clock checks failed)
     - The sharpening after the port register lift resized four buffers
       and sped lifted branches again (600.8 ps by the estimate). The lift
       now runs once more after the sharpening.

Tile
----

Synthesis gave 54,528 cells and 8,314.3 um2 (release 1.3: 54,387 and
8,305.4 um2). The function units' change is one input of each odd
coefficient's round-up term; the difference is synthesis placing the
tile's logic otherwise. ::

    floorplan: cells 9219 um2, core 13560 um2, utilization 68.0%
    floorplan: home register file 5559 cells, 1428 um2
    [INFO CTS-0901]  Latency 190.8 - 250.0 ps, skew 59.1 ps, largest slew at a register 54.5 ps, wire 35097 um
    clock repair: 16 clock gates strengthened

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
     - 56,209
     - 70.5%
   * - clock tree and repair
     - +15.9
     - +5.9
     - 60,186
     - 73.8%
   * - global route, 0 overflow
     - +16.0
     - +5.6
     - 61,385
     - 74.3%
   * - routed and extracted, 0 router violations
     - +17.6
     - +4.7
     - 61,385
     - 74.3%

The routed tree (``make tile-clock-check``) clocks the flops 177.2 to
225.1 ps after the clock pin at SS, 47.9 ps of skew, with its worst slew
55.5 ps at a leaf buffer (release 1.3: 191.7 to 214.6 ps, 46.5 ps).
``make tile-regfile`` on the routed tile::

    register file cells 5533, flops 3012, area 1425.6 um2
    Read A   slack 387.6 ps
    Read B   slack 377.4 ps
    Read C   slack 315.4 ps
    Write A  slack 26.4 ps
    Write B  slack 257.6 ps

Write A, the update's read-add-write into the partial force, stays the
register file's critical port. Every floorplan, slack, SLVT (30.0%), router
and clock check passes.

Top
---

The top keeps release 1.3's die of 674.73 x 449.82 um (303,507 um2) and
band of 65.84 um. Synthesis gave 61,711 cells (release 1.3: 61,733). ::

    regions: band 65.84 um, bank channels rise 18.90 um, unload strip 15.12 um, buses at least 19.98 um, column strips 22.14 um, stack 56.16 um
    clock repair: 143 clock buffers resized, 2 nets halved, 0 repeaters, 0 pins left over 45 ps (worst 45.0 ps)
    clock repair: round 1 lifted 31 port registers of clk on 6 leaves
    clock repair: clk port registers from 612.3 to 627.5 ps
    clock repair: axi_clk port registers from 629.1 to 641.4 ps
    clock repair: tile clock pins from 420.2 to 435.3 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
   * - placement
     - +21.7
     - \-
     - 79,393
   * - trial global route with repair, 17 edges over
     - +57.2
     - +0.3
     - \-
   * - clock tree and global route, 24 edges over
     - \-
     - \-
     - \-
   * - routed, hold ECO (1 end), extracted, 0 router violations
     - +26.9
     - +10.5
     - 93,763

The edges over the router's planning capacity are one track over each,
none short of tracks, in the band (y = 92 to 137 um) at x = 152 to 304 um
and 395 to 514 um, at region and SRAM edges and over the gaps between bank
slices, as in release 1.3 (7 and 24). They stay in signoff/pending as
``top_groute_overflow``. The routed top's own clock check gives its
registers 565.9 to 634.9 ps and its port registers 602.9 to 628.9 ps.

Across the hierarchy
--------------------

``make hier-check`` times both routed netlists flat: setup +17.6 ps at SS
(the top's worst +26.9 ps into an SRAM's write data), hold +4.7 ps at FF
(the top's worst +10.5 ps), in both modes. Every flop and SRAM is clocked
567.0 to 636.9 ps after the clock port, with 70.0 ps of skew, 40.4 ps
across the clk/axi_clk crossings, and the port registers at 602.9 to
628.9 ps. SLVT is 30.0% of the tile's cells, 11.1% of the top's and 27.9%
of all. Both levels' equivalence proofs, the scan shift through every
chain and the four-state runs of both routed netlists pass.
