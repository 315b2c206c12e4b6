trial-r13-1: the tile's proportion and the top's band, at placement and trial route
===================================================================================

Release 1.2's RTL (freeze 779f2de) was laid out again with the tile at
68% in narrower, taller cores, and the top floorplanned, placed at SS and
globally routed on each new outline (``make tile-trial``, the tile's flow
to its views, ``make top-groute``). The tile's figures are at placement
with scan flops, clock gates, OCV and uncertainty in. The top's are at
placement and at the trial route after setup repair. Rows a to h ran at
seven threads, two at a time; row i is the chosen floorplan at the flow's
eight threads, with hold repair added to the trial route.

.. list-table:: Tile at placement
   :header-rows: 1

   * - Core
     - Tile
     - Setup
     - Write A
     - Enables
     - Routed setup and hold
   * - 1,780 x 522
     - 98.28 x 143.10 um
     - +20.0 ps
     - +20.1 ps
     - +465.9 ps
     - +21.3 / +5.6 ps
   * - 1,810 x 514
     - 99.90 x 140.94 um
     - +16.9 ps
     - +20.7 ps
     - not read
     - +20.6 ps setup
   * - 1,820 x 511
     - 100.44 x 140.13 um
     - +15.7 ps
     - +20.0 ps
     - +491.1 ps
     - +22.1 / +5.0 ps

Write B's worst slack at the chosen core is +317.0 ps, and the reads'
+368.4 ps or more.

.. list-table:: Top at placement and trial route
   :header-rows: 1

   * - Row
     - Band
     - Regions
     - Placement
     - Trial route
     - Over
   * - a
     - 51.26 um
     - release 1.2's shares of the band
     - +53.5 ps
     - -3.5 ps
     - 74
   * - b
     - 51.26 um
     - every region from its cells at 0.30, unload strip one row
     - -520.3 ps
     - -686.5 ps
     - 2,891
   * - c
     - 51.26 um
     - as b, unload free
     - +20.0 ps
     - +30.9 ps
     - 396
   * - d
     - 51.26 um
     - as b, unload strip 0.23 of the band
     - +43.0 ps
     - +16.0 ps
     - 244
   * - e
     - 62.06 um
     - as d
     - +33.9 ps
     - +65.7 ps
     - 47
   * - f
     - 65.84 um
     - as d
     - +44.2 ps
     - +54.1 ps
     - 55
   * - g
     - 62.06 um
     - as d, column strips at 0.13
     - +29.2 ps
     - +14.7 ps
     - 17
   * - h
     - 65.84 um
     - as g
     - +38.9 ps
     - +55.6 ps
     - 7
   * - i
     - 65.84 um
     - as g, trial route repairs hold
     - +38.9 ps
     - +55.6 ps, hold +0.3 ps
     - 7

The first placement at 51.26 um stopped in global placement: the
automatic macro placer had turned its default halo of 10 um into soft
blockages around every macro, which left bank 0's region 86.5 um2 of rows
for 399 um2 of cells. With the halo set to none the run gave row a.

At 51.26 um the overflow sat in the gcell columns at x = 230 to 300 um,
over the slice west of the central gap, where the count puts the busiest
cut (84% of the planned tracks pooled with the SRAM row, 96% of the
band's own). Sizing the regions from their cells (b) shrank the unload
strip to one row, so the unload's 120-bit selections spread along the die
and missed by 686.5 ps. Freeing the unload (c) mended its timing but
spread more logic over the cut. In e and f the overflow moved to the
band's top under the tiles' atom pins, where the column strips at 0.30
packed their registers; at release 1.2's 0.13 (g, h) only scattered edges
stayed over, one track each, at region and SRAM edges and over the gaps
between slices (x = 222, 244, 276, 282, 438, 449 and 470 um in h). Row g
keeps 14.7 ps of setup margin, under the 15 ps that a trial must keep, so
the band of 65.84 um (row h) was taken, and its tile of 100.44 x
140.13 um.

Unmet: no row routed with no edge over capacity. ``top_groute_overflow``
stays in signoff/pending with the figure of row i. Hold was not read in
rows a to h; with ideal clocks, the SRAM pins' 50 ps of hold and two scan
ports miss before repair (-21.2 ps before any repair in a probe of row h).
