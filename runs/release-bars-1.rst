release-bars-1: the release bars and a second draw of DRC windows
=================================================================

Release 1.0 was signed off without the sign-off command's release bars, and
its DRC checked sampled windows only. These runs read the release 1.0
layouts, which release 1.0.1 keeps, under ``--release`` and with another
``--seed``.

Tile under the release bars
---------------------------

``signoff run signoff/rse_tile.toml --release -j 8`` ran in a clone of
commit 6bdc7c3 with release-1.0's build folder (the tile's configuration
and layout are those of release 1.0.1). It gave SIGNOFF PASS, 27 checks
passed and 7 not applicable, in 38 minutes. Beside release-1.0's ordinary
run it reported these items:

.. list-table::
   :header-rows: 1

   * - Item
     - Ordinary run (release-1.0)
     - Release bars
   * - ``lock``
     - 2 locked files compared
     - 64 locked files, and the pending rows against the locked list
   * - ``mutants``, all
     - 29 of 30 caught, 1 proved equivalent (96.7%)
     - 27 of 30 caught, 1 proved equivalent (90%, bar 85%)
   * - ``mutants``, control
     - 18 of 20 (90%)
     - 17 of 20 (85%, bar 70%)
   * - ``record``
     - not run
     - every main figure within 2% of runs/signoff.csv
   * - RTL simulation of the bench
     - 22.3 s
     - 31.8 s, with the load of other runs

At the release bars only the engine bench counts, so three mutants that
the tile's own bench catches survive::

    survivor 16 (all): rtl/common/rse_clock_gate.sv:10: u_home_rf.g_entry[0].u_atom_gate.clk
        inverted at pin CLK of u_home_rf.g_entry[15].u_atom_gate.u_icg
    survivor 19 (all): rtl/tile/rse_pair_issue.sv:170: bit 0 of a constant inverted in
        'fresh[entry] <= 1'b0;'
    survivor 101 (control): rtl/tile/rse_pair_issue.sv:104:
        '!(issue && rec_entry == nbr_index[3:0])' inverted

The engine bench is locked, so no test was added to it. The three stay
listed with this cause. The verdict passes because both figures clear
their bars.

Top under the release bars
--------------------------

A first top run beside the tile's run and a DRC run was stopped by the
machine's memory limit after 8.5 minutes, with no verdict. A second,
alone, ran in the working build of commit 3580769, which holds the release
layouts and the hand-off tile models, and took 65 minutes with a largest
process of 27.0 GB. It gave SIGNOFF FAIL with 28 checks passed, and two
failed::

    FAIL  levels       fail rse_tile: no run of its own has judged this GDS
    FAIL  record       fail power_mw: 161.26, recorded as 647.39 (within 12.9)

That build held no whole tile run, so the levels check found no tile
verdict, and the power check counted no tile power: 161.3 mW in place of
647.4 mW, 486 mW being twelve tiles of 40.5 mW. Every other figure equals
release-1.0's, among them setup +44.7 ps at SS and hold +7.7 ps at FF with
the hand-off tile models, 27 of 30 mutants caught and the drop of 1.20%
(lower without the tiles' current). The release run of 1.0.1 signs off the
tile before the top in one build, and runs both under the release bars
(release-1.0.1).

A second draw of DRC windows
----------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - Windows
     - Result
     - Windows of both draws
   * - tile
     - default (release-1.0)
     - 39 of 192
     - pass, 25,522 markers in stock rules
     - \-
   * - tile
     - 7
     - 39 of 192
     - pass, 26,218 markers in stock rules, 9 min 14 s
     - 70 of 192 (8 in both draws)
   * - top
     - default (release-1.0.1)
     - 812 of 4,056
     - pass, 884,260 markers in 15 stock rules
     - \-
   * - top
     - 7
     - 812 of 4,056
     - pass, 891,527 markers in 14 stock rules, 40 min 18 s at 14 cores
     - about 1,160 of 4,056 (about 440 in both draws)

The top's second draw ran alone on release-1.0.1's build after its release
run, with a largest process of 11.2 GB. A first try beside other runs was
stopped at 84 windows to free the machine, and a second, started beside the
release run's top, took the memory that ended that run (release-1.0.1).

Each window's position was read back from its clipped GDS, as the grid cell
that holds the centre of its small shapes. That places every tile window
exactly (39 distinct in each draw), but 798 and 804 distinct cells for the
top's 812 windows, so the top's figures are good to about 15 windows. The
top's two draws share more windows than two uniform draws would (about 160),
so the sampler does not draw the top's windows uniformly, and most of the
top's windows have not been checked by either draw.
