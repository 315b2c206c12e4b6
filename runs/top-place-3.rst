top-place-3: top placement with the scan chains stitched
========================================================

The RTL of top-place-2 was placed by the committed top flow, now with a
global placement of its own ahead of the chain stitch, so that the top's
8 clk chains and 2 axi_clk chains are ordered by location and end on the
scan-port registers. The scan-port registers themselves join no chain.

::

   setup wns 32.1 ps
   setup tns 0.0 ps
   cells 78948, flops 16897, SLVT 8739 (11.1%)

Placement with scan now meets the 709 ps clock, against -314 ps in
top-place-1, because the registers at each end of every chain keep the
north-edge scan ports off the functional paths. The flow went on through
the clock tree and routing in the build folder. The first routed tree
placed the earliest port register at 566 ps at SS, below the 600 ps lower
limit of the port-register window, and the trial global route left 2
gcell edges over by one track. Both are listed in the pending list. No
sign-off run of the top has been made.
