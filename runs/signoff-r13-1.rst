signoff-r13-1: whole sign-off of the release 1.3 layouts, with the record
=========================================================================

The layouts of layout-r13-1 were signed off level by level with ``signoff
run signoff/NAME.toml --record``, the tile on 8 cores from 08:53 to 09:17
UTC (23 min 55 s) with the files of commit c2e501b, and the top on 10 cores
from 09:19 to 10:08 UTC (about 49 min) with the files of commit fe84608.
The top's hand-off views, the project's checks and the tile's wide and peak
power points ran beside them. The record of both levels in runs/signoff.csv
comes from these runs (commit 83bacd0). A first start of the top's run
stopped at once on its configuration: the new die goal stood ahead of
``related_clocks``, which TOML then read as a key of the goal. ::

    SIGNOFF PASS rse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    ir drop/VDD 0.26257 % (at most 0.5), 1.84 mV at clkbuf_leaf_6_clk (53.568, 32.13)
    ir drop/VSS 0.177 % (at most 0.5), 1.24 mV at clkbuf_leaf_1_clk (32.022, 32.4)
    ir drop/VDD 1.1866 % (at most 1.5), 8.31 mV at sram_clock32492 (391.77, 84.51)
    ir drop/VSS 1.1419 % (at most 1.5), 7.99 mV at sram_clock32492 (391.77, 84.78)
    goals die_area_um2 | 3.0351e+05 (at most 3.2275e+05)
    goals die_area_um2 | 3.0351e+05 (at most 3.036e+05)

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, release 1.2
     - Tile, release 1.3
     - Top, release 1.2
     - Top, release 1.3
   * - Synthesized cells
     - 54,387
     - 54,387
     - 61,821
     - 61,733
   * - Placed cells
     - 59,396
     - 59,573
     - 90,269
     - 91,389
   * - Standard-cell area
     - 9,892.9 um2
     - 9,884.4 um2
     - 12,875.8 um2
     - 13,117.6 um2
   * - Die
     - 14,058.8 um2
     - 14,074.7 um2
     - 320,499 um2
     - 303,507 um2
   * - Setup at SS / hold at FF
     - +22.6 / +5.4 ps
     - +24.0 / +5.0 ps
     - +30.6 / +9.7 ps
     - +38.2 / +9.1 ps
   * - Workload power at TT
     - 9.66 mW
     - 9.77 mW
     - 275.8 mW
     - 278.3 mW
   * - Leakage and clock power at TT
     - 0.27 and 2.78 mW
     - 0.27 and 2.89 mW
     - 2.31 and 16.26 mW
     - 2.33 and 16.87 mW
   * - Static drop, VDD / VSS
     - 0.17% / 0.18%
     - 0.26% / 0.18%
     - 1.26% / 1.11%
     - 1.19% / 1.14%
   * - Port skew
     - 10.3 ps
     - 10.9 ps
     - 23.6 ps
     - 23.8 ps
   * - Mutants caught, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - RTL simulation of the bench
     - 69.9 s
     - 65.1 s
     - 73.4 s
     - 67.9 s

The release 1.2 figures are those of signoff-r12-1. The top's power counts
each tile at the 9.773 mW of the tile's own run, and the tile's power meets
its goal of at most 10.1 mW. The top's die meets both the locked goal of
322,750 um2 and the project's goal of 303,600 um2. The block's workload
power splits into 117.28 mW for the twelve tiles, 63.21 mW for the 16
SRAMs by their own view (3.95 mW each), 48.00 mW that sign-off adds for
the drop at 3 mW an SRAM, and 49.83 mW of the top's own logic.

The survivors are those of release 1.2: the tile's 94 and 98 and the top's
6 and 27, proved as in release 1.1, and the top's control mutant 98, which
the comparison with release 1.1 catches (``make compare-tile-mutants``).
The top's run set two mutants aside and drew others in their place: 14
holds a clock gate's test enable high, which shows only when that pin
rises and the configuration holds ``scan_en`` at 0, and 25 holds an SRAM's
chip enable high, which changes only the SRAM's pins while it is idle.

The tile's drop rose from 0.17% to 0.26% on VDD: its 25 VDD straps now
span a taller core, and the worst point lies at a clock buffer in the
lower third. Both levels stay within their shares of 0.5% and 1.5%.

What was not done
-----------------

These runs count every mutant the benches catch; the figures of the engine
bench alone come from the release run. The top's DRC sampled 612 of its
3,060 windows, and the tile's 36 of 165. A second draw of each level
(``--seed 7``) on the same layouts passed, the tile's from 09:18 to 09:24
UTC and the top's from 11:21 to 12:39 UTC (release-1.3).
