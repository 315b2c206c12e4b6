Solvang-RSE release notes (draft)
=================================

This release delivers Solvang-RSE as one ASAP7 hard macro, ``rse_top``, for
709 ps (1.41 GHz) at SS, 0.63 V, 100 C. It holds twelve pair tiles, a logic
band and sixteen 256 x 128 SRAMs in 771.12 by 514.08 um. The integration
notes describe how you place, clock, reset, test and power it, and the
interface description gives its ports and registers.

The figures below are those of the sign-off runs named in each row. They
will be replaced by the figures of the final sign-off run, row by row, and
the views must then be rebuilt from the layout of that run.

Views
-----

``make handoff`` writes the views into ``build/handoff``. ``VIEWS.rst`` in
that folder lists each file with the stage that wrote it, its corner and its
checksum, and the checksums of the routed layouts that it came from.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``rse_top.gds``, with the tile inside and the SRAMs as empty cells
   * - Netlist and parasitics
     - ``rse_top.v``, ``rse_top.spef``
   * - Abstract
     - ``rse_top.lef``, and the tile's ``rse_tile/rse_tile.lef`` and
       ``rse_tile/rse_tile.gds``
   * - Timing models
     - ``rse_top_SS.lib``, ``rse_top_TT.lib``, ``rse_top_FF.lib`` and the
       tile's models at the same corners
   * - Constraints
     - ``rse_top_func_SS.sdc``, ``rse_top_shift_SS.sdc`` and their TT and FF
       files, with plain port delays
   * - Reports
     - ``clock_latency.txt``, ``port_timing.rst``

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification's limit
     - Tile
     - Top
     - Run
   * - Verdict
     - SIGNOFF PASS
     - PASS, 26 checks
     - PASS, 29 checks
     - tile-signoff-3, top-signoff-2
   * - Setup slack at SS
     - at least 0
     - +23.7 ps
     - +45.8 ps
     - tile-signoff-3, top-signoff-2
   * - Hold slack at FF
     - at least 0
     - +5.7 ps
     - +5.4 ps
     - tile-signoff-3, top-signoff-2
   * - Static drop, VDD / VSS
     - 0.5% in the tile, 1.5% in the top
     - 0.26% / 0.21%
     - 1.24% / 1.40%
     - tile-signoff-3, top-signoff-2
   * - Port skew of ``clk`` at SS
     - at most 35.45 ps
     - \-
     - 28.2 ps
     - top-signoff-2
   * - Workload power at TT
     - \-
     - 40.5 mW
     - 644.8 mW
     - tile-signoff-3, top-signoff-2
   * - Die area
     - at most 396,500 um2 for the top
     - 17,791.9 um2
     - 396,417 um2
     - tile-signoff-3, top-signoff-2
   * - Standard-cell area
     - \-
     - 12,204.9 um2
     - 13,094.8 um2
     - tile-signoff-3, top-signoff-2
   * - Timed endpoints
     - \-
     - 65,574
     - 76,894
     - tile-signoff-3, top-signoff-2
   * - Throughput of the workload
     - at least 5.4 pairs per cycle
     - 5.762
     - 5.762
     - tile-signoff-3, top-signoff-2
   * - Mutants caught, all / control
     - 85% / 70%
     - 29 of 30 / 18 of 20
     - 27 of 30 / 20 of 20
     - tile-signoff-3, top-signoff-2

Figures of the whole block come from the project's own checks across the
hierarchy on the routed top of top-route-3, and are not part of sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification's limit
     - Measured
     - Run
   * - Flat timing, setup at SS / hold at FF
     - at least 0 in both modes
     - +19.5 ps / +5.7 ps
     - top-route-3
   * - Clock insertion delay at SS
     - at most 650 ps to every flop and SRAM
     - 565.2 to 635.2 ps
     - top-route-3
   * - Port registers at SS
     - 600 to 650 ps
     - 601.3 to 626.8 ps
     - top-route-3
   * - Clock skew at SS, block / crossings
     - at most 120 ps
     - 70.0 ps / 19.2 ps
     - top-route-3
   * - Hand-off constraints against the project's, port slacks
     - equal to 0.01 ps
     - 1,148 of 1,148 agree in both modes at SS, TT and FF
     - handoff-1

handoff-1 is ``make handoff`` on the routed top and tile whose checksums
``VIEWS.rst`` lists.

Known limits
------------

* Sign-off samples DRC windows, 39 of 192 in the tile and 812 of 4,056 in
  the top.
* The SRAMs have no layout. They enter DRC and LVS as their LEF pins, their
  timing and power rest on a typical view, and the hand-off GDS holds them
  as empty cells.
* The top's drop analysis feeds each tile's current in at the middle of its
  pins. The VSS drop lies 0.1 points under the top's 1.5%.
* The trial global route of the placed top has 3 gcell edges one track
  over, and 10 after the clock tree. The detailed router ends clean.
* Start-up and the final flush take about 1.7% of the workload run against
  a budget of 1%. The throughput target is met.
* Six mutants survive the benches, each with a reason in the
  specification's verification section. No formal proof backs them.
* The bench's RTL simulation took 37.6 s in the tile's whole run, against
  the 40 s allowed.
* The clock-to-output arcs of the top's timing models carry no OCV derate
  and read optimistic by up to 68 ps at SS. The integration notes, section
  Timing model limits, give the margins.
