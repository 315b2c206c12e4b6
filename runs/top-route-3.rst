top-route-3: tile straps, port registers behind gates and hold margin
=====================================================================

top-signoff-1 left two layout misses open: a static drop of 1.77% on VDD
and 1.79% on VSS against the top's 1.5%, and an earliest port register at
589.3 ps by the flat reading against the 600 ps floor. This run mends both
and adds hold margin, with the same RTL and netlist.

The drop analysis feeds each tile's current in at the middle of its M6
pins, at x = 58.2 um inside the tile. The core's M7 straps cross a tile
every 10.8 um a rail, and in the tile columns of the worst tiles the
middle fell halfway between two of them, so about 2 mA a pin ran 5.4 um
along the 0.288 um pins before it reached a via. That segment alone gave
about 8 of the 12.4 mV. The tile grid of the top now lays its own M7
straps at 5.4 um over every tile, at the SRAMs' pitch, with M7 to M8 vias
at every crossing. No top signal was routed on M7 over the tiles, so the
straps cost no tracks.

The top's clock repair found a port register only where buffers and
inverters alone stood between it and its port. Flat timing counts every
register on a path from an input or to an output, so the valid bits behind
their reset gates (``u_load.port_valid``, ``u_force_port.skid_valid``) were
never lifted. The repair now takes both sets, lifts every port register
under 612 ps by the estimate (608 before), and the top's report reads the
arrival midway between early and late, as flat timing does, because it
loads one corner. The two readings now agree.

Sign-off's extraction read hold 4.5 ps worse than the flow at one crossing
end (+0.8 ps at FF), so the routed hold ECO now takes every end under 10 ps
at FF in place of 5 ps. It buffered 24 ends.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-2
     - top-route-3
   * - IR drop VDD / VSS, tiles at workload power (at most 1.5%)
     - 1.77% / 1.79%
     - 1.24% / 1.40%
   * - Port registers, flat check (midway, SS)
     - 589.3 to 623.0 ps
     - 601.3 to 626.8 ps
   * - Port registers, top report (SS)
     - 610.0 to 635.1 ps (late over 1.05)
     - 601.3 to 626.8 ps (midway)
   * - Port skew at sign-off, clk at SS (at most 35.45 ps)
     - 30.9 ps
     - 28.2 ps
   * - Setup at sign-off, SS
     - +16.3 ps
     - +45.8 ps
   * - Hold at sign-off, FF
     - +4.7 ps
     - +5.4 ps
   * - Flat timing, setup SS / hold FF
     - +15.3 / +3.4 ps
     - +19.5 / +5.7 ps
   * - Latency across the hierarchy, SS
     - 561.1 to 625.1 ps, skew 64.0 ps
     - 565.2 to 635.2 ps, skew 70.0 ps
   * - Trial route overflow, edges
     - 8
     - 3
   * - Cells, SLVT share
     - 90,791, 8.5%
     - 91,259, 7.3%
   * - Router violations
     - 0
     - 0

Lines from the sign-off subsets (``--only power,ir`` at f668b74 and
``--only slack,clocks,electrical,corners`` at d6e7f52)::

   drop/VDD  1.2437 % (at most 1.5), 8.71 mV at g_tile[3].u_tile (196.02, 431.844)
   drop/VSS  1.3969 % (at most 1.5), 9.78 mV at g_tile[11].u_tile (701.556, 431.46)
   port_skew/func/SS/clk  0.028243 ns (at most 0.03545), 0 of 468 port registers over
   hold/func/FF  0.005416 ns (at least 0), u_core_ctrl.word_value[13]$_DFF_P_/QN to u_core_ctrl.cells_sum[6]$_DFF_P_/D
   setup/func/SS  0.045766 ns (at least 0), u_core_ctrl.atom_total[0]$_DFFE_PP_/QN to u_core_ctrl.unload_total[11]$_DFF_P_/D

The drop still depends on where the analysis injects a tile's current.
Spread over the tile, as the tile's cells draw it, the current would reach
more straps and the drop would be lower, so the figure is on the safe side.
The VSS margin is 0.1 points. DRC, LVS and the rest of the checks ran in the
whole run that follows (top-signoff-2).
