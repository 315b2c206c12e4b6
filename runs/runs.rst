Runs
====

Each row is a run that decided something. Slack is at SS with OCV and
uncertainty in, before the clock tree unless the stage says otherwise.
Hold is at FF. Area is standard-cell area without macros. A dash means the
stage does not give the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `tile-synth-1 <tile-synth-1.rst>`_
     - 2b0e802
     - tile
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 10,310
   * - `tile-place-1 <tile-place-1.rst>`_
     - be75852
     - tile
     - placement
     - +18.8
     - 0
     - \-
     - \-
     - \-
     - 11,819
   * - `top-place-1 <top-place-1.rst>`_
     - 592144a
     - top
     - global route
     - -314 (with scan), -77 (without)
     - -10,400 (with scan)
     - \-
     - 5 to 22 tracks
     - \-
     - \-
   * - `top-place-2 <top-place-2.rst>`_
     - 3b11d38
     - top
     - placement
     - +47.8
     - 0
     - \-
     - \-
     - \-
     - 11,913
   * - `tile-route-1 <tile-route-1.rst>`_
     - 078957c
     - tile
     - sign-off
     - +25.7
     - 0
     - +1.4
     - 0
     - 0
     - 12,549
   * - `top-place-3 <top-place-3.rst>`_
     - 21cfd25
     - top
     - placement, with scan
     - +32.1
     - 0
     - \-
     - \-
     - \-
     - 11,967
   * - `tile-route-2 <tile-route-2.rst>`_
     - 88724de
     - tile
     - sign-off subsets (timing, IR, DRC, LVS)
     - +23.7
     - 0
     - +5.7
     - 0
     - 0
     - 12,204
   * - `top-route-1 <top-route-1.rst>`_
     - c46cbcb
     - top
     - routed, GDS, sign-off subsets
     - +11.8
     - 0
     - -0.6
     - 14 edges after the tree
     - 0
     - \-
   * - `tile-signoff-2 <tile-signoff-2.rst>`_
     - d9a01db
     - tile
     - whole sign-off, SIGNOFF PASS
     - +23.7
     - 0
     - +5.7
     - 0
     - 0
     - 12,205
   * - `top-route-2 <top-route-2.rst>`_
     - d165d02
     - top
     - routed, ECO, GDS, sign-off subsets
     - +16.3
     - 0
     - +4.7
     - 14 edges after the tree
     - 0
     - \-
   * - `top-signoff-1 <top-signoff-1.rst>`_
     - d165d02
     - top
     - whole sign-off, 27 pass, gatesim and IR fail
     - +16.3
     - 0
     - +4.7
     - \-
     - 0
     - \-
   * - `top-route-3 <top-route-3.rst>`_
     - d6e7f52
     - top
     - routed, ECO, GDS, sign-off subsets
     - +45.8
     - 0
     - +5.4
     - 10 edges after the tree
     - 0
     - \-
   * - `tile-signoff-3 <tile-signoff-3.rst>`_
     - 8b1625b
     - tile
     - whole sign-off from make signoff, SIGNOFF PASS
     - +23.7
     - 0
     - +5.7
     - 0
     - 0
     - 12,205
   * - `top-signoff-2 <top-signoff-2.rst>`_
     - 8b1625b
     - top
     - whole sign-off from make signoff, SIGNOFF PASS
     - +45.8
     - 0
     - +5.4
     - \-
     - 0
     - 13,095
   * - `top-route-4 <top-route-4.rst>`_
     - 68c4d62
     - top
     - routed, ECO, GDS, flow and flat checks
     - +30.2
     - 0
     - +10.5
     - 1 edge after the tree
     - 0
     - \-
   * - `release-1.0 <release-1.0.rst>`_
     - 4e0f44c
     - tile
     - release run of make signoff, SIGNOFF PASS
     - +23.7
     - 0
     - +5.7
     - 0
     - 0
     - 12,205
   * - `release-1.0 <release-1.0.rst>`_
     - 4e0f44c
     - top
     - release run of make signoff, SIGNOFF PASS
     - +44.7
     - 0
     - +7.7
     - 2 edges at the trial route
     - 0
     - 13,147
   * - `handoff-models-1 <handoff-models-1.rst>`_
     - bc53d1c
     - top and tile
     - timing models against the timed layout, release 1.0 layouts
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `release-bars-1 <release-bars-1.rst>`_
     - 6bdc7c3, 3580769
     - tile and top
     - release bars on the release 1.0 layouts, second DRC draw
     - +23.7 / +44.7
     - 0
     - +5.7 / +7.7
     - \-
     - 0
     - \-
   * - `release-1.0.1 <release-1.0.1.rst>`_
     - 3580769
     - tile
     - release run of make signoff under the release bars, SIGNOFF PASS
     - +23.7
     - 0
     - +5.7
     - 0
     - 0
     - 12,205
   * - `release-1.0.1 <release-1.0.1.rst>`_
     - 3580769
     - top
     - release run of make signoff under the release bars, SIGNOFF PASS
     - +44.7
     - 0
     - +7.7
     - 2 edges at the trial route
     - 0
     - 13,147
   * - `pipe-trial-1 <pipe-trial-1.rst>`_
     - b38955e
     - tile
     - synthesis and placement of the shared pair pipeline
     - +19.3
     - 0
     - \-
     - \-
     - \-
     - 9,606

   * - `layout-r11-1 <layout-r11-1.rst>`_
     - 0a0a0ec, 3ae52ee
     - tile and top
     - release 1.1 floorplans, routed, with the project's checks
     - +18.4 / +42.6
     - 0
     - +5.7 / +10.2
     - 0 / 3 edges at the trial route
     - 0
     - 9,982 / \-

   * - `signoff-r11-1 <signoff-r11-1.rst>`_
     - 1b2fc11, a9401d7
     - tile and top
     - whole sign-off of the release 1.1 layouts with the record, SIGNOFF PASS
     - +24.3 / +42.4
     - 0
     - +5.6 / +9.1
     - \-
     - 0
     - 9,983 / 12,967

   * - `release-1.1 <release-1.1.rst>`_
     - bff8de4
     - tile and top
     - release run of make signoff under the release bars, SIGNOFF PASS at both levels
     - +24.3 / +42.4
     - 0
     - +5.6 / +9.1
     - 3 edges at the trial route
     - 0
     - 9,983 / 12,967

   * - `trial-r12-1 <trial-r12-1.rst>`_
     - 779f2de, 045350b
     - tile
     - synthesis, placement and TT power of the gated pair pipeline
     - +18.0
     - 0
     - \-
     - \-
     - \-
     - 9,504

   * - `layout-r12-1 <layout-r12-1.rst>`_
     - c587ed7
     - tile and top
     - release 1.2 floorplans, routed, with the project's checks
     - +16.8 / +24.4
     - 0
     - +5.5 / +10.3
     - 0 / 9 edges at the trial route
     - 0
     - 9,892 / \-

   * - `signoff-r12-1 <signoff-r12-1.rst>`_
     - c587ed7, 7842c00
     - tile and top
     - whole sign-off of the release 1.2 layouts with the record, SIGNOFF PASS
     - +22.6 / +30.6
     - 0
     - +5.4 / +9.7
     - \-
     - 0
     - 9,893 / 12,876

   * - `power-r11-1 <power-r11-1.rst>`_
     - bff8de4
     - tile and top
     - release 1.1 at the wide and peak power points
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - `power-r12-1 <power-r12-1.rst>`_
     - 7842c00
     - tile and top
     - release 1.2 at the wide and peak power points
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - `release-1.2 <release-1.2.rst>`_
     - 3f8f79d
     - tile and top
     - release run of make signoff under the release bars, SIGNOFF PASS at both levels
     - +22.6 / +30.6
     - 0
     - +5.4 / +9.7
     - 9 edges at the trial route
     - 0
     - 9,893 / 12,876

   * - `band-r12-1 <band-r12-1.rst>`_
     - 2263fad on 3f8f79d's layout
     - top
     - count of the routed release 1.2 band: wires across its cuts, cells by place
     - \-
     - \-
     - \-
     - \-
     - \-
     - \- / 12,876

   * - `trial-r13-1 <trial-r13-1.rst>`_
     - 779f2de to b5461fb
     - tile and top
     - the tile at three proportions, the top's trial route on nine floorplans
     - +15.7 / +55.6
     - 0
     - \- / +0.3
     - 7 edges at the trial route (65.84 um band)
     - \-
     - 9,491 / 12,028

   * - `layout-r13-1 <layout-r13-1.rst>`_
     - c2e501b
     - tile and top
     - release 1.3 floorplans, routed, with the project's checks
     - +22.1 / +26.8
     - 0
     - +5.0 / +10.4
     - 0 / 7 edges at the trial route
     - 0
     - 9,883 / 13,118

   * - `signoff-r13-1 <signoff-r13-1.rst>`_
     - c2e501b, fe84608
     - tile and top
     - whole sign-off of the release 1.3 layouts with the record, SIGNOFF PASS
     - +24.0 / +38.2
     - 0
     - +5.0 / +9.1
     - \-
     - 0
     - 9,884 / 13,118

   * - `power-r13-1 <power-r13-1.rst>`_
     - 83bacd0
     - tile and top
     - release 1.3 at the wide and peak power points
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - `release-1.3 <release-1.3.rst>`_
     - efe465d
     - tile and top
     - release run of make signoff under the release bars, SIGNOFF PASS at both levels
     - +24.0 / +38.2
     - 0
     - +5.0 / +9.1
     - 7 edges at the trial route
     - 0
     - 9,884 / 13,118

   * - `layout-r14-1 <layout-r14-1.rst>`_
     - dff0234 to 451f36e
     - tile and top
     - release 1.4 RTL, routed, with the project's checks
     - +17.6 / +26.9
     - 0
     - +4.7 / +10.5
     - 0 / 17 edges at the trial route
     - 0
     - 10,017 / 13,135

   * - `signoff-r14-1 <signoff-r14-1.rst>`_
     - 8c05d14, bff8b19
     - tile and top
     - sign-off checks of the release 1.4 layouts that give the record,
       SIGNOFF PARTIAL; the tile's whole run, SIGNOFF PASS
     - +23.4 / +31.6
     - 0
     - +5.1 / +9.4
     - \-
     - 0
     - 10,018 / 13,135

   * - `power-r14-1 <power-r14-1.rst>`_
     - 8c05d14
     - tile and top
     - release 1.4 at the wide and peak power points
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - `release-1.4 <release-1.4.rst>`_
     - c5a057e
     - tile and top
     - release run of make signoff under the release bars, SIGNOFF PASS at both levels
     - +23.4 / +31.6
     - 0
     - +5.1 / +9.4
     - 17 edges at the trial route
     - 0
     - 10,018 / 13,135

Pictures, from layout-r14-1: the routed tile (tile_routed.png), the placed
top (top_placed.png) and the routed top (top_routed.png). ``make pictures``
writes them from the build.
