top-route-1: the top through its clock tree, routing and GDS
============================================================

The top of top-place-3 was taken through its clock tree, repair, global and
detailed routing, fill, extraction and the GDS merge, on the abstract of the
routed tile. The first routed top (commit f01b5f6) met setup and hold in the
flow, but sign-off's clock check failed on three or four scan port
registers of the north edge, 46 to 50 ps after the mean against 35.45 ps,
and the earliest port register sat at 566 ps against the 600 ps floor.

Three causes were found in that layout. The tree step estimated wires with
the platform's values, which ran 47 ps above the extracted latency and
showed half of its spread, so the branches were balanced on wrong figures.
Placement had pulled some scan port registers into the side margins, 45 ps
from the nearest leaf. And the stock repair after global routing added
28,555 buffers, nearly all of them against crosstalk, which no limit asks
for.

The tree step now estimates wires with the kit's extraction rules, which
match the extracted latency within 2 to 8 ps. Scan port registers are
placed beside their pins. Each leaf of port registers below the aim gets a
buffer of its own at the tree stage, and the trunk is then set in two step
sizes. The repair after global routing runs timing repair alone, with the
crosstalk buffering off. The M8 and M9 straps moved to half pitch.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed top (f01b5f6)
     - top-route-1 (c46cbcb)
   * - Setup, flow / sign-off (SS)
     - +16.3 ps / not run
     - +4.9 ps / +11.8 ps
   * - Hold, flow / sign-off (FF)
     - +4.8 ps / not run
     - +3.0 ps / -0.6 ps at one endpoint
   * - clk port registers (late arrival)
     - 566 to 628 ps
     - 610 to 641 ps
   * - Port skew at SS (at most 35.45 ps)
     - 46 ps
     - 36.5 ps (TT and FF pass)
   * - Repair buffers
     - 48,657
     - 29,061
   * - Cells, SLVT share
     - \-
     - 92,138, 14.0%
   * - Router violations
     - 0
     - 0
   * - IR drop VDD / VSS (at most 1.5%)
     - 2.61% / not run
     - 2.18% / 2.05%

Lines from the sign-off subsets on the routed top::

   PASS  electrical   13 of 13 items passed
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.000644 ns (at least 0), scan_in[49] to g_scan_chain[49].scan_port_in_q$_DFF_P_/D
   FAIL  clocks
           fail port_skew/func/SS/clk: 0.036472 ns (at most 0.03545), g_scan_chain[0].scan_port_out_q$_DFF_P_/CLK at 0.6179, mean 0.5814
   PASS  exceptions, constrained, sdc
   drop/VDD  2.183 % (at most 1.5), 15.3 mV at clkbuf_9_4__f_clk (551.772, 25.65)
   drop/VSS  2.0506 % (at most 1.5), 14.4 mV at clkbuf_9_4__f_clk (551.772, 25.92)

The merged GDS holds all twelve tiles (685,000 shapes); the SRAM cell stays
empty, since the kit gives it no layout. The routed netlist was proved
equal to the RTL in 40 s with the tiles and SRAMs compared at their pins.
The drop lies in the bottom 100 um of the die, around the SRAM row, at 1.9 to
2.2%, and at most 1.2% above it. The clock report of this run read the late
arrival, about 35 to 40 ps above the nominal arrival that sign-off and the
flat check read. DRC and LVS were not run on this layout.
