Solvang-RSE design review
=========================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it and recomputing its budgets. Findings DR-1
to DR-15 come from that review, and DR-16 to DR-20 from a second review of the
corrected plan. DR-21 and DR-22 are changes that the RTL made to the
architecture, reviewed in the same way. DR-23 and DR-24 record the register
stages that the first placement of the top called for. The release 1.1 change
was reviewed twice in the same way, by working concrete cases through it.
DR-25 to DR-27 come from the review of its plan before design work, and DR-28
to DR-34 from the review of the specification's draft section Pair pipeline,
release 1.1, with the arithmetic recomputed from the Arithmetic section and
the delay lines modelled cycle by cycle. The release 1.2 change was reviewed
in the same way. DR-35 to DR-39 come from the review of its plan, and DR-40 to
DR-46 from the review of the specification's draft section Pair pipeline,
release 1.2, working an outside pair on entry 0 and on a home atom's first
pair, alternating inside and outside pairs at an issue gap of 2, gaps of 3 and
5, a stall, a reset in mid-traffic, an outside first pair after reset, FLUSH,
a cutoff of 0 and of all ones, a pair exactly at the cutoff, and scan shift
and capture through the new gates. The release 1.3 floorplan was reviewed in
the same way. DR-47 to DR-50 come from the review of its plan, and DR-51 to
DR-62 from the review of the specification's changed Floorplan section, made
beside the trials and before the layout of layout-r13-1, working the bus
region at the chosen band, the hold buffers after the tree, the stream pins,
the north row's port paths over the taller south tile, the clock trunks and
the drop with fewer bump sites. The specification includes every fix below.

A top-level bench run is named by its plusarg (``+test=NAME``), and a unit
bench case by its own name. These unit benches have run and pass:

* the tile cases ``random``, ``home_16_12_16``, ``home_3_2_2``,
  ``home_3_2_3``, ``backpressure_single``, ``backpressure_full``,
  ``two_runs`` and ``throughput``,
* the pair pipeline's test of 102,803 vectors against the model,
* the sequencer's ``seq_pairs``, ``seq_edges``, ``seq_stalls``,
  ``seq_reset``, ``seq_sustained`` and ``seq_six_tiles``, with a behavioural
  tile,
* the register block's and the force bank's benches.

The top-level bench at commit cb28f8f runs ``arith``, ``stalls`` (random and
sparse), ``sizes``, ``tail``, ``hotspot``, ``resets``, ``crossing``, ``axi``,
``collisions`` and ``workload``, and all 11 runs pass, every force record bit
for bit with the model. In the status column, done means that every covering
run or check has passed, partly means that some have passed and the rest
wait for a layout stage that has not run or still miss, and planned means
that nothing covering has run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - No.
     - Failing case or reason
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - DR-1
     - With one-atom home cells every pair ends a neighbor atom, so up to 27
       returns are committed after issue stops, and a home-cell switch can
       produce two in one cycle. Stalling issue on ``force_ready`` alone loses
       them.
     - high
     - Return FIFO of 32 entries plus its output register (33 credits) per
       tile, and issue only when free credits cover every return that the
       pairs in flight and the new pair can produce.
     - ``backpressure_single``, ``backpressure_full`` of the tile's unit
       bench. The engine's ports cannot stall a tile's returns, so the
       top-level bench does not reach this case.
     - done
   * - DR-2
     - Home cells of 16, 12 and 16 atoms on one tile. Entry 13 is drained in
       the second cell but keeps generation 0, and the third cell adds onto
       the first cell's partial. At reset every entry looks valid for slot 0.
     - high
     - Valid bit per entry, cleared by reset and by the drain. Later replaced
       by the owner compare of DR-17.
     - ``home_16_12_16``, ``+test=tail`` (batches 16, 12, 16),
       ``+test=resets``
     - done
   * - DR-3
     - Each tile's last home cell has no successor, so about 168 atoms of a
       128-cell run unload without their home share, and done can rise with
       pairs still in flight.
     - medium
     - FLUSH record to every tile at the end of the run, and done only after
       the end of compute (see DR-18).
     - ``seq_pairs`` (a FLUSH to every tile), every bench run compares all
       force records with the model, ``+test=tail``
     - done
   * - DR-4
     - Returns to slot 40 from two tiles in cycles c and c+1 need a read and
       a write of one single-port SRAM in the same cycle.
     - medium
     - One return every other cycle per bank, forwarding from the pending
       write, back-pressure to the return network.
     - force bank bench (back-to-back returns), ``+test=hotspot``, assertion
       that no SRAM sees two requests in one cycle
     - done
   * - DR-5
     - 500 random fills of 128 cells, dispatched in index order, lost 6.9% at
       worst to the tail against 3% budgeted. With a drain gap at each switch
       12 fills fell below 5.4 pairs per cycle.
     - medium
     - Largest-first dispatch, next home batch given before the tile goes
       idle, no drain gap at the switch.
     - ``+test=workload``, 5.762 pairs per cycle at commit cb28f8f against
       at least 5.4, ``seq_sustained`` (5.732 with a behavioural tile)
     - done
   * - DR-6
     - Tile flops near 650 ps and a separate ``axi_clk`` tree near 150 ps
       leave a core-to-AXI path about 70 ps for its wire and need about
       500 ps of hold buffering on every AXI-to-core bit.
     - high
     - Placed delay trunk for ``axi_clk`` sized to the ``clk`` arrival, both
       sides of every crossing within 120 ps.
     - flat timing of both clocks (``make hier-check``) on the routed top of
       top-route-3, 5,646 paths between ``clk`` and ``axi_clk`` with at most
       19.2 ps of skew at SS, and the ``axi_clk`` registers at 601 to 616 ps
     - done
   * - DR-7
     - A home partial of 223 terms wraps after 65 terms of 2^17 - 1, and two
       atoms one LSB apart give an unbounded force. The model wraps the same
       way, so the bench cannot see it.
     - high
     - ``r^2`` clamped to 2^36, pair force binary point set so that every
       partial stays in 24 bits, bound asserted by the model (re-derived for
       447 terms in DR-16).
     - pair pipeline test, ``+test=arith`` (dense cluster at the clamp),
       model assertion on every pair
     - done
   * - DR-8
     - Both resets end together, and a start at AXI cycle 10 reaches the core
       during its 256-cycle clear sweep. The run reads undefined banks or the
       start is lost, and the host waits forever. A core reset in mid-run
       hangs it the same way.
     - medium
     - Core ready level, start as a level handshake refused with ERROR while
       not ready, ABORTED after a core reset, configuration copied at start,
       minimum reset lengths.
     - register block bench (start during the sweep, each reset during a
       run, a start pending across a core reset), ``+test=resets``,
       ``+test=crossing``
     - done
   * - DR-9
     - Tiles issue every other core cycle and the AXI domain samples even
       core edges only, so a tile issuing on odd edges is never counted.
     - medium
     - PAIRS and CYCLES counted in the core domain, held at the end of
       compute, read over AXI.
     - every bench run compares both registers with the bench's count, and
       the bench checks PAIRS read during a run
     - done
   * - DR-10
     - A divided ``axi_clk`` in the shift SDC is 20 ns against the 10 ns
       shift clock, and its setup uncertainty was 20 ps instead of 40 ps.
     - low
     - Shift SDC creates ``axi_clk`` on its port at 10 ns, limits give it
       40 ps.
     - sign-off SDC check in both modes, which passes in the top's whole
       sign-off run (top-signoff-1)
     - done
   * - DR-11
     - The plan's arithmetic needs about 38 products per pair, 2,928
       register-file flops and about 2,700 flops in flight, so a tile is
       35,000 to 45,000 cells against 26,000 planned.
     - high
     - Tile count set at the first synthesis to the value from 12 to 16
       nearest 337,000 cells, never below 12. Growth goes into the tile's
       area and the outline, which the floorplan runs set. The plan's 560 by
       373 um outline and 85 by 112 um tile are superseded estimates.
     - first synthesis (SS, 709 ps, before scan), which gives 67,807 cells and
       10,310 um2 a tile and 49,357 cells in the top's own logic, about
       863,000 with 12 tiles, so ``TILES`` stays 12. tile-route-1 gives
       78,317 cells in a 116.424 x 152.82 um tile, and top-place-1 an outline
       of 771.12 x 514.08 um.
     - done
   * - DR-12
     - Full crossbars put about 2,280 wires across a 36 um band that has
       about 1,580 horizontal tracks.
     - medium
     - Two atom buses and two return buses, one of each per half of the array
       (about 800 wires), band at least 50 um high.
     - global route of top-place-1, 5 to 22 tracks of overflow once the bus
       multiplexers are held in the band. In top-route-3, 10 gcell edges are
       one track over after the clock tree, each beside free tracks, and the
       detailed router ends with no violation.
     - done
   * - DR-13
     - Pair (j, 15) issues 30 cycles after atom j arrives and reaches the
       update stage at about 85 cycles, over the cap of 80.
     - low
     - Latency counted from issue. The tile takes 50 cycles from issue to the
       partial-force write.
     - RTL assertions of the cap and of the 50-cycle spacing, checked in
       every tile case and bench run
     - done
   * - DR-14
     - At about 2 W/mm2 the top's 1.5% drop needs feed points of each rail
       about 45 um apart, and feeding every strap hides the drop.
     - low
     - Modelled bump sites no more than about 45 um apart as the top's
       sources.
     - sign-off IR check of the top with bump sites 43.2 um apart and each
       tile at its workload power. top-signoff-1 read 1.77% and 1.79%
       inside the tiles. With M7 straps every 5.4 um over the tiles the
       check reads 1.24% on VDD and 1.40% on VSS (top-route-3).
     - done
   * - DR-15
     - The bench's run time was not known, and every run together must stay
       under 40 seconds in Verilator.
     - open
     - Measure it at the first bench run, and set a smaller grid that
       divides evenly among the tiles if the sustained run does not fit.
     - run time of the whole bench, 23.0 s for 11 runs in the sign-off
       command's build at commit cb28f8f, so the sustained grid stays
       8 x 4 x 4
     - done
   * - DR-16
     - A full subdomain of 2,048 atoms does not fit in 128 cells when a cell
       holds at most 16 atoms.
     - high
     - Cell counts up to 32, cells dispatched as home batches of up to 16
       with the pairs between batches, bound re-derived for 447 terms
       (PAIR_FORCE_MAX = 18,766).
     - ``+test=sizes`` (full subdomain, cells of 0 to 32), model assertion
       on every pair
     - done
   * - DR-17
     - Home cells of 3, 2 and 2 atoms on one tile. Entry 2 is not updated by
       the middle cell, so with a one-bit generation the third cell's first
       update matches and adds one atom's force onto another's.
     - high
     - Each entry holds the slot that owns its partial, and an update starts
       afresh unless the entry is valid and its owner equals the pair's home
       slot.
     - ``home_3_2_2``, ``home_3_2_3``, the ``owner`` case of
       ``+test=tail`` (home cells of 3, 2 and 2 on one tile)
     - done
   * - DR-18
     - A tile's ``idle`` does not show that its returns have reached the
       banks, so the unload can start with forces still in a network or bank
       queue.
     - high
     - End of compute needs every tile flushed and idle with no valid entry,
       both networks and every bank queue empty, and no pending bank write.
     - sequencer bench checks ``net_empty`` in every cycle, every bench run
       compares all force records with the model, ``+test=tail`` (slot 0
       returned at the final flush)
     - done
   * - DR-19
     - Clock latency was only capped, while the neighboring units are
       balanced to 650 ps. A tree at 480 ps fails hold at the ``force_out``
       port by about 120 ps.
     - high
     - Port registers balanced between 600 and 650 ps at SS, with the lower
       limit held by the project's clock latency check.
     - clock latency checks of the top flow and of the flat timing. In
       top-route-3 both put the port registers at 601.3 to 626.8 ps at SS,
       read midway between the early and the late arrival, and sign-off's
       port skew is 28.2 ps against 35.45 ps.
     - done
   * - DR-20
     - The plan shares each multiplier between the two cycles of a pair. A
       multiplier used in both cycles needs an operand multiplexer and a
       multiply with its rounding in one cycle, which was expected to miss
       709 ps at SS. That expectation was never measured.
     - medium
     - Release 1.0 gives each of the 42 multiplies of a pair its own
       pipelined multiplier, and the area goes into the tile outline.
       Release 1.1 shares multipliers only between products in adjacent
       stages (DR-25 to DR-27), 12 of them, and keeps 30.
     - first synthesis (pair pipeline 53,287 of the tile's 67,807 cells),
       pair pipeline test, tile-route-1 (setup +25.7 ps at sign-off), trial
       synthesis of release 1.1 (55,211 cells and 8,374.9 um2, pair
       pipeline 40,688 cells), timing trial pipe-trial-1
     - partly
   * - DR-21
     - An update that emits an old home force and ends a neighbor atom makes
       two returns in one cycle. The plan writes both into the return FIFO,
       which then needs a second write port on 32 entries of 83 bits. With
       one write a cycle, the second return must still leave before the next
       update makes two more.
     - low
     - The update stage holds the home and the neighbor return in two
       registers and writes the home return first. Updates come at least two
       cycles apart and the drain starts after the last update, so neither
       register is overwritten (asserted). The 33 credits are unchanged.
     - ``backpressure_single``, ``backpressure_full``, ``random``,
       ``two_runs``, RTL assertions on the return registers in every bench
       run
     - done
   * - DR-22
     - The plan puts the Read B multiplexer over 16 entries, the owner
       compare, the 24-bit adds and a bypass multiplexer from the previous
       write in one cycle ahead of Write A. A Read B registered a cycle early
       misses the previous write when two updates of one entry come in
       consecutive cycles.
     - medium
     - Read B registered one cycle early from the pair FIFO head, with no
       bypass path. Issue every other cycle and a fixed 50-cycle latency keep
       Write A out of consecutive cycles (asserted), and the add and the
       write complete in the update cycle. Write A shows -16 ps in synthesis
       before repair.
     - ``home_3_2_2``, ``home_3_2_3``, ``throughput``, ``random``, RTL
       assertion on the Write A spacing, tile-route-1 (setup +25.7 ps at
       sign-off)
     - done
   * - DR-23
     - The top's scan chains end at the scan ports on the north edge, about
       400 um from the band, and functional mode times those ports with the
       streams' 284 ps. top-place-1 fails on them by up to 314 ps.
     - medium
     - One register for each chain beside its ``scan_in`` pin and one beside
       its ``scan_out`` pin, on the clock of the chain, with the stitched
       flops between them. Every chain is two flops longer.
     - top-place-2 (WNS +47.8 ps), the gate-level shift through all 106
       chains of the routed top (``make scan-top``), each two flops longer
       than its stitched flops
     - done
   * - DR-24
     - top-place-1 fails on wires of 300 to 750 um: the load data to bank 7
       (-210 ps), far atom SRAMs to the bus (-156 ps), the configuration to
       all tiles (-133 ps), the return queue handshake (-138 ps), the force
       bank's read-add-write loop and the force port.
     - high
     - Register stages on the load path and in the band over each half of
       the SRAM row, atom read request and data in each bank slice, the
       configuration under each tile column, registered queue full flags in
       the return buses, registered read data and a split add in the force
       banks, a skid buffer on the force stream and registered end-of-compute
       flags. Results are unchanged, and the latencies move as the
       specification gives under Register stages.
     - top-place-2 (WNS +47.8 ps against -199.6 ps before, same flow), every
       bench run, ``+test=workload`` (5.762 pairs per cycle),
       ``seq_sustained`` (5.732), the routed top of top-route-3 (setup
       +45.8 ps and hold +5.4 ps at sign-off)
     - done
   * - DR-25
     - With pairs issued on a phase fixed at reset, one multiplier can serve
       only one product on an odd stage and one on an even stage. In release
       1.0, 11 of the 42 multiplies fall on odd stages and 31 on even ones,
       because the multiplies of each chain come two stages apart. The
       exponential's ``x g`` at stage 22 and the divide's ``d h2`` at 24 meet
       in cycle t+24 for pairs issued at t and t+2. At most 11 multipliers
       can go, fewer than the plan counted on, and its cell target is out of
       reach.
     - high
     - No issue phase. Multipliers are shared only between products in
       adjacent stages, and a unit with slack moves by a stage where that
       makes products adjacent (the exponential beside the divide, and
       ``qq``, ``yy`` and ``he``). The cell target is set from a trial
       synthesis.
     - the product count by stage (specification, Pair pipeline, release
       1.1, Products by stage), trial synthesis of release 1.1 (55,211 cells
       against 67,807, 18.6% fewer)
     - done
   * - DR-26
     - Stage 13 squares the rounded product of stage 12, taken straight from
       its product register. Sharing that multiplier puts the operand
       multiplexer between the product register and the multiplier, and
       selecting a stage earlier would put it behind stage 12's multiply. An
       AO22 takes 28 to 37 ps at SS and the select drives about 40 loads,
       more than the tile's setup slack. Five shared multipliers (M8 to M12)
       are built this way.
     - medium
     - M8 to M12 stay shared only if a placement trial of stages 45 and 46
       (M12) meets 709 ps at SS. Otherwise each of their products gets its
       own multiplier again.
     - trial synthesis of release 1.1 (worst estimated pipeline path
       +1.0 ps, ideal clocks), timing trial pipe-trial-1 (M12 +28.4 ps, M8
       to M11 at least +19.3 ps), routed tile of layout-r11-1 (+18.4 ps at
       SS)
     - done
   * - DR-27
     - The engine bench pins the CYCLES figure of each dedicated run and
       fails on any difference. Under an issue phase fixed at reset, a
       NEIGHBOR record that fires in cycle A issues its first pair in A+2 in
       place of A+1 on about half of the tiles, at the start of a run and
       after each stall of odd length. A tile that makes the run's last bank
       write then moves the end of compute by one cycle.
     - medium
     - No issue phase, as in DR-25. The half-rate delay-line registers load
       on the valid bit of their stage, so the tile's ports behave cycle for
       cycle as in release 1.0 and the locked bench runs unchanged.
     - ``make bench`` at commit b38955e (11 of 11 runs pass with every
       pinned cycle count, ``+test=workload`` in 57,663 cycles),
       ``make compare-tile`` (3,000,000 cycles, and 100,000,000 cycles over
       seeds 1 to 100, 0 mismatches), ``make compare-tile-fails`` (fails as
       it must, at cycle 264)
     - done
   * - DR-28
     - M1, M3, M5 and M7 each join a signed and an unsigned product, and the
       draft gave them the larger unsigned width, which a signed multiplier
       reads as negative once the top bit is set. At the clamp
       (``m`` = 65536) ``u`` = 96,569 has bit 16 set, a signed 17-bit port
       of M1 reads it as -34,503, and ``y0`` and every later value are
       wrong. With ``ALPHA`` = 0, ``E`` = 262,144 reads as -262,144 on a
       signed 19-bit port of M7, and ``he`` turns negative.
     - high
     - One more bit on each operand, sign- or zero-extended for each
       product. M1 is 20 x 18, M3 19 x 19, M5 18 x 19 and M7 20 x 19.
     - pair pipeline test (102,803 vectors), ``make compare-tile``
       (``ALPHA`` = 0 in a fifth of the runs, pairs at ``r2`` = R2_MIN and
       at the clamp)
     - done
   * - DR-29
     - Release 1.1 keeps 12,574 flops in the tile in place of 16,310, so each
       of its 8 scan chains holds about 1,572 flops in place of 2,038 or
       2,039. A bit shifted in reaches ``scan_out`` about 467 cycles earlier
       than the interface description gives, and the scan shift simulation,
       which checks the length of every chain, fails.
     - medium
     - The specification says that the chain lengths change and are given
       after layout, and that what stays cycle for cycle at the ports is the
       functional behaviour.
     - ``make scan-tile`` and ``make scan-top`` on the routed netlists of
       layout-r11-1 (8 tile chains of 1,571 or 1,572 flops, 106 top chains),
       with the new chain lengths in the interface description, section Scan
     - done
   * - DR-30
     - A half-rate pair tag keeps the last pair's flag in its last register.
       With a last pair issued in cycle 0 and the next pair in cycle 3,
       stage 49 still holds a last flag of 1 in cycle 50 with no valid pair,
       where release 1.0 holds 0. After the last pair before a FLUSH the
       flag stays 1 through the drain. Both invariants of the tile 93 proof
       then fail.
     - medium
     - The 1-bit pair tag stays a full-rate line of 49 flops, so the last
       flag in every stage is the one that release 1.0 carries.
     - pair tag at full rate in the RTL, ``make test-tile-formal`` on the
       shared pipeline (tile 93 proved in 10 s, each weakened twin fails as
       it must)
     - done
   * - DR-31
     - The draft's stage rule (register suffix plus unit offset) contradicts
       its own units for the moved products. ``qq`` under the force scale at
       stage 6 needs a suffix of -36, ``yy`` under the scaled distance at
       stage 32 needs 16, and ``he`` under the force scale at stage 37 needs
       -5. Eight shared multipliers join products of two modules, and the
       draft does not say which module holds each, although that sets the
       number of clock gates.
     - low
     - ``qq`` moves into ``rse_rsqrt``, ``yy`` into ``rse_divide`` and
       ``he`` into ``rse_erfc``, and each shared multiplier sits in the
       module of its later product.
     - the specification's tables (Pipeline, Latency, and Pair pipeline,
       release 1.1, Products by stage, Shared multipliers and Clock gates)
     - done
   * - DR-32
     - The draft calls ``yy`` ``y1 y1``, which is the first Newton square
       at stage 13. At ``m`` = 65536, ``y1`` = 131,003 and ``y`` =
       131,072, so ``rne(y1 y1, 17)`` = 130,934 where Force scale step 1
       gives 131,072.
     - low
     - ``yy`` is ``rne(y y, 17)``, formed at stage 32 from the rounded ``y``
       on the ``1/r`` line at stage 31, with no row.
     - pair pipeline test (102,803 vectors), ``make compare-tile``
     - done
   * - DR-33
     - The draft counted 6,880 delay-line flops in release 1.0, while the
       specification gave about 5,400 for the first synthesis, and the
       draft's size estimate rested on the larger figure. Counted by
       instance name, the delay-line modules of release 1.0 hold 5,335 flops
       and the units hold further copies beside them, so the two figures
       count different things.
     - low
     - The estimate is replaced by a synthesis of release 1.1 with the same
       tool and settings as release 1.0, and the specification gives the
       delay-line modules' count.
     - trial synthesis of release 1.1 (pair pipeline flops 5,340 against
       9,076)
     - done
   * - DR-34
     - The draft's estimate counted a removed multiplier as the whole fan-in
       cone of its product register. Where the operand comes from the
       previous product, that cone holds rounding and row logic that stays
       (``y1`` and ``y`` into stages 13 and 17, the high half of ``w``), so
       the estimate of about 53,600 cells overstated the saving of M8 to
       M12.
     - low
     - The estimate is replaced by a synthesis of release 1.1.
     - trial synthesis of release 1.1 (55,211 cells)
     - done
   * - DR-35
     - Skipping the update of an outside pair breaks the owner switch, the
       neighbor sum and the credits. In the tile's four-state bench a
       neighbor's entry-0 pair lies outside (r2[47:16] 388,694,413 against
       CUTOFF_SQ 386,547,056) and its entry-1 pair inside. With the entry-0
       update skipped, entry 0 never takes slot 0 and the FLUSH gives 2
       returns, not 3, and a new home atom's outside first pair moves the old
       owner's emission to a pair that reserved no credit.
     - high
     - An outside pair's update runs as in release 1.1 (owner compare,
       emission, Write A, neighbor sum) with a zero force.
     - engine bench 12 of 12, tile bench, ``make compare-tile`` against
       release 1.1 (3,000,000 cycles; seed 1 had 15,854 outside pairs on entry 0
       and 5,474 outside first pairs of a home atom)
     - done
   * - DR-36
     - A gate on the last force register would put the zero select behind it,
       an AND driven by a live bit of more than 72 loads in front of the
       Write A adder and the neighbor subtract. Write A is the tile's
       critical path (+18.4 ps routed in release 1.1).
     - high
     - ``force7`` stays ungated and loads on every edge, with the zero select
       on ``live_stage[48]`` in front of it.
     - trial placement at SS: Write A +21.0 ps, the other ports +294.9 to
       +429.5 ps (trial-r12-1); ``make tile-regfile`` on the routed tile
     - done
   * - DR-37
     - With CUTOFF_SQ at all ones on the workload's atoms (ALPHA 24), about
       93% of candidate pairs have ``a r`` of at least 3.63, where the
       exponential is exactly zero, so such a run is no peak.
     - medium
     - The peak is a run with every candidate pair inside and ``a r`` below
       3.6 (CUTOFF_SQ at all ones and ALPHA 4), and the release also gives a
       run with cells as wide as the cutoff.
     - power at TT at the three points, both levels (power-r11-1,
       power-r12-1): the peak case has every pair inside and a r at most 2.81
     - done
   * - DR-38
     - Sign-off counts a hardened tile at its own run's power, which is the
       workload at about 4% inside, so a peak run of the top would count
       twelve tiles far below their peak and read a low drop.
     - medium
     - A second sign-off configuration of the top runs the peak and counts
       each tile at its own peak power.
     - ``make power-points``: the top's peak counts each tile at its peak
       power of 31.69 mW and drops 1.27% (VDD) and 1.11% (VSS) (power-r12-1)
     - done
   * - DR-39
     - A mutant that holds a new enable high gives release 1.1's behaviour at
       every port, so every bench passes, and sign-off replaces it only if
       its proof finishes.
     - medium
     - The zero select reads the live bit itself, the RTL asserts the gating,
       and a survivor on an enable gets the project's own proof and is
       listed with the mutant figures before layout.
     - mutant draws on the release 1.2 RTL: no live enable drawn at either
       level, and the new survivors get tests (case ``rows``, ``make
       compare-tile-mutants``)
     - done
   * - DR-40
     - The draft checked that a gated register does not change, which misses
       an enable held high where the register reloads the same value
       (``px_product1`` at stage 20, whose input ``x`` is itself gated), and
       nothing checked that a live bit implies its valid bit, so a live line
       that lost its reset went unseen.
     - medium
     - Each live gate has a check that its enable pin stays low while its live
       bit is low, beside the check that its registers keep their values, and
       the pipeline checks ``live_stage[s]`` against ``valid_stage[s - 1]``
       for stages 4 to 48.
     - ``make test-pipe-checks-fail``: copies with a gate's enable held high,
       the live line's reset dropped, the stage-5 registers on the free clock
       and the zero select removed each stop on a failed check
     - done
   * - DR-41
     - The architecture asks that operand-range assertions hold on live stages
       only, and the draft did not say so. After power-up with CUTOFF_SQ 0
       every register from stage 5 on stays unknown, and a range check
       conditioned on valid would fire at stage 17.
     - medium
     - The pair pipeline has no operand-range assertion, and the
       specification requires any later one to hold on live stages only.
     - ``make xcheck-tile`` and the four-state runs on both routed
       netlists, whose first pairs after reset lie outside (layout-r12-1)
     - done
   * - DR-42
     - The draft left out the trial, the 40% aim and the 15% rule, the
       utilization window of 68.0% to 68.5%, the die outline, the new gates'
       insertion delay budget (21.3 ps to 650 ps) and the mutant proofs.
     - medium
     - The specification's Power and targets section gives them, and the
       trial section gives the release's targets.
     - trial-r12-1, the floorplan check (68.0% at the floorplan), the
       clock latency check (567.0 to 633.6 ps, layout-r12-1)
     - done
   * - DR-43
     - The draft counted 5 new gates in ``rse_force_scale`` where its table
       lists 6, so the totals read 45 new gates, 190 in the tile and 99 live
       gates.
     - low
     - 46 new gates, 191 in the tile, 100 behind a live bit or an OR of two.
     - trial synthesis (191 clock gates, 12,596 flops)
     - done
   * - DR-44
     - The checks came back on at the capture edge after a scan shift, where
       the last shift and arbitrary captured state make the gating, spacing
       and half-rate checks fire.
     - low
     - Every check of the pair pipeline is off from the first cycle with
       ``scan_en`` high until a reset of eight cycles has been seen.
     - scan shift through every chain of the routed netlists (``make
       scan-tile scan-top``); the assertions are not compiled into those
       runs, and no RTL run shifts with the checks on
     - partly
   * - DR-45
     - The draft named no release 1.2 run, while the workload has about 4%
       inside, so alternating inside and outside pairs at a gap of 2 and
       stale values across a reset are rare there.
     - medium
     - ``make compare-tile`` runs release 1.1's tile beside the current one
       with cutoffs drawn for 0%, about 4%, 15%, 50% and 100% inside, pairs
       exactly at the cutoff, resets and stalls, and ``make
       compare-tile-fails`` removes the zero select.
     - ``make compare-tile``, ``make compare-tile-fails``
     - done
   * - DR-46
     - ``live_stage[s]`` and ``valid_stage[s - 1]`` both belong to stage
       ``s``, which invites an off-by-one select copied from release 1.1's
       ``valid_stage[a - 2]``.
     - low
     - The specification gives the live line's index and every select and
       check as an expression.
     - pair pipeline test, engine bench
     - done
   * - DR-47
     - The top's unit regions were fixed microns from the SRAM row that
       needed a band of about 81 um; at a tile of 97.0 x 145.0 um the bus
       region would lie over the south tiles.
     - high
     - Every region is derived from the band and its unit's cell area,
       and the floorplan stops with a message when the regions do not
       stack in the band or a region passes its fill.
     - trial-r13-1 (rows b to i), and the floorplan stopping on a stack of
       80.46 um and of 177.66 um in two probes with a wider unload strip
       and a thinner column fill
     - done
   * - DR-48
     - The plan counted the band's cells against room that the flow keeps
       empty between the slices.
     - medium
     - Room is counted only in the band, the bank channels and the central
       gap, and the band's own fill is given against the placement density.
     - band-r12-1 (fill 0.147), the band count of layout-r13-1
     - done
   * - DR-49
     - The 260 stream pins need about 50 um of M4 at the pin script's
       spacing, not 25 um.
     - medium
     - The pins are counted at four tracks (49.9 um of M4) against the
       band's minimum, with M6 as a second layer.
     - floorplan check of pin sides, the stream pins of layout-r13-1 (y =
       86.22 to 141.52 um on M4), sign-off port budgets (signoff-r13-1)
     - done
   * - DR-50
     - Two definitions of the band's height (89.04 um from the SRAMs and
       86.90 um with both halos off).
     - low
     - One setting, ``BAND_MIN``, read by the outline script and the
       floorplan check, which both measure with both halos off.
     - the floorplan check in CI (65.82 um against 65.8 um) and ``make
       top-check-fails``
     - done
   * - DR-51
     - The bus region overlaps the strips of the two middle columns over
       the central gap, so the stack that the draft gave (the taller of the
       buses and the strips) did not hold if each region kept its room.
     - high
     - The buses and the middle strips share the band's top over the gap,
       and the floorplan stops unless their joint room holds both units at
       0.30 (0.187 at the chosen band).
     - the floorplan of layout-r13-1 and trial-r13-1 row i
     - done
   * - DR-52
     - The chosen band of 65.84 um ran 7 gcell edges over in its trial
       route, where the plan asks for none, and the draft gave no setup or
       hold figure for it.
     - high
     - The trial's setup margin (+55.6 ps) and hold after repair (+0.3 ps)
       are given, and ``top_groute_overflow`` stays in signoff/pending with
       its figure and cause.
     - trial-r13-1 row i, layout-r13-1
     - partly
   * - DR-53
     - The minimum of 58.7 um pooled the SRAM row's M6 with the band and
       allowed bands that the trials showed running over or short of margin.
     - medium
     - The minimum counts the busiest cut's band nets alone: 2,087 / 0.75 /
       42.29 = 65.8 um.
     - band-r12-1, trial-r13-1 rows e to i, the band count of layout-r13-1
       (2,045 nets on 2,784 planned tracks, 0.735)
     - done
   * - DR-54
     - The unload strip keeps a fixed share of the band without a timing
       figure at the chosen band, and it is the band's largest keep-out.
     - medium
     - The specification gives the evidence for the share (one row missed
       by 686.5 ps, 11.88 um met) and says that a lower share is untried;
       the unload's paths are timed at sign-off.
     - trial-r13-1 rows b and d, signoff-r13-1
     - partly
   * - DR-55
     - The floorplan stopped only at the placement density, and the
       regions' rounding was unstated.
     - medium
     - Each region stops at its own fill, the shared room at 0.30, and the
       specification gives each formula with its rounding.
     - the floorplan of layout-r13-1 and the two probes of DR-47
     - done
   * - DR-56
     - The release 1.3 bump sites, the tile's peak power and the drops on
       the new outline were unstated, with an estimated worst case near
       1.5%.
     - medium
     - The sites are written from the placed straps (160 VDD and 160 VSS),
       and the drop is given per rail at both levels on the workload and
       at the peak.
     - signoff-r13-1, power-r13-1
     - done
   * - DR-57
     - The window for the tiles' clock pins (430 to 450 ps) with release
       1.2's tile tree could put a tile flop at 656.8 ps.
     - medium
     - The window follows from the release 1.3 tile tree as routed, and the
       flat timing reads every flop of the block in one reading.
     - layout-r13-1: tile pins 419.2 to 434.4 ps, every flop and SRAM 579.3
       to 633.0 ps, skew 53.7 ps
     - done
   * - DR-58
     - The stream pins were described three ways, one of which did not fit
       the minimum band.
     - low
     - One rule: within the band's height on M4 or M6, four tracks apart.
     - the floorplan check of pin sides on layout-r13-1
     - done
   * - DR-59
     - The hold and repair buffers were not counted against the release
       1.3 room.
     - low
     - The band count of the routed release 1.3 top gives them by place.
     - the band count of layout-r13-1
     - done
   * - DR-60
     - Small figures did not close (89.04 against 89.06 um, the fill at
       the minimum, the straps that the count takes off).
     - low
     - The SRAMs stand at y = 1.104 um, which the figures now say, and the
       count names the M2 rails and M6 straps that it takes off.
     - band-r12-1
     - done
   * - DR-61
     - The die goal had 93 um2 of slack, and the aim of 293,000 um2 was
       missed without a reason.
     - low
     - The goal is the die that the trial supports, and the specification
       says why the aim is missed.
     - trial-r13-1, the floorplan check
     - done
   * - DR-62
     - The north row's port paths over the taller south tile were asserted
       and not shown.
     - low
     - The port paths are timed flat and at sign-off on the routed block.
     - layout-r13-1 (flat setup +22.5 ps, the top's worst at
       ``u_force_port``), signoff-r13-1
     - done
