top-route-2: the top's clock window, hold ECO and power grid
============================================================

top-route-1 left four misses at sign-off: port skew 36.5 ps at SS against
35.45 ps, hold -0.6 ps at one scan port register, a static drop of 2.18%
and 2.05% against the top's 1.5%, and port registers that sat about 30 ps
under the 600 ps floor once their arrival was read as sign-off reads it.

The clock report of top-route-1 read the late arrival, which lies 35 to
40 ps above the nominal one. The tree's repair and the report now read the
nominal arrival as the late arrival over 1.05, because with both corners
loaded during repair the early arrival is the fast corner's. The clk trunk
aims at 599 ps and every port register still under 608 ps gets a lift
buffer on its leaf. The late scan port registers of the north edge then lie
within the port skew bound.

The one hold miss was on an input port register that the window had lifted
10 to 25 ps above the mean. Repair in the flow cannot see it closely enough,
so a scripted ECO (``flow/top/hold_eco.tcl``, make target ``top-eco``) now
extracts the routed database, gives every hold end under 5 ps at FF a
buffer if it has 40 ps of setup slack at SS, then places and routes
incrementally. It buffered two ends in this run, and ``make top-final``
rebuilds it.

The drop lay in the bottom 100 um of the die, around the SRAM row. M8 and M9
straps every 5.4 um in place of 10.8 um took it under the limit, with the
cut pitches of the M6 to M7 and M8 to M9 vias unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-1
     - top-route-2
   * - Setup at sign-off, SS
     - +11.8 ps
     - +16.3 ps
   * - Hold at sign-off, FF
     - -0.6 ps
     - +4.7 ps
   * - Port skew, clk at SS / TT / FF (at most 35.45 ps)
     - 36.5 / pass / 32.9 ps
     - 30.9 / 30.0 / 30.5 ps
   * - Port registers, top report (nominal, SS)
     - about 571 to 601 ps
     - 610.0 to 635.1 ps
   * - Port registers, flat check (midway, SS)
     - 560 to 599 ps
     - 589.3 to 623.0 ps
   * - Latest flop or SRAM, flat (midway, SS)
     - 598.8 ps
     - 625.1 ps
   * - Skew across the hierarchy, SS
     - 62.7 ps
     - 64.0 ps
   * - IR drop VDD / VSS (at most 1.5%)
     - 2.18% / 2.05%
     - 1.11% / 1.26%
   * - Cells, SLVT share
     - 92,138, 14.0%
     - 90,791, 8.5%
   * - Router violations
     - 0
     - 0

Lines from the sign-off subsets::

   PASS  electrical   13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   figures: setup_slack_ns=0.016267 hold_slack_ns=0.004698
   drop/VDD  1.1126 % (at most 1.5), 7.79 mV at clkbuf_3_3_0_clk (255.906, 252.45)
   drop/VSS  1.2627 % (at most 1.5), 8.84 mV at clkbuf_8_0_0_clk (471.69, 81)

The slack and clocks checks passed every item and failed only on the pending
rows that they had made obsolete, which then went. The IR run read a flow
run with the same grid and placement and an earlier clock tree, and it ran
alone, without the workload power of the tiles that the whole run computes
first. The whole run (top-signoff-1) reads 1.77% and 1.79%, with the worst
points inside the tiles, so the grid change did not meet the limit.

Two readings of the clock arrival remain. The top's report, on which the
tree is built, puts the earliest port register at 610.0 ps. The flat check
reads the arrival midway between early and late as sign-off does, and puts
it (``u_force_port.skid_data[13]``) at 589.3 ps, 10.7 ps under the floor.
That miss is listed as ``hier_port_latency_min``. The fix is to build the
tree against the flat reading, which the repair step cannot load with both
corners at once.
