signoff-r12-1: whole sign-off of the release 1.2 layouts, with the record
=========================================================================

The layouts of layout-r12-1 were signed off level by level with ``signoff
run signoff/NAME.toml --record``, the tile on 8 cores from 02:54 to 03:20
UTC (26 min 27 s) with the files of commit c587ed7, and the top on 10 cores
from 03:24 to 04:12 UTC (47 min 59 s) at commit 7842c00, both with the rows
case in the bench. The top's own layout flow ran beside the start of the
tile's run, and the power runs of the tile's and the top's wide and peak
points beside the end of each. The record of both levels in
runs/signoff.csv comes from these runs (commit aa506bf). A first whole run
of the tile, before the port buffers were kept, failed only the port check
(4 configuration inputs meeting logic) and was stopped; layout-r12-1 gives
the fix. ::

    SIGNOFF PASS rse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    ir drop/VDD 1.2619 % (at most 1.5), 8.83 mV at sram_clock29963 (488.16, 84.51)
    ir drop/VSS 1.1087 % (at most 1.5), 7.76 mV at g_bank[0].u_force_bank.read_force[13]$_DFFE_PP_ (20.061, 16.74)
    power: each rse_tile counts with the 9.661 mW of its own run

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, release 1.1
     - Tile, release 1.2
     - Top, release 1.1
     - Top, release 1.2
   * - Synthesized cells
     - 55,211
     - 54,387
     - 61,665
     - 61,821
   * - Placed cells
     - 61,155
     - 59,396
     - 90,913
     - 90,269
   * - Standard-cell area
     - 9,983.3 um2
     - 9,892.9 um2
     - 12,967.0 um2
     - 12,875.8 um2
   * - Die
     - 14,173.6 um2
     - 14,058.8 um2
     - 322,749 um2
     - 320,499 um2
   * - Setup at SS / hold at FF
     - +24.3 / +5.6 ps
     - +22.6 / +5.4 ps
     - +42.4 / +9.1 ps
     - +30.6 / +9.7 ps
   * - Workload power at TT
     - 33.85 mW
     - 9.66 mW
     - 566.1 mW
     - 275.8 mW
   * - Leakage and clock power at TT
     - 0.26 and 4.51 mW
     - 0.27 and 2.78 mW
     - 2.28 and 16.29 mW
     - 2.31 and 16.26 mW
   * - Static drop, VDD / VSS
     - 0.29% / 0.30%
     - 0.17% / 0.18%
     - 1.19% / 1.28%
     - 1.26% / 1.11%
   * - Port skew
     - 16.2 ps
     - 10.3 ps
     - 30.2 ps
     - 23.6 ps
   * - Mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
     - 28 of 30 / 20 of 20
     - 28 of 30 / 19 of 20
   * - Mutants caught by the engine bench alone
     - 28 of 30 / 17 of 20 (release-1.1)
     - 28 of 30 / 17 of 20
     - 28 of 30 / 20 of 20 (release-1.1)
     - 28 of 30 / 19 of 20
   * - RTL simulation of the bench
     - 43.5 s
     - 69.9 s
     - 39.7 s
     - 73.4 s

The release 1.1 figures are those of signoff-r11-1 and release-1.1. The
top's power counts each tile at the 9.661 mW of the tile's own run, and the
tile's power meets its goal of at most 10.1 mW. The top's die is 320,498.7
um2 by the placement's figure, within the locked goal of 322,750 um2.

The tile's survivors are 94 and 98, release 1.1's proved pair. The top's
are 6 (a walker's last-step compare without bit 5) and 27 (tile 3's
``idle`` without ``update_busy``), release 1.1's top 7 and 26, proved, and
98 in control logic, a tile's neighbor accumulator loading in every cycle.
The gated pipeline clears its force in every cycle without a valid pair,
so the extra loads change a sum only when an inside entry-0 pair is
followed by an empty pipeline before the neighbor's next pair, which the
engine bench does not reach. The comparison with release 1.1 catches it
(``make compare-tile-mutants``, first mismatch at cycle 81,700).

What was not done
-----------------

The bench's simulation took 69.9 s at the tile and 73.4 s at the top,
over the 40 s that sign-off advises, while power runs shared the machine.
``make bench-verilator`` ran the same 12 runs in 39.4 s beside lighter
jobs. No second DRC
draw has run on these layouts.
