release-1.3: release run of make signoff under the release bars
===============================================================

The release run started ``make signoff SIGNOFF_FLAGS=--release`` as the
first command in a fresh clone of commit efe465d, with an empty build
folder and an empty home folder, on the 15-core machine. It started at
11:21:04 UTC and ended at 12:53:35 UTC on 2026-12-26 (92 min 31 s), with
rc 0. A second DRC draw of the top (``signoff run signoff/rse_top.toml
--only drc --seed 7`` on the build of layout-r13-1, whose routed DEF has the
same checksum) ran beside it and passed on another 612 of the top's 3,060
windows in 78 min; the tile's second draw had passed on another 36 of its
165 windows before it. A first start at commit d2d24e1 ran out of disk
space in the top's sign-off (the mutant check and the routing report could
not be written), rc 2, and was discarded; older build folders were removed
and the run repeated from a new clone.

.. list-table::
   :header-rows: 1

   * - Part
     - Time (UTC)
     - Result
   * - Both levels, routed, the project's checks, the unit tests and the
       comparison with release 1.1, in CI's parts
     - 11:21:04 to 11:34:36
     - every part passed; the unit tests and proofs set the time
   * - Clock tree checks of both levels and ``make handoff``
     - 11:34:36 to 11:37:58
     - passed, with the model and constraint checks below
   * - Whole sign-off of the tile under the release bars
     - 11:37:58 to 12:04:28
     - SIGNOFF PASS, 28 checks
   * - Whole sign-off of the top under the release bars
     - 12:04:28 to 12:53:35
     - SIGNOFF PASS, 30 checks

The routed DEFs of both levels have the checksums of layout-r13-1 (tile
623e79dc7eb36321, top 300dcb3367d0e936, the first 16 digits of their MD5),
and the project's checks give layout-r13-1's figures: flat latency 579.3 to
633.0 ps at SS with 53.7 ps of skew and 22.1 ps across the crossings, port
registers 602.3 to 625.6 ps, the trial route's 7 edges (pending), and every
scan and four-state run passing.

Hand-off views
--------------

``make handoff`` gave::

    compare slacks func/SS: 1148 port slacks of 582 ports agree, largest gap 0.0002 ps
    compare slacks shift/TT: 1148 port slacks of 582 ports agree, largest gap 0.0010 ps
    port timing top: 6888 arcs within the bar in 6 mode and corner cases
    port timing tile: 40320 arcs within the bar in 6 mode and corner cases

The model check failed on the damaged model and both constraint checks
refused a file that sources another, as they must.

Sign-off under the release bars
-------------------------------

Lines from the two runs::

   SIGNOFF PASS rse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   mutants all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   mutants control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   PASS  record       16 of 16 items passed, 0 s
   goals die_area_um2 3.0351e+05 (at most 3.2275e+05)
   goals die_area_um2 3.0351e+05 (at most 3.036e+05)
   PASS  record       17 of 17 items passed, 0 s
   ir drop/VDD 1.1866 % (at most 1.5), 8.31 mV at sram_clock32492 (391.77, 84.51)
   ir drop/VSS 1.1419 % (at most 1.5), 7.99 mV at sram_clock32492 (391.77, 84.78)
   SIGNOFF PASS rse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup slack at SS / hold slack at FF
     - +24.0 ps / +5.0 ps
     - +38.2 ps / +9.1 ps
   * - Static drop, VDD / VSS
     - 0.26% / 0.18%
     - 1.19% / 1.14%
   * - Workload power at TT
     - 9.77 mW
     - 278.3 mW
   * - Die
     - 100.44 x 140.13 um
     - 674.73 x 449.82 um, 303,507 um2
   * - Mutants caught by the engine bench, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 19 of 20
   * - RTL simulation of the bench
     - 70.7 s
     - 71.9 s

Every main figure equals the record that signoff-r13-1 wrote (the record
check passes at both levels). At the release bars only the engine bench
counts for mutants, so the tile's figures are those of release 1.2's
release run (28 of 30, 17 of 20).

What was not done
-----------------

The bench's simulation took 70.7 s at the tile and 71.9 s at the top, over
the 40 s that sign-off advises, while the top's second DRC draw shared the
machine. CI's own script (``.ci/run``) did not run here.
