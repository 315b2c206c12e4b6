release-1.1: release run of make signoff under the release bars
===============================================================

The release run started ``make signoff SIGNOFF_FLAGS=--release`` as the
first command in a fresh clone of commit bff8de4, with an empty build folder
and an empty home folder, on the 15-core machine. It started at 20:08:52
UTC and ended at 21:25:26 UTC on 2026-12-25 (76 min 35 s), with rc 0. Two
proof jobs of at most 2 solver processes and 6 GB each ran beside it.

.. list-table::
   :header-rows: 1

   * - Part
     - Time (UTC)
     - Result
   * - Both levels, routed, and the project's checks, in CI's parts
     - 20:08:52 to 20:15:24
     - every part passed
   * - Clock tree checks of both levels and ``make handoff``
     - 20:15:24 to 20:18:12
     - passed, with the model and constraint checks below
   * - Whole sign-off of the tile under the release bars
     - 20:18:12 to 20:40:05
     - SIGNOFF PASS, 27 checks
   * - Whole sign-off of the top under the release bars
     - 20:40:05 to 21:25:26
     - SIGNOFF PASS, 30 checks

The routed DEFs of both levels have the checksums of layout-r11-1 (tile
ead8088f601d9d02, top d3747146e768e1ef by MD5), and every figure of the
project's checks equals layout-r11-1's: tile routed setup +18.4 ps and hold
+5.7 ps, top +42.6 ps and +10.2 ps, flat latency 571.8 to 628.7 ps at SS
with 56.9 ps of skew and 33.3 ps across the crossings, port registers 600.5
to 628.7 ps, SLVT 30.0% in the tile, 6.9% in the top and 27.5% in all, and
every scan and four-state run passing.

Hand-off views
--------------

``make handoff`` gave::

    compare slacks func/SS: 1148 port slacks of 582 ports agree, largest gap 0.0002 ps
    compare slacks shift/TT: 1148 port slacks of 582 ports agree, largest gap 0.0010 ps
    port timing top: 6888 arcs within the bar in 6 mode and corner cases
    port timing tile: 40320 arcs within the bar in 6 mode and corner cases
    models: the check fails on the damaged model, as it must
    handoff: both checks refuse a file that sources another, as they must

The hand-off models are 0.0 ps optimistic at both levels and at most 0.1 ps
(top) and 16.5 ps (tile) pessimistic. The extracted models are up to 580.2
ps optimistic at the top's reset pins and 15.9 ps at the tile's pins.

Sign-off under the release bars
-------------------------------

Lines from the two runs::

   SIGNOFF PASS rse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   PASS  record       16 of 16 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2705 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   ir drop/VDD 1.1893 % (at most 1.5), 8.32 mV at sram_clock32044 (402.3, 84.51)
   ir drop/VSS 1.2816 % (at most 1.5), 8.97 mV at clkbuf_19_26__f_clk (588.816, 61.56)
   SIGNOFF PASS rse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup slack at SS / hold slack at FF
     - +24.3 ps / +5.6 ps
     - +42.4 ps / +9.1 ps
   * - Static drop, VDD / VSS
     - 0.29% / 0.30%
     - 1.19% / 1.28%
   * - Workload power at TT
     - 33.85 mW
     - 566.1 mW
   * - Mutants caught by the engine bench, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 20 of 20
   * - RTL simulation of the bench
     - 39.8 s
     - 41.4 s

At the release bars only the engine bench counts for mutants. The tile's
survivors there are 19, 23 and 102, which the tile's two own benches
catch in an ordinary run (CI at commit edf6e91 left only 94 and 98), 94,
which is proved, and 98, which has no proof. The top's survivors are 7 and 26, as in signoff-r11-1. The record
check held every main figure within 2% of runs/signoff.csv, written by
signoff-r11-1, and the slacks, power, areas and cell counts equal it. The top's DRC ran on 658 of 3,290 windows
and the tile's on 36 of 154.

What was not done
-----------------

The bench's RTL simulation took 39.8 s at the tile and 41.4 s at the top,
against the 40 s that sign-off advises, with two proof jobs beside the run.
Sign-off prints this as a note.

Second DRC draw
---------------

After the release run, a second draw of DRC windows ran on the same routed
layouts (a working build whose routed DEFs have the release run's checksums),
with ``signoff run ... --only drc --seed 7`` on 4 cores::

    tile: PASS  drc  3 of 3 items passed, 359 s; the deck ran on 36 of the die's 154 windows
    top:  PASS  drc  3 of 3 items passed, 4189 s; the deck ran on 658 of the die's 3290 windows

Both draws pass at both levels. The overlap between the two draws was not
counted, so they cover at most 72 of the tile's 154 windows and 1,316 of
the top's 3,290.
