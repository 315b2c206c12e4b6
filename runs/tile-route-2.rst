tile-route-2: the tile's power grid and scan order
=================================================

The whole sign-off run of tile-route-1 passed every layout check but the
static IR drop, which read 1.29% on VDD and 1.33% on VSS against the tile's
0.5% share. The report put the worst points at clock leaf buffers, fed
through M1 rails up to 5.4 um long on each side of an M5 strap and through
via stacks of three V2 cuts. Local trials showed that the M5 pitch decided
the drop and the M6 width hardly moved it. The grid now has M5 straps of
0.216 um every 3.6 um, the outer pairs 1.08 um in from the core's edges,
and M6 pins every 5.4 um (28 a rail). A first trial with the outer straps
2.7 um in read 0.27% and 0.29%, with its worst point at the east edge, where
the rail ends beyond the last strap were fed from one side.

Hold repair had put 7,162 buffers into tile-route-1, most of them on scan
links between flops on different clock leaves. After the clock tree, the
flow now reorders each chain so that neighbouring flops share a leaf,
keeping each chain's first and last flop. Scan links across leaves fell
from 8,873 to 1,890, at about 10,000 um more scan wire.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-route-1
     - tile-route-2
   * - IR drop VDD / VSS
     - 1.29% / 1.33%
     - 0.256% / 0.214%
   * - Setup at sign-off, SS
     - +25.7 ps
     - +23.7 ps
   * - Hold at sign-off, FF
     - +1.4 ps
     - +5.7 ps
   * - Cells
     - 78,317
     - 73,391
   * - Utilization
     - 73.3%
     - 71.3%
   * - SLVT share
     - 30.0%
     - 30.0%
   * - Hold buffers
     - 7,162
     - 2,254
   * - Global-route use, overflow
     - 23.3%, 0
     - 26.8%, 0
   * - Router violations
     - 0
     - 0
   * - Clock slew at SS (at most 60 ps)
     - 49.3 ps
     - 52.1 ps
   * - Clock insertion at SS
     - 164 to 197 ps
     - 160 to 197 ps, skew 37.4 ps

Lines from the sign-off runs on the routed tile::

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
           note: 25522 markers lie in 10 rules that stock blocks break too, and are not judged
   drop/VDD  0.25629 % (at most 0.5), 1.79 mV at clkbuf_leaf_10_u_home_rf__03017_ (58.104, 27.81)
   drop/VSS  0.21429 % (at most 0.5), 1.5 mV at clkbuf_3_1_0_clk (83.268, 99.9)

The unjudged DRC markers grew from 13,555 to 25,522, mostly V2.M3.AUX.2 and
V5.M6.AUX.2 on the denser via arrays of the grid. The deck ran on 39 of the
die's 192 windows. The tree builder made 1,180 clock buffers against 723
with the same settings, and the skew of 37.4 ps lies over the flow's own
30 ps aim but well inside the 120 ps budget. The floorplan check, the
equivalence proof of the routed netlist and the scan shift through all
eight chains passed on this tile. Power and gate-level simulation were not
run on it here; they belong to the whole sign-off run.
