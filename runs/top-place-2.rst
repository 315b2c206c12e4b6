top-place-2: top placement after the RTL register stages
========================================================

Register stages were added where top-place-1 showed long wires: load
data, atom-bank reads in each bank slice, configuration per tile column,
the return queue's full flags, the force bank's read data and carry, skid
buffers at the stream ports, and a register at each end of every scan chain.
The top's own cells grew from 57,196 to 61,585 and its flops from 14,750 to
16,865.

::

   setup wns 47.8 ps
   setup tns 0.0 ps
   cells 77588, flops 16865, SLVT 6610 (8.5%)

The same trial flow on the earlier RTL gave WNS -199.6 ps and TNS
-17,992 ps with 302 failing endpoints. This run had no regions for the bank
slices, and a few slice registers landed midway, which left 7 to 11 ps of
margin in other trials. Not run: global route and the clock tree on this
RTL, which follow in the committed flow.
