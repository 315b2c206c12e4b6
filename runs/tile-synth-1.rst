tile-synth-1: first synthesis of the pair tile
==============================================

The tile was synthesized at full size at 709 ps against the SS libraries in
LVT and SLVT, with every register kept and plain flops (the scan swap comes
after the floorplan). The netlist came out far above the plan's estimate.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Flops
     - Area (um2)
   * - Whole tile
     - 67,807
     - 16,310
     - 10,310
   * - Pair-force pipeline
     - 53,287
     - 9,076
     - 7,339
   * - Home register file
     - 5,558
     - 3,012
     - 1,210.8
   * - Return FIFO
     - 4,381
     - 2,756
     - 1,022

The pipeline gives every one of the 41 products its own multiplier, and
about 5,400 of its flops are delay lines that carry the displacement, the
charges and 1/r alongside the function units. Twelve tiles and the top's
own 49,357 cells come to about 863,000 cells against the requirements'
337,000, so the tile count stays at its minimum of 12 and the growth goes
into the outline. The tile outline was set to 116.424 x 152.82 um from this
area at 68% utilization.

Not run here: the layout estimate's slack is a synthesis figure, and the
placed figures are in tile-place-1.
