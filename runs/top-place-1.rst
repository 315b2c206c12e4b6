top-place-1: first placement of the top
=======================================

The top was placed on the placed tile's abstract. The outline is
771.12 x 514.08 um, set by the tile's measured size. The first trial
global route overflowed by up to 9,470 tracks in the SRAM row beside the
central gap, because the two atom-bus multiplexers and the unload
multiplexer, which gather 8 x 128 bits, sank into the SRAM row. Holding
them in a region in the band above the gap brought overflow down to 5 to
22 tracks, with no part of the die over 100%.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS / TNS (ps)
     - After global route, before repair (ps)
   * - without scan
     - -77 / -2,060
     - -22 / -130
   * - with scan
     - -314 / -10,400
     - -147 / -3,500

The failing paths, read by unit, were all long wires in the RTL: the load
data broadcast to bank 7 (750 um, -210 ps before repair), far atom SRAMs to
the central bus (-156 ps), the configuration to all 12 tiles (-133 ps), the
return queue handshake (-138 ps), the force bank's read-add-write loop and
the force port. With scan, the top's chains ended 400 um away at the north
scan ports, which functional mode times at 284 ps. The fix was in the RTL
(top-place-2).
