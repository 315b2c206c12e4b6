tile-signoff-2: whole sign-off run of the pair tile
===================================================

The whole sign-off run of the routed tile of tile-route-2, in both modes, at
commit d9a01db with the RTL of b7b562b, gave SIGNOFF PASS with 26 checks
passed and the rest not applicable. It took 58 minutes on 4 cores and wrote
its figures to runs/signoff.csv.

The previous whole run (d784578) had failed on IR drop and gate-level
simulation. The first was cured by the denser grid of tile-route-2. The
second came from the bench, which judged outputs from random power-up
states before the reset had acted. The tile's own assertions also fired at
time 0 inside the top's gate-level runs, so commit b7b562b holds them until
their reset has been seen. That change leaves the synthesized netlist
identical, so the layout was not rerun.

Lines from the report::

   PASS  lvs          7 of 7 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        14 of 14 items passed
   PASS  power        3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   figures: setup_slack_ns=0.023728 hold_slack_ns=0.005688 power_mw=40.511 cell_area_um2=12205
   SIGNOFF PASS rse_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - d784578
     - tile-signoff-2
   * - Setup, SS
     - +25.7 ps
     - +23.7 ps
   * - Hold, FF
     - +1.4 ps
     - +5.7 ps
   * - Power (workload, TT)
     - 39.8 mW
     - 40.5 mW
   * - IR drop VDD / VSS
     - 1.29% / 1.33%
     - 0.26% / 0.21%
   * - Gate-level runs
     - failed
     - 22 of 22

Four mutants survive and are listed in the report: an inverted constant on
a ``fresh`` flag of the pair issue and a lost reset of its ``pair_valid``
(both only delay a pair or last one cycle), a stuck term of the neighbor
return enable in the force update, and a stuck empty term of the return
FIFO. The bars (26 of 30, 14 of 20 in control) are met, but no directed
test catches these four yet. DRC ran on 39 of the die's 192 windows, as the
command samples a die of this size.
