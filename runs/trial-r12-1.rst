trial-r12-1: the gated pair pipeline at synthesis, placement and TT power
=========================================================================

The pair pipeline with live-bit gates (commit 779f2de) was synthesized with
the tile's flow at SS and 709 ps, floorplanned, placed with scan flops, its
191 clock gates, 5% OCV and 20 ps of setup uncertainty, and carried through
the clock tree and routing to a final netlist (commit 045350b). Sign-off's
power check then ran the workload on that netlist at TT (``signoff run
signoff/rse_tile.toml --only power``, 1,161 s).

Synthesis gives 54,387 cells and 8,305.4 um2, 824 cells and 69.5 um2 fewer
than release 1.1. The flops grow by 22 (44 live flops in place of the inside
flag's 22 copies) and the clock gates by 46, while synthesis maps 532 fewer
logic cells and 360 fewer buffers and inverters. The run does not break that
difference down further. ::

    logic                       29375     3995.3
    flops                       12596     3675.6
    clock gates                   191       50.1
    buffers and inverters       12223      584.2
    all                         54387     8305.4

In release 1.1's outline the tile sat at 67.4% at the floorplan, below the
window of 68.0% to 68.5%, and placed there at +17.5 ps. It was floorplanned
again at 68% (1,877 sites by 495 rows, 103.518 x 135.81 um) and placed at
+18.0 ps. ``make tile-trial`` times the placed tile with ideal clocks::

    worst setup slack 18.0 ps
    enables of u_pair_pipe.u_erfc.            9 gates, slack 472.6 ps
    enables of u_pair_pipe.u_exp.            16 gates, slack 480.7 ps
    enables of u_pair_pipe.                  33 gates, slack 493.0 ps
    Read A   slack 429.5 ps
    Read B   slack 426.5 ps
    Read C   slack 361.5 ps
    Write A  slack 21.0 ps, u_pair_pipe.u_force_scale.force7[0][0] -> u_home_rf.g_entry[1].fx_q[23]
    Write B  slack 294.9 ps

Write A keeps its path from the ungated ``force7`` through the adder into
the partial sums. The routed trial closes at +19.7 ps setup and +4.8 ps hold
in the flow's own report.

.. list-table:: Workload power at TT, tile
   :header-rows: 1

   * - Figure
     - Release 1.1 (release-1.1)
     - Trial
   * - Total
     - 33.85 mW
     - 9.63 mW (-71.6%)
   * - Clock
     - 4.51 mW
     - 2.71 mW
   * - Sequential
     - 12.55 mW
     - 4.27 mW
   * - Combinational
     - 16.80 mW
     - 2.65 mW
   * - Pair pipeline (``scripts/power_by_unit.py``)
     - 23.20 mW
     - 3.74 mW

By unit, ``rse_force_scale`` falls from 3.88 to 0.35 mW, ``rse_rsqrt`` from
3.63 to 0.29 mW, ``rse_divide`` from 3.16 to 0.14 mW, ``rse_exp`` from 3.00
to 0.14 mW and ``rse_erfc`` from 2.78 to 0.11 mW. The distance unit, which
stays ungated ahead of the cutoff test, keeps its 1.86 mW and is now the
pipeline's largest unit. The saving passes the aim of 40% by a wide margin,
so the release targets are set from these figures (specification, Trial of
release 1.2). Glitch power is not counted, since the activity comes from a
simulation without cell delays.
