tile-place-1: first placement of the pair tile
==============================================

The tile was floorplanned at 68% utilization with its pins on the south
edge and the home register file held in a region at the south centre.
Every flop was swapped for its scan twin after the floorplan, and 8 chains
of 2,039 flops were stitched by location after global placement.

::

   setup wns 18.8 ps
   setup tns 0.0 ps
   cells 69868, flops 16398, SLVT 20967 (30.0%)
   cell area 11819 um2, core 17215 um2, utilization 68.7%

Repair pushed the SLVT share to 36.9%, over the cap of 32%. A pass that
swaps SLVT cells back to LVT by slack brought it to 30.0% without losing
the slack. Before repair, the port `force_ready` into the return FIFO and
the issue credits missed by 43 to 50 ps, and several pipeline stages by 15
to 37 ps. All close after repair, but with little margin, so
`force_ready` is a candidate for a port register.

The placed netlist was proved equivalent to the RTL. Early sign-off on the
placed DEF passed its checks with a design description from the build
folder, since the committed one did not exist yet. Not run: clock tree,
routing and hold.
