top-signoff-2: whole sign-off run of the engine top from make signoff
====================================================================

The same ``make signoff`` as tile-signoff-3 (clean clone, commit 8b1625b,
10 cores) went on to the top's whole run, in both modes, on the routed top of
top-route-3 and the tile's views and whole run. It gave SIGNOFF PASS with 29
checks passed and the rest not applicable, in 116 minutes for the tile's
and the top's runs together, and wrote its figures to runs/signoff.csv.
``make signoff`` ended with exit status 0.

The two checks that failed in top-signoff-1 pass. The gate-level runs pass
on the synthesized and the routed netlist with the assertion guard of
f2a2a86, and the static drop meets the top's 1.5% with the tile straps of
top-route-3.

Lines from the report::

   PASS  gatesim      22 of 22 items passed, 678 s
   PASS  slack        36 of 36 items passed, 689 s
   PASS  power        4 of 4 items passed, 920 s
   PASS  mutants      2 of 2 items passed, 988 s
   PASS  clocks       16 of 16 items passed, 1235 s
   PASS  lvs          7 of 7 items passed, 1638 s
   PASS  ir           2 of 2 items passed, 1836 s
   PASS  routing      6 of 6 items passed, 3118 s
   PASS  drc          3 of 3 items passed, 4630 s
   drop/VDD 1.2437 % (at most 1.5), 8.71 mV at g_tile[3].u_tile (196.02, 431.844)
   drop/VSS 1.3969 % (at most 1.5), 9.78 mV at g_tile[11].u_tile (701.556, 431.46)
   port_skew/func/SS/clk 0.028243 ns (at most 0.03545), 0 of 468 port registers over
   mutants all 90 % (at least 85), 27 of 30 caught; control 100 %, 20 of 20 caught
   SIGNOFF PASS rse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-1
     - top-signoff-2
   * - Verdict
     - FAIL, 27 passed
     - PASS, 29 passed
   * - Setup, SS / hold, FF
     - +16.3 / +4.7 ps
     - +45.8 / +5.4 ps
   * - IR drop VDD / VSS (at most 1.5%)
     - 1.77% / 1.79%
     - 1.24% / 1.40%
   * - Gate-level runs
     - 11 of 22
     - 22 of 22
   * - Port skew, clk at SS
     - 30.9 ps
     - 28.2 ps
   * - Power (workload, TT)
     - 645.3 mW
     - 644.8 mW
   * - Mutants caught, all / control
     - 26 of 30 / 19 of 20
     - 27 of 30 / 20 of 20

What the run did not check is given in its notes. DRC ran on 812 of the
die's 4,056 windows, as the command samples a die of this size. The SRAMs
have no layout and enter DRC and LVS as their LEF pins, and the tiles are
traced to their pins at the top, with their insides left to the tile's own
run. The SRAMs' timing and power rest on a typical view. The drop analysis
feeds each tile's current in at the middle of its pins (top-route-3), and
the VSS figure lies 0.1 points under its limit. Mutants 6, 21 and 25
survive; the specification's verification section gives the reasons.
