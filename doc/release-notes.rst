Solvang-RSE release notes
=========================

Release 1.4
-----------

Release 1.4 mends two faults that show at the block's ports and one in
the top's constraints, and lays out both levels again. The ports, the
floorplan, ``TILES`` and every target are release 1.3's. Figures in this
section come from release-1.4, the release run of this release, ``make
signoff SIGNOFF_FLAGS=--release`` as the first command in a clean clone
with an empty build folder, unless the text names another record under
runs/.

Changes from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

* Every seed and Horner step of the reciprocal square root, the divide,
  the exponential and the erfc polynomial now rounds the exact sum of its
  constant and its product once, as the specification's section Arithmetic
  requires. Release 1.3 rounded the product first and then added the
  constant, so with an odd constant (A1 of the erfc polynomial, c3 and c1
  of the exponential, C0 of the reciprocal square root, D1 of the divide)
  a tie of the product took the parity of the product instead of the sum.
  Only the erfc step with A1 changes a result: t P(t) moves by one LSB at
  10 values of t, 8 of which the divide gives (29 values of x), and a
  pair's force by one LSB. The locked case ``ties`` now expects 2,689 and
  -2,689 in slots 42 and 43 of run 0 (2,690 and -2,690 before).
* An atom record taken by handshake while the core reset takes hold now
  reaches its slot. The load path's port registers, record count and bank
  write enables take the core reset three cycles after ``atom_in_ready``
  does, so the up to three records taken on the edges before ready falls
  are written. In release 1.3 they were dropped and their slots kept the
  records of an earlier load.
* The top's scan constraints count the chains on the scan ports (8
  ``TILES`` + 10), with the last two on ``axi_clk``, and the hand-off's
  GDS check takes the tile count from the RTL package, so both follow
  ``TILES``. At 12 tiles the constraints are unchanged.
* The pair pipeline's unit vectors hold the pair at the tie of the step
  with A1 and pairs at a tie of every seed and Horner step of the four
  units, and ``test-pair-pipe`` first checks the model against the
  product-first form over every input; the release 1.3 tile fails 11 of the
  103,051 pairs. The new bench ``test-load-reset`` pulls ``rst_n`` low after
  every count of records from 0 to 48 and from 2,042 to 2,048 of a stream
  without gaps, and from 0 to 24 with gaps, and checks every slot; release
  1.3 lost records in 79 of its 81 loads.
* The tile's clock repair makes a clock gate whose output is too slow an
  ICGx2 (the register file's sixteen force gates in this layout). The top's
  clock repair splits a clock net whose strongest buffer drives several
  pins too slowly, where it had chained repeaters, and lifts the port
  registers again after it sharpens the clock edges.
* The top's equivalence proof runs in two steps, the synthesized netlist
  against the RTL and the routed netlist against the synthesized one.

Release run
~~~~~~~~~~~

.. list-table:: Whole sign-off of each level under the release bars (release-1.4)
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - Setup slack at SS / hold slack at FF
     - +23.4 ps / +5.1 ps (+24.0 / +5.0 in release 1.3)
     - +31.6 ps / +9.4 ps (+38.2 / +9.1)
   * - Static drop, VDD / VSS
     - 0.21% / 0.20% (0.26% / 0.18%)
     - 1.19% / 1.25% (1.19% / 1.14%)
   * - Workload power at TT
     - 9.46 mW (9.77 mW)
     - 274.8 mW (278.3 mW)
   * - Die
     - 100.44 x 140.13 um
     - 674.73 x 449.82 um, 303,507 um2
   * - Mutants caught by the engine bench, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 19 of 20
   * - RTL simulation of the bench
     - 86.6 s
     - 89.1 s
   * - Time
     - 06:51 to 07:27 UTC
     - 07:27 to 08:31 UTC

The whole run took 124 min 10 s from a clean clone of commit c5a057e. The
routed layouts equal those of layout-r14-1 (routed DEFs with the same
checksum), and every main figure lies within 2% of the record that
signoff-r14-1 and the tile's whole run wrote. Power at the three points
(power-r14-1): the tile draws 9.46, 11.91 and 31.86 mW and the block
274.8, 303.5 and 543.5 mW, and the drop at the peak stays within 0.5% in
the tile (0.24% and 0.24%) and 1.5% in the top (1.21% and 1.26%), so the
power grid stays. The README compares the two releases figure by figure.

Still open
~~~~~~~~~~

* The trial global route of the placed top has 17 gcell edges one track
  over the router's planning capacity, and 24 after the clock tree
  (``top_groute_overflow``), scattered at region and SRAM edges and over
  the gaps between bank slices. The detailed router ends clean.
* The die misses release 1.3's aim of 293,000 um2, and the unload strip
  keeps release 1.2's share of the band.
* The routed top proves equal to the RTL only through the synthesized
  netlist, in two steps; in one step the checker finds no register
  relation.
* The ``clk`` port registers' skew is 29.5 ps of the 35.45 ps allowed
  (23.8 ps in release 1.3).
* Sign-off counts tile 94 and 98 and top 6 and 27 as survivors, each
  proved under the interface's assumptions as in release 1.1, and top 98,
  which the comparison with release 1.1 catches and the engine bench does
  not.
* A gated register moved to the free clock whose inputs are gated too
  would trip no gating check, and a mutant on a live enable would need a
  proof of its own; none was drawn.
* DRC samples windows: one draw of each level has run on the release 1.4
  layouts, 36 of the tile's 165 windows and 612 of the top's 3,060. The
  SRAMs have no layout and a typical view only, the top's drop analysis
  feeds each tile's current in at the middle of its pins, and start-up
  takes 1.7% of the workload against 1%.
* The wide and peak points run the stalls test, which is not loaded in
  every cycle.
* The model offsets hold for the hand-off constraints' driving cell and
  load, and the reset pins' setup arcs suit only the latency-free bound.

Release 1.3
-----------

Release 1.3 gives back area that release 1.2 left empty under the tile
array. The RTL is release 1.2's, frozen at commit 779f2de, and so are the
ports, the constraints, ``TILES`` and every target. The tile keeps its 68%
utilization in a narrower, taller outline, so the array and the die narrow
and the logic band under the array shrinks to what the top needs. Figures
in this section come from release-1.3, the release run of this release,
``make signoff SIGNOFF_FLAGS=--release`` as the first command in a clean
clone with an empty build folder, unless the text names another record
under runs/.

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

* The tile is 100.44 x 140.13 um (103.518 x 135.81 um before), a core of
  1,820 sites by 511 rows at 67.9%, and the die 674.73 x 449.82 um, 303,507
  um2 (693.36 x 462.24 um, 320,498 um2 before), 5.3% smaller. The band
  between the SRAM row and the array is 65.84 um (86.90 um before). The
  aim of 293,000 um2 is missed: a band of 51.26 um, which it needs, ran
  74 to 2,891 gcell edges over in its trial routes (trial-r13-1).
* The band's minimum, 65.8 um, comes from a count of release 1.2's routed
  top (band-r12-1, ``make top-band-count``): the busiest vertical cut's
  2,087 band nets at 75% of the band's planned tracks. The outline script
  and the floorplan check read the one setting and measure the band the
  same way, and ``make top-check-fails`` shows the check failing on a band
  that is too low.
* The top's unit regions are derived from the band and each unit's cell
  area instead of fixed microns, and the floorplan stops with a message
  when they do not fit. The automatic macro placer's default halo, which
  became soft blockages around every macro in the lower band, is set to
  none.
* The die is the project's own goal in the top's sign-off configuration
  (at most 303,600 um2), and the floorplan check holds it. The bump sites
  follow the new straps: 160 VDD and 160 VSS (176 and 160 before).
* The top's trial route repairs hold as the flow does; the tile's trial
  reports follow a new placement; the hold ECO reruns whenever the detailed
  route is written again, which an identical route had skipped; and the
  scan chain trace follows pairs of inverters in the scan enable's tree,
  which repair put into the release 1.3 tile.
* ``make power-points`` splits the block's power into the tiles, the SRAMs
  by their own view, the 3 mW per SRAM that sign-off adds for the drop and
  the top's own logic.

Release run
~~~~~~~~~~~

.. list-table:: Whole sign-off of each level under the release bars (release-1.3)
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - Setup slack at SS / hold slack at FF
     - +24.0 ps / +5.0 ps (+22.6 / +5.4 in release 1.2)
     - +38.2 ps / +9.1 ps (+30.6 / +9.7)
   * - Static drop, VDD / VSS
     - 0.26% / 0.18% (0.17% / 0.18%)
     - 1.19% / 1.14% (1.26% / 1.11%)
   * - Workload power at TT
     - 9.77 mW (9.66 mW)
     - 278.3 mW (275.8 mW)
   * - Die
     - 100.44 x 140.13 um
     - 674.73 x 449.82 um, 303,507 um2 (320,499 um2)
   * - Mutants caught by the engine bench, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 19 of 20
   * - RTL simulation of the bench
     - 70.7 s
     - 71.9 s
   * - Time
     - 11:37:58 to 12:04:28 UTC
     - 12:04:28 to 12:53:35 UTC

The whole run took 92 min 31 s from a clean clone of commit efe465d. The
routed layouts equal those of layout-r13-1, and every main figure equals
the record that signoff-r13-1 wrote. A second DRC draw of each level
(``--seed 7``) passed on the same layouts. Power at the three points
(power-r13-1): the tile draws 9.77, 12.14 and 31.51 mW and the block 278.3,
306.1 and 539.2 mW, within about 1% of release 1.2, and the drop at the
peak stays within 0.5% in the tile (0.26% and 0.18%) and 1.5% in the top
(1.19% and 1.15%), so the power grid stays. The README compares the two
releases figure by figure.

Still open
~~~~~~~~~~

* The trial global route of the placed top has 7 gcell edges one track over
  the router's planning capacity, and 24 after the clock tree
  (``top_groute_overflow``), scattered at region and SRAM edges and over
  the gaps between bank slices; release 1.2's taller band left 9 and 13.
  The detailed router ends clean.
* The die misses the aim of 293,000 um2 (see above), and the unload strip
  keeps release 1.2's share of the band, since a strip sized from its cells
  missed timing and no share between was tried.
* Sign-off counts tile 94 and 98 and top 6 and 27 as survivors, each proved
  under the interface's assumptions as in release 1.1, and top 98, which
  the comparison with release 1.1 catches and the engine bench does not.
* A gated register moved to the free clock whose inputs are gated too would
  trip no gating check, and a mutant on a live enable would need a proof of
  its own; none was drawn.
* DRC samples windows: two draws of each level have run on the release 1.3
  layouts, 72 of the tile's 165 windows and 1,224 of the top's 3,060. The SRAMs have no layout and a typical view only, the top's drop
  analysis feeds each tile's current in at the middle of its pins, and
  start-up takes 1.7% of the workload against 1%.
* The wide and peak points run the stalls test, which is not loaded in
  every cycle.
* The model offsets hold for the hand-off constraints' driving cell and
  load, and the reset pins' setup arcs suit only the latency-free bound.

Release 1.2
-----------

Release 1.2 stops the pair pipeline's work for candidate pairs outside the
cutoff, with the same ports, arithmetic and behaviour at the ports, cycle
for cycle. Figures in this section come from release-1.2, the release run
of this release, ``make signoff SIGNOFF_FLAGS=--release`` as the first
command in a clean clone with an empty build folder, unless the text names
another record under runs/.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

* A full-rate live bit (valid and inside) starts at the cutoff test's
  register in stage 4 and runs beside ``valid_stage`` to stage 48. Every
  data register of a pair from stage 5 on loads through a clock gate on its
  stage's live bit, each shared product register on the OR of its two
  stages' live bits, and each shared multiplier selects on the live bit of
  its earlier stage. The tile has 191 clock gates (46 more) and 12,596
  flops (22 more, 44 live flops in place of the inside flag's 22 copies).
* The last force register still loads on every edge, with the zero select
  on the stage-48 live bit in front of it, so an outside pair leaves with
  zero force and the update's paths, Write A among them, are unchanged
  (DR-36). An outside pair's update runs as before (DR-35).
* The RTL asserts in every bench run that no live gate opens and no gated
  register changes for an outside pair, that a live bit implies its valid
  bit, that an outside pair's force is zero, and that no shared multiplier
  or half-rate copy takes two live pairs at once. Every check of the pair
  pipeline waits for a reset after any scan cycle (DR-40, DR-44).
* The tile's workload power at TT falls from 33.85 to 9.66 mW, and
  the block's from 566.1 to 275.8 mW. The specification, section
  Trial of release 1.2, sets the targets from the trial (trial-r12-1).
* The smaller netlist is floorplanned again at 68%: the tile is 103.518 x
  135.81 um (103.95 x 136.35 before), and the die 693.36 x 462.24 um,
  320,498 um2 (322,749 before). The sign-off bump sites follow the straps
  (176 VDD and 160 VSS sites), and each tile chain holds 1,574 or 1,575
  flops (1,571 or 1,572 before).
* The layout flow keeps a buffer between every data port and its logic:
  repair after the clock tree had rebuilt four input buffers of the tile
  into the gates behind them, which sign-off's port check failed.
* ``make compare-tile`` now runs release 1.1's tile beside the current one,
  with cutoffs drawn so that 0%, about 4%, 15%, 50% and 100% of pairs lie
  inside and a tenth of the neighbors exactly at the cutoff; 3,000,000
  cycles agree in every port. ``make compare-tile-fails`` removes the zero
  select and first differs at cycle 155.
* New cases of the engine bench: ``rows`` (pairs on even ties of
  ``s = m y`` and on the carry row of ``g`` into ``w``, which two mutants of
  the new RTL changed unseen), ``wide`` and ``peak`` (power points).
  ``make power-points`` gives power and drop at the three points.
* Power at TT at the three points (power-r11-1, power-r12-1): the tile
  draws 9.66, 12.07 and 31.69 mW on the workload, with cells as wide as the
  cutoff and at the peak (33.85, 33.25 and 36.10 mW in release 1.1), and the
  block 275.8, 304.1 and 540.2 mW (566.1, 558.3 and 593.0 mW). The drop at
  the peak stays within 0.5% in the tile (0.19% and 0.21%) and 1.5% in the
  top (1.27% and 1.11%), so the power grid stays.

Release run
~~~~~~~~~~~

.. list-table:: Whole sign-off of each level under the release bars (release-1.2)
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - Setup slack at SS / hold slack at FF
     - +22.6 ps / +5.4 ps
     - +30.6 ps / +9.7 ps
   * - Static drop, VDD / VSS
     - 0.17% / 0.18%
     - 1.26% / 1.11%
   * - Workload power at TT
     - 9.66 mW (33.85 mW in release 1.1)
     - 275.8 mW (566.1 mW)
   * - Die
     - 103.518 x 135.81 um
     - 693.36 x 462.24 um, 320,499 um2
   * - Mutants caught by the engine bench, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 19 of 20
   * - RTL simulation of the bench
     - 67.8 s
     - 74.8 s
   * - Time
     - about 04:36 to 04:59 UTC
     - 04:59 to 05:50 UTC

The whole run took 92 min 50 s from a clean clone of commit 3f8f79d. The
routed layouts equal those of layout-r12-1, and every main figure equals
the record that signoff-r12-1 wrote. The README compares the two releases
figure by figure.

Still open
~~~~~~~~~~

* The trial global route of the placed top has 9 gcell edges one track over
  the router's planning capacity, and 13 after the clock tree
  (``top_groute_overflow``). The detailed router ends clean.
* Sign-off counts tile 94 and 98 and top 6 and 27 as survivors, each proved
  under the interface's assumptions as in release 1.1, and top 98, the
  neighbor accumulator loading in every cycle, which the comparison with
  release 1.1 catches and the engine bench does not.
* A gated register moved to the free clock whose inputs are gated too would
  trip no gating check, and a mutant on a live enable would need a proof of
  its own; none was drawn.
* DRC samples windows, and only the default draw has run on the release 1.2
  layouts. The SRAMs have no layout and a typical view only, the top's drop
  analysis feeds each tile's current in at the middle of its pins, and
  start-up takes 1.7% of the workload against 1%.
* The wide and peak points run the stalls test, which is not loaded in
  every cycle.
* The model offsets hold for the hand-off constraints' driving cell and
  load, and the reset pins' setup arcs suit only the latency-free bound.

Release 1.1
-----------

Release 1.1 shares the pair pipeline's multipliers and halves its delay
lines, with the same ports, registers and behaviour at the ports, cycle for
cycle, and moves the outline with the smaller tile. Figures in this section
come from release-1.1, the release run of this release, ``make signoff
SIGNOFF_FLAGS=--release`` as the first command in a clean clone with an
empty build folder, unless the text names another record under runs/.

Changes from release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Twelve multipliers (M1 to M12) each serve two products at adjacent
  stages of the pair pipeline. Pairs issue at least two cycles apart, so the
  two stages are never valid together, and the RTL asserts that in every
  bench run. The exponential starts a stage later beside the divide, and
  ``qq``, ``yy`` and ``he`` move to stages where their products are
  adjacent. The pair latency stays at 50 cycles from issue.
* Each delay-line register loads only when its stage holds a pair, through
  57 added clock gates, and the RTL asserts that no register is loaded
  while it holds an operand still to be read. The pair tag stays at full
  rate (DR-30).
* The tile has 55,211 synthesized cells (67,807 before) and 12,574 flops
  (16,310), so each of its 8 scan chains holds 1,571 or 1,572 flops (2,038
  or 2,039 before). The interface description, section Scan, gives the new
  lengths.
* The tile is floorplanned at 68% of its new area, 103.95 x 136.35 um. The
  top's floorplan takes the tile's size from its LEF and the count of tiles
  from ``TILES``, and the block is now 695.79 x 463.86 um (322,749 um2).
  The pins keep their edges and layers and move with the outline. The
  sign-off bump sites follow the new straps (187 VDD and 160 VSS sites),
  and a placement check holds them to the layout.
* The top is placed at a density of 0.45 (0.50 before), because the band is
  a fifth shorter.
* Workload power at TT falls from 40.51 to 33.85 mW a tile and from 647.4
  to 566.1 mW for the block.
* Release 1.0's tile and the new tile were run side by side with random
  legal records, back-pressure and resets, comparing every port in every
  cycle, for 3,000,000 cycles (``make compare-tile``) and 100,000,000 in a
  longer soak, with no difference. A copy with one product's rounding moved
  differs within 300 cycles (``make compare-tile-fails``).
* New tests: pairs on the exact ties of the erfc's t P(t) rounding in the
  pair pipeline vectors, and a tile bench on those ties that sign-off
  counts for mutants. Both fail on a copy with the surviving mutant's
  change.
* New proofs, committed after the release run: the idle mutants of the
  tile (tile 97 and top 25 before) under two proved lemmas on the pairs in
  flight, and the planner's segment bound from the cell scan, which
  completes the proof of top 6. ``make test-tile-formal`` and
  ``make formal-top`` run them, each with controls that must fail.

Release run
~~~~~~~~~~~

.. list-table:: Whole sign-off of each level under the release bars (release-1.1)
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 30 checks
   * - Setup slack at SS / hold slack at FF
     - +24.3 ps / +5.6 ps
     - +42.4 ps / +9.1 ps
   * - Static drop, VDD / VSS
     - 0.29% / 0.30%
     - 1.19% / 1.28%
   * - Workload power at TT
     - 33.85 mW (40.51 mW in release 1.0.1)
     - 566.1 mW (647.4 mW)
   * - Die
     - 103.95 x 136.35 um
     - 695.79 x 463.86 um, 322,749 um2
   * - Mutants caught by the engine bench, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 20 of 20
   * - RTL simulation of the bench
     - 39.8 s
     - 41.4 s
   * - Time
     - 20:18:12 to 20:40:05 UTC
     - 20:40:05 to 21:25:26 UTC

The whole run took 76 min 35 s from a clean clone of commit bff8de4. The
routed layouts equal those of layout-r11-1, and every main figure equals
the record that signoff-r11-1 wrote. The README compares the two releases
figure by figure.

Still open
~~~~~~~~~~

* The trial global route of the placed top has 3 gcell edges one track over
  the router's planning capacity, and 10 after the clock tree
  (``top_groute_overflow``). The detailed router ends clean.
* Sign-off counts tile 94 and 98 and top 7 and 26 as survivors. Each is
  proved under the interface's assumptions: tile 98 and top 26 (release
  1.0's tile 97 and top 25) since this release on the whole tile, and top 7
  (top 6) with the planner's bound now proved from the cell scan. The proof
  of top 7 holds the grid and counts constant over a run.
* DRC samples windows. The release run's draw and a second draw pass at
  both levels, at most 72 of the tile's 154 and 1,316 of the top's 3,290
  windows. The SRAMs have no layout and a typical view only, the top's drop
  analysis feeds each tile's current in at the middle of its pins, and
  start-up takes 1.7% of the workload against 1%.
* The model offsets hold for the hand-off constraints' driving cell and
  load, and the reset pins' setup arcs suit only the latency-free bound.

Release 1.0.1
-------------

Release 1.0.1, at commit 3580769, keeps the layouts, the RTL and the
constraints of release 1.0 and changes the hand-off views and their checks.
Every figure in this section comes from release-1.0.1, the release run of
this commit, unless its text names another record. That run was ``make
signoff SIGNOFF_FLAGS=--release`` as the first command in a clean clone with
an empty build folder, and it is recorded under runs/.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

* The timing models of the top and of the tile are set to the timed layout.
  Each model is timed under the hand-off constraints of both modes at SS, TT
  and FF as the level above times it, each arc is offset by its gap against
  the layout timed flat, and ``make handoff`` fails where any arc is more
  than 1 ps optimistic or more than 5% of the arc or 20 ps pessimistic. The
  extracted models were up to 9.0 ps optimistic for hold at the top's
  inputs, 581.1 ps for the reset pins' latency-free bound and 17.4 ps for
  hold at the tile's configuration inputs. The hand-off models are 0.0 ps
  optimistic and at most 17.4 ps pessimistic (tile, SS). The integration
  notes, section Timing models, give the causes and the figures of each
  corner.
* The top's sign-off reads the hand-off tile models. Its worst setup and
  hold slacks are those of release 1.0, because no worst path crosses a tile
  pin.
* Release 1.0's comparison of models and layout read the tables at 5 fF
  and without the derate. It gave the latest output up to 112 ps early,
  which the pin capacitance and the derate explain. ``port_timing.rst`` is
  replaced by ``port_timing_top.rst`` and ``port_timing_tile.rst``, and
  each model's offsets are listed beside it.
* The hand-off constraint check needs no root access. It holds each file to
  plain SDC commands and reads it in a timing session that refuses
  ``source`` and new procedures. ``make handoff`` shows on every run that a
  file that sources another fails both, and that a model with one arc
  shortened by 5 ps fails the model check.
* Both levels are signed off under the release bars (``--release``). At the
  tile those bars count only the engine bench for mutants, which catches 27
  of 30 (90%, bar 85%) and 17 of 20 control mutants (85%, bar 70%).
* A second draw of DRC windows (``--seed 7``) passes at each level. The two
  draws cover 70 of the tile's 192 windows and about 1,160 of the top's
  4,056 (release-bars-1).

Release run
~~~~~~~~~~~

.. list-table:: Whole sign-off of each level under the release bars (release-1.0.1)
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 30 checks
   * - Setup slack at SS / hold slack at FF
     - +23.7 ps / +5.7 ps
     - +44.7 ps / +7.7 ps
   * - Static drop, VDD / VSS
     - 0.26% / 0.21%
     - 1.24% / 1.40%
   * - Workload power at TT
     - 40.5 mW
     - 647.4 mW
   * - Mutants caught by the engine bench, all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 20 of 20
   * - RTL simulation of the bench
     - 26.1 s
     - 23.6 s
   * - Time
     - 15:13:01 to 15:42:34 UTC
     - 15:42:34 to 16:42:10 UTC

The whole run took 100 min 37 s. Every figure of the project's own checks
equals release-1.0's, and so do the routed layouts' checksums. The section
Release 1.0 below gives the figures that this release keeps.

Still open
~~~~~~~~~~

* The trial global route of the placed top has 2 gcell edges one track over
  the router's planning capacity, and 1 after the clock tree
  (``top_groute_overflow``).
* Tile 97 and top 25 have no proof, and top 6 is proved under a bound that
  is not proved.
* DRC samples windows, the SRAMs have no layout and a typical view only, the
  top's drop analysis feeds each tile's current in at the middle of its
  pins, and start-up takes 1.7% of the workload against 1%, as in release
  1.0.
* The model offsets hold for the hand-off constraints' driving cell and
  load, and the reset pins' setup arcs suit only the latency-free bound.

Release 1.0
-----------

Release 1.0, at commit 4e0f44c, delivers Solvang-RSE as one ASAP7 hard
macro, ``rse_top``, for 709 ps (1.41 GHz) at SS, 0.63 V, 100 C. It holds
twelve pair tiles, a logic band and sixteen 256 x 128 SRAMs in 771.12 by
514.08 um. The integration notes describe how you place, clock, reset, test
and power the block, and the interface description gives its ports and
registers.

Every figure below comes from release-1.0, the release run of this commit,
unless its text names another source. That run was ``make signoff
SIGNOFF_FLAGS=--record`` as the first command in a clean clone with an empty
build folder, and it is recorded under runs/. It built both levels, wrote
the views, ran the project's checks and ran the whole sign-off of the tile
and then the top.

Views
~~~~~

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

The views of this release were written from these routed layouts.

.. list-table:: Routed layouts of the release (release-1.0)
   :header-rows: 1

   * - Layout
     - SHA-256, first 16 digits
   * - Top, routed DEF
     - c29e31eeb6ab160a
   * - Top, routed GDS
     - 707b0eec916edb8b
   * - Tile, routed DEF
     - bb0379019572a532

Build time
~~~~~~~~~~

The CI run took 13 min 31 s in a clean clone at commit a506d1f, two commits
before the release. The two later commits add the unit benches to ``make
units`` and list commands in the README, and the CI time was not measured
again at 4e0f44c.

Sign-off figures
~~~~~~~~~~~~~~~~

Each level's whole sign-off covers both modes.

.. list-table:: Whole sign-off of each level (release-1.0)
   :header-rows: 1

   * - Figure
     - Specification's limit
     - Tile
     - Top
   * - Verdict
     - SIGNOFF PASS
     - PASS, 26 checks
     - SIGNOFF PASS, 29 checks
   * - Setup slack at SS
     - at least 0
     - +23.7 ps
     - +44.7 ps
   * - Hold slack at FF
     - at least 0
     - +5.7 ps
     - +7.7 ps
   * - Static drop, VDD / VSS
     - 0.5% in the tile, 1.5% in the top
     - 0.26% / 0.21%
     - 1.24% / 1.40%
   * - Port skew of ``clk`` at SS
     - at most 35.45 ps
     - 23.0 ps
     - 19.3 ps
   * - Worst clock-path transition
     - 60 ps, set in the constraints
     - 37.8 ps at TT
     - 28.1 ps
   * - Workload power at TT
     - \-
     - 40.5 mW
     - 647.4 mW
   * - Die area
     - at most 396,500 um2 for the top
     - 17,791.9 um2
     - 396,417 um2
   * - Standard-cell area
     - \-
     - 12,204.9 um2
     - 13,147.0 um2
   * - Timed endpoints
     - \-
     - 65,574
     - 76,894
   * - Throughput of the workload
     - at least 5.4 pairs per cycle
     - 5.762
     - 5.762
   * - RTL simulation of the bench
     - at most 40 s
     - 22.3 s
     - 20.0 s
   * - Mutants caught, all / control
     - 85% / 70%
     - 29 of 30 / 18 of 20
     - 27 of 30 / 20 of 20

Figures of the whole block come from the project's own checks across the
hierarchy and on the top's clock tree, which are not part of sign-off.

.. list-table:: The project's checks of the whole block (release-1.0)
   :header-rows: 1

   * - Figure
     - Specification's limit
     - Measured
   * - Flat timing, setup at SS / hold at FF
     - at least 0 in both modes
     - +19.5 ps / +5.7 ps in functional mode, +7,491.6 ps / +5.7 ps in
       shift mode
   * - Clock insertion delay at SS
     - at most 650 ps to every flop and SRAM
     - 592.8 to 642.8 ps
   * - Port registers at SS
     - 600 to 650 ps
     - 605.0 to 627.1 ps
   * - Clock skew at SS, block / crossings
     - at most 120 ps
     - 50.0 ps / 18.5 ps
   * - Clock-path transition in the top, SS / TT / FF
     - 60 ps, set in the constraints
     - 42.1 ps / 37.6 ps / 37.2 ps in both modes
   * - SLVT share of cells, tile / top / all
     - at most 32%
     - 30.0% / 9.0% / 28.0%
   * - Hand-off constraints against the project's, port slacks
     - equal to 0.01 ps
     - 1,148 of 1,148 agree in both modes at SS, TT and FF, largest gap
       0.001 ps
   * - Tile layout in the hand-off GDS
     - under every ``rse_tile`` placement
     - 12 placements, 20,755,923 shapes on 35 layers as in the tile's GDS

Known limits
~~~~~~~~~~~~

* Sign-off samples DRC windows, 39 of 192 in the tile and
  812 of 4,056 in the top.
* The SRAMs have no layout and a typical timing view only. They enter DRC
  and LVS as their LEF pins, every corner uses their typical view for timing
  and power, and the hand-off GDS holds them as empty cells.
* The top's drop analysis feeds each tile's current in at the middle of its
  pins.
* The trial global route of the placed top has 2 gcell edges one track over
  the router's planning capacity, and 1 after the clock tree. None is short
  of tracks, and the detailed router ends with no violation. The row
  ``top_groute_overflow`` in signoff/pending holds these figures.
* Start-up and the final flush take about 1.7% of the workload run against
  a budget of 1%. The throughput target is met.
* Six mutants survive the benches, three at each level. Tile 93 is proved
  equivalent for every legal run from reset. Tile 30 and top 21 are proved
  with one step argued and not proved. Top 6 is proved under a bound on the
  segment length that is itself not proved. Tile 97 and top 25 have no
  proof. The specification's verification section gives the reason for
  each.
* The bench's RTL simulation took 22.3 s in the tile's sign-off, against the
  40 s allowed. The time rises with the load on the machine.
* The clock-to-output arcs of the top's timing models were compared with the
  timed layout at 5 fF and without the derate, and read up to 112 ps early.
  Release 1.0.1 traced and closed this.
* The check of the hand-off constraints needed root for a private mount
  namespace. Release 1.0.1 removed that need.
