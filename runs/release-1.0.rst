release-1.0: release run of make signoff from a fresh clone
===========================================================

The release run started ``make signoff SIGNOFF_FLAGS=--record`` as the first
command in a fresh clone of commit 4e0f44c, with an empty build folder and
an empty home folder, on the 15-core machine. It started at 07:21:53 UTC
and ended at 08:48:46 UTC on 2026-12-25 (86 min 54 s), with rc 0.

.. list-table::
   :header-rows: 1

   * - Part
     - Time (UTC)
     - Result
   * - Both levels, routed, and the project's checks, in CI's parts
     - 07:21:53 to 07:28:51
     - every part passed
   * - Clock tree checks of both levels and ``make handoff``
     - 07:28:51 to 07:30:46
     - passed, 1,148 of 1,148 port slacks agree in each mode and corner
   * - Whole sign-off of the tile
     - 07:30:47 to 07:56:13
     - SIGNOFF PASS, 26 checks
   * - Whole sign-off of the top
     - 07:56:23 to 08:48:38
     - SIGNOFF PASS, 29 checks

The project's checks gave the figures of top-route-4 digit for digit: flat
setup +19.5 ps at SS and hold +5.7 ps at FF in both modes, latency 592.8 to
642.8 ps at SS, skew 50.0 ps and 18.5 ps across the crossings, port
registers 605.0 to 627.1 ps, SLVT 30.0% in the tile, 9.0% in the top and
28.0% in all, worst clock-tree transition 42.1 ps at SS, trial route
overflow 2 edges (pending), scan shift through 8 tile and 106 top chains,
and every four-state run passing. The unit benches and the proofs of the
surviving mutants passed in the ``ci-units`` part.

Lines from the two sign-off runs::

   SIGNOFF PASS rse_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   PASS  slack        36 of 36 items passed, 401 s
   PASS  ir           2 of 2 items passed, 1229 s
   PASS  drc          3 of 3 items passed, 3133 s
           note: the deck ran on 812 of the die's 4056 windows; --seed draws others
   PASS  goals        2 of 2 items passed, 0 s
   goals die_area_um2 3.9642e+05 (at most 3.965e+05)
   goals bench_pairs_per_cycle 5.762 (at least 5.4)
   ir drop/VDD 1.2439 % (at most 1.5), 8.71 mV at g_tile[3].u_tile (196.02, 431.844)
   ir drop/VSS 1.3963 % (at most 1.5), 9.77 mV at g_tile[11].u_tile (701.556, 431.46)
   clocks port_skew/func/SS/clk 0.019329 ns (at most 0.03545), u_load.port_data[29]$_DFF_P_/CLK at 0.6264, mean 0.6071
   survivor 6 (all): rtl/top/rse_tile_walker.sv:86: ...remaining[5] stuck at 0 in 'remaining == 6'd2'
   survivor 21 (all): rtl/top/rse_top.sv:477: g_bank[5].atom_ce stuck at 1
   survivor 25 (all): rtl/tile/rse_tile.sv:359: g_tile[3].u_tile.update_busy stuck at 0 in '!update_busy'
   SIGNOFF PASS rse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures against runs/signoff.csv
--------------------------------

The tile's figures equal those that tile-signoff-3 recorded, since the
tile's layout did not change. The top's layout changed in top-route-4, so
its figures moved, and the run recorded them with ``--record``:

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - runs/signoff.csv before (top-signoff-2)
     - release-1.0
   * - Setup slack at SS
     - +45.8 ps
     - +44.7 ps
   * - Hold slack at FF
     - +5.4 ps
     - +7.7 ps
   * - Workload power
     - 644.8 mW
     - 647.4 mW
   * - Standard-cell area
     - 13,094.8 um2
     - 13,147 um2
   * - Wire length
     - 2,163,290 um
     - 2,189,810 um
   * - Die area
     - 396,417 um2
     - 396,417 um2 (goal at most 396,500)
   * - Static drop, VDD / VSS
     - 1.24% / 1.40%
     - 1.24% / 1.40%
   * - Port skew of ``clk`` at SS
     - 28.2 ps
     - 19.3 ps
   * - Mutants caught, all / control
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - Throughput of the workload
     - 5.762
     - 5.762

The bench's RTL simulation took 22.3 s in the tile's run and
20.0 s in the top's, against the 40 s allowed; tile-signoff-3 took
37.6 s.

What was not run or differed
----------------------------

* The command's ``--release`` mode was not run. Its mutant notes give the
  figures that bind at a release, 90.0% of all and 85.0% of the control
  mutants caught by the tile's own engine bench alone, above the 85% and 70%
  bars.
* DRC ran on sampled windows, 39 of 192 in the tile and 812 of 4,056 in the
  top, and the SRAMs entered DRC and LVS as their LEF pins.
* The top's record check did not compare, because ``--record`` wrote the
  figures. The tile's recorded figures did not change.
* The run was the only large job on the machine for the top's sign-off. A
  top subset run made earlier in the session on the same layout was ended by
  the kernel for lack of memory while the release run's first parts ran, and
  gave no verdict; the release run's own IR and LVS checks then passed.
* The integration notes and release notes were brought to these figures
  after the run, in commits that touch only documents.
