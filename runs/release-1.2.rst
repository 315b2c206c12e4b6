release-1.2: release run of make signoff under the release bars
===============================================================

The release run started ``make signoff SIGNOFF_FLAGS=--release`` as the
first command in a fresh clone of commit 3f8f79d, with an empty build folder
and an empty home folder, on the 15-core machine. It started at 04:17:21
UTC and ended at 05:50:11 UTC on 2026-12-26 (92 min 50 s), with rc 0. A
second DRC draw of the tile (``signoff run signoff/rse_tile.toml --only drc
--seed 7`` on the build of layout-r12-1, whose routed DEF has the same
checksum) ran beside its first part and passed on another 36 of the tile's
154 windows. A first start at commit aa506bf stopped after 10
minutes on a unit-test target's name (fixed in 3f8f79d) and was discarded.

.. list-table::
   :header-rows: 1

   * - Part
     - Time (UTC)
     - Result
   * - Both levels, routed, the project's checks, the unit tests and the
       comparison with release 1.1, in CI's parts
     - 04:17:21 to 04:31:48
     - every part passed; the unit tests and proofs set the time (867 s)
   * - Clock tree checks of both levels and ``make handoff``
     - 04:31:48 to about 04:36
     - passed, with the model and constraint checks below
   * - Whole sign-off of the tile under the release bars
     - about 04:36 to 04:59
     - SIGNOFF PASS, 28 checks
   * - Whole sign-off of the top under the release bars
     - 04:59 to 05:50:11
     - SIGNOFF PASS, 30 checks

The routed DEFs of both levels have the checksums of layout-r12-1 (tile
3e3917c7f1fca1fd, top 6fe178aca59304bc by MD5), and every figure of the
project's checks equals layout-r12-1's: tile routed setup +16.8 ps and hold
+5.5 ps, top +24.4 ps and +10.3 ps, flat +16.8 ps and +4.1 ps, latency
567.0 to 633.6 ps at SS with 66.5 ps of skew and 48.3 ps across the
crossings, port registers 603.3 to 630.3 ps, SLVT 30.0% in the tile, 9.2%
in the top and 27.7% in all, the trial route's 9 edges (pending), and every
scan and four-state run passing.

Hand-off views
--------------

``make handoff`` gave::

    compare slacks func/SS: 1148 port slacks of 582 ports agree, largest gap 0.0002 ps
    compare slacks shift/TT: 1148 port slacks of 582 ports agree, largest gap 0.0005 ps
    port timing top: 6888 arcs within the bar in 6 mode and corner cases
    port timing tile: 40320 arcs within the bar in 6 mode and corner cases

The model check failed on the damaged model and both constraint checks
refused a file that sources another, as they must.

Sign-off under the release bars
-------------------------------

Lines from the two runs::

   SIGNOFF PASS rse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3052 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   ir drop/VDD 1.2619 % (at most 1.5), 8.83 mV at sram_clock29963 (488.16, 84.51)
   ir drop/VSS 1.1087 % (at most 1.5), 7.76 mV at g_bank[0].u_force_bank.read_force[13]$_DFFE_PP_ (20.061, 16.74)
   SIGNOFF PASS rse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup slack at SS / hold slack at FF
     - +22.6 ps / +5.4 ps
     - +30.6 ps / +9.7 ps
   * - Static drop, VDD / VSS
     - 0.17% / 0.18%
     - 1.26% / 1.11%
   * - Workload power at TT
     - 9.66 mW (goal at most 10.1 mW)
     - 275.8 mW
   * - Die
     - 103.518 x 135.81 um
     - 693.36 x 462.24 um, 320,499 um2 (goal at most 322,750)
   * - Throughput of the bench workload
     - 5.762 pairs per cycle
     - 5.762 pairs per cycle (goal at least 5.4)
   * - Mutants caught by the engine bench, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 19 of 20
   * - RTL simulation of the bench
     - 67.8 s
     - 74.8 s

Every figure equals the record that signoff-r12-1 wrote. The bench's
simulation is over the 40 s that sign-off advises (39.8 s and 41.4 s in
release-1.1), which its note gives and which lengthens the gate-level and
mutant checks. The top's DRC check ran on 658 of its 3,290 windows; no
second draw of the top has run on these layouts.
