release-1.4: release run of make signoff under the release bars
===============================================================

The release run started ``make signoff SIGNOFF_FLAGS=--release`` as the
first command in a fresh clone of commit c5a057e, with an empty build
folder and an empty home folder, on the 15-core machine. It started at
06:26:57 UTC and ended at 08:31:07 UTC on 2026-12-27 (124 min 10 s), with
rc 0. A first start at commit 480ab8e with ``--release --record`` was
refused at its first sign-off step, after its CI parts had passed
(SIGNOFF ERROR: CI and releases compare figures with the record), and was
discarded; the record was then written by runs of its own (signoff-r14-1).

.. list-table::
   :header-rows: 1

   * - Part
     - Time (UTC)
     - Result
   * - Both levels, routed, the project's checks, the unit tests and the
       comparison with release 1.1, in CI's parts
     - 06:26:57 to 06:47:05
     - every part passed; the unit tests set the time (1,207 s)
   * - Clock tree checks of both levels and ``make handoff``
     - 06:47:05 to 06:51:48
     - passed, with the model and constraint checks below
   * - Whole sign-off of the tile under the release bars
     - 06:51:48 to 07:27:27
     - SIGNOFF PASS, 28 checks
   * - Whole sign-off of the top under the release bars
     - 07:27:27 to 08:31:07
     - SIGNOFF PASS, 30 checks

The routed DEFs of both levels have the checksums of layout-r14-1 (tile
7e07ba7e3d10d4b8, top f5597e9cb082dc9a, the first 16 digits of their
MD5), and the project's checks give layout-r14-1's figures: flat latency
567.0 to 636.9 ps at SS with 70.0 ps of skew and 40.4 ps across the
crossings, port registers 602.9 to 628.9 ps, the trial route's 17 edges
(pending), both steps of the top's equivalence, and every scan and
four-state run passing.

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

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   ir drop/VDD 1.1944 % (at most 1.5), 8.36 mV at sram_clock32273 (391.77, 85.05)
   ir drop/VSS 1.2527 % (at most 1.5), 8.77 mV at sram_clock32273 (391.77, 84.78)
   goals 3.0351e+05 (at most 3.036e+05)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup slack at SS / hold slack at FF
     - +23.4 ps / +5.1 ps
     - +31.6 ps / +9.4 ps
   * - Workload power at TT
     - 9.46 mW
     - 274.8 mW
   * - Static drop, VDD / VSS
     - 0.21% / 0.20%
     - 1.19% / 1.25%
   * - Port skew at SS
     - 16.2 ps
     - 29.5 ps
   * - Coverage by the engine bench, lines / branches
     - 97.8% / 97.2%
     - 99.2% / 99.0%, one excluded point with its reason
   * - Mutants caught by the engine bench, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 19 of 20, 2 set aside
   * - RTL simulation of the bench
     - 86.6 s
     - 89.1 s

At the release bars only the engine bench counts for mutants. The tile's
survivors there are 20 (an entry's fresh bit set where it is cleared), 26 (the erfc
step's LSB stuck at 1 in the sticky test of ``t P(t)``) and 94, 98 and 102
in control logic; the tile's whole run of signoff-r14-1, which counts every
bench of the tile, caught all but 94 and 98. The top's survivors are 6 and
27 and, in control logic, 98, as in release 1.3.

Not checked
-----------

DRC ran on its sampled windows only (36 of the tile's 165 and 612 of the
top's 3,060); no second draw was run on the release 1.4 layouts. No
``.ci/run`` of the release commit was timed here.
