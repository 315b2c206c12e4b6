tile-signoff-3: whole sign-off run of the pair tile from make signoff
====================================================================

``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record`` ran in a clean
clone at commit 8b1625b, whose tile flow, checks and CI had been built in
the same clone from an empty build folder. The tile's whole run, in both
modes, gave SIGNOFF PASS with 26 checks passed and the rest not applicable,
in 33 minutes on 10 cores. Its recorded figures equal those of
tile-signoff-2 digit for digit, so runs/signoff.csv did not change.

The layout is that of tile-route-2. Since tile-signoff-2 the RTL took the
assertion guard of f2a2a86, and the benches gained the held-return case of
the tile bench and the exact run lengths of the engine bench (2e74782).

Lines from the report::

   PASS  bench        15 of 15 items passed, 375 s
   PASS  coverage     4 of 4 items passed, 296 s
   PASS  gatesim      22 of 22 items passed, 1398 s
   PASS  mutants      2 of 2 items passed, 1470 s
   PASS  power        3 of 3 items passed, 1887 s
   PASS  ir           2 of 2 items passed, 1973 s
   mutants all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   mutants control pass 90 % (at least 70), 18 of 20 caught
   drop/VDD  0.25629 % (at most 0.5), 1.79 mV
   drop/VSS  0.21429 % (at most 0.5), 1.5 mV
   figures: setup_slack_ns=0.023728 hold_slack_ns=0.005688 power_mw=40.511 cell_area_um2=12205
   SIGNOFF PASS rse_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-signoff-2
     - tile-signoff-3
   * - Setup, SS / hold, FF
     - +23.7 / +5.7 ps
     - +23.7 / +5.7 ps
   * - Mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
   * - Gate-level runs
     - 22 of 22
     - 22 of 22
   * - RTL simulation time of the bench
     - not read
     - 37.6 s (limit 40 s), with nine other jobs on the machine

Mutant 19 now fails the tile bench's held-return case. Mutants 30, 93 and
97 survive; the specification's verification section gives the reason for
each. DRC ran on 39 of the die's 192 windows, as the command samples a die
of this size.
