signoff-r11-1: whole sign-off of the release 1.1 layouts, with the record
========================================================================

The layouts of layout-r11-1 were signed off level by level with
``signoff run signoff/NAME.toml --record`` on 8 cores, the tile from 18:32
to 18:57 UTC (24 min 23 s) at commit 1b2fc11 and the top from 18:59 to
19:53 UTC (54 min 7 s) at commit a9401d7, after ``make handoff`` had
written the hand-off tile models that the top reads. Nothing else large ran
beside the top. The record of both levels in runs/signoff.csv comes from
these runs (commit 9747c68).

::

    SIGNOFF PASS rse_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    ir drop/VDD 1.1893 % (at most 1.5), 8.32 mV at sram_clock32044 (402.3, 84.51)
    ir drop/VSS 1.2816 % (at most 1.5), 8.97 mV at clkbuf_19_26__f_clk (588.816, 61.56)
    power 566.1 mW on the run test=workload, mode func, corner TT

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, release 1.0.1
     - Tile, release 1.1
     - Top, release 1.0.1
     - Top, release 1.1
   * - Synthesized cells
     - 67,807
     - 55,211
     - 61,704
     - 61,665
   * - Placed cells
     - 73,414
     - 61,155
     - 91,955
     - 90,913
   * - Standard-cell area
     - 12,204.9 um2
     - 9,983.3 um2
     - 13,147.0 um2
     - 12,967.0 um2
   * - Die
     - 17,791.9 um2
     - 14,173.6 um2
     - 396,417 um2
     - 322,749 um2
   * - Setup at SS / hold at FF
     - +23.7 / +5.7 ps
     - +24.3 / +5.6 ps
     - +44.7 / +7.7 ps
     - +42.4 / +9.1 ps
   * - Workload power at TT
     - 40.51 mW
     - 33.85 mW
     - 647.4 mW
     - 566.1 mW
   * - Leakage and clock power at TT
     - 0.35 and 7.95 mW
     - 0.26 and 4.51 mW
     - 2.31 and 17.64 mW
     - 2.28 and 16.29 mW
   * - Static drop, VDD / VSS
     - 0.26% / 0.21%
     - 0.29% / 0.30%
     - 1.24% / 1.40%
     - 1.19% / 1.28%
   * - Port skew
     - 23.0 ps
     - 16.2 ps
     - 19.3 ps
     - 30.2 ps
   * - Mutants caught, all / control
     - 29 of 30 / 18 of 20 (release 1.0)
     - 29 of 30 / 18 of 20
     - 27 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - RTL simulation of the bench
     - 27.6 s
     - 43.5 s
     - 23.6 s
     - 39.7 s

The release 1.0.1 figures are those of its release run (release-1.0.1) and
of runs/signoff.csv before this run. The top's power counts each tile at
the 33.85 mW of the tile's own run.

Mutants on the new RTL
----------------------

The draw changed with the RTL. The tile's survivors are 23 (the sticky bit
of t P(t) with ``h0_8`` read as odd, new), 94 (``nbr_return`` loads without
``update_valid``, which is tile 93 of release 1.0 and is proved) and 98
(the return FIFO's ``empty`` without its count term, tile 97 of release
1.0). The top's are 7 (a walker's last-step compare without bit 5, top 6
of release 1.0) and 26 (tile 3's ``idle`` without ``update_busy``, top 25
of release 1.0). At the top, 24 mutants were set aside by rule and drawn
again, among them release 1.0's top 21.

Tile 23 changes a force only on an exact tie of the t P(t) rounding, which
the engine bench never meets. The pair pipeline vectors and a new tile
bench (``rse_tile_tie_tb``, counted by sign-off as a second bench of the
tile) now hold pairs on that tie. Both runs fail on a copy with the
mutant's change (``make test-pair-pipe-fails test-tile-tie-fails``). The
whole runs above predate that bench.

What was not done
-----------------

The bench's simulation took 43.5 s at the tile and 39.7 s at the top, over
and close to the 40 s that sign-off advises, while proof and simulation
jobs shared the machine. It was 27.6 s and 23.6 s on a quieter machine in
release-1.0.1. The second DRC draw on these layouts is recorded in
release-1.1.
